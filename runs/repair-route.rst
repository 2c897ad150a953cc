Repair route of the changed nets
================================

Commit 0aa54a4 changes how both levels route after a repair on the routed
database. This record gives its runs: the sixth layout's partition from its
route stage to sign-off, and the seventh layout's top from its route stage
on. Both ran stage by stage by hand in build folders of their own, not by
make and not from a clean checkout, on the databases of ``sixth-layout.rst``
and ``seventh-layout.rst``.

Cause
-----

Each repair of a routed database (``flow/eco.tcl``, and at the top each mode
of ``flow/repair.tcl``) takes the signal wires off, so that the repairer
estimates the nets it changes from placement while the others keep their
extracted parasitics. The flow then routed the whole block again, globally
and in detail. At the top that is a full detailed route of 98 to 116
minutes for a few hundred changed cells, twice after the route stage, which
with the rest of the build is more than a working session.

The trial of ``seventh-layout.rst`` lifted the wires off with
``dbWire::detach`` and gave them back with ``attach``; its routes grew to
hundreds of thousands of violations. A probe this time kept the wires where
they were: the sixth layout's routed partition, 60 buffers resized, the
wires of their 120 nets destroyed, an incremental global route, and a
detailed route in the same session. It read 97 to 157 violations through its
first pass, 215 after it, and went on as a normal route does
(``[INFO DRT-0199] Number of violations = 215.``). So the router handles
kept wires; what it did not handle was the lifted and re-attached ones.

Fix
---

``flow/reroute.tcl`` opens the routed database that the repair read and
carries the repaired database's edits over to it, by name: cells added,
removed, resized or moved, pins connected to other nets, new nets. It then
checks that every cell's master, place and orientation and every net's pins
match the repaired database, and stops on any difference. The nets whose
pins changed, or whose cells were added, resized or moved, lose their
wires; the others keep theirs. The edits are made with an incremental
global route open, which routes the changed nets, and the block is routed
in detail.

Where the router stops on a pin without an access point (``DRT-1231``), the
nets of every cell within 5 um of that pin lose their wires too (the
neighbours' clock nets excepted), the database is written, and make starts
the route again from it in a new session, up to four tries.

The repairs also stopped unlocking the SRAMs and the well taps: they locked
every unchanged placed cell around the legalization and then unlocked every
locked cell, those that were locked before among them.

Cost of the route
-----------------

The router still passes over the whole block twice (its iterations 0 and 1
take about as long as in a full route), but it starts from hundreds or a few
thousand violations instead of about 14,000 (partition) or 18,000 (top), so
its later passes are short. At the top the two stopped tries below cost
another 85 minutes before the clean one.

.. list-table::
   :header-rows: 1

   * - Route after the repair stage
     - Threads
     - Violations after the first pass
     - Detailed route (min)
     - Left
   * - Partition, full route (sixth layout)
     - 14
     - 14,215
     - 29.8
     - 0
   * - Partition, changed nets (this record)
     - 10
     - 23
     - 21.6
     - 0
   * - Top, full route (seventh layout's route stage)
     - 14
     - 18,254
     - 116.2
     - 1
   * - Top, changed nets, try 3 (this record)
     - 14
     - 2,933
     - 67.9
     - 0

Partition
---------

The sixth layout's partition: its route stage's database
(``build/ssb_part/route.odb``), the repair stage of commit 0aa54a4, then the
checks of every mode, fillers, GDS, views and sign-off. The repair added the
same two SRAM clock pads as in the sixth layout; the carry-over read::

    flow: carried over from eco_repaired: 2 cells added, 0 removed, 0 resized, 0 moved, 2 nets added; 2 pins disconnected, 6 connected, 2 nets' wires taken off

The flow's check after the route (``build/ssb_part/eco_check_*.rpt``;
``func``, ``capture`` and ``bist`` read the same, ``shift`` the same hold
and slew), against the sixth layout's full route:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
     - Sixth layout: setup / hold / clock slew (ps)
   * - SS
     - +20.4
     - +15.7
     - 78.1 (an SRAM clock pin; the limit holds at TT)
     - +17.3 / +15.8 / 78.2
   * - TT
     - +115.0
     - +9.7
     - 54.4
     - +112.1 / +9.6 / 55.7
   * - FF
     - +157.4
     - +5.8
     - 48.5
     - +153.7 / +6.3 / 49.9

Partition sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/ssb_part.toml`` on this partition (fillers, GDS and
views from the new repair route, at low priority beside the top's runs):
**SIGNOFF PASS ssb_part: 28 passed**. Its figures (``report.json``), against
the sixth layout's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - This route
     - Sixth layout
   * - Setup at SS, every mode but ``shift`` (ps)
     - +21.3
     - +19.5
   * - Hold at SS / TT / FF, every mode (ps)
     - +15.7 / +9.7 / +5.8
     - +15.8 / +9.6 / +6.3
   * - Clock slew at TT (ps)
     - 54.4
     - 55.7
   * - IR drop, worst rail
     - 0.199% (1.39 mV)
     - 0.199%
   * - Synthesized cells
     - 57,103
     - 57,103

Top: the repair stage
---------------------

The seventh layout's top, from its route stage's database
(``build/ssb_top/route.odb``, 1 router violation at the notch's edge). The
repair stage (``flow/eco.tcl``, 4 threads, 13 minutes) changed 399 cells:
54 buffers for slew, hold buffers on 76 endpoints, the clock window and
the partitions' clock pins. The partitions' clock pins read 643.6 to
680.3 ps on the routed wires against 599.5 ps planned, and each partition
lost one or two feed buffers (``build/ssb_top/eco.log``)::

    flow: window of the top's sinks 548.6 to 650.4 ps, ceiling 650.4 ps
    flow: centre u_part0 from 645.0 to 599.6 ps against 599.5, -1 buffers of 33.0 ps, last one BUFx6f_ASAP7_75t_R
    flow: centre u_part3 from 680.3 to 586.4 ps against 599.5, -1 buffers of 36.3 ps, last one BUFx4_ASAP7_75t_R

The carry-over read::

    flow: carried over from eco_repaired: 379 cells added, 21 removed, 20 resized, 0 moved, 379 nets added; 998 pins disconnected, 1756 connected, 433 nets' wires taken off

The route then stopped twice on a pin without an access point, each time
on a scan pin of the ingest FIFO's slot registers, on nets that the repair
had not changed:

- Try 1 stopped as its first pass began::

      [ERROR DRT-1231] Pin u_ingest/u_fifo/g_slot\[6\].entry_q\[178\]$_DFF_P_/SE does not have access point

  and took the wires off 271 nets around the pin.
- Try 2 read 2,319 violations after its first pass (29 minutes; the
  seventh layout's full route read 18,254 after 38 minutes), 255 after its
  second (29 minutes), and stopped 30% through its third::

      [ERROR DRT-1231] Pin u_ingest/u_fifo/g_slot\[5\].entry_q\[138\]$_DFF_P_/SI does not have access point

  The router writes its wires to the database only at its end, so the hour
  was lost: try 3 starts from the carried-over database again, with 279
  more nets cleared.

The router finds access for both pins when no wire is kept, and in the
first pass of try 2 it found access for the second. The cause inside the
router is not known. Since the slot registers repeat the same rows, the
retry now also clears the same pin's net on every cell of the failing
cell's master in its module (commit f4a418e), which try 3 did not yet
have.

Try 3 routed clean: 2,933 violations after its first pass (24 minutes),
267 after the second (29.5 minutes), 257 and 2 after the third and fourth
(7 and 5 minutes), then one violation until iteration 18, and 0 at the end
(``build/ssb_top/reroute_eco_3.log``). Its session then stopped with
``can't read "other"`` after its last report: OpenROAD reads a script as it
runs it, and ``flow/reroute.tcl`` had been edited during the run (the
change of commit f4a418e), so the session read on into the new lines. Its
database, extraction and reports were written before that. No script of a
running session was edited after this.

The flow's check of every mode on this route (``build/ssb_top/eco_check_*.rpt``,
``func``, ``capture`` and ``bist`` the same; ``shift`` the same hold):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
   * - SS
     - +17.8
     - +5.4
     - 78.3 (SRAM clock pin; the limit holds at TT)
   * - TT
     - +124.3
     - -0.2
     - 49.7
   * - FF
     - +170.5
     - -6.8
     - 42.0

Top: the clock window through the hierarchy
-------------------------------------------

The trim (``flow/trim.tcl``) measured the window of late arrivals through
the hierarchy on this route at **117.1 ps**, against the specification's
100 ps (``build/ssb_top/trim.log``)::

    flow: partition u_part0 from 568.4 to 632.6 ps
    flow: partition u_part1 from 569.2 to 633.4 ps
    flow: partition u_part2 from 561.8 to 626.0 ps
    flow: partition u_part3 from 614.7 to 678.9 ps
    flow: window through the hierarchy 561.8 to 678.9 ps, 117.1 ps

Cause: the repair stage centres each partition's registers on the top's on
its estimate of the changed feed, and had estimated ``u_part3`` at
586.4 ps after taking one of its pads out; routed, it came out 28 ps
later, and the trim only sped up the top's own chains. Every partition has
a feed of its own from the clock port (planned delays, its root buffer, a
wire buffer, pads, each driving one pin), read from the database::

    u_part3: <- skew_u_part3_1(BUFx4_ASAP7_75t_R) <- skew_u_part3_0(BUFx4_ASAP7_75t_R) <- wire14634(BUFx16f_ASAP7_75t_SL) <- clkbuf_partition_3(BUFx12f_ASAP7_75t_R) <- delay_u_part3_0(BUFx4_ASAP7_75t_R) <- port

Fix: the trim now also takes the feed of every partition whose late end is
above the ceiling to the low and then the super-low threshold voltage, a
cell at a time nearest the pin first, with the same slack guard as the
top's chains on the partition's outputs and inputs. On this route::

    flow: trim u_part3 feed late end from 678.9 to 653.6 ps, 2 of 5 cells to lower threshold voltage
    flow: window through the hierarchy 561.8 to 653.6 ps, 91.7 ps

The window is measured by the flow on the trim's timing, not by sign-off,
and it is above the issue's aim of 85 ps. A first trim without the feed
step ran before this one; its own report after its one swap read setup
-1,145.1 ps at SS, while the repair that read its database in a new
session read +17.8 ps, so the trim's timing after swaps is not fully up to
date in its session, a weakness of the trim's own figures that is not
mended here.

Top: the repair by mode
-----------------------

On the trim's database, each mode in a session of its own with its own
constraints (``flow/repair.tcl``, 4 threads, 18 minutes in all), the
flow's reports before and after each (``build/ssb_top/repair_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Cells added or resized
     - Hold before, SS / TT / FF (ps)
     - Hold after, SS / TT / FF (ps)
   * - ``func``
     - 118
     - +5.4 / +6.0 / -4.3
     - +8.8 / +10.1 / +6.0
   * - ``capture``
     - 0
     - +8.8 / +10.1 / +3.6
     - +8.8 / +10.1 / +6.0
   * - ``bist``
     - 0
     - +8.8 / +10.1 / +3.6
     - +8.8 / +10.1 / +6.0
   * - ``shift``
     - 0
     - +8.8 / +10.1 / +3.6
     - +8.8 / +10.1 / +6.0

Setup stayed at +17.8 ps at SS in the three functional modes and
+122.4 ps in ``shift``; the worst clock pin at TT read 49.7 ps throughout.
The hold at FF that each session reads first (+3.6 ps) is 2.4 ps below what
the same session reads after a repair that changed nothing; the cause is
not known, and the check after the route below is the figure that counts.

Top: the route after the repair by mode
---------------------------------------

The carry-over from the last mode's database onto the trim's read::

    flow: carried over from repair_shift: 118 cells added, 0 removed, 0 resized, 0 moved, 118 nets added; 116 pins disconnected, 352 connected, 115 nets' wires taken off

Try 1 stopped as its first pass began, again on an ingest FIFO slot
register's scan enable, and cleared that pin's net on the 49 other
``SDFHx1`` cells of ``u_ingest/u_fifo`` besides the 263 nets around it::

    [ERROR DRT-1231] Pin u_ingest/u_fifo/g_slot\[8\].entry_q\[178\]$_DFF_P_/SE does not have access point
    flow: pin u_ingest/u_fifo/g_slot\[8\].entry_q\[178\]$_DFF_P_/SE without an access point; 49 nets of SE on SDFHx1_ASAP7_75t_R cells in u_ingest/u_fifo/ cleared too

Try 2 routed clean in 63.3 minutes: 1,535 violations after its first pass
(27 minutes), 207, 168 and 8 after the next three, 0 after the fifth
(``build/ssb_top/reroute_repair_2.log``). The flow's check of every mode on
it (``build/ssb_top/repair_check_*.rpt``; ``func``, ``capture`` and
``bist`` the same, ``shift`` the same hold and slew):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock slew (ps)
   * - SS
     - +17.7 (``shift`` +122.4)
     - +8.7
     - 78.3 (SRAM clock pin; the limit holds at TT)
   * - TT
     - +124.3
     - +10.1
     - 49.7
   * - FF
     - +170.5
     - +3.7
     - 42.0

This is the first top of the new RTL whose flow check meets setup and hold
in every mode at every corner, with clock slew at TT under 60 ps. Fillers
and GDS followed (0 stream errors).

Top: sign-off, partial
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ssb_top.toml -j 8`` on this database started at
05:46 UTC. When this was written it had passed size, placement, design,
structure, grid, equiv, crossings, bench, rtl, coverage, macros,
parasitics, electrical, corners, lvs, gatesim, power, ir, exceptions,
constrained and sdc. ``slack`` and ``clocks`` failed on one item each, the
same one (``build/signoff/ssb_top.log``)::

    FAIL  slack        84 of 85 items passed, 1094 s
            fail pending/*: nothing fails under the pending row ssb_top:slack:*: remove the row
    FAIL  clocks       44 of 45 items passed, 3920 s
            fail pending/*: nothing fails under the pending row ssb_top:clocks:*: remove the row

so both rows are taken out of ``signoff/pending``. Sign-off's worst slack
(``timing/MODE/CORNER/sta.tsv``), against the flow's check above:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Flow's check: hold SS / TT / FF (ps)
   * - ``func``, ``capture``, ``bist``
     - +18.0 / +122.5 / +171.2
     - +6.5 / +7.8 / +3.7
     - +8.7 / +10.1 / +3.7
   * - ``shift``
     - +122.4 / +289.3 / +380.6
     - +6.5 / +7.8 / +3.7
     - +8.7 / +10.1 / +3.7

Setup agrees within 0.3 ps; hold at SS and TT reads 2.2 and 2.3 ps lower
in sign-off than in the flow's check, just over the 2 ps that the flow and
sign-off should agree within, and not yet explained. The items still
running then (drc, routing, mutants and the rest), the verdict, flat
timing and the project's checks are not in this record.
