Seventh layout: clock nets split for slew at the tree stage
===========================================================

This run rebuilds the top from the sixth layout's placement (the build of
commit 324cd18 resumed at 5276391, see ``sixth-layout.rst``), with the tree
stage of commit d97636a, on the sixth layout's partition and its views. It
is a trial of one fix, run stage by stage by hand in a build folder of its
own, not by make and not from a clean checkout. The tree, skew and global
route stages ran at 4 threads, the detailed route at 14.

It also records a repair route that keeps the wires of unchanged nets,
which was tried on the sixth layout's databases and not adopted.

Cause: the top's clock slew at TT
---------------------------------

A check of the sixth layout's routed top (``build/ssb_top/route.odb`` and
its extraction, ``func`` mode, all three corners, ``clock_net_slews`` of
``flow/open.tcl``) read clock slews at TT far over the specification's
60 ps::

    flow: probe_route_func func     typical       109.1          0.0       -8.2      139.4  u_ingest/u_turn/pixel_count\[18\]$_DFF_P_/CLK
    slew: clknet_4_15__leaf_u_ingest\/u_turn\/count_clk 139.42 {u_ingest/u_turn/pixel_count\[18\]$_DFF_P_/CLK}
    slew: clknet_4_8__leaf_u_ingest\/u_turn\/count_clk 112.43 {u_ingest/u_turn/pixel_count\[64\]$_DFF_P_/CLK}
    slew: clknet_4_14__leaf_u_ingest\/u_turn\/count_clk 109.92 {u_ingest/u_turn/pixel_count\[44\]$_DFF_P_/CLK}
    slew: net14606 92.27 {u_ingest/u_turn/g_bank\[1\].u_collar/expect_q$_SDFF_PN0_/CLK}

Two shapes cause it, both read from the database:

- The corner turn's ``count_clk`` leaves hold 16 to 20 ``pixel_count``
  registers in one column. ``clknet_4_15`` spans 239.8 to 250.8 um across
  and 156.1 to 243.3 um up, with its ``BUFx12f`` at the bottom end. Every
  register stands inside the split distance of 100 um, so the tree stage's
  split of far registers left the leaf whole.
- ``net14606`` is an inner net of the register tree: a ``BUFx16f`` that
  the tree builder's wire repair added drives three leaf buffers and one
  register, ``g_bank[1].u_collar/expect_q``, 142 um away.

The repair stage's upsizing cannot help: the sixth layout's repair raised
nine drivers to ``BUFx16f`` and the worst pin went from 139.4 to 137.1 ps
on its estimate. The tree's own placement estimate already showed it: on
the sixth layout's global-route database it read 19 clock nets over 45 ps
at TT, the ``count_clk`` leaves up to 126.7 ps and ``net14606`` at
154.2 ps.

Fix
---

After the tree is built and far registers are split, the tree stage
(``flow/cts.tcl``) estimates the clock wires from placement and, for every
clock net whose register pins read over ``clock_slew_split_limit``
(45 ps, 15 ps inside the limit) at TT, moves the registers more than
``clock_slew_split_distance`` (30 um) from the driver onto a copy of the
driver beside them, fed from the driver's input, so that they stay at the
same depth. Only the top sets these. ``clock_net_slews`` now brings the
timing up to date before it reads the slews: without that, the tree stage
read the same worst slew after the split (129.9 ps) as before it, where a
new session on the stage's database read no register pin above 45 ps.

The tree stage split 11 nets (``build/ssb_top/cts.log``)::

    flow: clock net clknet_4_15__leaf_u_ingest\/u_turn\/count_clk at 129.9 ps at TT on the estimate (u_ingest/u_turn/pixel_count\[18\]$_DFF_P_/CLK)
    flow: clock net net14606 at 160.1 ps at TT on the estimate (u_ingest/u_turn/g_bank\[1\].u_collar/expect_q$_SDFF_PN0_/CLK)
    flow: 18 registers of clknet_4_15__leaf_u_ingest\/u_turn\/count_clk moved to clksplit_8
    flow: 1 registers of net14606 moved to clksplit_7

Stage by stage
--------------

Slack at SS in the flow's own mode (stage reports), sixth layout against
seventh, on the same placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth: WNS / TNS (ps), cells
     - Seventh: WNS / TNS (ps), cells
     - Notes
   * - cts
     - -2.4 / -25.8, 72,300
     - -2.5 / -26.0, 72,305
     - 263 and 259 hold buffers
   * - skew
     - -48.3 / -5,244, 72,889
     - -82.1 / -10,192, 72,898
     - before the global route's repair; the leaves' spread after three
       passes 593.2 to 634.1 ps (sixth) and 595.7 to 641.4 ps (seventh)
   * - grt
     - -7.7 / -55.6, 75,269
     - -15.1 / -200.6, 75,212
     - 2,355 and 2,282 hold buffers
   * - clock slew at TT, placement estimate on the grt database
     - 19 nets over 45 ps, worst 154.2 ps (``net14606``)
     - no register pin over 45 ps (worst 44.97 ps, ``count_clk`` leaf 5);
       SRAM pins 48.9 to 49.4 ps in both
     -

Routed
------

The detailed route (``flow/route.tcl``, 14 threads) took 116 minutes, from
18,254 violations after its first pass, and ended with **1 violation**, where
the sixth layout's ended with none (``build/ssb_top/route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: obstruction: ... net:net12938
        bbox = (250.4990, 289.3920) - (250.5600, 289.4160) on Layer M4

It lies at the notch's vertical edge (x = 250.5 um). The repair stage
routes every signal net again, so the stage after it has to show whether
it stays.

The same check as on the sixth layout (the route stage's database and
extraction, ``func`` mode, ``clock_net_slews``), against the sixth layout's
route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth
     - Seventh
   * - Setup at SS / TT / FF (ps)
     - -1.6 / +109.1 / +158.7
     - -2.1 / +114.3 / +170.3
   * - Hold at SS / TT / FF (ps)
     - -17.2 / -8.2 / -7.7
     - -20.5 / -12.4 / -7.8
   * - Clock slew at TT, worst pin (ps)
     - 139.4 (``count_clk`` leaf)
     - 50.3 (SRAM ``g_bank[3]``, as in the sixth)
   * - Clock nets over 50 ps at TT
     - 8 ``count_clk`` leaves (50.3 to 139.4), ``net14606`` (92.3), 2 SRAM
       pads (50.3, 50.4)
     - 1 SRAM pad (50.3); over 45 ps only the 8 SRAM pads (49.0 to 50.3)
   * - Router violations
     - 0
     - 1

The worst hold path at SS again ends on ``u_rd/mem_arvalid`` (-20.5 ps),
before the repair stage. The repair stage of this layout was started on
this route; it is not recorded here.

A repair route that keeps unchanged wires (tried, not adopted)
--------------------------------------------------------------

Every repair of a routed database takes every signal wire off and routes
the block again, which costs a full detailed route (98 minutes for the
sixth layout's top) for a few hundred changed cells, and with three such
routes at the top a clean build does not fit in a working session. The
trial lifted each signal wire off its net before the repair
(``dbWire::detach``), kept it with the net's pins, their places and cells,
gave it back (``dbWire::attach``) after the repair wherever these had not
changed, and routed in detail only the rest:

- Sixth layout's top, repair stage: 61,376 wires lifted, 60,885 given
  back, 491 taken off, 276 instances new, resized or moved, 638 nets
  without wires. The detailed route stopped before its first pass::

      [ERROR DRT-1231] Pin u_ingest/u_fifo/g_slot\[6\].entry_q\[178\]$_DFF_P_/SE does not have access point

  The wires of the 272 nets of every cell within 5 um of that pin were
  then taken off and the route started again in the same session. Its
  first pass read 715,007 violations a fifth of the way through, at
  32 GB, and was stopped.
- Sixth layout's partition, repair stage, with the route in a new session:
  2 instances new (the SRAM pads), 55,114 wires given back, 4 nets without
  wires. The first pass read 0 violations at 10% and 20%, then 562,438 at
  30%, near 20 GB, and was stopped. With every kept net's global routes
  restored as they were before the global route of the changed nets
  (507,066 guides on 55,114 nets), it read the same 562,438.

- Control: a detailed route of the partition's routed database as it
  stood, in a new session, no wire lifted, at 1 thread and held to 16 GB of
  address space (so that it could not take memory from the top's route
  beside it). Its first pass read 0 violations at 10% (5.9 GB) and at 20%
  (14.5 GB), and then ran out of memory (``Error: out of memory``). It grew
  as the trials did, so the blow-up does not look like the lifting's doing,
  but it stopped before the point where they read 562,438 violations, and
  the cause is not known.

The flow keeps the full route. A second detailed route in one session is
not safe either way: the fallback of the first trial, a full route after
the stopped one in the same session, was not run to its end.

The partition's trial, at 4 threads, grew to 20 GB beside the top's
detailed route at 14 threads (28.6 GB), and the kernel ended the top's route
for lack of memory 70 minutes in. The route above is the second start.
