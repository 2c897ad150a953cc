Clean build of commit ae6c8c8
=============================

``RECORD=1 make -j2 signoff`` was started at 08:35 UTC on 26 December in a
fresh clone of commit ae6c8c8, with ``build`` linked to an empty folder. An
earlier start at commit a3adcd2 (07:46 UTC) was stopped at 08:35 in the
partition's route stage, because that commit's flat timing check could not
pass on any layout (``runs/hierarchy-timing.rst``) and its flow's check
timed three corners in one session; nothing of it was kept.

Partition
---------

Every stage ran from the empty folder. Stage times from the build's files:
floorplan and power grid 08:37, placement 08:44, tree 08:51, skew 08:54,
global route 08:59, detailed route to 09:37, repair stage with the
repair route of the changed nets (2 cells carried over, 2 nets cleared,
clean on its first try) to 10:07, finish, GDS (``stream: wrote
build/ssb_part/final.gds with 0 errors``) and the three views, one corner a
session, by 10:16: 1 hour 41 minutes in all.

The repair stage's check, one corner a session (``eco_check_MODE_CORNER.rpt``),
in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
   * - SS
     - +21.3 (``shift`` +3,193.2)
     - +15.7
     - 78.1, at an SRAM clock pin
   * - TT
     - +115.2
     - +9.7
     - 54.4 (limit 60 at TT)
   * - FF
     - +159.2
     - +5.8
     - 48.5

The partition's sign-off ended **SIGNOFF PASS**
(``build/signoff/ssb_part.log``)::

    PASS  slack        72 of 72 items passed, 796 s
    PASS  drc          3 of 3 items passed, 3450 s
    PASS  gatesim      22 of 22 items passed, 4084 s
    PASS  mutants      2 of 2 items passed, 4469 s
    PASS  ir           2 of 2 items passed, 4558 s
    SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``report.json``) equal the flow's check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, every mode but ``shift``, SS / TT / FF
     - +21.318 / +115.151 / +159.206 ps, TNS 0
   * - Hold WNS, every mode, SS / TT / FF
     - +15.675 / +9.683 / +5.809 ps
   * - Mean clock arrival at SS / TT / FF
     - 335.6 / 243.6 / 192.5 ps
   * - Static IR drop, virus (45.63 mW)
     - 0.199% (1.39 mV) on the worst rail
   * - Static IR drop, sustained workload (39.47 mW)
     - 0.199% (1.391 mV)
   * - Cells
     - 57,103 synthesized (49,704 logic, 6,463 registers); 54,635 placed
   * - Cell area, utilization
     - 7,618.3 um2, 53.95% of the core with taps
   * - Wire
     - 247,812 um, 546,718 vias, 0 router violations
   * - Mutants
     - 86.7% killed (90.0% of control mutants), 4 survivors listed by the run

These are the figures of the sixth layout's partition after the repair
route of the changed nets (``runs/repair-route.rst``): the flow repeats
exactly at its pinned thread counts, so the clean build gave the same
layout.

Top
---

The top's synthesis ran beside the partition's flow. Its floorplan waited
for the partition's views and started at 10:17; placement 10:33, tree
10:56, skew 11:05, global route to 11:49 (WNS -37.5 ps at SS after 2,844
hold buffers, where the seventh layout's global route read -15.1 ps), and
the detailed route from 11:50 to 13:32, 0 violations. The route stage's
own report reads WNS -62.1 ps and TNS -2,322.2 ps at SS, where the seventh
layout's route stage read -2.1 ps, so its repair stage starts 60 ps further
from closure. The session stop at about 13:50 cut the repair stage.

The same command, started again at 14:23 in the same clone and build folder,
went on from the repair stage (every earlier stage and the partition's
sign-off kept by their content stamps). The repair stage's own timing on
the route's extraction opened at WNS -30.3 ps on 91 endpoints after its
setup pads of the register tree (``eco.log``: leaf ``clkbuf_leaf_132``
at -62.4 ps and its neighbours, no buffer added), inserted 57 slew buffers
and 63 hold buffers, and its setup repair ended at +3.95 ps on its estimate,
with 14 endpoints left within its margin (``RSZ-0062``); 315 cells new,
resized or moved. The route of its changed nets (240 cells added, 7
removed, 75 resized; 399 nets' wires taken off) then stopped twice on a
scan pin without an access point (``DRT-1231``)::

   [ERROR DRT-1231] Pin u_ingest/u_fifo/g_slot\[1\].entry_q\[178\]$_DFF_P_/SE does not have access point
   flow: 324 nets' wires taken off around 1 pins; route again from eco_retry
   [ERROR DRT-1231] Pin u_ingest/u_turn/prep_addr\[27\]$_DFF_P_/SE does not have access point
   flow: 426 nets' wires taken off around 1 pins; route again from eco_retry

the first at the start of the route (14:48), the second in its second
optimization pass (15:59, 500 violations left after the first). Neither
pin's cell nor any cell in its row and the rows above and below within
6 um moved, was added or was resized between the route stage's database
and the repair's (``route.odb`` against ``eco_repaired.odb``, read by a
probe script): the cause that ``flow/reroute.tcl`` names, neighbours moved
by the repair, does not hold for these two pins. A ``pin_access`` run on
the second retry's database (probe, 2 threads) found an access point for
every one of the 198,835 standard-cell pins (``#stdCellPinNoAp = 0``), so
the pins have access points before the route; why the router loses them
during it is not known.

The third try, started at 16:18, routed clean (0 violations at 17:23). The
route of the repair stage read **WNS -71.8 ps, TNS -2,798.7 ps at SS**,
worse than the route stage's -62.1 ps, where the repair had estimated
+3.95 ps. The check, one corner a session, in every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
   * - SS
     - -73.5, TNS -2,893.5 (``shift`` +121.8)
     - -0.1
     - 78.9, at a corner-turn SRAM
   * - TT
     - +26.0
     - +1.6
     - 50.4
   * - FF
     - +63.9
     - -6.0
     - 37.3

Every endpoint under 5 ps of setup slack, 55 of them, was a bit of
``u_deal/hold_data``, and every worst path ran from the input ``mem_rvalid``
(its budget leaves 562.5 ps of the 937.5 ps period) through ``u_rd``'s
AND with ``row_room`` and a buffer tree of four stages to the register's
enable mux::

   375.00 1007.09 v input external delay
    17.46 1027.41 v port_buffer_816/Y (BUFx6f_ASAP7_75t_SL)
    19.79 1047.20 v u_rd/_2163_/Y (AND2x4_ASAP7_75t_SL)
    18.32 1065.52 v place11657/Y (BUFx12f_ASAP7_75t_SL)
    45.34 1110.85 v place11654/Y (BUFx5_ASAP7_75t_SL)
   101.01 1211.87 v u_deal/place11653/Y (BUFx16f_ASAP7_75t_SL)
    88.03 1299.90 v u_deal/place11652/Y (BUFx10_ASAP7_75t_SL)
    46.05 1345.95 v u_deal/wire27259/Y (BUFx24_ASAP7_75t_SL)
   138.89 1484.84 v u_deal/_3064_/Y (AND2x2_ASAP7_75t_SL)
    22.84 1507.68 v u_deal/_3065_/Y (AO21x1_ASAP7_75t_SL)
           -41.87   slack (VIOLATED)

(``trim_paths.rpt``, after the trim.) The trim swapped 164 cells to lower
threshold voltages and left -41.9 ps, TNS -959.0 ps; its window through the
hierarchy was 96.2 ps (586.8 to 682.9 ps), two BIST collar chains above its
ceiling with no cell left to swap. The repair by mode repairs slew and hold
only, so the build could not close setup; it was stopped at 17:38 in the
repair of ``func``. The seventh layout, on the same RTL, had met this path
by 18 ps: placement and routing moved it by 60 ps between two builds, too
thin a margin for a path whose cause is in the RTL.

The cause is in ``deal``: the read channel's valid enabled every bit of its
holding register, 397 flops. Commit d4aa31e loads the register on every
cycle with room instead, which a Yosys proof shows changes no output
(README, section *RTL freeze*), and a new clean build was started from that
commit at 17:52 (``runs/release-build-2.rst`` once written). This build's
partition sign-off (SIGNOFF PASS) stands for commit ae6c8c8 only.
