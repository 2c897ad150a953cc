Second layout of both levels
============================

These runs took both levels through placement, clock trees, routing, the
repair stage and GDS again, on the frozen RTL, to mend the first layout's
misses (``first-layout.rst``). The flow was that of commit 6c4dc58. Stages
ran at 8 threads, the top's clock tree and global routing at 5, and detailed
routing and the repair stage at 14.

Changes to the flow
-------------------

The top's ``rtl`` miss came from synthesis. Yosys recoded the corner turn's
write state machine and merged the ingest FIFO's read pointer bit 4 into an
equal register, so 605 registers no longer matched the RTL by name. The top
is now synthesized with ``-nofsm``, and its registers carry ``keep`` from
elaboration until they are mapped, after which unread ones are removed as
before. The new netlist has 41,262 logic cells, against 41,630.

The first layout balanced clocks from placement estimates, and routing moved
them by up to 260 ps. Three changes now balance them on routes:

- A new stage, ``skew``, routes globally and pads clock pins with delay
  buffers (``BUFx4``) until they land on the registers' mean arrival at SS.
  It pads the early leaves of the top's register tree up to the 97th
  percentile of the leaves, then each SRAM, and each partition until its
  registers, one insertion delay behind its pin, land on the mean. It runs
  three passes and measures each buffer's delay from the pass before.
  Pins are measured midway between their early and late arrivals, as the
  mean is.
- The repair stage (``eco``) measures the same pins on the extracted routed
  database and pads or unpads them once more, then repairs slew, hold and
  setup, and routes the block again.
- The clock tree stage places each SRAM's buffer at its clock pin, aims it
  60 ps early so that padding can bring it onto the mean, and reaches up to
  three times farther for a tap where no near one fits.

The global router's estimate of an SRAM's clock wire proved unreliable. On
one partition run it put accumulator bank 0 at 551 ps against a mean of
354 ps, and the routed database had it at 489 ps against 305 ps. Bank 0 had
only gated leaves within 90 um, and its buffer stood at the tap and drove
90 um of wire to the SRAM's 25 fF clock pin. With the buffer at the pin and
a tap from an upper level of the tree, the banks came out of the clock tree
stage between 328 and 411 ps against 364 ps.

The repair stage first ran three balance passes, but a net that the padding
changes loses its extracted wires, so the second pass chased that error:
two SRAM chains were removed and added again, and their nets were left with
no wires while no instance had moved. A check found 3 such nets in that
database. The stage now balances once and routes again whenever a signal
net has no wires.

An incremental detailed route of the repaired database stopped with
``DRT-1231`` (``u_acc/hold_q[45]/SE`` without an access point), so the repair
stage destroys every signal wire and routes the block again along its global
routes.

Partition
---------

The partition was built again from synthesis, with a port buffer at every
port that meets logic directly. Its synthesized netlist has 57,103 cells, as
before, since the new synthesis settings keep registers only at the top.

.. list-table:: Partition, stage by stage (flow reports, SS)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Cells
     - Utilization
   * - Placement (ideal clocks)
     - +17.6
     - 0
     - not timed
     - 55,149
     - 53.0%
   * - Clock tree, repaired
     - +17.4
     - 0
     - 1,549 hold buffers
     - 57,262
     - 53.9%
   * - Clock balance on global routes
     - -8.3
     - -40.3
     - no SRAM padded
     - 57,264
     - 53.9%
   * - Global route, repaired, 0 overflow
     - +20.5
     - 0
     - 56 hold buffers
     - 57,320
     - 53.9%
   * - Repair stage on extracted wires
     - +24.3 before, +24.8 after
     - 0
     - none needed; +7.4 ps after
     - 57,320
     - 53.9%

The SRAM clock pins, measured midway between early and late on the
extracted routed database, arrived between 305.8 and 334.6 ps against the
registers' mean of 319.2 ps. The repair stage added one delay buffer to
accumulator bank 0 and removed one from bank 2, since both were more than
the 8 ps tolerance away, and routed the block again with 0 violations. A
whole buffer is about 30 ps, so each of the two now stands about 15 ps on
the other side of the mean. The tolerance should be half a buffer.

The first sign-off run on this database failed ``structure``, ``equiv`` and
``rtl`` with loops through ``tile_done`` and ``bist_fail[1]``. A port buffer
on an output leaves the port on a new net and the logic on the net of the
port's name, and the netlist then wrote the two under one name
(``assign tile_done = port_net_310`` beside the logic's own driver of
``tile_done``). The final stage now renames the nets, and the netlist has no
``assign`` left.

The sign-off run on the renamed database (``signoff run
signoff/ssb_part.toml --record -j 4``, 68 minutes) ended **SIGNOFF PASS**, with
28 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +23.9 ps (``func``, ``capture``, ``bist``), +3.20 ns (``shift``)
   * - Hold slack, SS and FF
     - +24.5 ps and +7.4 ps
   * - Power on the virus window, TT
     - 45.6 mW
   * - Static drop at that power
     - 0.150% VDD, 0.177% VSS (at most 0.6%)
   * - DRC, LVS, routing, antenna
     - 0 markers beyond the stock ones, clean, 0 violations, no rules in
       the kit
   * - Die, core, cell area
     - 22,768 um\ :sup:`2`, 22,079 um\ :sup:`2`, 7,617 um\ :sup:`2` of cells

Top
---

The top was synthesized again with its registers kept, then floorplanned,
placed, clocked, balanced and routed on the partition's views of the first
layout, since the partition was being rebuilt at the same time. The clock
tree stage read the old views' insertion delay of 285.4 ps, and the new
partition has 298.0 ps. Its sign-off run read the new views and GDS.

.. list-table:: Top, stage by stage (flow reports, SS)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Cells
     - Utilization
   * - Placement (partition clocks planned early)
     - +20.6
     - 0
     - not timed
     - 62,399
     - 59.0%
   * - Clock tree, repaired
     - -49.6
     - -9,528
     - 8,733 hold buffers
     - 72,359
     - 59.5%
   * - Clock balance on global routes
     - -154.4
     - -25,515
     - not repaired
     - 72,624
     - 59.5%
   * - Global route, repaired, 0 overflow
     - -66.8
     - -11,954
     - 2,425 hold buffers
     - 75,082
     - 59.6%
   * - Detailed route, 0 violations
     - -57.1 (sign-off)
     - 
     - -4.9 at FF (sign-off)
     - 75,082
     - 59.6%

The clock tree stage now delays the register tree by 5 buffers, against 10
in the first layout, since it reads the partition's routed insertion delay.
On global routes, the balance stage padded 213 of the 246 pure leaves in
its first pass; the leaves' mean arrivals went from 525 to 632 ps, to 569 to
632 ps after three passes, against a target of 587 ps. Each partition feed
took 1 to 4 buffers and each corner-turn bank a few more. A leaf that also
clocks buffers or SRAMs, or one behind a clock gate, is not padded.

The detailed route took 59 minutes at 14 threads and ended with 0
violations. There was no time for the repair stage before the sign-off run,
so the final stage read the routed database (``eco.odb`` was a copy of
``route.odb``).

The sign-off run (``signoff run signoff/ssb_top.toml --record -j 10``, 64
minutes) ended **SIGNOFF OPEN** with 26 checks passed. ``rtl``,
``structure`` and ``crossings`` now pass. ``levels`` failed only because the
partition's run was still going when the top's run judged it, and passed in
a run of its own afterwards (``--only levels``, ``build/signoff/top-levels``).
The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Second layout
   * - ``slack``
     - setup -5.7 ps (3 endpoints), hold -74.7 ps at SS and -42.8 ps at FF
     - setup -57.1 ps at SS (295 endpoints, from ``sts_tready`` into
       ``u_status/queue_data``), output setup -29.4 ps (17 ``mem_wdata``
       ports), hold 0 at SS and -4.9 ps at FF (8 endpoints in ``u_rd``)
   * - ``electrical``
     - 202 pins over the 320 ps slew limit
     - 33 pins at SS, 3 at TT, 44 at FF (worst 378 ps)
   * - ``clocks``
     - 6 port registers up to 51.9 ps from the mean; one clock pin at
       120 ps slew at TT
     - port registers all within the limit; 15 clock pins of one gated
       leaf at up to 151 ps slew at TT

The setup misses from ``sts_tready`` come from leaves that the balance left
out. The input budget counts from a reference register at the mean arrival
(``u_ingest/u_turn/octet_word[1000]``, 586 ps, on a padded leaf), and the
worst capture register, ``u_status/queue_data[1]``, sits on
``clkbuf_leaf_189_clk_regs`` at 472 ps. That leaf also drives ``clkload88``,
a load buffer that the tree builder adds to balance its branches, so the
balance took it for a leaf that clocks buffers and did not pad it. A load
buffer with no output net should count as a register's load; that change is
not yet made.

The top's first power and drop figures in that run (59.97 mW) left the
partitions out, because their own run had not yet ended when the top's power
item read it. A run of ``--only power,ir`` afterwards (``build/signoff/top-power``)
counted each partition at 45.6 mW: 242.6 mW on the virus window, with a
static drop of 0.935% on VDD and 0.951% on VSS (limit 1.8%). The sustained
workload gave 236.2 mW and 0.935% and 0.950%.

Repair stage at the top
-----------------------

The top's repair stage ran after the sign-off run, on the same routed
database, with the partition's new views (``LEVEL=ssb_top`` at 11 threads,
61 minutes). On extracted wires it found the flow's setup WNS at -57.2 ps,
within 0.1 ps of sign-off's. It padded 193 of 246 leaves once more, towards a
target of 572.5 ps, and took one or two buffers off each partition feed,
whose new views are 12.6 ps slower. That move opened 849 hold misses, which
it repaired with 1,257 buffers, and the block then routed again with 0
violations. The flow's report after the reroute is worse than before it:
setup -89.4 ps (TNS -12,008 ps) and hold -19.2 ps, the worst between
``u_ingest/u_turn`` registers. A single leaf pass on extracted wires moves
too much at once; the repair stage should leave the leaves as the balance
stage set them and pad only SRAMs and partitions. This database was not
signed off in full, so the top's record stays the run above. A run of
``--only slack,electrical,clocks`` on it (``build/signoff/top-eco``) agreed:
setup -92.1 ps at SS (237 endpoints), output setup -28.3 ps (42 ports), hold
-14.0 ps at SS and -19.2 ps at FF, and slew over the limit at 5 pins at SS
and 33 at FF.

Project checks
--------------

``scripts/checks/run_all.sh`` ran on these sign-off runs. Its self-test line
had no verdict that the script could read, and its top power and drop maps
read the run that left the partitions out. The self-test now prints its
verdict, and the two top checks were run again on ``build/signoff/top-power``.

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Second layout
   * - Flat timing (sta, both netlists and SPEF)
     - setup -159 ps, hold -186 ps at SS, -125 ps at FF
     - setup -76.2 ps, hold +0.05 ps at SS, -17.0 ps at FF (fail)
   * - Clock skew over 33,334 clock pins
     - 399, 280 and 211 ps at SS, TT, FF
     - 144, 130 and 118 ps (fail, limit 100 ps)
   * - Partition utilization
     - 53.9% with taps
     - 53.9% with taps (pass)
   * - Top channels
     - 8.02 um
     - 8.02 um (pass)
   * - SLVT share
     - 0.62%
     - 0.80% of 277,868 cells (pass)
   * - Virus over sustained standard-cell power
     - 1.30 and 1.52
     - 1.30 at the partition, 1.50 at the top (pass)
   * - IR maps, virus and sustained
     - pass
     - pass (``doc/images/ir``)
   * - Scan flush of the final netlists
     - 8 of 8 and 40 of 40 chains
     - 8 of 8 and 40 of 40 chains, cut chain caught (pass)
   * - Checks' self-test
     - 28 cases
     - 28 cases, 0 wrong (pass)

In the skew run the earliest pin is ``u_ingest/u_cfg/fields[152]`` at
533 ps and the latest ``u_reduce/in_word[223]`` at 677 ps at SS.
