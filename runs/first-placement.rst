First placement of both levels
==============================

Both levels were run through placement with ``make part-place part-views``
and ``make top-place`` on the RTL at FFT_WIDTH 14, with the SS Liberty, the
committed SDC, 5% OCV, 30 ps of setup uncertainty and ideal clocks. Slack is
that of the ``func`` mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells at synthesis
     - Placed cells
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Run time
   * - ``ssb_part``
     - 49,704 (57,103 with 7,394 buffers)
     - 54,835
     - 105.408 x 216.0
     - 52.8%
     - +19.6
     - 0
     - 0.0%
     - 7.4 min
   * - ``ssb_top``
     - 42,001 (47,615 with 5,597 buffers)
     - 62,104
     - L in 501.12 x 501.12, notch 250.56 square
     - 59.0%
     - +21.2
     - 0
     - 0.2%
     - 9.8 min

Placed cells include the tap cells. The top's utilization counts the four
partitions and eight banks as macros over the L-shaped core. The run times are
those of the make commands on 8 threads. ``signoff run --early``
passes at both levels on ``place.odb``.

Decisions
---------

With all three Vt libraries, the mapper put 33.1% of the partition's cells on
SLVT, against the limit of 28%. Synthesis now maps to RVT and LVT only, and
timing repair takes SLVT where a path fails.

The partition's first placement left the ``scan_en`` net unbuffered
(6,306 loads, 52.8 ns of slew), because repair skips a port under case
analysis::

   u_engine/u_fft/g_stage[2].g_rotate.partial_re[53]$_SDFF_PN0_/SE  320.00 52808.26 -52488.26 (VIOLATED)

The flow now reads the SDC in its ``flow`` mode, with ``scan_en`` and
``test_mode`` free and their setup paths false, and reports the ``func`` mode
as signoff reads it.

One tie cell for each module then drove 339 pins (1.6 ns of slew in
``u_weight``). ``repair_tie_fanout`` now gives each constant input its own tie
cell, which cleared every slew and capacitance violation. Repair ended at
+0.8 ps and legalization took it to -0.8 ps, so repair now aims at a 20 ps
setup margin.

At 172.8 um tall the partition came out 127.9 um wide. The upper-left arm then
set the quarter at 298 um, and the lower-right arm's partitions stood 94 um
from their band, against the 12 um channel limit. The partition's height now
follows from its area too, at twice the width plus 4 um, so both arms need
the same quarter:

.. list-table::
   :header-rows: 1

   * - Partition
     - Quarter
     - Widest channel
     - Top WNS
     - Top utilization
   * - 127.872 x 172.8 um
     - 298.08 um
     - 94.2 um
     - -13.4 ps
     - 40.7%
   * - 105.408 x 216.0 um
     - 250.56 um
     - 8.0 um
     - +21.2 ps
     - 59.0%

Open
----

The top's 42,001 logic cells are one over 1.5 times the specification's
28,000. Global placement at the top reports 48% of its routing tiles over
capacity, most of them over the partitions, whose abstract blocks M1 to M6,
and over the notch, so that figure says little about the top's own channels.
The scan chains are not stitched yet (``SI`` pins float), and no clock tree,
hold repair or fast corner has been run.
