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
not the build's. Each stage's own report at SS, against the same stages of
the build of commit ae6c8c8 (at 8 threads, with the old deal):

.. list-table::
   :header-rows: 1

   * - Stage
     - Probe, commit d4aa31e: WNS / TNS (ps)
     - Build of ae6c8c8: WNS / TNS (ps)
   * - Placement (ideal clocks)
     - +20.2 / 0
     - +11.1 / 0
   * - Clock tree
     - +21.1 / 0
     - -31.1 / -782.9
   * - Skew (pads, before repair)
     - -81.6 / -17,540.2
     - -99.1 / -15,257.5
   * - Global route, after its repair
     - **+11.0 / 0**, 2,929 hold buffers
     - -37.5 / -1,093.5, 2,844 hold buffers

The probe's global route has no overflow on any layer (9.43% of the
resources used). The top's synthesis gives 41,094 logic cells, as before.
The ae6c8c8 build's worst paths from the tree stage on all came from
``mem_rvalid``; with the new deal the global route meets setup at SS with
11 ps to spare before the detailed route. The probe did not go further.

Status
------

This record was written while the build ran; it is completed as stages end.

Partition, stage by stage (each stage's own report at SS): placement
+17.6 ps, tree +19.8 ps, skew -11.6 ps (TNS -36.0 ps), global route
+20.4 ps, detailed route +28.2 ps with TNS 0, all by 18:49. The repair
stage added 2 cells (18:57), and the route of its 2 changed nets stopped on
a scan pin without an access point, on a net that the repair had not
changed::

   flow: carried over from eco_repaired: 2 cells added, 0 removed, 0 resized, 0 moved, 2 nets added; 2 pins disconnected, 6 connected, 2 nets' wires taken off
   flow: pin u_acc/hold_q\[45\]$_SDFF_PN0_/SE without an access point; 19 nets of SE on SDFHx1_ASAP7_75t_R cells in u_acc/ cleared too
   flow: 323 nets' wires taken off around 1 pins; route again from eco_retry

The second try started at 19:04 and routed clean (0 violations, its sixth
pass). With 2 nets changed this is the clearest case yet that these stops
do not come from the repair's edits. The repair stage's check, one corner a
session, in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
   * - SS
     - +28.3 (``shift`` +3,202.7)
     - +23.4
     - 78.1, at an SRAM clock pin
   * - TT
     - +107.6
     - +15.7
     - 54.2 (limit 60 at TT)
   * - FF
     - +153.3
     - +5.5
     - 48.5

Finish, GDS (``stream: wrote build/ssb_part/final.gds with 0 errors``) and
the views followed by about 19:40, and the partition's sign-off and the
top's floorplan, power grid and placement started beside each other. The
top's synthesis gives 41,094 logic cells. The session's stop at about
19:55 ended the partition's sign-off and the top's placement.

The same command was started again at 20:32 in the same clone and build
folder, still at commit d4aa31e. The content stamps kept every finished
stage, so make ran again only the two that the stop had cut: the
partition's sign-off and the top's placement.

Partition sign-off
------------------

``SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` at 21:56 (4,349 s, 6 jobs). The clone has
no locked limits beside it, hence ``lock`` not applicable; its limits are
the repository's. Figures (``build/signoff/ssb_part.log``, and
``runs/signoff.csv``, whose partition rows this run wrote)::

   figures: bench_power_from_ns=30015 bench_power_to_ns=30839 bench_tile_cycles=5.256e+05 bench_stack_cycles=2049 synth_cells=57103 die_area_um2=22768 core_area_um2=22079 cell_area_um2=7612.6 wire_length_um=2.4776e+05 power_mw=45.607 period_ns=0.9375 setup_slack_ns=0.028311 hold_slack_ns=0.005501 timed_endpoints=53722 exceptions=8 excepted_endpoints=0

Setup +28.3 ps at SS, hold +5.5 ps at FF; ``gatesim 22 of 22`` (3,898 s),
``mutants 2 of 2``, ``drc 3 of 3`` (49 of 242 windows), ``ir 2 of 2`` for
the virus at 45.61 mW. The sustained run beside it: ``ir 2 of 2``,
``power_mw=39.443``. The flow's check agrees with sign-off within 0.04 ps
in all 12 mode and corner pairs (``runs/flow-vs-signoff.rst``). The tests on
the final netlist (tap, mbist and both fault runs, scan flush, four-state)
passed and are in ``runs/final-netlist-tests.rst``; the hand-off views in
``runs/handoff.rst``.

Top, stage by stage
-------------------

Each stage's own report at SS, against the probe (``Probe of the top to
global route`` above):

.. list-table::
   :header-rows: 1

   * - Stage
     - Build: WNS / TNS (ps)
     - Probe: WNS / TNS (ps)
   * - Placement (ideal clocks)
     - +14.9 / 0
     - +20.2 / 0
   * - Clock tree
     - +21.4 / 0
     - +21.1 / 0
   * - Skew (pads, before repair)
     - -75.4 / -14,311.1
     - -81.6 / -17,540.2
   * - Global route, after its repair
     - -13.4 / -49.0, 2,394 hold buffers
     - +11.0 / 0, 2,929 hold buffers
   * - Detailed route
     - **-0.6 / -0.6**, 0 violations
     - not run

The global route has no overflow (9.46% of the resources used). Its setup
repair reached +8.1 ps, and the hold repair that followed took it to
-13.4 ps::

   final |       0 |     403 |       16 |      6 |    14 |    +0.0% |    8.081 |   -45606.7 |        0.0 |      9 | u_status/out_data\[23\]$_SDFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 2394 hold buffers.

The detailed route ran from about 21:50 to 23:30 (14 threads) and ended
with 0 violations; its timing at SS read WNS -0.6 ps, TNS -0.6 ps, against
-71.8 ps and -2,798.7 ps at the same stage of the ae6c8c8 build.

Top, repair stage and trim
--------------------------

The repair stage on the routed database (23:31 to about 00:02) centred the
four partitions' clock pins, upsized one clock driver for slew at TT,
delayed one capture leaf for setup, and repaired slew (52 buffers), hold
(196 buffers, to +5.0 ps on its estimate) and setup (+20.0 ps on its
estimate)::

   flow: centre u_part0 from 687.9 to 644.6 ps against 646.2, -1 buffers of 33.0 ps, last one BUFx3_ASAP7_75t_R
   flow: centre u_part3 from 719.9 to 647.6 ps against 646.2, -2 buffers of 34.2 ps, last one BUFx2_ASAP7_75t_R
   flow: carried over from eco_repaired: 315 cells added, 62 removed, 9 resized, 0 moved, 315 nets added; 904 pins disconnected, 1534 connected, 380 nets' wires taken off

Its route of the changed nets went through on the first try, with no pin
without an access point, and the check, one corner a session, read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ``func`` (ps)
     - Setup, ``shift`` (ps)
     - Hold, every mode (ps)
     - Clock slew (ps)
   * - SS
     - -7.9 (TNS -7.9)
     - +92.6
     - +1.9
     - 79.2, at an SRAM clock pin
   * - TT
     - +104.4
     - +263.2
     - +3.7
     - 50.7 (limit 60 at TT)
   * - FF
     - +144.8
     - +359.8
     - +0.2
     - 40.7

The one endpoint under 0 was the output ``mem_wdata[324]``; the repair's
estimate had read +20.0 ps as the worst setup slack of the whole level, so
the routed wires came out at least 28 ps slower on that path (the ae6c8c8
build's miss at this point was 73.5 ps, with 55 endpoints under 5 ps). The
trim then read the window through the hierarchy and the setup endpoints::

   flow: window through the hierarchy 603.2 to 690.8 ps, 87.6 ps
   flow: trim leaf_clkbuf_leaf_165_clk_regs latest from 690.8 to 674.2 ps, 1 cells to lower threshold voltage
   flow: setup mem_wdata[324] from -8.0 to 34.9 ps, 2 cells of 6 to lower threshold voltage
   flow: window through the hierarchy 603.2 to 686.8 ps, 83.6 ps

So the window reaches **83.6 ps**, under the 85 ps aim, on the trim's own
reading through the partitions' views. The trim's closing stage report read
-1,184.2 ps, the stale report listed in the README; the repair by mode that
follows read its database again: setup +11.0 ps at SS, +106.7 ps at TT and
+146.2 ps at FF before it repaired anything. Its ``func`` repair then took
hold to +6.3 / +9.6 / +6.0 ps at SS / TT / FF on its estimate, and the
other three modes followed, each with its own constraints and with no
clock edit after them; 76 cells were added in all (58 hold buffers in
``func``), and their route started at about 01:10::

   flow: carried over from repair_shift: 76 cells added, 0 removed, 0 resized, 0 moved, 76 nets added; 80 pins disconnected, 232 connected, 75 nets' wires taken off

Not yet run
-----------

When this record was last written (about 02:15 UTC on 27 December) the
route of the repair by mode was in its third pass (optimization
iteration 2, 79 violations left at 80%), with no pin found without an
access point. Its check of every mode, the top's finish and GDS,
the top's sign-off, the checks phase (flat timing, the window through the
hierarchy, the IR budget of both levels), the top's final-netlist tests and
its hand-off views have not run on this build. The session's stop ends the
route; the same command in the same clone and build folder starts again at
the repair by mode (its four repairs and their route, one make rule, about
1.2 hours), since every stage before it is stamped.

The machine was replaced before the build resumed, and its build folder
went with it. The build was not started again, because the RTL changed for
the faults in ``runs/port-repairs.rst``; the build of that RTL repeats this
build's partition exactly (same final netlist) and signed it off again.
