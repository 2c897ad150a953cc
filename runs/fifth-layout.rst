Fifth layout: both levels from a clean checkout
===============================================

These runs are ``RECORD=1 make -j2 signoff`` in a fresh clone of commit
d0e3499 with an empty build folder: both levels from synthesis to GDS, the
partition's sign-off beside the top's build, then the top's sign-off and
the project's checks. The stop came during the top's sign-off, so that run
and the checks phase have no result here. Make ran at its pinned thread counts (8, and 14 for
detailed routing and the repair stages). The partition was built again for
the first time since the second layout, with its clock port now buffered.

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
came before it ended, so this build of the top has no sign-off verdict, and
the checks phase did not run.

Clock skew through the hierarchy. While the top's sign-off run went on,
``scripts/checks/clock_skew.py`` was run by hand on its netlist and
extracted parasitics (``build/signoff/ssb_top/layout`` and
``parasitics``, with the partition's from its own sign-off run), over
33,334 clock pins:

- **106.76 ps at SS (fail, limit 100 ps)**: earliest
  ``u_ingest/u_turn/low_word[223]`` at 604.4 ps, latest
  ``u_ingest/u_turn/prep_addr[106]`` at 711.1 ps, both top registers;
- 82.87 ps at TT (latest ``u_reduce/in_word[223]``), 76.32 ps at FF.

The close stage's own window of the top's sinks was 603.9 to 693.2 ps
before its detailed route; the route moved the latest sink by about 18 ps.
The partitions were not at either end. The rest of the checks phase did
not run on this build.

Report excerpts
---------------

The partition's verdict line (``build/signoff/ssb_part.log``)::

    SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's close-stage report (``build/ssb_top/close.rpt``, and ``close_hold.rpt``; ``close_drc.rpt`` is empty)::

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

The clock skew check, run by hand on the top's sign-off parasitics::

    figure earliest_ps_slow 604.36 u_ingest/u_turn/low_word[223]$_DFF_P_/CLK
    figure latest_ps_slow 711.12 u_ingest/u_turn/prep_addr[106]$_DFF_P_/CLK
    figure skew_ps_slow 106.76
    figure skew_ps_typical 82.87
    figure skew_ps_fast 76.32
    check clock_skew: FAIL (skew 106.76 ps at slow)
