Clean build of commit d4aa31e
=============================

``RECORD=1 make -j2 signoff`` was started at 17:48 UTC on 26 December in a
fresh clone of commit d4aa31e, with ``build`` linked to an empty folder
(every stage's stamp was written anew at the start). The commit holds, over
the build of commit ae6c8c8 (``runs/release-build.rst``):

- the deal's holding register loading on every cycle with room, so that the
  input ``mem_rvalid`` reaches none of its 397 enables (README, section
  *RTL freeze*), for that build's setup miss of 71.8 ps at SS;
- scan insertion gating each ``scan_out`` with ``scan_en``, for the
  four-state miss on ``scan_out`` (``runs/final-netlist-tests.rst``), and
  the floorplan check following the chains through that gate;
- the top's constraints derating the partition views' arcs for hold, and
  the trim aiming at 85 ps (``runs/hierarchy-timing.rst``);
- a repair's route trying up to 6 times.

The partition changes with the scan_out gates, so it is built again; its
flow repeats at its pinned thread counts.

Probe of the top to global route
--------------------------------

Beside the build, a probe ran the top's stages from synthesis to global
route on commit d4aa31e with the partition views of the build of commit
ae6c8c8 (no scan_out gates, otherwise the same partition), at 4 threads, to
judge the deal change before the build's top gets there. Its figures are
not the build's.

Status
------

This record was written while the build ran; it is completed as stages end.
