Third layout of the top
=======================

These runs took the top through floorplan, placement, clock trees, routing,
the repair stage and GDS a third time, on the frozen RTL and on the
partition of the second layout (``second-layout.rst``), to mend the second
layout's top misses. The flow and constraints were those of commit
d95da6d. Stages ran at 8 threads, detailed routing and
the repair stage at 14.

Changes to the flow
-------------------

- The balance stage now counts a leaf that also drives one of the tree
  builder's load cells (a buffer or inverter that drives nothing, such as
  ``clkload88``) as a pure leaf, and pads it. In the second layout such a
  leaf was left 115 ps early, and the top missed setup by 57.1 ps on it.
- The clock tree stage gives registers that lie more than 100 um from their
  leaf buffer a copy of that buffer beside them (``clock_split_distance``,
  set at the top only). In the second layout one leaf of the corner turn's
  count clock reached three registers 136 um from its buffer, and they saw
  151 ps of clock slew at TT. In this run one register was split off that
  leaf (``clksplit_0``).
- The repair stage no longer pads the register tree's leaves a second time.
  It pads only SRAMs and partitions, then repairs slew, hold and setup.
- In the flow's mode, the top's constraints give the 309 clock pins of the
  registers that the partitions feed (through up to six levels of logic)
  28 ps of hold uncertainty in place of 8 ps. Flat timing of the second
  layout read hold at FF 17 ps worse across the partitions' edge than the
  top read on the partition views. A first try that raised the hold margin
  of every endpoint to 20 ps stopped the clock tree stage with ``RSZ-0060``
  after 12,763 hold buffers. A second try found the registers with
  ``all_registers``, and the placement stage then stopped on 49 constant
  output ports that it found unconstrained; the registers are now found by
  their clock pin in the netlist.

The partition was not built again. Its settings leave all three new
branches of the flow off (no ``leaf_quantile``, no ``clock_split_distance``).
To check that, a fresh clone of commit 31ac10e with an empty build folder ran
``make part-route``: its ``route.odb`` is byte for byte the one that the flow
of commit 6c4dc58 made, which the partition's sign-off read. The
partition's repair, final, views and GDS stages were not run again in that
clone.

Top, stage by stage
-------------------

.. list-table:: Top, stage by stage (flow reports, SS)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Cells
     - Utilization
   * - Placement (partition clocks planned early)
     - +19.5
     - 0
     - not timed
     - 62,615
     - 59.0%
   * - Clock tree, repaired
     - -23.2
     - -3,563
     - 9,936 hold buffers; worst +7.8 ps
     - 73,769
     - 59.5%
   * - Clock balance on global routes
     - -77.8
     - -13,603
     - not repaired
     - 74,231
     - 59.6%
   * - Global route, repaired, 0 overflow
     - -57.7
     - -11,108
     - 1,669 hold buffers
     - 75,953
     - 59.6%
   * - Detailed route, extracted (repair stage's first report)
     - -87.4
     - -1,789
     - -3.2 ps
     - 75,953
     - 59.6%
   * - Repair stage, routed again
     - -25.8
     - -837
     - +3.3 ps
     - 76,059
     - 59.7%

On global routes the balance counted 391 pure leaves, against 246 in the
second layout, and padded 324 of them in its first pass. Their mean
arrivals went from 515 to 661 ps, to 575 to 659 ps after three passes,
against a target of 601 ps (the 97th percentile).

The detailed route took 43 minutes at 14 threads. The repair stage found 5
slew violations, 105 hold endpoints (106 buffers) and 141 setup endpoints on
the extracted wires. With 176 instances new, resized or moved and 113 nets
without wires, it routed the block again in 47 minutes, which ended with 2
``Metal Spacing`` violations on M2, both on net ``u_wr/_1251_`` at
x = 250.55 um, against the notch of the L.

The flow's worst setup path after the repair stage runs from the input
``mem_rvalid`` into ``u_deal/stk_pixel[23]``. The input budget counts from a
reference register at 598 ps, and the capture register's leaf
(``clkbuf_leaf_172_clk_regs``) arrives at 516 ps: routing left that leaf
82 ps early, and the repair stage no longer pads leaves. The path's logic
takes 451 ps from the port through the read channel's valid fanout in
``u_deal``.

Sign-off
--------

The full run (``signoff run signoff/ssb_top.toml -j 14``, started on the
third layout's final database, with the partition's sign-off run of the
second layout in ``build/signoff/ssb_part``) ended as listed below. The
sustained-workload run (``signoff/ssb_top_sustained.toml --only power,ir``)
ran beside it. The full run was not made with ``--record``, so
``runs/signoff.csv`` still holds the second layout's rows; the figures here
are read from ``build/signoff/ssb_top`` and its logs.

.. list-table::
   :header-rows: 1

   * - Check
     - Second layout
     - Third layout
   * - ``slack``
     - setup -57.1 ps at SS (295 endpoints), output setup -29.4 ps (17
       ports), hold -4.9 ps at FF (8 endpoints)
     - setup -25.9 ps at SS (94 endpoints, 0.85 ns in all): 35 from
       ``mem_rvalid`` into ``u_deal``, worst ``u_deal/stk_pixel[23]``, and
       59 from ``sts_tready`` into ``u_status/queue_data``, worst -9.9 ps.
       No output misses. Hold met at SS, TT and FF (worst +3.4 ps at FF)
   * - ``electrical``
     - 33 pins over the 320 ps slew limit at SS, 3 at TT, 44 at FF
     - 11 pins at SS (worst ``place13689/A`` at 349.7 ps, the rest under
       329 ps), none at TT or FF
   * - ``clocks``
     - 15 clock pins of one gated leaf at up to 151 ps of slew at TT
     - every item passes. The run failed the check only on the pending row
       that the second layout had left for it, which was then removed
       (``nothing fails under the pending row``)
   * - ``drc``
     - pass
     - pass
   * - ``routing``
     - pass
     - 2 ``Metal Spacing`` violations on M2 beside ``u_wr/_1251_`` at
       x = 250.55 um, the two that the repair stage's detailed route left
   * - ``record``
     - 
     - fails on power (242.64 mW against the recorded 59.97 mW) and setup
       slack (-25.9 ps against -57.1 ps), since this run was not made with
       ``--record``

With the stale row removed, a run of ``--only clocks``
(``build/signoff/top-clocks``, 30 minutes) passed all 44 items.

The full run's verdict was SIGNOFF FAIL on ``routing``, ``clocks`` and
``record``, with ``slack`` and ``electrical`` open and 26 checks passed.
``levels``, ``lvs``, ``power``, ``ir``, ``gatesim`` and ``mutants`` passed.
The virus window gave 242.64 mW with the partitions.

The sustained run gave 236.2 mW and a static drop of 0.934% on VDD and
0.950% on VSS (limit 1.8%); the virus window gave 0.935% and 0.951%
(``scripts/checks/ir_map.py``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Second layout
     - Third layout
   * - Flat timing (sta, both netlists and SPEF)
     - setup -76.2 ps, hold +0.05 ps at SS, -17.0 ps at FF
     - setup -0.79 ps at SS (``mem_rvalid`` into ``u_deal/stk_pixel[23]``),
       hold -12.1 ps at SS (``mem_rdata[18]`` into ``u_deal/stk_data[18]``)
       and -15.9 ps at FF (``u_part3/u_acc/red_data[31]`` into
       ``u_reduce/in_word[223]``) (fail)
   * - Clock skew over 33,334 clock pins
     - 144, 130 and 118 ps at SS, TT, FF
     - 144, 119 and 105 ps (fail, limit 100 ps); earliest
       ``u_ingest/u_turn/bank_word[497]`` at 509 ps, latest
       ``u_reduce/in_word[223]`` at 653 ps at SS
   * - Top channels
     - 8.02 um
     - 8.02 um (pass)
   * - SLVT share
     - 0.80% of 277,868 cells
     - 0.83% of 278,845 cells, 1.42% at the top (pass)
   * - IR maps, virus and sustained
     - pass
     - pass
   * - Scan flush of the top's final netlist
     - 40 of 40 chains
     - 40 of 40 chains (pass)

The extra hold margin on the registers that the partitions feed did not
close the flat hold miss at ``u_reduce/in_word[223]``, which moved from
-17.0 to -15.9 ps. That register is also the latest clock pin of the
design, and a late capture clock shortens hold; the miss therefore looks
like clock spread across the partitions' edge more than a short data path.
That reading comes from the two reports and was not traced further. The
flow, which times the partitions by their views, does not see it.

What stays open
---------------

- Setup at SS behind ``mem_rvalid`` and ``sts_tready``: on the extracted
  routes, capture leaves that the balance set on global routes arrive up to
  82 ps early. A leaf pass on the routed database opened hold misses in the
  second layout; a pass limited to the capture leaves of failing setup
  paths, with hold timed after it, has not been tried.
- 11 slew pins at SS, which the repair stage's slew repair left.
- The router's 2 spacing violations at the notch, and a full run with
  ``--record``.
- Clock skew across the hierarchy and flat hold at the partitions' edge,
  both from the spread that routing gives the register tree's leaves.
