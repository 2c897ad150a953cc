First layout of both levels
===========================

These runs took the trial netlist from placement through clock trees,
routing and GDS at both levels, on the RTL of commit 9a8728e (frozen since,
see the README). Every stage ran at 8 threads, the top's placement and clock
tree at 6.

Partition
---------

The partition was placed with its scan chains stitched (8 chains of 807 or
808 flops), and its clock tree was built with the SRAM clock pins taken off
the tree builder's macro tree and hung on the register tree afterwards.

The first clock tree run hung each SRAM on the nearest leaf net. Accumulator
bank 0 has no leaf of the free clock within 90 um, since the flops around it
are behind the weight clock gate, so three banks shared one leaf and bank 0
saw a 424 ps clock slew::

   23   103.5   207.4  104.1  414.2 ^ clkbuf_leaf_44_clk_regs/Y (BUFx8_ASAP7_75t_R)
                423.9  184.0  598.2 ^ u_acc/g_bank[0].u_collar/g_narrow.u_sram/u_mem/clk

Each SRAM now has a buffer of its own at a tap on the register tree whose
arrival, with the buffer and wire estimated, comes nearest the registers'
mean, within 60 um of the pin, and a second pass corrects each tap by the
first pass's error. The banks then arrive between 286 and 392 ps against a
mean of 344 ps at SS.

The first routing run stopped after 27 minutes of detailed routing with no
violation left, because filler placement found no filler for the LVT rows
(``DPL-0050``) and the database was written after it. Fillers of all three
threshold voltages are now placed in the final stage, after the routed
database is saved.

.. list-table:: Partition, stage by stage
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - Placement (ideal clocks)
     - +17.9
     - 0
     - not timed
     - 54,835
     - 52.9%
   * - Clock tree, repaired
     - +20.3
     - 0
     - +10.0 (SS and FF)
     - 57,319
     - 53.8%
   * - Global route, repaired
     - +15.7
     - 0
     - repaired
     - 57,600
     - 54.0%
   * - Detailed route, 0 violations, 0 overflow
     - +29.1 (sign-off)
     - 0
     - +19.4 SS, +3.6 FF (sign-off)
     - 54,504 placed, fillers aside
     - 53.9%

The sign-off run on this database (``signoff run signoff/ssb_part.toml``,
2,372 s at 6 jobs) passed 27 checks and failed one: ``electrical``, because
four scan outputs and ``bist_we`` meet a flop with no buffer between. Its
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode, SS
     - +29.1 ps (``func``, ``capture``, ``bist``), +3.21 ns (``shift``)
   * - Hold slack, SS and FF
     - +19.4 ps and +3.6 ps
   * - Port register skew from the mean, SS
     - 16.4 ps (at most 46.9), 374 port registers
   * - Clock pin slew at TT
     - 54.0 ps (at most 60)
   * - Power on the virus window, TT
     - 45.6 mW, 18.9 mW of it the six SRAMs at 3 mW each when accessed
   * - Static drop at that power
     - 0.155% VDD, 0.155% VSS (at most 0.6%)
   * - DRC, LVS, routing, antenna
     - 0 markers beyond the stock ones, clean, 0 violations, no rules in
       the kit
   * - Die, core, utilization
     - 22,768 um\ :sup:`2`, 22,079 um\ :sup:`2`, 53.9%

Every port is now buffered during placement, and the routed database gets
the same buffers in the repair stage.

Top
---

The top was placed on views of the partition written after its global route
(``VIEW_STAGE=grt``), with every partition clock pin planned 353 ps early,
the partition's own mean insertion delay at SS. It placed at WNS +21.0 ps,
TNS 0.

A partition's registers sit 353 ps behind its clock pin, so its pin must be
clocked that much ahead of the top's registers. The first clock tree run
hung each partition pin on the tree like an SRAM, which could not reach the
target: the pins lie 97 to 248 um from the clock port, and the feeds arrived
at 197 to 317 ps against a target of 86 ps::

   flow: u_part0/clk arrives at 258.3 ps, registers at 436.4 ps
   flow: u_part3/clk arrives at 317.0 ps, registers at 436.4 ps

The clock tree stage now feeds each partition from the clock port through
its own buffered wire, pads every feed to the slowest one, and delays the
top's register tree by a chain at its root until the top's mean arrival
equals the partitions' (10 buffers, about 240 ps at SS). The partitions'
registers then land at 568 to 603 ps against the top's mean of 616 ps, and
the eight corner-turn banks at 529 to 610 ps.

.. list-table:: Top, stage by stage
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - Placement (partition clocks planned early)
     - +21.0
     - 0
     - not timed
     - 61,774
     - 59.0%
   * - Clock tree, repaired
     - -32.4
     - -5,392
     - +9.7, 8,237 hold buffers
     - 71,499
     - 59.5%
   * - Global route, repaired, 0 overflow
     - -27.7
     - -2,710
     - repaired, 995 more buffers
     - 72,510
     - 59.5%

The worst setup paths after the tree start at input ports, whose budget
counts from a reference register at the mean arrival, and end on registers
that the tree clocks up to 100 ps earlier (``sts_tready`` to
``u_status/queue_data``, -32 ps). The top's tree spreads its registers too
widely for ports, which ``clocks`` in sign-off judges at 30 ps.

The first detailed route of the top was lost an hour in: the repair stage of
the partition was started beside it, the two needed 46 GB together, and the
kernel ended the top's router (``oom-kill``). The route was started again
alone, at 12 threads to save time, so that run does not repeat exactly at
make's pinned 8 threads.

The second detailed route of the top ran alone at 12 threads and finished in
49 minutes with no violation. The repair stage was not run at the top in
this pass, so ``build/ssb_top/eco.odb`` is a copy of the routed database,
and the final stage placed the fillers on it.

The top's sign-off run (``signoff run signoff/ssb_top.toml --record``, 8
jobs) read the partition's views and GDS from its first routed database.
Its misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - ``slack``
     - setup -5.7 ps at SS (3 endpoints in the corner turn); hold -74.7 ps at
       SS and -42.8 ps at FF (122 endpoints at FF), worst from
       ``u_part3/red_data`` into ``u_reduce``
     - no repair after routing; the partition feeds came out earlier than
       the clock tree stage estimated
   * - ``electrical``
     - 202 pins over the 320 ps slew limit (``u_ingest/u_turn``, ``u_wr``)
     - no repair after routing
   * - ``clocks``
     - 6 of 1,949 port registers up to 51.9 ps from the mean (limit
       46.9 ps); one clock pin at 120 ps slew at TT
     - the register tree's spread
   * - ``structure``, ``crossings``
     - 49 constant outputs and 38 unread inputs not listed; the clock-domain
       crossings not listed
     - the settings lacked them; with ``[[allow]]`` and ``[[crossing]]``
       entries added, ``--only structure,crossings`` passes
       (``build/signoff/top-fix``)

The project's flat timing across the hierarchy, in sta with both levels'
netlists and SPEF, reads worse than the top's own run, which times each
partition by its Liberty view: setup -159 ps and hold -186 ps at SS, and the
spread of ``clk`` over all 33,334 register and SRAM clock pins is 399 ps at
SS, 280 ps at TT and 211 ps at FF, against 100 ps. After routing, the
partitions' registers arrive near 390 ps and the top's near 650 to 730 ps at
SS, so the placement-based balance of the clock tree stage did not hold.
The next pass balances the partition feeds again on the routed database,
from extracted timing, in the repair stage.

The repair stage itself is not yet proven. Its one try, on the routed
partition, buffered 8 ports, found no hold or setup miss, and rerouted 16
nets, but the detailed router then reported 563,365 violations a third of
the way through its first pass, which suggests that it was routing every net
again, and the run was stopped for memory before it ended.

Power and drop of both workloads (``signoff/*_sustained.toml``, ``--only
power,ir``) against the virus runs, with the maps in ``doc/images/ir``:

.. list-table::
   :header-rows: 1

   * - Level and run
     - Power
     - Standard cells
     - Drop VDD / VSS
   * - Partition, virus window
     - 45.6 mW
     - 26.7 mW
     - 0.155% / 0.155%
   * - Partition, sustained
     - 39.4 mW
     - 20.6 mW
     - 0.148% / 0.148%
   * - Top, virus window
     - the four partitions at 45.6 mW each, with the top's own cells
     - 18.1 mW
     - 0.933% / 0.949%
   * - Top, sustained
     - 235.2 mW
     - 11.9 mW
     - 0.932% / 0.948%

The top counts each partition with the power of the partition's own run,
which is the virus run in both top configurations, so the top's sustained
drop is nearly its virus drop. The drops of the two levels add to 1.10% at
the virus power, against 2.4%.
