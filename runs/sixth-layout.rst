Sixth layout: the status stream change and the repair by mode
==============================================================

This is ``RECORD=1 make -j2 signoff`` in a fresh clone of commit 324cd18
with an empty build folder, on a new machine. It is the first layout of the
RTL with the status stream change (see the README, section *RTL freeze*),
and the first to run the top's repair by mode. The partition's repair stage
stopped on a tool error 64 minutes in (below). Make was started again in the
same clone and build folder at commit 5276391, which fixes it, and redid the
partition's repair stage and everything after it. The run is therefore not
the clean build of one commit that sign-off of the whole design needs.
Make ran at its pinned thread counts (8, and 14 for detailed routing and the
repair stages).

Changes to the flow
-------------------

The changes since the fifth layout (commits 8ed4400, 473a80b, 1f23f87 and
5276391) answer that layout's sign-off:

- **One timing set-up** (``read_routed``, ``time_routed`` and
  ``constrain_mode`` in ``flow/open.tcl``). Every routed stage reads the
  database, the extracted parasitics of SS, TT and FF, and then one mode's
  constraints, as sign-off does. ``runs/timing-setup.rst`` compares the
  flow's check with sign-off on the fifth layout's final top: every mode
  and corner agrees within 2 ps.
- **Clock gates in the scan modes** (``flow/kit.tcl``). The run-time copy
  of the sequential Liberty takes the condition off the clock gate's falling
  arc, so that registers behind a gate whose test enable is held at 1 are
  timed in ``shift`` and ``capture``.
- **Repair by mode** (``flow/repair.tcl``, ``flow/reroute.tcl``, top only).
  After the trim, which is the last clock edit, the top repairs slew and
  hold in ``func``, ``capture``, ``bist`` and ``shift`` in turn, each with
  its own constraints at all three corners, on the extracted wires with the
  data wires taken off. A detailed route of the data nets then keeps the
  clock wires, and ``flow/check.tcl`` reports every mode at every corner.
  Setup is not repaired there: on the fifth layout's routed top, a setup
  repair with changed nets estimated from placement took the worst slack
  from -14.1 to -41.9 ps with 17 resizes.
- **Clock slew at TT** (``eco_clock_slew_limit`` 50 ps, ``flow/eco.tcl``).
  The repair stage reads TT too and upsizes the driver of every clock net
  whose register, SRAM or partition pins see more than 50 ps there, up to
  three rounds.
- **Repair on unrouted signal nets** (``flow/eco.tcl``). Both levels' repair
  stages take every signal wire off after the extraction, so that the
  repairer estimates the nets it changes from placement and the others keep
  their extracted parasitics, and then route the block again in full.
- **Stamps by section**. A stage's stamp covers only its own section of the
  level's settings, so that a changed setting reruns its stage and those
  after it.

The partition's repair stopped
------------------------------

The partition's repair stage stopped in ``repair_design``, right after the
clock balance had added two SRAM pads (``build/ssb_part/eco.log``)::

    flow: balance 1 u_acc/g_bank\[1\].u_collar/g_narrow.u_sram/u_mem at 318.9 ps against 335.3, +1 buffers of 25.0 ps
    flow: balance 1 u_acc/g_bank\[2\].u_collar/g_narrow.u_sram/u_mem at 314.6 ps against 335.3, +1 buffers of 25.0 ps
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 137 EST-0104

The shared timing set-up begins with a placement estimate before it reads
the extracted parasitics, and the partition, unlike the top, still opened an
incremental global route for its repair. The repairer then found the
estimate's source and the incremental route in disagreement. Commit 5276391
gives the partition the top's way: every signal wire is taken off after the
extraction, the changed nets are estimated from placement, and the block is
routed globally and in detail afresh. With it the stage added the two pads
and nothing else, and the detailed route ended with 0 violations.

Partition
---------

Make started at 10:44 UTC. After the stop it resumed at 11:55 and had the
partition's GDS and views at 12:45. The stage reports (``build/ssb_part/*.rpt``,
slow corner) repeat the fifth layout's within 2.4 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps), sixth
     - WNS (ps), fifth
     - Notes
   * - place
     - +17.6
     -
     - 55,149 cells, 53.0%
   * - cts
     - +13.6
     - +13.6
     -
   * - skew
     - -11.7
     - -11.8
     - before the global route's repair
   * - grt
     - +20.4
     - +20.0
     -
   * - route
     - +20.0
     - +32.9
     - 0 router violations; read with the constraints after the extraction
   * - eco
     - +17.3
     - +17.2
     - 57,334 cells, 53.9%, 0 router violations

The check of the repair stage in every mode (``build/ssb_part/eco_check_*.rpt``)
gives hold +15.8 ps at SS, +9.6 ps at TT and +6.3 ps at FF in each mode, and
55.7 ps of clock slew at TT. The views give a mean clock arrival of
323.0 ps at SS, 234.8 ps at TT and 185.7 ps at FF, and late arrivals over
the register and SRAM clock pins from 321.1 to 385.3 ps at SS.

The partition's full sign-off run (``signoff_all.sh part``, beside the
top's build, 68 minutes) ended **SIGNOFF PASS, 27 checks**:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup (ps), every mode but ``shift``
     - +19.5
     - +111.3
     - +153.8
   * - Hold (ps), every mode
     - +15.8
     - +9.6
     - +6.3

The worst setup path is ``stk_data[11]`` into ``stk_data_q[11]`` and the
worst hold path ends on ``u_weight/freq_yy_q[0]`` (its scan input). Clock
slew reaches 55.7 ps at TT, IR drop is 0.144% on VDD and 0.199% on VSS
(limit 0.6%) at 45.64 mW, the sustained workload draws 39.49 mW, and
248,128 um of wire has no router or deck violation. The mutant draw left
the four survivors already argued in ``runs/mutants.rst`` (20, 24, 98 and
109).

Top
---

The top's synthesis ran beside the partition's (41,094 logic cells), and
its later stages began once the partition's views were written. The stage
reports (``build/ssb_top/*.rpt``, slow corner, ``func`` mode):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps), sixth
     - TNS (ps), sixth
     - Cells
     - WNS (ps), fifth
   * - place
     - +14.6
     - 0
     - 62,547
     - +21.1
   * - cts
     - -2.4
     - -26
     - 72,300
     - -33.9
   * - skew
     - -48.3
     - -5,244
     - 72,889
     - -108.4
   * - grt
     - -7.7
     - -56
     - 75,269
     - -58.1
   * - route
     - -1.6
     - -1.6
     - 75,269
     - +74.5, or -95.7 as the repair stage read the same wires

At the tree stage the partitions' clock pins were fed at 159.6 to 204.7 ps,
which puts their registers at 482.6 to 527.7 ps with the views' mean of
323.0 ps, and the top's registers' mean arrival was 551.7 ps. The skew stage
balanced the 392 leaves of ``clk`` on global routes to 593.2 to 634.1 ps
as its third pass found them, with the partitions' registers at 610.8 to
628.3 ps before that pass took one pad from ``u_part1``. The global-route
stage's hold repair found 1,783 endpoints under its margin before it began
(-41.2 ps at ``u_deal/stk_data[65]``).

The detailed route began at 13:57 and ended with **0 violations** after
1 hour 38 minutes (fifth layout: 48 minutes), the first 25 minutes of it
beside the trial below at 8 threads. Read with the constraints after the
extraction, the route stage gives WNS -1.6 ps at SS in ``func``, where the
fifth layout's repair stage read -95.7 ps on its routes, and hold -17.2 ps
(``mem_arready`` into ``u_rd/mem_arvalid``, at SS), which the repair stage
takes next.

The repair stage began at 15:39 on the route stage's extracted wires
(``build/ssb_top/eco.log``). Before any change it read the route stage's
-1.6 ps. Its clock edits then ran as follows:

- 82 leaves whose latest register lay above the window's ceiling of
  640.9 ps lost one pad, one ``low_clk`` leaf at 544.6 ps gained one, and
  the top's sinks then spread from 551.0 ps (``u_ingest/u_turn/low_word[643]``)
  to 640.9 ps (``u_reduce/in_word[159]``);
- the partitions were centred on 596.0 ps, each losing one or two pads
  (``u_part0`` from 677.0 to 598.5 ps, ``u_part3`` from 670.9 to
  581.4 ps), with a ``BUFx6f`` or ``BUFx4`` nearest the pin;
- 1,794 registers lie on the paths of the ``mem_`` and ``sts_`` ports;
- on the estimate that followed these edits, clock nets of the
  ``count_clk`` leaves read up to 139.4 ps of slew at TT, and their drivers
  went from ``BUFx12f`` to ``BUFx16f``. One net that a repair of an earlier
  stage had put on the clock of ``u_ingest/u_turn/g_bank[1].u_collar/expect_q``
  read 92.3 ps behind a ``BUFx16f`` already, so the upsizing could not
  answer it. Whether these slews are those of the routed nets or of the
  placement estimate that replaces a changed net's extraction was not
  traced.

Nine clock drivers were upsized in all. The repairer then buffered 62 nets
for slew (54 buffers), added 50 hold buffers for 174 endpoints, which left
hold at +5.0 ps on its estimate, and took 55 setup endpoints to +22.3 ps by
18 threshold-voltage swaps and 3 buffers. 276 instances were new, resized
or moved. The stage was in its detailed route when the work stopped, so its
routed report, its check of every mode, the trim, the repair by mode, the
final stage and the top's sign-off did not run in this build. The repair
stage's 50 hold buffers compare with the fifth layout's 1,236.

Clock structure through the hierarchy
-------------------------------------

The fifth layout's window (94.4 ps at SS, limit 100 ps) had its ceiling at
one register 37 um from its leaf, and a pad step guessed at 25 ps where a
routed pad measured about 37 ps. Three causes were weighed on this build:

- **The clock port's position.** The floorplan script places ``clk`` first
  of the memory pins, from the inner corner up: on this build's floorplan
  its pin stands at (250.37, 251.66) um, 1.1 um above the inner corner at
  (250.56, 250.56) um. The port is already where the four partitions and
  the top's logic are nearest, so moving it gains nothing.
- **Outliers split at a shorter distance.** A copy of this build's placed
  top was taken through the tree, skew and global-route stages with
  ``clock_split_distance`` at 35 um in place of 100 um, nothing else
  changed (a scratch build folder, at the same thread count). The split
  moved 186 registers in 23 groups to leaf copies, against 7 in 2. The tree
  stage then read WNS +2.3 ps against -2.4 ps. After the skew stage's three
  passes the leaves spread from 584.5 to 638.1 ps (53.6 ps) against 593.2
  to 634.1 ps (40.9 ps), the partitions' registers from 589.9 to 612.0 ps,
  and WNS read -66.4 ps against -48.3 ps. The leaf copies are balanced as
  leaves of their own, so the split trades one late register for more
  leaves to balance, and the estimated window grew. It is not adopted.
- **Pad delays measured on routed wires.** The skew stage's own
  measurements of a pad on global routes were 25.9 to 34.7 ps, and the
  repair stage starts each pin from the 25 ps guess again. Not changed in
  this build.

Classes of the fifth layout's top sign-off
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - State after this build
   * - Setup behind ``sts_tready`` (-14.9 ps at SS, flat -11.18 ps)
     - The input reached the write enables of the whole status queue,
       212 flops, inside a 470 ps budget
     - RTL: every message enters the queue and room is judged on the count
       at the start of the cycle, so ``sts_tready`` reaches 56 flops
       (commit 2a5729b); the bench's ``test=status`` run holds the queue
       full while ``sts_tready`` toggles every cycle
     - Bench, coverage and mutants pass on the new RTL; the layout has not
       reached a sign-off run
   * - Hold at FF into ``u_ingest/u_turn/octet_word`` (-8.5 ps)
     - The repair's 5 ps margin was taken on estimated wires, and clock
       edits came after it
     - The repair by mode after the trim, with all three corners loaded,
       then a detailed route and a check of every mode
     - Not reached in this build
   * - Hold in ``shift`` from ``scan_in[1]`` (-13.2 ps at SS)
     - The flow timed a merged mode with the scan inputs free
     - The same repair, with ``shift``'s own constraints
     - Not reached in this build
   * - Clock slew at TT (61.9 ps, limit 60 ps)
     - The flow did not load TT, and no stage held clock slew
     - TT loaded in every routed stage, clock drivers upsized above 50 ps
       at TT in the repair stage
     - See the repair stage below
   * - Flow against sign-off
     - Parasitics and constraints read in another order, one merged mode
     - One timing set-up for every routed stage
     - Within 2 ps of sign-off in every mode and corner on the fifth
       layout's final top (``runs/timing-setup.rst``)
   * - Clock window through the hierarchy (94.4 ps at SS)
     - One late register set the ceiling, a 25 ps pad guess against 37 ps
       routed
     - Port position and outlier split weighed above
     - Not reached in this build
   * - Flat timing
     - Follows the classes above
     - None of its own
     - Not reached in this build

The repair by mode was tried before this build on the fifth layout's final
top database in a scratch folder, at commit 1f23f87, up to its own report
and without the detailed route. In ``func`` it added 136 hold buffers and
took hold at FF from -8.5 to +6.0 ps and at SS to +11.0 ps. ``capture``
and ``bist`` changed nothing. In ``shift`` it changed 2 instances and took
hold at SS from -14.5 to +10.6 ps, at TT from -8.0 to +8.2 ps and at FF to
+6.0 ps. Setup stayed at -14.1 ps, on the old RTL's ``sts_tready`` paths.
The logs of that trial were lost with the machine, so these figures stand
only as its summary.

Misses and weaknesses
---------------------

- The build is not one commit: make resumed at 5276391 after the
  partition's repair stage stopped, and the top stopped in its repair stage
  when the work ended. No top sign-off, checks phase or top final-netlist
  test ran on the new RTL.
- Every repair of a routed database now routes the whole block again in
  detail. For the partition's two SRAM pads the stage took 38 minutes.
- The top's detailed route took twice the fifth layout's time. The first
  25 minutes shared the machine with the outlier trial, and its second
  optimization pass alone took 17 minutes with 2,450 violations to mend;
  the cause of the slower convergence was not traced.
- The clock slews of up to 139.4 ps at TT that the repair stage read after
  its clock edits were not compared with the route stage's extraction.
- The outlier trial was judged on global routes only. Its window after
  routing is unknown.

Report excerpts
---------------

The partition's verdict line (``build/signoff/ssb_part.log``)::

    SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's route stage (``build/ssb_top/route.rpt`` and ``route_hold.rpt``)::

    stage        route
    wns_ps       -1.6
    tns_ps       -1.6
    cells        75269
    utilization  59.6
    worst slack min -17.2

The top's repair stage, its window and centring (``build/ssb_top/eco.log``)::

    flow: window of the top's sinks 551.0 to 640.9 ps, ceiling 640.9 ps
    flow: centre u_part0 from 677.0 to 598.5 ps against 596.0, -2 buffers of 33.9 ps, last one BUFx6f_ASAP7_75t_R
    flow: centre u_part3 from 670.9 to 581.4 ps against 596.0, -1 buffers of 36.4 ps, last one BUFx4_ASAP7_75t_R

The partition's layout picture ``doc/images/ssb_part_route.png`` is redrawn
from this build's final DEF with ``scripts/layout_picture.py``, as ``make
pictures`` draws it; the top's picture stays the fifth layout's, since this
build wrote no final top.
