Repairs at the ports: configuration hold, ingest reset, BIST pause, TCK in shift
==================================================================================

Directed simulation at the top's ports and a reading of the crossings found
five faults against the interface description and the requirements on the
RTL of commit d4aa31e. Four were in the RTL and one in the constraints. This
record gives each cause, the mend, the bench test that failed before it, and
the new layout built from the result.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Fault
     - Cause and mend
     - Test that failed before the mend
     - Result on the mended RTL
   * - Configuration packets taken while earlier tiles waited; an ingest reset
       then lost one
     - ``det_tready`` followed only the FIFO level, and the hold waited
       behind the FIFO in ``cfg_parse``. Mended in ``ingest_rx`` (commit
       65d21db): a packet is held at the port until every earlier tile has
       started, from a flag cleared by ``tile_ctrl``'s start toggle, with
       ``det_tready`` computed one beat ahead.
     - ``test=config`` (commit 2c4ae70): ``tile 21's configuration packet
       was taken at 170785.1 ns, before tile 19's last stack row read at
       177453.2 ns``. ``test=reset_ingest`` (2704485): ``tile 6's
       configuration packet was taken before the ingest reset, and no tile
       done message came in 25000 cycles``
     - Passes. ``tile 21's packet taken at 179740.3 ns, tile 19's last stack
       row read at 177482.3 ns``, and ``tile 23's packet taken at 187669.9
       ns, tile 22's last piece write response at 187662.4 ns``. After the
       ingest reset behind three held packets every tile gives its tile done
       message.
   * - An ingest reset 0 or 1 ingest cycles after a packet made its tile
       vanish
     - The packet lay in ``ingest_rx``'s input register and the FIFO, which
       the ingest reset cleared. Mended in the same commit: the ingest reset
       clears only ``ingest_rx``, whose tracking state follows one cycle after
       ``det_tready``, and a marker entry behind the taken beats closes the
       tile in the core once its packet has opened it.
     - ``test=reset_minimum`` (5cb812e): ``tile 39, whose packet was taken 0
       ingest cycles before an ingest reset, gave no error bit 4 and no tile
       done message in 10000 cycles``, and the same at 1 and 2 cycles
     - Passes. At 0, 1, 2 and 3 ingest cycles: ``error message, bits
       10000``, then ``tile 39 done, sequence 1 ... spectrum matches``, and
       the same for tiles 40 to 42
   * - The BIST retention pause read from the TCK domain during a run
     - ``mbist_ctrl`` read MBIST_CTRL's pause at the end of M1 and M4, and a
       TAP reset clears that register. Mended in ``mbist_ctrl`` (commit
       fea178d): the pause is copied into a core register on the accepted
       start, and the crossing entry of the top's sign-off configuration
       names that register.
     - ``test=mbist`` (e853352): ``BIST run with pause 4000 and TRST 646
       cycles after its start took 2606 cycles, expected 10560 to 10760``;
       with the retention fault ``fail map 03f00000, expected ffffffff``
     - Passes. ``BIST run with pause 4000 and TRST took 10606 cycles, fail
       map ffffffff``, 10607 cycles with a TMS reset, and with the retention
       fault ``BIST run with pause 2064 and TRST took 6734 cycles, fail map
       ffffffff``
   * - The ingest reset's core-domain synchronizer used as data by the
       corner turn
     - ``corner_turn`` took ``ingest_rst_core_n``, cleared asynchronously, in
       ``pickup`` and ``abandon``. Mended in commit 65d21db: the ingest reset
       no longer reaches the core domain (``u_ingest_reset_core`` is removed),
       and the corner turn takes the marker's registered pulse.
     - ``scripts/checks/reset_data.py`` (commit ae815bf), on the RTL of
       commit d4aa31e: ``check reset_data: FAIL (24 flops or macros take a
       reset as data)``, every one in ``u_ingest.u_turn``. The bench case of
       ``test=reset_ingest`` (93cea4c) passes on both RTLs, since zero-delay
       simulation cannot show the fault.
     - ``check reset_data: PASS``, 0 offending, 3 reset synchronizers and
       ``jtag_trst_n`` followed
   * - TCK timed at 20 ns in shift
     - The constraints created ``tck`` at 20 ns in every mode. Mended in
       commit 833a8f5: 10 ns in shift, with 4,000 ps budgets on chain 7 and
       the ``jtag_`` ports, and the locked limits copied again.
     - None (a constraint)
     - Met in the top's SIGNOFF PASS run of the second build: ``tck``'s
       worst setup in ``shift`` +594.2 ps at SS (``u_tap/tdo`` to
       ``jtag_tdo``), its worst hold +56.1 ps at SS and +17.1 ps at FF
       (section *Sign-off verdict of the second build*)

Bench on the mended RTL
-----------------------

``signoff run signoff/ssb_top.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 5d26474, in a clone with an empty build folder: design 14 of
14, bench 17 of 17 (the runs took 100 s in all), coverage 8 of 8, mutants 29
of 30 and 19 of 20 with the two survivors answered in ``runs/mutants.rst``,
SIGNOFF PARTIAL. Each new case was also run on the RTL before the mends,
where config, reset_ingest, reset_minimum and the three mbist runs failed
with the lines above and every earlier check passed.

A beat that the driver presents at the falling edge where it asserts the
ingest reset is transferred at the next rising edge, because ``det_tready``
is a register. The RTL before the mend took such a beat and dropped it, and
one older case of ``test=reset_ingest`` expected that (80 whole pieces of a
12x8 group). The driver now counts a beat as sent when ``det_tvalid`` and
``det_tready`` are high at a rising edge, and the case checks both a whole
group (``96 whole pieces of the closed group written, 96 piece writes, 0
pixels wrong``) and a frame cut after two beats (``32 whole pieces ..., 0
pixels wrong``).

``python3 scripts/checks/reset_data.py`` passes, and its self-test sees its
bad case fail. ``python3 scripts/fourstate_run.py`` passes on the RTL and
with the partition's final netlist (``--part-netlist``), and its self-test
fails on its bad case as it must.

Sizes
-----

The top's synthesis of the mended RTL gives 41,245 logic cells (ceiling
42,000), against 41,094 before (``build/ssb_top/synth_cells.txt`` of the new
layout). The partition's RTL is unchanged.

New layout
----------

The layout is built from fresh clones with ``build`` linked to one folder
that was empty at the start. The partition's synthesis stamp now lists only the partition's own
RTL files (commit f7d77b8), so its layout was started from commit f7d77b8 at
09:08 UTC on 27 December while the top's RTL was mended, and the top's
stages from the mended commit 994acab at 10:29. The partition's final
netlist has the same SHA-256 as that of the release build of commit d4aa31e
(``33f3c46f…aed56d36``), since its flow repeats at the pinned thread
counts, and its stream was written with 0 errors at 10:24.

Partition
~~~~~~~~~

``RECORD=1 make signoff-part`` from a clone of commit d65096f (11:30 to 12:35
UTC) ended ``SIGNOFF PASS ssb_part: 27 passed``, with the figures of the
release build: setup +28.311 ps at SS, hold +5.501 ps at FF, clock slew
54.222 ps at TT, IR drop 0.199% on VSS (1.39 mV) at 45.61 mW of virus power
and 0.199% at 39.44 mW sustained, gatesim 22 of 22 on the new bench.
``scripts/flow_vs_signoff.py`` found the flow's check equal to sign-off in
every mode and corner, and the scan flush and four-state runs passed
(``runs/final-netlist-tests.rst``).

Top
~~~

Each stage's own report at SS, with the release build of commit d4aa31e
beside it (same flow, RTL before the repairs):

.. list-table::
   :header-rows: 1

   * - Stage
     - This build: WNS / TNS (ps)
     - Release build of d4aa31e: WNS / TNS (ps)
   * - Placement (ideal clocks)
     - +19.6 / 0
     - +14.9 / 0
   * - Clock tree
     - +2.3 / 0
     - +21.4 / 0
   * - Skew (pads, before repair)
     - -127.8 / -7,365.0
     - -75.4 / -14,311.1
   * - Global route, after its repair
     - +15.2 / 0, 904 hold buffers, no overflow
     - -13.4 / -49.0, 2,394 hold buffers, no overflow
   * - Detailed route
     - +2.5 / 0, 0 violations
     - -0.6 / -0.6, 0 violations

The tree stage's worst paths run from the input ``mem_wready`` into the
write engine's skid and data registers (``u_wr/skid_counts``,
``u_wr/w_counts``), +2.3 ps; the global route's repair closed them. The
detailed route ran from 11:37 to 13:02 UTC at 14 threads and ended with 0
violations. Its own report reads hold -16.6 ps at SS on the input
``mem_rdata[455]`` into ``u_deal/hold_data``, which the repair stage on the
routed database mends; that stage had started when this was written. Its
route of the changed nets (1,040 cells added, 3 removed, 274 resized) stopped
on scan-enable pins without an access point (DRT-1231) three times, each
within 5 to 13 minutes of its start: ``u_ingest/u_fifo/g_slot[7].entry_q[186]``,
``u_deal/hold_data[278]`` and ``u_reduce/in_word[125]``. Each retry cleared
that pin's net on every scan flop of its module, as the earlier builds' did
(README, *Open items*). The fourth try was at 80% of its first pass, with
5,104 violations, when this was written, and two tries are left to it.

TCK in shift on the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/check.tcl`` with ``CHECK_MODE=shift CHECK_INPUT=route``, one corner a
session, on the detailed route before the repair stage, as a first reading
of TCK at 10 ns. Sign-off in ``shift`` has not run on this layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst ``tck`` setup (ps)
     - Worst ``tck`` hold (ps)
     - Whole mode, setup / hold (ps)
   * - SS
     - +595.1, ``u_tap/tdo`` (launched on the falling edge) to ``jtag_tdo``
     - +56.2, in ``u_tap/u_status_sync``
     - +160.0 / -20.6
   * - FF
     - +732.2, the same path
     - +17.9, the same path
     - +409.2 / -9.7

The mode's hold misses are on the inputs ``mem_rdata`` into
``u_deal/hold_data`` at the core clock, which the repair stage and the
repair of ``shift`` in the repair by mode are there for.

Second build
------------

The machine was replaced before the first build's repair stage ended, so
the layout was built again from an empty folder: the partition's stages up
to its route and the top's synthesis from commit 6548a92 at 14:32 UTC on 27
December, the rest from commit a7b0bd0 (``RECORD=1 make -j2 signoff``), which
changes only what a repair's route does after a stop on a pin without an
access point.

Route of a repair after DRT-1231
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first build each retry cleared the nets around the stopping pin and
that pin's net on every scan flop of its module, and the next try stopped
on another scan-enable pin three times in a row. A try that stops now takes
the wires off every net and keeps the global routes, so that the next try
is a route from global routes alone, as the route stage's is. In this build
both levels' repair routes stopped in their first try, on nets that the
repair had not changed, and routed clean in the second::

   flow: carried over from eco_repaired: 2 cells added, 0 removed, 0 resized, 0 moved, 2 nets added; 2 pins disconnected, 6 connected, 2 nets' wires taken off
   flow: pin u_acc/hold_q\[45\]$_SDFF_PN0_/SE without an access point
   flow: 55056 nets' wires taken off, their global routes kept; route again from eco_retry

The partition's first try stopped as the router's first pass began, 3
minutes after its start, on the same pin as in the release build of commit
d4aa31e, and its second try routed clean in 15 minutes (1,028, 31 and 0
violations after its passes).

Partition
~~~~~~~~~

The partition's final netlist has the SHA-256 of the earlier builds
(``33f3c46f…aed56d36``), since only its repair route differs, and its stream
was written with 0 errors. ``scripts/signoff_all.sh part`` under ``make``,
15:31 to 16:15 UTC, ended ``SIGNOFF PASS ssb_part: 27 passed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (signed off from commit d65096f)
     - Second build
   * - Setup at SS
     - +28.311 ps
     - +29.016 ps
   * - Hold at FF
     - +5.501 ps
     - +6.031 ps
   * - Clock slew at TT
     - 54.222 ps
     - 54.895 ps
   * - IR drop, virus (VDD / VSS)
     - 0.144% / 0.199% (1.39 mV) at 45.61 mW
     - 0.144% / 0.199% (1.39 mV) at 45.61 mW
   * - IR drop, sustained (VDD / VSS)
     - 0.143% / 0.199% at 39.44 mW
     - 0.142% / 0.199% at 39.44 mW
   * - Gate-level simulation
     - 22 of 22
     - 22 of 22

On the same partition, from 16:31: ``scripts/final_netlist_record.py`` PASS
(4 runs, fail maps ``ffffffff`` after both pauses, 11 of 11 gatesim items);
``scripts/flow_vs_signoff.py --level ssb_part --check eco`` PASS, 0
differences over 2.0 ps; ``scripts/scan_flush.py ssb_part --self-test`` 8 of
8 chains, with the cut copy caught; ``scripts/fourstate_run.py
--part-netlist`` PASS and its self-test failing on its bad case as it must;
``scripts/checks/utilization.py`` PASS (53.56%).

Top
~~~

Each stage's own report at SS, with the first build beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Second build: WNS / TNS (ps)
     - First build: WNS / TNS (ps)
   * - Placement (ideal clocks)
     - +19.2 / 0
     - +19.6 / 0
   * - Clock tree
     - +14.9 / 0
     - +2.3 / 0
   * - Skew (pads, before repair)
     - -103.7 / -12,065.1
     - -127.8 / -7,365.0
   * - Global route, after its repair
     - -14.0 / -72.3, 2,480 hold buffers, no overflow
     - +15.2 / 0, 904 hold buffers, no overflow
   * - Detailed route
     - -78.1 / -3,674.0, 0 violations
     - +2.5 / 0, 0 violations

The detailed route (16:14 to 16:54 UTC, 35.6 minutes at 14 threads, 29.1 GB
at its peak) left the outputs ``mem_wdata`` behind the write engine's select
``u_wr/w_spec`` 78.1 ps short: the select's register was clocked at 690.6 ps
by a leaf with three pads, and one of the six buffers behind its inverter,
a ``BUFx24``, reached its 128 loads with up to 308 ps of slew, so that a
``NOR2x1`` took 104 ps. The repair
stage took one pad off that leaf and off 13 others under the window's
ceiling, centred the partitions, inserted 51 slew and 155 hold buffers and
resized 11 cells, and estimated setup at +23.8 ps. Its route stopped on
``u_ingest/u_fifo/g_slot[9].entry_q[131]/SE`` and routed clean from the
global routes in its second try (17:09 to 17:44). The flow's check of every
mode, one corner a session, then read setup +1.3 ps at SS and hold -1.3 ps at
SS; the trim sped up one cell (+6.8 ps, window through the hierarchy 84.9
ps), and the repair by mode inserted 70 hold buffers in ``func`` and 12 slew
buffers in all. Its route stopped on the same pin and routed clean from the
global routes again (18:04 to 18:38). Every net was routed anew there, so
the check no longer saw the repair's hold margin on one input path::

   func     slow            9.7          0.0       -7.6       79.2  u_ingest/u_turn/g_bank\[1\].u_collar/g_wide.u_sram/u_mem/clk
   func     typical       125.8          0.0       -2.0       50.6  u_ingest/u_turn/g_bank\[1\].u_collar/g_wide.u_sram/u_mem/clk
   func     fast          175.9          0.0       -0.8       41.2  u_tile/pend_stacks\[1\]$_SDFF_PN0_/CLK

The worst path in every mode and corner runs from ``mem_rdata[461]`` through
its port buffer and one ``AO21x1`` of low threshold voltage into
``u_deal/hold_data[333]``, and at FF also ``mem_rdata[469]`` into
``hold_data[341]`` (-0.5 ps). Another repair would need another route. The
hold trim (``flow/hold_trim.tcl``, commit 630ec1f) takes the data cells of
such paths to a higher threshold voltage instead, which moves no wire. Run
by hand from the Makefile's loop on this build's repair database before its
commit (the same script), it swapped 6 cells and the flow's check read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps), ``func`` / ``shift``
     - Hold (ps), every mode
     - Clock slew (ps)
   * - SS
     - +9.7 / +186.5
     - +3.6
     - 79.2
   * - TT
     - +125.8 / +374.2
     - +5.6
     - 50.6
   * - FF
     - +175.9 / +466.5
     - +3.2
     - 41.2

Sign-off of the repair route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make`` finished the top and streamed its GDS (0 errors) from the repair
route before the hold trim existed, and started the top's sign-off on it at
18:44 UTC. Its timing equals the flow's check: hold -7.6 ps at SS, -2.0 at
TT and -0.8 at FF on ``mem_rdata[461]`` in every mode (``slack``, 72 of 84
items), setup +9.7 ps at SS. This run cannot sign off; the trimmed
database's own run follows below.

TCK in shift
~~~~~~~~~~~~

In that sign-off run, with ``tck`` at 10 ns in ``shift``, the worst ``tck``
setup path at SS reads +594.2 ps (``u_tap/tdo`` to ``jtag_tdo``) and the
worst ``tck`` hold +56.1 ps (``u_tap/u_status_sync``). The TCK item is
therefore met on this layout; the mode's only miss is the core clock's hold
path above.

Final netlists and the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final netlists of this build before the hold trim:
``scripts/scan_flush.py ssb_top`` PASS (40 of 40 chains shift), and
``scripts/fourstate_run.py`` with ``--part-netlist`` and ``--top-netlist``
PASS, with ``scan_out`` known in 5,331 of 5,331 samples. The same four-state
run on the top's netlist written by ``flow/finish.tcl`` from the hold
trim's database, by hand in a separate folder (6 cells of another threshold
voltage), also passed; ``make`` then wrote the same netlist (SHA-256
``db22c47e…``) with its final stage at 19:20, and the scan flush of it
passed again (40 of 40 chains).

``scripts/checks/flat_timing.py`` and ``scripts/checks/clock_skew.py``, by
hand on the sign-off run's parasitics before the hold trim::

   figure setup_wns_ps_slow 9.7
   figure hold_wns_ps_slow -7.6
   figure hold_wns_ps_fast -0.83
   check flat_timing: FAIL (hold WNS -7.6 ps at slow; hold WNS -0.83 ps at fast)
   figure skew_ps_slow 80.57
   figure skew_ps_typical 87.19
   figure skew_ps_fast 93.41
   check clock_skew: PASS

Flat timing reads the same worst slacks as sign-off's timing through the
partitions' views. The clock window through the hierarchy is widest at FF, from the
corner-turn SRAMs to ``u_part3``'s transpose SRAMs.

Sign-off of the hold trim
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of the repair route was stopped at 19:06 UTC, with its deck
part-way through its 521 windows and every other finished item passed but
``slack`` (``rebuilt``, ``size``, ``placement``, ``design``, ``structure``,
``grid``, ``equiv``, ``macros``, ``bench`` 17 of 17, ``rtl``, ``crossings``
15 of 15, ``parasitics``, ``electrical``, ``corners``, ``coverage``,
``lvs``, ``gatesim`` 24 of 24, ``power``). ``RECORD=1 make -j2 signoff`` was
started again in the same clone and build folder from commit 7fb6e8a at
19:08: the hold trim, its check, the top's finish and GDS, and both levels'
sign-off, the partition's again because committed files that it reads had
changed.

The partition's run ended ``SIGNOFF PASS ssb_part: 27 passed`` at 19:48
with the figures of the table above. The top's run started at 19:51, and by
20:01 these items had passed, ``slack`` among them with every mode met::

   PASS  bench        17 of 17 items passed, 333 s
   PASS  crossings    15 of 15 items passed, 499 s
   PASS  electrical   25 of 25 items passed, 559 s
   PASS  corners      17 of 17 items passed, 562 s
   PASS  slack        84 of 84 items passed, 562 s
   PASS  lvs          7 of 7 items passed, 674 s

with ``rebuilt``, ``size``, ``placement``, ``structure``, ``design``,
``equiv``, ``grid``, ``rtl``, ``coverage``, ``parasitics`` and ``macros``
passed too. Its timing equals the flow's check after the hold trim:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps), ``func``, ``capture``, ``bist`` / ``shift``
     - Hold (ps), every mode
   * - SS
     - +9.7 / +186.5
     - +3.6 (``mem_rdata[461]`` into ``u_deal/hold_data[333]``)
   * - TT
     - +125.8 / +374.2
     - +5.6
   * - FF
     - +175.9 / +466.5
     - +3.2

The deck, ``routing``, ``clocks``, ``sdc``, ``gatesim``, ``power``, ``ir``,
``mutants`` and the verdict had not finished when the session was stopped,
nor the checks phase after it.

Sign-off verdict of the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Later on 27 December ``RECORD=1 make -j2 signoff`` was started at 21:00 UTC in a
new clone of commit 9e810dc over the same build folder. Make ran the top's
power grid again, since that stage then depended on ``flow/bumps.tcl`` by
file date and the new clone's file was newer. The stage's stamped inputs
had not changed, and two runs of it wrote byte-identical databases (MD5
``69d14d7d…``), so make was stopped as the top's placement began, the
dates of the top's later databases (placement to the final GDS) were set
again in their order, and make was started anew; it then kept the top's
layout and ran only the sign-off. Commit e404123 stamps ``flow/bumps.tcl``
by content, as the stage's other scripts are; a build folder with the old
stamp runs the top's grid and the stages after it once more.

The partition's run, 21:03 to 21:41 UTC, ended ``SIGNOFF PASS ssb_part: 27
passed`` with the figures of the partition's table above (setup +29.016 ps,
hold +6.031 ps at FF, 45.605 mW). The top's run, 21:41 to 22:23 UTC, ended::

   PASS  slack        84 of 84 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  clocks       44 of 44 items passed, 1232 s
   PASS  sdc          44 of 44 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  routing      6 of 6 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2477 s
           note: the deck ran on 521 of the die's 2601 windows; --seed draws others
   SIGNOFF PASS ssb_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

In its ``shift`` reports, the worst path of the ``tck`` group reads +594.2 ps
of setup at SS (``u_tap/tdo`` to ``jtag_tdo``), +680.3 at TT and +731.9 at
FF, and +56.1 ps of hold at SS, +32.4 at TT and +17.1 at FF. The run had
every other item passed as in the section above (``lock`` had no
locked copy to compare in the clone). Its recorded figures: setup slack
+9.697 ps and hold slack +3.239 ps, 94,246 timed endpoints, 243.11 mW at the
virus workload, 8,326.4 um\ :sup:`2` of the top's own cells and 687,910 um of
wire. The mutants' survivors are 25 and 105, the two answered in
``runs/mutants.rst``.

Checks phase
~~~~~~~~~~~~

The checks phase (``scripts/checks/run_all.sh``) ran after both runs,
22:25 to 22:41 UTC. 14 of its 15 checks passed; the final-netlist record of
the top failed, because its pattern for the netlist's copy in the bench
took only an instance below ``dut``, and at the top the netlist is ``dut``
itself, so every start read as a run without the netlist although all 16
ended ``BENCH PASS``. Commit f75a504 takes ``dut`` as well, and the record
then passes on both runs (4 of 4 starts of each of its 4 runs); a copy of
the top's logs with one start's marker removed fails (``tap: 3 of 4 starts
pass``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``flat_timing``
     - setup +9.7 ps at slow (TNS 0), hold +3.65 ps at slow and +3.24 ps at
       fast, over 277,375 cells
   * - ``clock_skew``
     - 80.57 ps at slow, 87.19 ps at typical, 93.41 ps at fast, from the
       corner-turn SRAMs to ``u_part3``'s transpose SRAMs at fast (limit 100)
   * - ``utilization``
     - 53.56% of the partition's core (cells and macros), 53.92% with taps
   * - ``channels``
     - widest 8.02 um (limit 12)
   * - ``slvt_share``
     - 0.84% of 277,343 cells (0.90% at the top, 0.82% in the partition)
   * - ``power_compare``
     - partition: virus 45.605 mW (standard cells 26.746) over sustained
       39.443 mW (20.632), 1.296 times; top: 243.110 mW (19.502) over
       236.501 mW (13.016), 1.498 times
   * - ``ir_map``
     - partition: 1.010 mV VDD, 1.390 mV VSS (0.199%) at the virus power;
       top: 6.628 mV VDD (0.947%), 6.654 mV VSS (0.951%) at the virus
       power, 6.537 and 6.648 mV sustained
   * - ``ir_budget``
     - virus: VDD (6.628 + 1.010) x 1.25 = 1.364%, VSS (6.654 + 1.390) x
       1.25 = 1.436% of 0.7 V; sustained 1.345% and 1.436% (limit 3%)
   * - ``scan_flush``
     - partition 8 of 8 chains and its self-test, top 40 of 40 chains
   * - ``final_netlist_record``
     - partition 4 runs pass; top as above, after commit f75a504

The IR maps in ``doc/images/ir`` come from this phase.

Sign-off from commit 57bce76
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the run above, commits changed three files that sign-off's stamp
reads: the grid stage's stamp in the ``Makefile`` (e404123), the
final-netlist record's pattern (f75a504), and ``signoff/pending``, whose
flat timing row the checks phase had passed and which then held no row
(57bce76). The same layout was signed off again from a new clone of commit
57bce76 over the same build folder, by ``RECORD=1 scripts/signoff_all.sh``
(all four phases; not ``make``, which would have run the top's grid again
for the new stamp):

.. code-block:: text

   ssb_part: SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ssb_top: SIGNOFF PASS ssb_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   checks: 15 passed, 0 failed

The partition's run took 22:53 to 23:33 UTC, the top's 23:33 to 00:14, and
the checks 00:14 to 00:31 on 28 December. Every recorded figure equals that of the run
from 9e810dc (``runs/signoff.csv`` unchanged), and so does every check's
log but for the scan flushes' build times and the top's final-netlist
record, which now passes (``PASS final-netlist runs build/signoff/ssb_top: 4
runs``). The top's ``slack`` passed 84 of 84, ``drc`` 3 of 3 on the same 521
windows, ``mutants`` 2 of 2 with survivors 25 and 105 again.

Build from an empty folder at commit 585da18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RECORD=1 make -j2 signoff`` was then started from a new clone of commit
585da18 with an empty build folder, at 00:31 UTC on 28 December, to build
both levels at one commit. The partition reached its GDS (0 errors) at
01:23 with the same final netlist (SHA-256 ``33f3c46f…aed56d36``); its
repair route stopped once on DRT-1231 at ``u_acc/hold_q[45]/SE`` and routed
clean from the global routes, as before. Its sign-off ended at 02:05:

.. code-block:: text

   SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with every recorded figure equal to the runs above (``runs/signoff.csv``
unchanged). Beside it the top reached its global route at 02:03 with the
same figures as the second build (placement +19.2 ps, tree +14.9 ps,
global route -14.0 ps, TNS -72.3 ps; ``grt.rpt`` equal), and was in its
detailed route when the working session ended, which ends the build; the
top's later stages and sign-off of this build have not run.
