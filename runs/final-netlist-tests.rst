Tests on the final netlists
===========================

The build of the RTL with the port repairs (``runs/port-repairs.rst``)
signed off its partition at 12:35 UTC on 27 December (``SIGNOFF PASS
ssb_part: 27 passed``), and its section comes first. Its top had not reached
its final netlist when this record was written, so the top's tests stand as
not run on it. The sections after it give the earlier builds: the release
build of commit d4aa31e, the partition of commit 324cd18 and the seventh
layout's top by hand.

Partition of the build with the port repairs
--------------------------------------------

The partition's RTL did not change, and its final netlist
(``build/ssb_part/final.v``) has the same SHA-256 as the release build's
below (``33f3c46f…aed56d36``). Its sign-off ran from a clone of commit
d65096f with the new bench, whose TAP and BIST cases now include runs cut by
a TAP reset (``signoff run signoff/ssb_part.toml``, by ``RECORD=1 make
signoff-part``, 11:30 to 12:35 UTC):

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 3516 s
   PASS  mutants      2 of 2 items passed, 3866 s
   SIGNOFF PASS ssb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``python3 scripts/final_netlist_record.py build/signoff/ssb_part`` read its
gate-level logs: ``tap: 4 of 4 starts pass``, ``mbist: 4 of 4 starts pass``
(fail map 00000000 after the pauses of 64 and 2,064 cycles, runs of 2,734
and 6,734 cycles), the stuck bit in ``u_part2`` with the retention fault in
every macro 4 of 4 (``03f00000`` after the pause of 64, ``ffffffff`` after
the pause of 2,064), the stuck bit in every macro 4 of 4 (``ffffffff``), and
``PASS final-netlist runs build/signoff/ssb_part: 4 runs``. The record
script reads the pauses of 64 and 2,064 cycles only; the runs with a pause of
4,000 cycles cut by a TAP reset passed within gatesim's items but are not
listed by it.

``python3 scripts/fourstate_run.py --part-netlist build/ssb_part/final.v``
(the top's RTL of this build with the partition's final netlist in all four
places) ended ``FOURSTATE PASS``.

``python3 scripts/scan_flush.py ssb_part --self-test`` on the same netlist:
``PASS scan flush ssb_part: 8 of 8 chains shift`` (chains of 808 flops, the
last of 807), and ``PASS scan flush self-test``, whose copy with chain 3 cut
after flop 100 failed (``FAIL scan flush ssb_part: 7 of 8 chains shift``).

Partition of the release build of commit d4aa31e
------------------------------------------------

Every figure comes from the clone of commit d4aa31e and its build folder:
``build/signoff/ssb_part`` and ``build/ssb_part/final.v`` (SHA-256
``33f3c46f…aed56d36``, the same as the hand-off netlist
``build/handoff/ssb_part/ssb_part.v``), and ``build/ssb_part/scan_chains.txt``.

BIST and TAP
~~~~~~~~~~~~

Sign-off's ``gatesim`` ran every bench run on the final netlist from three
random starts and from all ones, with the netlist in place of all four
partition copies (``PASS gatesim 22 of 22 items passed, 3898 s``).
``python3 scripts/final_netlist_record.py build/signoff/ssb_part`` read its
logs::

   record: build/signoff/ssb_part: verdict PASS, gatesim pass
   record: tap: 4 of 4 starts pass
   record: mbist: 4 of 4 starts pass
   record: mbist, stuck bit in u_part2, retention fault in every macro: 4 of 4 starts pass
   record: mbist, stuck bit in every macro: 4 of 4 starts pass
   record: gatesim items of the final netlist: 11 of 11 pass
   PASS final-netlist runs build/signoff/ssb_part: 4 runs

Every start programmed the same two retention pauses and read the same
maps, now printed as the bench reads MBIST_STATUS through the TAP:

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 22 14

   * - Run
     - Starts passed
     - Pauses programmed (run length)
     - Fail map read through the TAP
     - Expected map
   * - ``+test=tap``
     - 4 of 4
     - none
     - none
     - none
   * - ``+test=mbist``
     - 4 of 4
     - 64 (2,734), 2,064 (6,734)
     - ``00000000`` after both, ``fail 0``, ``done 1``
     - ``00000000``
   * - ``+test=mbist +sram_fault=u_part2. +sram_leak=u_mem``
     - 4 of 4
     - 64 (2,734), 2,064 (6,734)
     - ``03f00000`` after 64, ``ffffffff`` after 2,064, ``fail 1``
     - ``03f00000``, then ``ffffffff`` after a pause of 1,024 or more
   * - ``+test=mbist +sram_fault=u_mem``
     - 4 of 4
     - 64 (2,734), 2,064 (6,734)
     - ``ffffffff`` after both, ``fail 1``
     - ``ffffffff``

The lines of the fault run with the retention fault (``seed1``)::

   -- build/signoff/ssb_part/gatesim/final/run.test=mbist,sram_fault=u_part2.,sram_leak=u_mem.seed1.log
      (netlist in u_part0, u_part1, u_part2, u_part3)
      (32 macro models: bit 5 of word 17 loses a 1 after 1024 edges without a write)
      (6 macro models: bit 5 of word 17 stuck at 0)
      0 [0] test mbist, core period 0.9375 ns
      49245 [52] SRAM fault at u_part2., expected fail map 03f00000
      49245 [52] SRAM retention fault at u_mem, expected fail map ffffffff after a pause of 1024 cycles or more
      10437595 [11127] BIST done message, fail map 03f00000
      10438533 [11128] BIST run with pause 64 took 2734 cycles
      11431700 [12187] MBIST_STATUS through the TAP after the run with pause 64: fail map 03f00000, busy 0, fail 1, done 1
      21709541 [23144] BIST done message, fail map ffffffff
      21710479 [23145] BIST run with pause 2064 took 6734 cycles
      22711700 [24213] MBIST_STATUS through the TAP after the run with pause 2064: fail map ffffffff, busy 0, fail 1, done 1
      ...
      BENCH PASS

Scan flush and four-state run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/scan_flush.py ssb_part --self-test`` (2 min 58 s)::

   flush: chain 0 length 808 inversion 0: pass, 513 bits compared
   ...
   flush: chain 7 length 807 inversion 1: pass, 514 bits compared
   PASS scan flush ssb_part: 8 of 8 chains shift
   flush: chain 3 stops after 99 stages, reaching no further scan input or scan_out[3]
   FAIL scan flush ssb_part: 7 of 8 chains shift
   PASS scan flush self-test: the netlist passes, and the cut of chain 3 is caught by both the trace and the simulation, with every other chain passing

The chains pass through the ``scan_out`` gates of this build.
``python3 scripts/fourstate_run.py --part-netlist build/ssb_part/final.v``
(6 min 39 s) kept the top's RTL and simulated the four partitions from the
netlist::

   fourstate: partitions from /var/cache/kiowa-rel3/build/ssb_part/final.v
   fourstate: ok   scan_out    control          known in 5331 samples
   fourstate: ok   sts_tdata   data while valid known in 1 samples
   FOURSTATE PASS

All 20 sampled outputs were known in every sample. The top's RTL ties
``scan_out`` low, so this run does not show the top's gate; the run with
both final netlists waits for the top.

Partition, build of commit 324cd18
----------------------------------

The release build of commit 324cd18 signed off the partition at 13:49 UTC on
25 December (``SIGNOFF PASS ssb_part: 27 passed``). This record takes from
that build the partition's BIST and TAP runs on its final netlist, the scan
flush through its chains, the four-state run with its netlist in all four
partition copies, and its static IR drop at the multipliers. The top had not
reached its final netlist when this record was written, so its section
stands as not run.

The clean build of commit ae6c8c8 (``runs/release-build.rst``) wrote a
partition netlist with the same SHA-256 (``ac36b3d6…c80f52a``), and its
sign-off (``SIGNOFF PASS ssb_part: 27 passed``, 26 December) ran the BIST
and TAP runs again: ``PASS gatesim 22 of 22 items passed, 4084 s``, and
``scripts/final_netlist_record.py build/signoff/ssb_part`` in that build
printed the same runs, pauses and fail maps as below (``record: gatesim
items of the final netlist: 11 of 11 pass``, ``PASS final-netlist runs
build/signoff/ssb_part: 4 runs``). In the same build, on its
``build/ssb_part/final.v``, ``python3 scripts/scan_flush.py ssb_part
--self-test`` read ``PASS scan flush ssb_part: 8 of 8 chains shift`` and
``PASS scan flush self-test`` (chain 3 cut and caught), and ``python3
scripts/fourstate_run.py --part-netlist build/ssb_part/final.v`` read
``FOURSTATE PASS``, every sampled output known, ``scan_out`` in 5,331 of
5,331 samples (the top's RTL ties it low). The sections below give the
build of commit 324cd18.

Every figure of the partition comes from the build's own folders
(``build/signoff/ssb_part`` and ``build/signoff/ssb_part_sustained`` of that
build). The scan flush and the four-state run read a copy of its
``build/ssb_part/final.v`` (SHA-256 ``ac36b3d6…c80f52a``) and
``build/ssb_part/scan_chains.txt``.


BIST and TAP at gate level
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``gatesim`` ran every bench run on the final netlist from three
random starts (``seed1`` to ``seed3``) and from all ones, with the netlist
in place of all four partition copies, and passed its 22 items
(``PASS gatesim 22 of 22 items passed, 3494 s``). Its logs are
``gatesim/final/run.NAME.START.log``, and
``scripts/final_netlist_record.py build/signoff/ssb_part`` prints the four
runs below from them (``PASS final-netlist runs``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 22 14

   * - Run
     - Starts passed
     - Pauses programmed (run length)
     - Fail map on the status stream
     - Expected map
   * - ``+test=tap``
     - 4 of 4
     - none
     - none
     - none
   * - ``+test=mbist``
     - 4 of 4
     - 64 (2,734), 2,064 (6,734)
     - ``00000000`` after both
     - ``00000000``
   * - ``+test=mbist +sram_fault=u_part2. +sram_leak=u_mem``
     - 4 of 4
     - 64 (2,734), 2,064 (6,734)
     - ``03f00000`` after 64, ``ffffffff`` after 2,064
     - ``03f00000``, then ``ffffffff`` after a pause of 1,024 or more
   * - ``+test=mbist +sram_fault=u_mem``
     - 4 of 4
     - 64 (2,734), 2,064 (6,734)
     - ``ffffffff`` after both
     - ``ffffffff``

Both run lengths are 46 cycles over the 2,560 + 2 ``pause`` of March C-,
within the bench's allowance of 200, and the two runs differ by exactly
twice the 2,000 added cycles of pause. Map ``03f00000`` is map bits 20 to 25
(MBIST_STATUS bits 23 to 28), the six macros of ``u_part2``. The stuck bit
alone fails only those, and the lost 1 shows in every macro only after the
long pause, as the specification expects of this run.

After each run the bench reads MBIST_STATUS through the TAP and fails on a
fail map, ``fail``, ``busy`` or ``done`` other than expected. The bench of
commit 324cd18 does not print the value it read, so in these logs the map
read through the TAP is shown only by the expected map and ``BENCH PASS``.
The bench now prints it (``MBIST_STATUS through the TAP after the run with
pause N``), and the record script shows it from the next build on.

The lines of one start of each run (``seed1``), as the record script gives
them::

   -- gatesim/final/run.test=tap.seed1.log
      (netlist in u_part0, u_part1, u_part2, u_part3)
      0 [0] test tap, core period 0.9375 ns
      15991700 [17049] core and ingest resets with test_mode high
      17100209 [18230] 0 piece writes, 0 stack row reads, 0 spectrum writes, 0 stack rows read unwritten
      17100209 [18230] 0 write data beats ahead of their address, longest RREADY stall 0 cycles
      BENCH PASS
   -- gatesim/final/run.test=mbist.seed1.log
      (netlist in u_part0, u_part1, u_part2, u_part3)
      0 [0] test mbist, core period 0.9375 ns
      10437595 [11127] BIST done message, fail map 00000000
      10438533 [11128] BIST run with pause 64 took 2734 cycles
      21709541 [23144] BIST done message, fail map 00000000
      21710479 [23145] BIST run with pause 2064 took 6734 cycles
      34917519 [37225] BIST done message, fail map 00000000
      43138151 [45989] BIST done message, fail map 00000000
      58877791 [62769] BIST done message, fail map 00000000
      63691500 [67901] tile 0 accepted: region 2x2, frames follow
      68504485 [73032] tile 0 done, sequence 0, 3352 cycles reported (3346 to 5129 allowed), spectrum matches
      68599223 [73133] 256 piece writes, 128 stack row reads, 128 spectrum writes, 0 stack rows read unwritten
      68599223 [73133] 0 write data beats ahead of their address, longest RREADY stall 3 cycles
      BENCH PASS
   -- gatesim/final/run.test=mbist,sram_fault=u_part2.,sram_leak=u_mem.seed1.log
      (netlist in u_part0, u_part1, u_part2, u_part3)
      (32 macro models: bit 5 of word 17 loses a 1 after 1024 edges without a write)
      (6 macro models: bit 5 of word 17 stuck at 0)
      0 [0] test mbist, core period 0.9375 ns
      49245 [52] SRAM fault at u_part2., expected fail map 03f00000
      49245 [52] SRAM retention fault at u_mem, expected fail map ffffffff after a pause of 1024 cycles or more
      10437595 [11127] BIST done message, fail map 03f00000
      10438533 [11128] BIST run with pause 64 took 2734 cycles
      21709541 [23144] BIST done message, fail map ffffffff
      21710479 [23145] BIST run with pause 2064 took 6734 cycles
      34917519 [37225] BIST done message, fail map 03f00000
      43138151 [45989] BIST done message, fail map 03f00000
      58877791 [62769] BIST done message, fail map 03f00000
      63779779 [67995] 0 piece writes, 0 stack row reads, 0 spectrum writes, 0 stack rows read unwritten
      63779779 [67995] 0 write data beats ahead of their address, longest RREADY stall 0 cycles
      BENCH PASS
   -- gatesim/final/run.test=mbist,sram_fault=u_mem.seed1.log
      (netlist in u_part0, u_part1, u_part2, u_part3)
      (32 macro models: bit 5 of word 17 stuck at 0)
      0 [0] test mbist, core period 0.9375 ns
      49245 [52] SRAM fault at u_mem, expected fail map ffffffff
      10437595 [11127] BIST done message, fail map ffffffff
      10438533 [11128] BIST run with pause 64 took 2734 cycles
      21709541 [23144] BIST done message, fail map ffffffff
      21710479 [23145] BIST run with pause 2064 took 6734 cycles
      34917519 [37225] BIST done message, fail map ffffffff
      43138151 [45989] BIST done message, fail map ffffffff
      58877791 [62769] BIST done message, fail map ffffffff
      63779779 [67995] 0 piece writes, 0 stack row reads, 0 spectrum writes, 0 stack rows read unwritten
      63779779 [67995] 0 write data beats ahead of their address, longest RREADY stall 0 cycles
      BENCH PASS

The other starts print the same notes at the same times, and the same
verdict.

Scan flush
~~~~~~~~~~

``python3 scripts/scan_flush.py ssb_part --self-test --jobs 2`` (3 min 31 s)::

   flush: chain 0 length 808 inversion 0: pass, 513 bits compared
   ...
   flush: chain 7 length 807 inversion 1: pass, 514 bits compared
   flush: 0 of 8 chains failed
   PASS scan flush ssb_part: 8 of 8 chains shift
   flush: self-test: flushing .../cut/final.v, with the scan input of u_weight/tag_q[44]$_SDFF_PN0_ (chain 3, flop 100) tied low
   flush: chain 3 length 808 inversion 0: fail, 260 of 513 bits wrong, no delay up to the longest chain matches
   flush: chain 3 stops after 99 stages, reaching no further scan input or scan_out[3]
   FAIL scan flush ssb_part: 7 of 8 chains shift
   PASS scan flush self-test: the netlist passes, and the cut of chain 3 is caught by both the trace and the simulation, with every other chain passing

Chains 0 to 6 hold 808 flops and chain 7 holds 807, as the stitch list
gives them.

Four-state run
~~~~~~~~~~~~~~

The four-state script ran on the RTL alone until now. It reads
``design.json`` and has Yosys write a word-level netlist of the whole top,
partitions included, so no gate netlist took part. It now takes
``--part-netlist``, which keeps the top's RTL and simulates the four
partitions from the given netlist with the kit's cell models.
``python3 scripts/fourstate_run.py --part-netlist build/ssb_part/final.v``
(6 min 16 s)::

   fourstate: partitions from .../build/ssb_part/final.v
   fourstate: rst_n and ingest_rst_n released at 8.023 ns, after 8 clk and 4 ingest_clk edges
   fourstate: jtag_trst_n released at 21.000 ns, after 1 jtag_tck cycle
   fourstate: tile done message after 3306 core cycles, 128 spectrum writes
   fourstate: ok   det_tready  control          known in 3125 samples
   fourstate: ok   mem_arvalid control          known in 5331 samples
   fourstate: ok   sts_tvalid  control          known in 5331 samples
   fourstate: ok   scan_out    control          known in 5331 samples
   fourstate: ok   mem_wdata   data while valid known in 128 samples
   fourstate: ok   sts_tdata   data while valid known in 1 samples
   FOURSTATE PASS

All 15 controls and 5 data outputs were known in every sample. Its
self-test, ``--self-test --part-netlist build/ssb_part/final.v`` (20 min),
ties the netlist's one connection of ``rst_n`` high::

   fourstate: FAIL no tile done message within 8000 core cycles
   fourstate: FAIL mem_awid    control          unknown in 8001 of 10025 samples, first at 1920.086 ns
   fourstate: FAIL mem_arvalid control          unknown in 8007 of 10025 samples, first at 1914.458 ns
   fourstate: FAIL scan_out    control          unknown in 10025 of 10025 samples, first at 21.574 ns
   FOURSTATE FAIL 11 outputs
   fourstate: self-test PASS, the run fails on mem_awid, mem_awvalid, mem_wvalid, mem_arvalid, scan_out, mem_awaddr, mem_wdata, mem_wstrb, mem_araddr, sts_tdata as it must

Static IR drop
~~~~~~~~~~~~~~

``scripts/checks/ir_budget.py`` read both workloads' voltage tables and
final DEFs. The multipliers' region is the box around every cell of
``u_engine/u_fft`` and ``u_weight`` and the six banks, widened by 4.32 um:
x from -3.24 to 108.65 um and y from 16.47 to 219.26 um. It spans the
partition's whole width, because the accumulator and transpose banks stand
on its two long edges, and leaves out only its lowest 16.5 um. The worst
drop of the partition lies inside it on both rails.

.. list-table::
   :header-rows: 1

   * - Rail, workload
     - Worst in the partition
     - Worst in the multipliers' region
     - Where
   * - VDD, virus (45.6 mW)
     - 1.008 mV, 0.144%
     - 1.008 mV, 0.144%
     - ``u_weight/place5765`` (58.43, 136.89) um
   * - VSS, virus
     - 1.390 mV, 0.199%
     - 1.390 mV, 0.199%
     - the skew buffer of transpose bank 1 (86.21, 107.46) um
   * - VDD, sustained (39.5 mW)
     - 0.996 mV, 0.142%
     - 0.996 mV, 0.142%
     - the skew buffer of accumulator bank 1 (19.20, 171.99) um
   * - VSS, sustained
     - 1.391 mV, 0.199%
     - 1.391 mV, 0.199%
     - the skew buffer of transpose bank 1 (86.21, 107.46) um

The partition's worst drops equal sign-off's own (``drop/VDD 0.144 %``,
``drop/VSS 0.19857 %``), and ``ir_map`` passes on both workloads against the
0.6% share. The check ended ``FAIL (build/signoff/ssb_top/ir/VDD.voltage.csv
is missing)``, because the top has no sign-off run yet, so the corner figure
and the sum of the two levels against 3% are not measured.

Top
---

Not run. The top's final netlist did not exist when this record was
written: the release build started the top's placement at 12:44 UTC and was
in its global routing at 13:52 UTC, after the partition's sign-off had
ended. Its ``gatesim`` logs, the
scan flush through its 40 chains, the four-state run with both final
netlists, the drop at its inner corner and the sum of both levels are all
missing. Once the build has signed off the top, these commands give them::

   python3 scripts/final_netlist_record.py build/signoff/ssb_top
   python3 scripts/scan_flush.py ssb_top
   python3 scripts/fourstate_run.py --part-netlist build/ssb_part/final.v --top-netlist build/ssb_top/final.v
   python3 scripts/checks/ir_budget.py \
       --part virus=build/signoff/ssb_part --part sustained=build/signoff/ssb_part_sustained \
       --top virus=build/signoff/ssb_top --top sustained=build/signoff/ssb_top_sustained

``scripts/checks/run_all.sh`` runs the first, second and fourth of them in
the checks phase of ``make signoff``.

Seventh layout's top, by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 26 December two of these ran on the seventh layout's top after the
repair by mode's route (``runs/repair-route.rst``), with its partition, in a
folder that reads that build's files: the top's ``final.v`` (SHA-256
``b5333ff9…dee6736d``) and the partition's (``ac36b3d6…``, the same as
above). This is not the release build's top, so it does not stand for the
top's rows above.

``python3 scripts/scan_flush.py ssb_top --jobs 2`` built the top with its
four partition copies in Verilator in 399 s and shifted 2,002 cycles::

    flush: chain 0 length 1489 inversion 1: pass, 514 bits compared
    flush: chain 7 length 109 inversion 1: pass, 1894 bits compared
    flush: chain 39 length 807 inversion 1: pass, 1196 bits compared
    PASS scan flush ssb_top: 40 of 40 chains shift

``python3 scripts/fourstate_run.py --part-netlist build/ssb_part/final.v
--top-netlist build/ssb_top/final.v`` ran the whole design at gate level for
about 12 minutes and **failed** on one output::

    fourstate: configuration of a preloaded 1x1 tile accepted at 1902.400 ns
    fourstate: tile done message after 3306 core cycles, 128 spectrum writes
    fourstate: FAIL scan_out    control          unknown in 5331 of 5331 samples, first at 21.574 ns
    FOURSTATE FAIL 1 outputs

The other 18 sampled outputs were known throughout, and the tile ran to its
done message. In the RTL ``scan_out`` is tied low; scan insertion drives it
from the last register of each chain, and with ``scan_en`` low those
registers hold data that no reset reaches, so the port is unknown in
functional use. The harness samples ``scan_out`` throughout, as the
specification's four-state section says, so this is a listed miss of the
final netlist. A fix would gate each ``scan_out`` with ``scan_en`` at scan
insertion, so that the netlist drives the port low outside shift as the RTL
does; that changes the layout, and it is not in the build of commit
ae6c8c8. The gate was then added to ``flow/scan_stitch.tcl`` (commit
d69b7b4): the partition's placement stage with it wrote
``scan: ... 8 scan_out gates`` and placed eight ``AND2x2_ASAP7_75t_R``
cells between each chain's last register and its port buffer, with
``scan_en`` (after its port buffer) on B, and ``scan_flush.py ssb_part
--self-test`` on that placed netlist passed all 8 chains and caught the cut
of chain 3. The scan flush follows the gate's A input while ``scan_en`` is
high. The four-state run has not been repeated, since no top has been
laid out with the gate. The ``gatesim`` runs of sign-off passed on this top (``PASS
gatesim 24 of 24 items``, in the partial sign-off run of
``runs/repair-route.rst``); ``final_netlist_record.py`` stopped on that run
(``build/signoff/ssb_top/report.json is missing``), since the run was cut
before it wrote its report.

While the script was written, its corner region was tried on a grid-only
drop of the top (``flow/ir_grid.tcl`` on the release build's power grid, the
cells spread evenly over the rows and 300 mW shared by area). That run gave
3.76 mV on VDD and 3.87 mV on VSS over the corner-turn banks, against
8.08 mV and 8.18 mV at the partitions' pins. It is an estimate at the
floorplan stage and no sign-off figure. For scale only: the fifth layout's
top sign-off run gave 0.934% and 0.951% (6.54 and 6.66 mV), and with this
partition's drops the two levels add up to 1.35% on VDD and 1.44% on VSS at
1.25 times the virus power, against 3%. These two runs are of different
builds, so the figure does not replace the check.

Not checked
-----------

- Everything at the top in the release build, as above.
- The top's four-state run failed on ``scan_out`` on the seventh layout
  (by hand). On the second build with the port repairs, whose scan
  insertion gates ``scan_out`` with ``scan_en``, it passes with both final
  netlists (``port-repairs.rst``).
- The map read through the TAP is not printed in the logs of the build of
  commit 324cd18; the release build's logs print it.
- The gate-level four-state run reads the kit's RVT cell models under the
  LVT and SLVT names, so it shows the functions and unknowns of the cells
  and not their timing.
