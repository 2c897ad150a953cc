Hand-off views
==============

Partition of the release build
------------------------------

``make part-handoff`` ran on the partition of the clean build of commit
d4aa31e (``runs/release-build-2.rst``) in that clone, beside the build's
own make, which was then placing the top; make took every partition stage
as built (their content stamps unchanged) and ran only the hand-off rules,
from 20:33 to 20:46 UTC on 26 December (``nice make part-handoff``, 8
threads). It wrote into ``build/handoff/ssb_part``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ssb_part.gds``
     - 80,285,998
   * - ``ssb_part.lef``
     - 76,692
   * - ``ssb_part.v``
     - 9,760,226 (SHA-256 ``33f3c46f…aed56d36``, the same as ``build/ssb_part/final.v``)
   * - ``ssb_part.spef``
     - 81,495,393
   * - ``ssb_part_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 268,846, 268,626, 268,210; each byte for byte the build's view
   * - ``ssb_part_slow_clocks.txt``, ``_typical``, ``_fast``
     - 619, 652, 685
   * - ``ssb_part_func.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - 182,255 each
   * - ``ssb_part_shift.sdc``
     - 182,606

Each SDC read alone on the netlist and the SPEF at the three corners
(``build/ssb_part/handoff_check_MODE.rpt``)::

   func     slow     setup_ps     28.31  setup_tns_ps        0.00  hold_ps     23.37
   func     typical  setup_ps    107.44  setup_tns_ps        0.00  hold_ps     15.72
   func     fast     setup_ps    151.85  setup_tns_ps        0.00  hold_ps      5.50
   check_setup clean
   shift    slow     setup_ps   3203.02  setup_tns_ps        0.00  hold_ps     23.37
   shift    typical  setup_ps   3279.31  setup_tns_ps        0.00  hold_ps     15.72
   shift    fast     setup_ps   3323.72  setup_tns_ps        0.00  hold_ps      5.50
   check_setup clean

``capture`` and ``bist`` read as ``func``. The partition's sign-off of the
same build (SIGNOFF PASS, 27 items) read setup +28.311 ps and hold
+5.501 ps, the same to 0.01 ps.

Clock latency of ``clk`` from an ideal edge at the pin, rising edge, from
``ssb_part_CORNER_clocks.txt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest, early (ps)
     - Latest, late (ps)
     - Mean (ps)
   * - SS
     - 271.08
     - 388.03
     - 325.28
   * - TT
     - 199.30
     - 283.63
     - 236.89
   * - FF
     - 158.77
     - 227.31
     - 187.83

Build of commit 5276391
-----------------------

The sections below are of that earlier build.

``make handoff`` was first run on the partition of a build of commit
5276391, a clone with its own build folder that ``make -j2 signoff`` was
taking through both levels at the time. Its final partition database, GDS,
views and every stage's content stamp were copied into a build folder of
commit 62edd56, which has the same flow scripts and settings, so make took
every stage of the partition as built and ran only the hand-off rules.
``make part-handoff THREADS=4`` took 18 minutes 31 seconds
(``build/ssb_part/handoff_make.log``), and run again it did nothing.

Partition
~~~~~~~~~

Make wrote these files into ``build/handoff/ssb_part``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Source
   * - ``ssb_part.gds``
     - 80,438,868
     - Copy of ``build/ssb_part/final.gds``
   * - ``ssb_part.lef``
     - 76,692
     - Copy of the partition's view, which the top is built on
   * - ``ssb_part.v``
     - 9,763,134
     - ``write_verilog`` without fillers, decaps and taps
   * - ``ssb_part.spef``
     - 81,534,235
     - ``extract_routed``
   * - ``ssb_part_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 268,846, 268,617, 267,972
     - ``write_timing_model``, one corner a session
   * - ``ssb_part_slow_clocks.txt``, ``_typical``, ``_fast``
     - 613, 613, 573
     - ``report_clock_latency`` and the mean arrival
   * - ``ssb_part_func.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - 171,307 each
     - ``write_sdc`` of each mode's constraints
   * - ``ssb_part_shift.sdc``
     - 171,658
     - The same

The three Liberty files are byte for byte the partition's views
(``build/ssb_part/views``), which were written from the same database by
``flow/views.tcl``. The extraction on the route stage's database of the same
build gave a SPEF equal, but for its date line, to the one that the route
stage had written, so the hand-off extracts as the flow does.

Each SDC was read alone on the netlist and the SPEF at the three corners
(``build/ssb_part/handoff_check_MODE.rpt``), and gave the same figures as
the constraints that wrote it:

::

   func     slow     setup_ps     17.27  setup_tns_ps        0.00  hold_ps     15.77
   func     typical  setup_ps    112.05  setup_tns_ps        0.00  hold_ps      9.63
   func     fast     setup_ps    153.71  setup_tns_ps        0.00  hold_ps      6.27
   check_setup clean
   shift    slow     setup_ps   3189.15  setup_tns_ps        0.00  hold_ps     15.77
   shift    typical  setup_ps   3283.93  setup_tns_ps        0.00  hold_ps      9.63
   shift    fast     setup_ps   3325.58  setup_tns_ps        0.00  hold_ps      6.27
   check_setup clean

``capture`` and ``bist`` read as ``func``, and ``check_setup`` was clean in
every mode. The partition's sign-off run of the same build (SIGNOFF PASS)
gave the same hold slack to 0.01 ps and setup slack within 2.3 ps
(+19.5 ps at SS against +17.27 ps here), since it extracts again and times
one corner a session.

The check was shown to fail: a copy of the ``func`` file with the budget of
``stk_data[11]`` raised from 609.375 to 700 ps read a setup slack of
-73.35 ps at SS and failed on the figures, and the same copy with one
``set_load`` on a port that does not exist failed on the name as well.

Clock latency of ``clk`` from an ideal edge at the pin, rising edge, from
``ssb_part_CORNER_clocks.txt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest, early (ps)
     - Latest, late (ps)
     - Mean (ps)
   * - SS
     - 269.23
     - 385.29
     - 323.03
   * - TT
     - 197.52
     - 281.39
     - 234.80
   * - FF
     - 156.32
     - 223.74
     - 185.71

The models carry the same latencies without the 5% derate: at SS the
``max_clock_tree_path`` arc of ``clk`` is 366.94 ps (385.29 / 1.05) and the
``min_clock_tree_path`` arc 283.40 ps (269.23 / 0.95).

Each timing model holds setup and hold arcs on every data input, the scan
inputs included, and hold arcs alone on ``scan_en`` and ``test_mode``, which
the flow's constraints leave free with their setup false.

Top
~~~

The same build had routed its top but not yet repaired it when the
partition's hand-off was done. Its route stage's database
(``route.odb``; the stage's own report read WNS -1.6 ps and hold -17.2 ps
at SS) was copied into the build folder, once as itself and once as
``repair.odb``, the input that ``flow/finish.tcl`` reads, and the finish
script added the fillers and named the port nets (46 s). ``make
top-handoff`` would have rebuilt the top's repair stages, so
``flow/handoff.tcl`` was run by hand for each view, in make's order and
with make's settings (``LEVEL=ssb_top THREADS=4``), which took 23.5
minutes. ``scripts/stream_gds.py`` then streamed the GDS with the
Makefile's LEFs and cell GDS, and it was copied into the hand-off folder.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ssb_top.gds``
     - 212,110,132
   * - ``ssb_top.lef``
     - 295,275
   * - ``ssb_top.v``
     - 10,367,829
   * - ``ssb_top.spef``
     - 99,353,609
   * - ``ssb_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,285,047, 1,276,536, 1,274,695
   * - ``ssb_top_slow_clocks.txt``, ``_typical``, ``_fast``
     - 2,408, 2,408, 2,404
   * - ``ssb_top_func.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - 722,327 each
   * - ``ssb_top_shift.sdc``
     - 720,853

Every SDC read alone gave the same figures and the same ``check_setup``
report as the constraints that wrote it, and its worst setup and hold at SS
equal the route stage's own report:

::

   func     slow     setup_ps     -1.56  setup_tns_ps       -1.56  hold_ps    -17.20
   func     typical  setup_ps    109.08  setup_tns_ps        0.00  hold_ps     -8.18
   func     fast     setup_ps    158.72  setup_tns_ps        0.00  hold_ps     -7.66
   check_setup found:
   Warning: There are 3 input ports missing set_input_delay.
   Warning: There are 40 unconstrained endpoints.
   shift    slow     setup_ps    141.33  setup_tns_ps        0.00  hold_ps    -17.20
   shift    typical  setup_ps    284.31  setup_tns_ps        0.00  hold_ps     -8.18
   shift    fast     setup_ps    360.61  setup_tns_ps        0.00  hold_ps     -7.66
   check_setup found:
   Warning: There are 3 input ports missing set_input_delay.
   Warning: There are 2 unconstrained endpoints.

``capture`` and ``bist`` read as ``func``, with 42 unconstrained endpoints
in ``capture``. The ports without input delay are the three resets. The
unconstrained endpoints are the scan input of the first flop of the top's
eight chains and the 32 ``scan_in`` pins of the partitions, in every mode
but ``shift``, and in ``capture`` and ``shift`` the D pins of
``part_rst_q[0]`` and ``u_wr/mem_bready``, which ``rst_n`` reaches through
the test bypass. These come from the project's constraints, which the files
repeat. The same report on the clock tree stage's database, through the
finish script with a SPEF of no wires, gave the same counts.

The abstract was cut back to the L: the finish script's outline gave 2
rectangles, which replaced the bounding square on each of the 20 covered
layers. Read back by OpenROAD with the technology LEF, it gave one block of
501.12 by 501.12 um with 1,636 pins and 40 obstruction rectangles. Its
supply pins are the ends of the straps at the outline, on M5 to M9.

Clock latency on this route stage, from an ideal edge at each pin, rising
edge, early earliest to late latest, and the mean arrival, in ps. These are
not hand-off figures of a final top, whose repair and trim move the tree:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, the top's registers and SRAMs
     - 447.94 to 631.67, mean 561.56
     - 328.41 to 456.65, mean 407.05
     - 254.89 to 357.33, mean 318.84
   * - ``clk`` at the partitions' pins, late
     - 262.88 to 299.04
     - 186.72 to 224.62
     - 142.45 to 184.47
   * - ``ingest_clk``
     - 260.86 to 342.84, mean 302.04
     - 195.70 to 254.70, mean 225.44
     - 158.60 to 205.13, mean 182.43
   * - ``jtag_tck``, rising-edge registers
     - 208.06 to 253.00, mean 230.89
     - 168.19 to 203.89, mean 186.29
     - 145.82 to 176.61, mean 161.37

The top's timing models hold setup and hold arcs on every functional input
and on ``jtag_tms`` and ``jtag_tdi``, setup arcs alone on the three resets,
hold arcs alone on ``scan_in``, ``scan_en`` and ``test_mode``, and no arc on
the inputs that nothing reads or the outputs that are constant.

Not run
-------

- ``make top-handoff`` on a final top: none existed. The top's views above
  come from the route stage's database, not the final one.
- The top's GDS from this test was not checked by the deck or LVS, and
  neither level's views were read by any tool but OpenROAD's (the LEF by
  OpenROAD with the technology LEF, each SDC by OpenROAD's timer).
- The partition's hand-off was not repeated from a clean build folder: make
  took the copied stages as built by their content stamps.
