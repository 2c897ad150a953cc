Fifth layout: both levels from a clean checkout
===============================================

These runs are ``RECORD=1 make -j2 signoff`` in a fresh clone of commit
d0e3499 with an empty build folder: both levels from synthesis to GDS, the
partition's sign-off beside the top's build, then the top's sign-off and
the project's checks. The first stop came during the top's sign-off. In
the next session make resumed in the same clone and build folder, which
kept every stage's content stamp: once at d0e3499, which signed off the
partition again (PASS, 27 checks) and was stopped 4 minutes into the top's
sign-off, and then at commit 101a042, which adds a trim to the
top's close stage (below). That run redid the partition's sign-off, the
top's close stage, final stage and GDS, the top's sign-off and the checks
phase, and ended at 07:33 UTC on 25 December with every phase run. Make
ran at its pinned thread counts (8, and 14 for detailed routing and the
repair stages). The partition was built again for the first time since
the second layout, with its clock port now buffered.

Changes to the flow
-------------------

The changes since the fourth layout (commits efd5f81, 9899f28, d0e3499)
answer what that layout's sign-off and checks found:

- **Partition clock port** (``flow/cts.tcl``, ``clock_port_buffer`` in
  ``flow/ssb_part.cfg``). The second layout's partition clock port drove
  61 um of wire to its first buffer, a repeater that the tree builder had
  put in. The views carried that wire as 8.9 fF on the clock pin, and the
  top's session timed the partitions' clock pins 14.5 ps, and their
  registers 19 ps, later than flat timing did, by an amount that depended on
  the size of the buffer feeding each partition. The top's centring
  corrected that with one -19 ps offset (``partition_clock_offset``). The
  tree stage now puts a ``BUFx12f`` at the pin once the tree is built. A
  view written from the tree stage this way carries 2.3 fF on the pin, and
  the registers' mean arrival at that stage moved from 364.1 to 370.4 ps.
  Placed before the tree, the buffer made the tree builder balance its
  macro and register trees from the pin, and the mean rose by 86 ps; that
  try is not kept. The offset is gone from the top's centring.
- **Port skew in the repair stage** (``flow/balance.tcl``,
  ``flow/eco.tcl``, ``eco_port_skew_ports`` and ``eco_port_skew_limit`` in
  ``flow/ssb_top.cfg``). The stage finds the registers on the paths of the
  ``mem_*`` and ``sts_*`` ports. On the fourth layout's close stage this
  found the 1,950 that sign-off counts, with ``u_status/out_data[39]``
  54.8 ps after the registers' mean, the figure sign-off gave. It takes
  delay buffers out in front of those more than 40 ps after the mean, and
  caps the setup-leaf pads there.
- **Order of the repair stage**. The capture leaves of setup misses are
  padded before the repairer runs, not after it. The estimate that follows
  clock edits reads the routed wires again, over the nets that the repairer
  had changed too: in a dry run of the fourth layout's close stage in the
  old order the worst slack read -23.1 ps after the repair and -54.3 ps
  after that estimate.
- **Repair margins** (``eco_slew_margin`` 20%, ``eco_setup_margin`` 20 ps,
  top only). The fourth layout's close stage repaired to a 10% slew margin
  and to zero slack on estimated wires, and one pin came out 6.3 ps over
  the slew limit and 23 outputs 54.8 ps short once routed. A dry run of the
  close stage in the new order, up to the detailed route, ended at +1.6 ps
  estimated.
- **Notch strips** (``flow/floorplan_ssb_top.tcl``). The third and fourth
  layouts' two M2 spacing violations lay within 13 nm of the notch's edge,
  on a net that the router had run through the cell-free strip between the
  core and the notch. M2 and M3 are now blocked over the outer three
  quarters of both strips along the notch.

The dry runs were made on the fourth layout's close-stage database with the
new scripts, up to the detailed route, and were not routed.

Partition
---------

Make started at 23:02 UTC and had the partition's GDS and views an hour
later. Its own stage reports (``build/ssb_part/*.rpt``, slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Notes
   * - cts
     - +13.6
     - clock port buffered at (94.236, 1.08) um; registers' mean arrival
       370.4 ps at the tree stage
   * - skew
     - -11.8
     - before the global route's repair
   * - grt
     - +20.0
     -
   * - route
     - +32.9
     - 0 router violations
   * - eco
     - +17.2
     - 57,333 cells, 53.9% utilization

The views give a mean clock arrival of 324.5 ps at SS (second layout:
298.0 ps) and late arrivals over the register and SRAM clock pins from
322.5 to 387.9 ps, a spread of 65.5 ps (second layout: 279.2 to 360.2 ps,
81 ps). The Liberty's clock pin carries 2.28 fF (second layout: 8.9 fF).

The partition's full sign-off run (``signoff_all.sh part``, beside the
top's build, 50 minutes) ended **SIGNOFF PASS, 27 checks**, with ``record``
not applicable since it wrote its figures:

- setup +17.1 ps at SS (``stk_data[11]`` into ``stk_data_q[11]``), +116 ps
  at TT, +161 ps at FF; hold +18.6 ps at SS, +11.5 ps at TT, +7.0 ps at FF;
- IR drop 0.144% on VDD and 0.199% on VSS (limit 0.6%) at 45.63 mW; the
  sustained workload 39.47 mW;
- 247,803 um of wire, no router or deck violation (the deck on 49 of 242
  windows, as sign-off draws them).

The project's checks on the partition, run by hand on this build ahead of
the checks phase (``build/signoff/check_*.log``): utilization 53.59% with
cells and macros, 53.95% with taps (pass); virus over sustained
standard-cell power 1.296 (pass); IR maps of both workloads (pass); scan
flush 8 of 8 chains, with the cut chain 3 of the self-test caught (pass).

Top
---

The top's synthesis ran beside the partition's, and its later stages began
once the partition's views were written (00:01). The stages' own reports
(slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Notes
   * - place
     - +21.1
     - 0
     - 62,601
     - quarter 250.56 um, as before
   * - cts
     - -33.9
     - -4,540
     - 72,708
     - partition pins fed at 160 to 205 ps, their registers then at 485 to
       530 ps
   * - skew
     - -108.4
     - -20,985
     - 73,111
     - 379 leaves of ``clk`` from 591 to 647 ps after three passes
   * - grt
     - -58.1
     - -9,207
     - 75,504
     -
   * - route
     - +74.5
     - 0
     - 75,504
     - **0 router violations**; the stage's report, read right after the
       extraction without the constraints read again, differs from the
       repair stage's reading of the same wires below
   * - eco (repair)
     - -38.6
     - -1,669
     - 77,061
     - 0 router violations, hold -22.0 ps; 48 minutes of detailed route
   * - close
     - -14.5
     - -345
     - 78,178
     - 0 router violations, hold -8.5 ps; 46 minutes of detailed route

The third and fourth layouts' two M2 spacing violations at the notch did
not come back in either routed stage, with M2 and M3 blocked over the
strips along the notch.

Repair stage. On the extracted routes it read WNS -95.7 ps and hold
-13.0 ps before any change. Then:

- the window of the top's sinks ran from 586.9 to 696.9 ps. Its ceiling
  was the latest sink, ``u_reduce/in_word[223]``, which has no delay buffer
  to take out: an ``SDFHx4`` 37 um from the rest of its leaf
  (``clkbuf_leaf_171_clk_regs``), along the top edge of ``u_part3``. It
  was also the latest clock pin of the third and fourth layouts. With the
  floor 90 ps below it at 606.9 ps, 183 leaves and registers were padded up
  into the window, most by one buffer, and one register on the tree's
  trunk (``u_ingest/u_turn/bank_word[676]``, 482.4 ps) by five;
- the partitions were centred on 641.9 ps: ``u_part0`` and ``u_part1``
  lost one buffer each, all four ended with a ``BUFx4`` nearest the pin;
- no register on the port paths lay more than 40 ps after the mean, so the
  port-skew step took nothing out; 45 of 63 capture leaves of setup misses
  took one pad, the others were held by the ceilings;
- slew repair buffered 67 nets, hold repair added **1,236 buffers**, and
  setup repair ended at -23.7 ps (``u_status/queue_data[10]``, behind
  ``sts_tready``).

1,672 instances were new, resized or moved. The stage's own report after
the detailed route: WNS -38.6 ps (``u_ingest/u_turn/read_shift[2]`` to
``prep_addr[34]``), TNS -1,669 ps, hold -22.0 ps, 77,061 cells, 59.7%
utilization.

The window's floor, set by one late register, is what padded most of the
tree, and the likely cause of 1,236 hold buffers here against 81 and 103
in the fourth layout's repair stage. Splitting such a register off its leaf, as
``clock_split_distance`` does at 100 um, would lower the ceiling; that is
not done.

Close stage. The same script on the repair stage's routed output:

- the window of the top's sinks ran from 603.9 to 693.2 ps, its ceiling
  again ``u_reduce/in_word[223]``; the partitions sat at 637 to 640 ps
  against a centre of 648.6 ps and kept their pads, less than half a
  buffer away;
- 5 leaves whose port registers lay more than 40 ps after the mean lost a
  pad, and 36 of 48 capture leaves of setup misses took one within the
  ceilings;
- slew repair buffered 21 nets, hold repair added 34 buffers, and setup
  repair ended at **-44.2 ps** (``u_status/queue_data[92]``, behind
  ``sts_tready``), worse than the repair stage's -23.7 ps. The likely cause,
  not traced path by path, is that the ``u_status`` leaves' pads are now
  held at the port-skew ceiling, and the input paths behind ``sts_tready``
  carry the clock's on-chip variation against a budget that counts from a
  reference register's late arrival.

1,191 instances were new, resized or moved. The detailed route took
46 minutes and ended with **0 violations**. The stage's own report: WNS
-14.5 ps (``u_status/queue_data[47]``, behind ``sts_tready``), TNS
-345 ps, hold -8.5 ps, 78,178 cells, 59.7% utilization, 1.1% SLVT. The
final stage and the GDS followed at 03:53 UTC, 4 hours 51 minutes after
make started.

The top's full sign-off run then began (``signoff_all.sh top``). The stop
came before it ended, so this close stage has no sign-off verdict.

Clock skew through the hierarchy of this close stage. While the top's
sign-off run went on, ``scripts/checks/clock_skew.py`` was run by hand on
its netlist and extracted parasitics (``build/signoff/ssb_top/layout`` and
``parasitics``, with the partition's from its own sign-off run), over
33,334 clock pins:

- **106.76 ps at SS (fail, limit 100 ps)**: earliest
  ``u_ingest/u_turn/low_word[223]`` at 604.4 ps, latest
  ``u_ingest/u_turn/prep_addr[106]`` at 711.1 ps, both top registers;
- 82.87 ps at TT (latest ``u_reduce/in_word[223]``), 76.32 ps at FF.

The close stage's own window of the top's sinks was 603.9 to 693.2 ps
before its detailed route; the route moved the latest sink by about 18 ps.
The partitions were not at either end. A dump of every pin's arrival, from an sta
session on the same netlist and parasitics, put all 131 pins above 700 ps on the 11 leaves of
``u_ingest/u_turn/prep_clk``.

Close stage with the trim (commit 101a042)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew check above found the latest sinks on the 11 leaves of
``u_ingest/u_turn/prep_clk``, 705 to 711 ps at SS, each behind three
``BUFx4`` pads that the close stage had added on estimated wires. On the
routed wires one such pad delays its leaf by about 37 ps, where the
stage's step guess is 25 ps, and taking one out would have moved these
leaves past the 11.8 to 28.9 ps of hold slack of what their registers
launch. The close stage now ends with a trim (``flow/trim.tcl``), run on
the repair's routed output with its last extraction:

- it measures the window through the hierarchy (the top's sinks, and each
  partition's from its clock pin and the spread its view records), sets
  the ceiling 95 ps above the earliest, and swaps the pads and leaf buffer
  of each chain above it to the low, then the super-low threshold voltage
  of the same cell, one at a time, until its latest sink is under the
  ceiling, undoing a swap that leaves less than 2 ps of hold slack on what
  the chain's registers launch or of setup slack on what they capture;
- then, for each endpoint under 5 ps of setup slack, it swaps the cells of
  its worst path in the same way, keeping a swap where the endpoint gains
  and the hold slack at each of the cell's pins stays above 2 ps.

The cells of the three threshold voltages have the same pins and outline
and differ only in their implant layers, so no wire moves and the trim
needs no route.

The close stage is now two runs in one make rule: the repair script as
before, writing ``close_repair.odb``, then the trim, writing ``close.odb``.
The repair script run again gave the same report as the first close stage
(WNS -14.5 ps, TNS -345 ps, 78,178 cells), in 67 minutes beside the
partition's sign-off. The trim took 3 minutes:

- the window through the hierarchy read 604.0 to 711.1 ps (107.1 ps) on
  the repair's extraction; with the ceiling at 699.0 ps, the 11
  ``prep_clk`` chains took 15 cells to the low threshold voltage (one or
  two each, about 9 ps apiece) and came out at 693.0 to 698.8 ps, with no
  chain stopped by slack. The window then read 604.0 to 698.8 ps
  (94.7 ps);
- 96 endpoints lay under 5 ps of setup slack; 115 cells of their paths
  were swapped, and the worst slack went from -14.5 to -14.1 ps, with TNS
  from -345 to -105 ps. The output ``mem_wdata[273]`` went from -13.9 to
  +20.9 ps with one swap. The worst endpoints behind ``sts_tready`` kept
  most of their slack: their paths were already of the super-low threshold
  voltage but for the capture register, and on ``queue_data[26]`` no swap
  both gained slack and kept the 2 ps hold margin.

A later commit finds each sink's chain once instead of twice and drops an
unused variable in ``flow/trim.tcl``. That script, run on a copy of the
same ``close_repair.odb`` and parasitics, printed the same ``flow:`` lines
as make's trim, every chain and endpoint alike. Its new content stamp makes
a build resumed at that commit redo the close stage.

The trim's own hold report reads -14.5 ps (``scan_in[1]`` into
``u_ingest/u_turn/octet_word[1215]``), where the repair script's read
-8.5 ps. A session of the same order (read the database, the repair's
parasitics, then the constraints) on the untrimmed ``close_repair.odb``
also reads -14.5 ps, so the difference comes from the order in which the
two scripts read the parasitics and the constraints, not from the swaps.
Sign-off below finds the same two paths.

Sign-off of the close stage with the trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RECORD=1 scripts/signoff_all.sh top`` on the final database
(``build/signoff/ssb_top``, 45 minutes), with the sustained run beside it.
This run's figures are the top's rows in ``runs/signoff.csv``. It ended
**SIGNOFF FAIL**: 25 checks passed; ``routing`` and ``electrical`` failed
only on the fourth layout's pending rows, which found nothing left to
cover and are removed; ``slack`` and ``clocks`` are open on their pending
rows, which now state this run's figures.

- ``slack``: setup -14.9 ps at SS on 21 of 22,710 endpoints (``sts_tready``
  into ``u_status/queue_data[26]``, 121 ps in all) in ``func``,
  ``capture`` and ``bist``; output setup met. Hold -8.5 ps at FF on 5
  endpoints (``u_ingest/u_turn/low_word[623]`` to ``octet_word[1391]``) in
  every mode. In ``shift``, hold -13.2 ps at SS and -7.9 ps at TT from
  ``scan_in[1]`` into ``u_ingest/u_turn/octet_word[1215]``.
- ``clocks``: 40 of 44 items pass; port skew passes (the fourth layout
  missed by 7.9 ps). Clock slew at TT is 61.9 ps on
  ``u_ingest/u_turn/pixel_count[187]``, 3 of 10,222 pins over the 60 ps
  limit, in every mode, on a ``count_clk`` leaf that the trim did not
  change.
- ``routing``: 0 opens, shorts or rule violations on 64,365 signal nets;
  the notch strips kept the third and fourth layouts' two M2 spacing
  violations away. ``drc``: the deck passed on 521 of 2,601 windows.
- ``electrical``: no pin over a limit.
- ``ir``: 0.934% on VDD and 0.951% on VSS (limit 1.8%) at 242.94 mW;
  the sustained run 236.48 mW.

Checks phase
~~~~~~~~~~~~

``scripts/checks/run_all.sh`` on both sign-off runs, 11 of 12 checks
passed (``build/signoff/check_*.log``):

- ``clock_skew``: **94.41 ps at SS** (``u_ingest/u_turn/low_word[223]`` at
  604.4 ps to ``u_ingest/u_turn/prep_addr[0]`` at 698.8 ps), 82.87 ps at
  TT, 76.32 ps at FF: pass, 5.6 ps inside the limit;
- ``flat_timing``: **fail**, setup -11.18 ps at SS (``sts_tready`` into
  ``u_status/queue_data[26]``, TNS -52 ps), hold -8.5 ps at FF, +2.36 ps at
  SS;
- ``slvt_share``: 0.82% of 281,016 cells over the design, 1.39% at the
  top, 0.65% in the partition;
- ``top_power``: virus over sustained standard-cell power 1.491 (19.26
  against 12.92 mW); ``part_power`` 1.296;
- ``top_ir_maps`` and ``part_ir_maps``: pass, the maps in
  ``doc/images/ir``;
- ``channels`` 8.02 um widest; ``utilization`` 53.59% (53.95% with taps);
  scan flush 8 of 8 chains in the partition and 40 of 40 through the top's
  netlist, each with its self-test's cut chain caught; ``self_test`` 28
  cases.

The layout pictures ``doc/images/ssb_part_route.png`` and
``doc/images/ssb_top_route.png`` are drawn by ``make pictures``, with
``PICTURE_BUILD`` set to the clone's build folder, from this
layout's final DEFs: the partition's from the build of commit d0e3499, and
the top's from the close stage with the trim (commit 101a042).

Misses and weaknesses
---------------------

- Setup behind ``sts_tready`` (-14.9 ps on 21 endpoints at sign-off,
  -11.18 ps flat): the data paths are of the super-low threshold voltage
  already but for the capture registers, no swap on the worst of them both
  gained slack and kept the trim's hold margin, and the capture leaves'
  pads are held at the port-skew limit. Shortening the
  logic behind ``sts_tready`` is not done.
- Hold at FF, -8.5 ps on 5 endpoints into ``u_ingest/u_turn/octet_word``:
  the repair script's own report read the same -8.5 ps, so its hold repair
  (margin 5 ps) left them; the trim only guards hold and adds no buffer.
- Hold in ``shift`` from ``scan_in[1]`` (-13.2 ps at SS): the input's
  budget counts from the clock pin of ``u_deal/hold_data[69]``, whose leaf
  arrives 124 ps before that of the capturing ``octet_word[1215]``. The
  repair script's final report did not show this path (-8.5 ps worst),
  and a session that reads the same database, its parasitics and the
  constraints in turn does (-14.5 ps). Why the two sessions differ is not
  traced.
- Clock slew at TT on 3 pins of a ``u_ingest/u_turn/count_clk`` leaf
  (61.9 ps against 60). Sign-off judges clock slew at TT; the flow loads
  the slow and fast corners only, and none of its stages holds clock slew
  to that limit.
- The trim runs inside the close stage's make rule, after the repair
  script, so a change to it reruns the repair (67 minutes). Its settings
  stand in ``flow/trim.tcl``, not in ``flow/ssb_top.cfg``, since a change
  to the configuration restamps every stage of the top.
- The trim's setup step swaps threshold voltages only: it neither sizes
  nor buffers.
- The window's floor is still set by one outlier register
  (``u_reduce/in_word[223]``) in the repair stage, and that stage's hold
  repair added 1,236 buffers. The stage's pad step guess is 25 ps where a
  routed ``BUFx4`` pad measured about 37 ps.
- The flow put ``u_part0``'s earliest pin at 604.0 ps from its view; flat
  timing found no clock pin earlier than 604.36 ps. Flat timing was not
  otherwise compared with the views pin by pin.

Report excerpts
---------------

The partition's verdict line (``build/signoff/ssb_part.log``)::

    SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The first close stage's report, before the trim (``build/ssb_top/close.rpt``
of that run, and ``close_hold.rpt``; ``close_drc.rpt`` is empty). The repair
script run again at 101a042 wrote the same figures to ``close_repair.rpt``::

    stage        close
    wns_ps       -14.5
    tns_ps       -344.8
    cells        78178
    cell_area    8916.4
    macro_area   102308.4
    core_area    186180.8
    utilization  59.7
    slvt_pct     1.1
    lvt_pct      13.2
    worst slack min -8.5

The clock skew check, run by hand on the untrimmed close stage's sign-off
parasitics::

    figure earliest_ps_slow 604.36 u_ingest/u_turn/low_word[223]$_DFF_P_/CLK
    figure latest_ps_slow 711.12 u_ingest/u_turn/prep_addr[106]$_DFF_P_/CLK
    figure skew_ps_slow 106.76
    figure skew_ps_typical 82.87
    figure skew_ps_fast 76.32
    check clock_skew: FAIL (skew 106.76 ps at slow)

The trim's lines in ``build/ssb_top/trim.log`` and its report
(``build/ssb_top/close.rpt``)::

    flow: window through the hierarchy 604.0 to 711.1 ps, 107.1 ps
    flow: trim ceiling 699.0 ps
    flow: 11 chains above the ceiling, 15 cells swapped, 0 chains still above
    flow: 115 cells swapped for setup
    flow: window through the hierarchy 604.0 to 698.8 ps, 94.7 ps
    stage        close
    wns_ps       -14.1
    tns_ps       -104.6
    cells        78178
    utilization  59.7
    slvt_pct     1.1
    lvt_pct      13.3

The top's verdict line (``build/signoff/ssb_top.log``)::

    SIGNOFF FAIL ssb_top (not signed off): 25 passed; failed: routing, electrical; open: slack, clocks; not applicable: lock, frozen, antenna, faults, record

The checks phase (``build/signoff/check_clock_skew.log``,
``check_flat_timing.log`` and the make log)::

    figure earliest_ps_slow 604.36 u_ingest/u_turn/low_word[223]$_DFF_P_/CLK
    figure latest_ps_slow 698.76 u_ingest/u_turn/prep_addr[0]$_DFF_P_/CLK
    figure skew_ps_slow 94.41
    figure skew_ps_typical 82.87
    figure skew_ps_fast 76.32
    check clock_skew: PASS
    figure setup_wns_ps_slow -11.18
    figure hold_wns_ps_slow 2.36
    figure hold_wns_ps_fast -8.5
    check flat_timing: FAIL (setup WNS -11.18 ps at slow; hold WNS -8.5 ps at fast)
    checks: 11 passed, 1 failed
