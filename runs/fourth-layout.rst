Fourth layout of the top
========================

These runs took the top's routed database of the third layout
(``third-layout.rst``, the same ``route.odb``) through a new repair stage
and a new close stage, then GDS and sign-off, to bring the clock spread
across the hierarchy under its limit. The partition was not built again.
The flow was that of commit c0317cc for the repair stage and bde2ba6 for
the close stage. Both ran at 14 threads.

Where the spread came from
--------------------------

A flat timing session of the third layout (the project's clock skew check,
with every clock pin's late arrival written out) gave this picture at SS:

- The four partitions' registers and SRAMs arrived from 518 to 617 ps, their
  means from 562 to 579 ps. The top's own registers arrived from 509 to
  653 ps, mean 598 ps, with 98% of them between 573 and 626 ps.
- Each partition spreads over 81 ps of its own (its SRAM bank 2 first), so
  the whole design fits under 100 ps only if the partitions sit centred on
  the top's registers and the top's outliers come in.
- The balance stages set each partition's mean arrival on the top registers'
  mean midway between early and late. The top's clock path is about twice
  as long as a partition's, so in late arrival, which the skew check reads,
  the partitions came out 35 ps ahead.
- 13 top pins arrived before 533 ps: two gated leaves of
  ``u_ingest/u_turn/bank_clk`` at 509 and 516 ps, and one register hung on a
  repeater of the tree's trunk at 532 ps. 12 pins arrived after 630 ps, on
  leaves whose input wire is long, the latest ``clkbuf_leaf_170_clk_regs``
  at 653 ps.
- The top's own session, which times each partition by its view, read the
  partitions' clock pins 14.5 ps later and their registers 19 ps later than
  the flat session did: the view counts the partition's whole clock net as
  pin capacitance (9.1 fF) on the buffer that feeds it.

The setup misses behind ``mem_rvalid`` and ``sts_tready`` were also traced.
Their capture leaves were not early: they arrived at the median in late
arrival. The input budgets count from a reference register's late arrival,
and the capture counts from its own early one, so the clock path's on-chip
variation (about 80 ps over 600 ps) falls on every input path.

Changes to the flow
-------------------

- The partition views record, beside the mean clock arrival, the earliest
  and latest late arrival over the partition's register and SRAM clock pins
  (``partition_clock_spread``, ``flow/views.tcl``). Only the clock files of
  the views changed; the Liberty and LEF came out byte for byte the same.
- The repair stage (``flow/eco.tcl``), where the level sets
  ``eco_skew_window`` (the top, 90 ps):

  - it takes delay buffers out in front of top sinks above the lowest latest
    arrival that taking out buffers could reach, and pads sinks more than
    90 ps below that. A leaf whose loads are all sinks is padded at its
    input; a register on a net of the tree itself gets a pad of its own;
  - it centres each partition's recorded spread, shifted by the 19 ps that
    the flat session reads earlier (``partition_clock_offset``), on the
    middle of the top's sinks, by whole buffers measured as they go, then
    by the size of the buffer nearest the partition's pin;
  - the SRAMs are balanced as before, the partitions no longer.
- Where ``eco_estimate_changes`` is set (the top), new and changed nets are
  timed from placement, the others from their extracted routes. Before, the
  repairer timed the nets it changed with no wire at all, and the routed
  result came out 21 ps worse than its last estimate. With that setting the
  block is routed globally afresh before the detailed route, since an
  incremental global route stopped the repairer (``GRT-0703``) on the clock
  edits; the first try also stopped on ``EST-0104`` until the estimate was
  made after the clock edits.
- Where ``eco_setup_leaf_margin`` is set (the top, 10 ps), leaves that
  capture endpoints still short of that margin after repair get delay
  buffers, as far as their registers' outputs and the window allow, and
  hold is repaired again.
- ``eco_slew_margin`` (10%) is passed to the slew repair.
- A close stage (``make top-close``) runs the same script on the repair
  stage's own routed output, and the final stage reads it
  (``final_input``). In the repair stage the pad ceiling had been read
  after the repairer's estimates, which put an SRAM at 686 ps, so some
  capture leaves took two pads and reached 677 ps; the close stage takes
  such pads out again.

Partition settings set none of these, so its repair stage runs the same
commands as before.

Repair stage
------------

On the extracted routes of the third layout's detailed route (WNS
-87.4 ps):

- the window of the top's sinks ran from 509.5 to 654.8 ps. Two leaves of
  ``bank_clk`` took 3 and 2 pads, ``clkbuf_leaf_158_clk_regs`` 1, and
  ``u_ingest/u_turn/pending_data[115]`` 2 of its own; the window became
  563.9 to 654.8 ps;
- the partitions were centred on 609.4 ps: ``u_part0`` and ``u_part1``
  ended with a ``BUFx6f`` nearest the pin, ``u_part2`` and ``u_part3`` with
  a ``BUFx2``, within 2.5 ps of the target;
- slew repair buffered 21 nets, hold repair added 81 buffers, setup repair
  ended at -28.9 ps (placement estimates for changed nets), and 28 capture
  leaves took 1 or 2 pads, followed by 103 more hold buffers.

381 instances were new, resized or moved. The stage took 64 minutes, 55 of
them in the detailed route, which ended with **0 violations**. The stage's
own report: WNS -63.0 ps, TNS -1,029 ps, hold -5.1 ps, 76,276 cells.

Sign-off of the repair stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RECORD=1 scripts/signoff_all.sh top`` (full run at ``-j 12``,
``--record``, with the sustained run beside it) on this stage's final
database:

.. list-table::
   :header-rows: 1

   * - Check
     - Third layout
     - Fourth layout, repair stage
   * - ``slack``
     - setup -25.9 ps (94 endpoints), hold met
     - setup -24.5 ps on 27 endpoints (``mem_rvalid`` into
       ``u_deal/hold_data``), output setup -64.2 ps on 32 ports
       (``u_wr/w_spec`` to ``mem_wdata``), hold -2.4 ps SS, -5.6 ps TT,
       -4.9 ps FF (13 endpoints at FF, all ``mem_rdata`` into
       ``u_deal/hold_data``)
   * - ``electrical``
     - 11 pins over 320 ps slew at SS
     - 2 pins at SS (worst ``u_ingest/u_turn/_17668_/A`` at 388.5 ps), 1 at
       TT and FF
   * - ``routing``
     - 2 M2 spacing violations
     - no violation; failed only on the pending row left for the third
       layout
   * - ``clocks``
     - pass (after the stale row was removed)
     - port skew 73.8 ps at SS against 46.9 ps: 203 of 1,950 port registers
       over, from the capture leaves padded twice (``u_status/queue_data``)
   * - ``record``
     - fail (not recorded)
     - N/A: 17 figures written to ``runs/signoff.csv``
   * - ``power``, ``ir``
     - 242.6 mW, 0.935% / 0.951%
     - 242.75 mW; sustained 236.3 mW

The verdict was SIGNOFF FAIL on ``routing`` and ``clocks`` with ``slack``
and ``electrical`` open; 26 checks passed. The slow output path runs through
``u_wr/_3274_``, a ``NOR2x1`` at x = 249.7 um that drives 58 um of wire up
the L's notch (268 ps). The third layout's repair had swapped it to SLVT;
this one did not.

Project checks on the repair stage (sign-off's netlist and parasitics):

- clock skew **119.4 ps at SS, 82.6 ps at TT, 77.3 ps at FF** (third
  layout: 144, 119, 105). Earliest ``u_part2``'s SRAM bank 2 at 557.6 ps,
  latest ``u_status/queue_data[56]`` at 677.0 ps, both at SS. 238 top pins
  lay above 655 ps, all on the leaves padded twice for setup;
- flat timing: setup -69.7 ps at SS (``mem_wdata[261]``), hold -10.7 ps at
  SS (``mem_rdata[498]`` into ``u_deal/hold_data[370]``), -4.4 ps at FF
  (third layout: -15.9 ps at FF).

In late arrival the partitions' means came out at 616, 616, 601 and 605 ps
against the 609 ps aimed for: the view's offset is not the same for every
feed, and is larger behind the small ``BUFx2`` that drives two of them.

Close stage
-----------

The same script on the repair stage's routed output (WNS -63.0 ps before
it):

- 12 capture leaves above the ceiling of 648.2 ps (``clkbuf_leaf_170`` at
  the top of the tree) lost one or two pads; no sink fell below the floor.
  The window of the top's sinks became 568.9 to 648.2 ps;
- the partitions were already within 2.2 ps of the new centre (608.5 ps)
  and kept their pads;
- slew repair buffered 10 nets, hold repair added 12 buffers, setup repair
  ended at -23.6 ps, 14 of 26 capture leaves took one pad within the
  ceiling, and hold took 4 more buffers.

402 instances were new, resized or moved. The stage took 71 minutes, 50 of
them in the detailed route, which ended with the **same 2 M2 spacing
violations** as the third layout's, on ``u_wr/_1251_`` at x = 250.55 um
against the notch of the L. The stage's own report: WNS -55.4 ps, TNS
-667 ps, hold +3.0 ps, 76,641 cells, 59.7% utilization.

Sign-off of the close stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RECORD=1 scripts/signoff_all.sh top`` on the close stage's final
database, ``build/signoff/ssb_top`` (64 minutes), with the sustained run
beside it. This run's figures are the top's rows in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Repair stage
     - Close stage
   * - ``slack``
     - setup -24.5 ps (27 endpoints), output -64.2 ps (32 ports), hold
       -2.4 ps SS, -4.9 ps FF
     - setup -19.9 ps on 5 endpoints (``mem_rvalid`` into
       ``u_deal/hold_data``), output setup -54.8 ps on 23 ports
       (``u_wr/w_spec`` to ``mem_wdata``, 0.60 ns in all); **hold met** at
       SS, TT and FF (+3.3 ps)
   * - ``electrical``
     - 2 pins at SS
     - 1 pin at SS (``u_ingest/u_turn/_18599_/A`` at 326.3 ps), none at TT
       or FF
   * - ``clocks``
     - port skew 73.8 ps, 203 port registers
     - port skew 54.8 ps at SS against 46.9 ps, 18 of 1,950 port registers
       over (``u_status/out_data[39]``), on capture leaves padded for setup
       behind ``sts_tready``; 41 of 44 items pass
   * - ``routing``
     - pass apart from the stale pending row
     - 2 ``Metal Spacing`` violations on M2 beside ``u_wr/_1251_``
   * - ``power``, ``ir``
     - 242.75 mW
     - 242.77 mW (standard cells 19.0 mW); sustained 236.34 mW (12.7 mW)

The verdict was SIGNOFF FAIL on ``routing`` and ``clocks``, with ``slack``
and ``electrical`` open; 26 checks passed, among them ``drc``, ``lvs``,
``gatesim``, ``mutants``, ``levels``, ``power`` and ``ir``. ``record`` was
not applicable, since the run wrote its figures.

Project checks on the close stage (``scripts/checks``, on this run's
netlist and parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Third layout
     - Fourth layout, close stage
   * - Clock skew over 33,334 clock pins
     - 144, 119, 105 ps at SS, TT, FF
     - **99.44, 81.7, 77.84 ps (pass, limit 100 ps)**. At SS the earliest
       pin is ``u_part2``'s SRAM bank 2 at 558.0 ps and the latest
       ``u_status/out_data[39]`` at 657.4 ps, so 0.56 ps is all that is to
       spare
   * - Flat timing
     - setup -0.79 ps SS, hold -12.1 ps SS, -15.9 ps FF
     - setup -60.6 ps at SS (``mem_wdata[272]``), hold +8.4 ps at SS and
       -1.03 ps at FF (``u_part3/u_acc/red_data[31]`` into
       ``u_reduce/in_word[223]``) (fail)
   * - Channels
     - 8.02 um
     - 8.02 um (pass)
   * - SLVT share
     - 0.83% of 278,845 cells
     - 0.83% of 279,427 cells, 1.39% at the top (pass)
   * - Virus over sustained, standard cells
     - 1.50
     - 1.498 (pass)
   * - IR maps, virus and sustained
     - 0.935% / 0.951%
     - 0.935% VDD, 0.951% VSS virus; 0.935% / 0.950% sustained (pass)
   * - Scan flush of the top's final netlist
     - 40 of 40 chains
     - 40 of 40 chains (pass)
   * - Checks' self-test
     - 28 cases
     - 28 cases, 0 wrong (pass)

Excerpts of the logs (``build/signoff/ssb_top.log``,
``build/signoff/check_clock_skew.log``)::

    SIGNOFF FAIL ssb_top (not signed off): 26 passed; failed: routing, clocks; open: slack, electrical; not applicable: frozen, antenna, faults, record
    figure skew_ps_slow 99.44
    figure skew_ps_typical 81.7
    figure skew_ps_fast 77.84
    check clock_skew: PASS

These were run one by one, not through ``scripts/checks/run_all.sh``; the
partition's checks (utilization, its power and IR maps, its scan flush)
were not run again, since the partition did not change.

What stays open
---------------

- The skew margin is 0.56 ps at SS. The partitions' means came out 616,
  616, 601 and 605 ps in late arrival against 609 ps aimed for: the
  19 ps offset between the views and the flat session depends on the size
  of the buffer that feeds each partition, and a single offset leaves
  partitions 2 and 3 about 10 ps early.
- Output setup behind ``u_wr/w_spec``: one register drives 32
  ``mem_wdata`` ports, and ``u_wr/_3274_`` sits at x = 249.7 um against the
  notch and drives 58 um of wire. The third layout's repair had met it
  with an SLVT swap; since then neither repair has.
- Setup behind ``mem_rvalid`` (5 endpoints) and the port skew of
  ``u_status``: padding the capture leaves of input paths meets setup only
  by moving port registers away from the mean, which the port-skew limit
  (46.9 ps) bars. The leaf pads should be capped at the port-skew limit for
  port registers, and the input paths' logic made shorter.
- The 2 spacing violations on M2 beside ``u_wr/_1251_`` at x = 250.55 um
  came back in the same place after a fresh global route: the cells of
  ``u_wr`` sit along the notch's edge. A placement keep-out along the notch
  has not been tried.
- The close stage is part of the flow (``make top-close``), but neither
  stage has yet run from an empty build folder: both ran on the third
  layout's ``route.odb``, which commit d95da6d's flow made.
