Kiowa-SSB integration notes
===========================

Kiowa-SSB is delivered as one hard block, ``ssb_top``, with an L-shaped
outline whose notch holds the NoC router and the memory controller. It takes
detector frames from the camera interface on a 256-bit stream, keeps its
pieces and stacks in one LPDDR5X channel through a 512-bit AXI4 manager port,
reports on a 64-bit status stream, and is tested through its own TAP and 40
scan chains. Every port, format and register is given in the interface
description. The notes below cover what you provide around the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk``
     - 1.0667 GHz (0.9375 ns)
     - The core clock, shared with the memory controller's AXI port and the
       status consumer
   * - ``ingest_clk``
     - 625 MHz (1.6 ns)
     - The camera interface, asynchronous to ``clk``
   * - ``jtag_tck``
     - 50 MHz (20 ns) at most, 100 MHz (10 ns) in scan shift
     - The chip's JTAG controller, asynchronous to both

The three resets, ``rst_n``, ``ingest_rst_n`` and ``jtag_trst_n``, are active
low and may be asserted asynchronously. Every flop outside the reset
synchronizers and the TAP uses a synchronous reset, so ``clk`` and
``ingest_clk`` must both run while ``rst_n`` or ``ingest_rst_n`` is asserted.
Each reset is released inside the block through its own two-stage
synchronizer, so you may release it at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks running
     - Minimum length
     - While it is asserted
   * - ``rst_n``
     - ``clk`` and ``ingest_clk``
     - 8 ``clk`` and 4 ``ingest_clk`` cycles, or longer if the memory
       subordinate needs it (below)
     - ``det_tready``, ``mem_bready`` and ``mem_rready`` are low, and every
       open AXI transaction is abandoned
   * - ``ingest_rst_n``
     - ``clk`` and ``ingest_clk``
     - 4 ``ingest_clk`` and 8 ``clk`` cycles
     - ``det_tready`` is low, and the tile being processed goes on
   * - ``jtag_trst_n``
     - None
     - 1 ``jtag_tck`` cycle, or 5 ``jtag_tck`` cycles with ``jtag_tms``
       high instead of the reset
     - The TAP is in Test-Logic-Reset and MBIST_CTRL is cleared, and a BIST
       run in progress goes on

Either reset may be asserted alone, with the outcome given in the interface
description, section *Resets*. The first ``det_tready`` high comes at most 6
``ingest_clk`` cycles after the later of ``rst_n`` and ``ingest_rst_n`` is
released, unless a configuration packet is held (interface description,
section *Tile flow*), and a transfer may be presented in the first cycle after
that.
No reset alone starts a BIST run. In test mode (``test_mode`` high) the
synchronizers are bypassed and ``rst_n`` and ``ingest_rst_n`` act directly on
the flops, so the tester controls them.

Reset the memory subordinate's port for this block with ``rst_n`` itself. A
core reset abandons every open AXI transaction, so the subordinate must drop
them too, a write address that still waits for its data included, or the
first data beat after the reset would complete it and a late read would
reach an engine that expects none (interface description, section
*Resets*). If the subordinate needs longer than the minimum length of
``rst_n`` to clear its port, hold ``rst_n`` for that longer time.

Clock latency
-------------

Each clock reaches the block's registers and SRAMs through the block's own
tree, and its port budgets count from the mean arrival there. The figures
below run from an edge at the clock pin to the register and SRAM clock pins,
on the extracted wires and with the constraints' 5% derate. The earliest is
an early arrival and the latest a late one, and the mean is midway between
them, averaged over the registers. At the top, the partitions' registers are
reached through their ``clk`` pins, and each partition's own latency adds to
its pin's arrival.

.. list-table:: Fifth layout
   :header-rows: 1

   * - Level, clock pin
     - Corner
     - Arrival (ps)
     - Run
   * - ``ssb_part``, ``clk``
     - SS
     - late 322.5 to 387.9, mean 324.5, from an ideal edge at the pin
     - The fifth layout's partition views (``runs/fifth-layout.rst``)
   * - ``ssb_top``, ``clk``, through the partitions
     - SS
     - late 604.4 to 698.8, with a BUFx4_ASAP7_75t_R driving the pin
     - The fifth layout's checks phase, ``clock_skew`` on the top with the
       trim (``runs/fifth-layout.rst``)
   * - ``ssb_top``, ``clk``, through the partitions
     - TT, FF
     - spread 82.9 and 76.3
     - The same
   * - ``ssb_top``, ``ingest_clk`` and ``jtag_tck``
     - 
     - not recorded
     - 

The hand-off writes each level's latencies for each corner to
``build/handoff/LEVEL/LEVEL_CORNER_clocks.txt``: OpenSTA's
``report_clock_latency`` for every clock from an ideal edge at its pin, the
mean arrival of each clock, and at the top the late arrival at each
partition's ``clk`` pin. The timing models carry the same latencies without
the derate as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
each clock pin. The table below gives the rising edge.

.. list-table:: Hand-off of the current build
   :header-rows: 1

   * - Level, clock pin
     - Corner
     - Earliest, early (ps)
     - Latest, late (ps)
     - Mean (ps)
   * - ``ssb_part``, ``clk``
     - SS
     - 271.1
     - 388.0
     - 325.3
   * - ``ssb_part``, ``clk``
     - TT
     - 199.3
     - 283.6
     - 236.9
   * - ``ssb_part``, ``clk``
     - FF
     - 158.8
     - 227.3
     - 187.8
   * - ``ssb_top``, ``clk``, ``ingest_clk``, ``jtag_tck``
     - SS, TT, FF
     - from ``ssb_top_CORNER_clocks.txt``
     - from ``ssb_top_CORNER_clocks.txt``
     - from ``ssb_top_CORNER_clocks.txt``

The partition's figures come from ``make part-handoff`` on the final
partition of the release build of commit d4aa31e (``runs/handoff.rst``),
which signed off. The top's rows are to be filled from its own files once
``make top-handoff`` has run on a final top, which that build had not
reached when this was written.

Memory channel
--------------

Every transfer is a single beat: one read for each stack row, one write for
each piece and 128 writes for each spectrum. ``mem_bready`` stays high
outside reset, and ``mem_rready`` is low for at most three cycles while the
previous row is still being dealt. The subordinate may hold back any request
channel.

The partitions consume their stacks at 16 bits a cycle each, and each holds
five rows in its stack FIFO, one of which covers the credit loop's own delay
of about 25 cycles. The design therefore assumes that the loaded
read latency of the channel, from the read address handshake to the first
data beat, is at most 96 core cycles (90 ns). This holds when the memory
controller uses per-bank refresh, so that no refresh blocks the whole
channel. An all-bank refresh holds the channel for 224 to 299 cycles every
3.9 us, which would cost about 8,000 cycles a tile, more than the 2,400 spare
cycles of the tile budget. A longer latency lowers the throughput and loses
no data.

During ingest the engine writes 1,024 pieces for every 16 frames, one beat
each with 32 of its 64 bytes valid, or about 1,024 beats in 1,750 core
cycles. If the channel accepts fewer, ``det_tready`` goes low and the camera
interface is held back, and no frame is lost. The stack reads of a full tile
are 32,768 beats, spread over its processing.

Buffers in memory
-----------------

Each configuration packet carries three addresses, ``piece_base`` for the
ingest writes, ``stack_base`` for the processing reads and ``spectrum_base``.
A full region needs 2 MiB for its pieces, which are read back as stacks from
the same layout, and its spectrum needs 8 KiB. The bases of pieces and stacks
are aligned to 2 KiB and that of the spectrum to 64 bytes.

The ingest of a tile overlaps the processing of the tile before it, so the
piece buffer of one tile must be kept apart from the stack buffer of the tile
before it. Two buffers are enough. Give tile ``t`` the buffer ``t mod 2`` as
both ``piece_base`` and ``stack_base``. The engine accepts the packet of tile
``t + 2`` only once tile ``t + 1`` has started processing, which happens only
after every stack of tile ``t`` has been read. The engine does not check the
addresses. To process stacks that are already in memory, set ``skip_ingest``
and send no frames.

A spectrum is complete when its tile done message arrives, since that message
follows the last write response. Read it before you give its address to a
later tile.

Status stream
-------------

The status stream carries one message for each finished tile, one for each
BIST run and one for the errors that wait for the same send cycle, one bit
each, with the tile's cycle count in its tile done message. Up to 4 messages queue while ``sts_tready`` is low. A message that
finds the queue full is dropped, and the next message sent is marked, so a
consumer that keeps ``sts_tready`` high, or stalls only briefly, loses
nothing. The format is in the interface description, section *Status
stream*.

Memory BIST
-----------

The BIST runs March C- with two retention pauses on all 32 SRAMs at once. You
drive it through the TAP on ``jtag_tck`` while ``clk`` runs. Every scan below
starts and ends in Run-Test/Idle and shifts the least significant bit first:

- An instruction scan takes ``jtag_tms`` 1, 1, 0, 0, then the four
  instruction bits with ``jtag_tms`` high on the last, then 1, 0.
- A data scan takes ``jtag_tms`` 1, 0, 0, then the register's bits with
  ``jtag_tms`` high on the last, then 1 (Update-DR) and 0.

A run goes as follows:

1. Stop the detector stream and wait for the tile done message of the last
   tile, so that the engine is idle. A tile that is still in progress when
   the BIST takes the macros is lost.
2. Load the instruction MBIST_CTRL (``0100``) and shift its 34 bits with
   ``enable`` (bit 0) set, ``start`` (bit 1) clear and the retention pause
   in core cycles in bits 33:2. Functional traffic stops, ``det_tready``
   goes low and no new AXI request is issued.
3. Shift MBIST_CTRL again with ``enable`` and ``start`` both set and the
   same pause. Its Update-DR starts the run.
4. Load the instruction MBIST_STATUS (``0101``) and shift its 35 bits out
   until ``done`` (bit 0) is set and ``busy`` (bit 2) is clear. A run takes
   2,560 core cycles plus twice the pause, and a few cycles of pipeline.
5. Read ``fail`` (bit 1) and the fail map (bits 34:3), which has one bit
   for each macro: bits 3 to 10 are the corner-turn banks 0 to 7, and bit
   ``11 + 6 k + m`` is macro ``m`` of partition ``k`` (0 and 1 its
   transpose banks, 2 to 5 its accumulator banks). A run without a fault
   reads ``done`` alone, 35 bits of value 1.
6. Shift MBIST_CTRL with every bit clear.
7. Assert ``rst_n`` for at least its minimum length. The engine then takes the
   next configuration packet.

The same result arrives on the status stream as a BIST done message (type 2,
the fail map in bits 31:0 in the order above). The pause is a 32-bit count of
core cycles, so it reaches about 4.0 s. For example, a pause of 100 ms is
106,666,667 cycles (``0x065B9AAB``), so step 2 shifts ``0x196E6AAD`` and step
3 ``0x196E6AAF``. A start is ignored unless ``enable`` is set, and no reset
alone starts a run. The testbench's ``test=mbist`` run drives exactly these
steps (tasks ``tap_shift_ir``, ``tap_shift_dr``, ``mbist_write`` and
``mbist_status`` in ``tb/ssb_tb.sv``), with pauses of 64, 2,064 and 4,000
cycles, and checks each run's length and result.

``jtag_tdo`` changes on the falling edge of ``jtag_tck``, is driven in
Shift-IR and Shift-DR and is low otherwise, with no tri-state output, so
connect it to a TAP linking module or a multiplexer, not to a shared wire.
The block has no boundary-scan register.

Scan and test
-------------

The 40 chains shift at up to 100 MHz. Hold ``test_mode`` high through every
scan pattern and low in functional use and in BIST. In test mode the clock
gates are open and ``rst_n`` and ``ingest_rst_n`` act directly on the flops,
without their synchronizers. The chains and their clocks are listed in the
specification, section *Modes and test*.

Port budgets
------------

A port budget is the time that the block leaves to the outside, counted from
the mean clock arrival at the block's port registers. Your side of each path
must fit in it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - What the block expects
   * - ``det_``
     - The camera interface, across the die
     - Its paths within the budget of the detector stream, with at most
       20 fF on ``det_tready``
   * - ``mem_``
     - The memory controller's AXI port, in the notch
     - Its port flops close to the block's pins on the notch's vertical
       edge, since the budget of the memory port leaves room for little
       wire
   * - ``sts_``
     - The status consumer
     - Its paths within the budget of the status stream
   * - ``jtag_``
     - The chip's JTAG controller
     - 40% of the TCK period on each side
   * - ``scan_``, ``scan_en``, ``test_mode``
     - The chip's scan controller
     - 40% of the clock's period

The constraints give these budgets, as input and output delays outside the
block. Every minimum delay is 0, so each hold check takes the outside path
as zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``capture``, ``bist`` (ps)
     - ``shift`` (ps)
   * - ``det_tdata``, ``det_tvalid``, ``det_tlast``, ``det_tuser`` in,
       ``det_tready`` out
     - ``ingest_clk``
     - 800
     - 4,000
   * - ``mem_`` inputs and outputs
     - ``clk``
     - 375
     - 4,000
   * - ``sts_tready`` in, ``sts_tdata``, ``sts_tvalid``, ``sts_tlast`` out
     - ``clk``
     - 470
     - 4,000
   * - ``jtag_tms``, ``jtag_tdi`` in, ``jtag_tdo`` out
     - ``tck``
     - 8,000
     - 4,000
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held constant
     - held constant
   * - ``scan_in`` and ``scan_out`` of chains 0 to 4 and 8 to 39
     - ``clk``
     - not timed
     - 4,000
   * - ``scan_in`` and ``scan_out`` of chains 5 and 6
     - ``ingest_clk``
     - not timed
     - 4,000
   * - ``scan_in`` and ``scan_out`` of chain 7
     - ``tck``
     - not timed
     - 4,000

Every input, the clocks included, is timed as driven by a BUFx4_ASAP7_75t_R
and every output with a 10 fF load, except ``det_tready`` with 20 fF. The
resets are asynchronous: each has a bound of one core period (937.5 ps) from
its port to the first flops, without clock latency, and no hold check. The
clock uncertainty is 30 ps for setup and 8 ps for hold, and cell and wire
delays are derated by 5% early and late (10% on the SRAMs).

Supply pins and bumps
---------------------

The block has one supply pair, VDD and VSS, and takes it from bumps directly
above it onto the straps of its top metal, M9. These are 1.6 um wide, and
each net has one every 8 um, VDD and VSS alternating. M8 and M9 over the
block belong to its power grid, so route no chip signals there. The LEF gives
the pins ``VDD`` and ``VSS`` as the ends of the grid's straps at the outline,
on M5 to M9, as OpenROAD's abstract writes them, and the straps themselves lie
under its obstructions. The bumps stand on a 50 um grid over the L only, VDD
and VSS alternating in a checkerboard, 75 in all (37 VDD, 38 VSS), with none
over the notch. Each has a 16 um pad and feeds its net at points 2 um apart
along every M9 strap of that net under the pad, 1,200 points in all.
``flow/bumps.tcl`` places them from the outline, and
``signoff/ssb_top.bumps.toml`` lists every feed point. Centres are in um from
the block's lower-left corner, and the notch is the upper-right quarter::

      y \ x   25   75  125  175  225  275  325  375  425  475
      475    VSS  VDD  VSS  VDD  VSS   .    .    .    .    .
      425    VDD  VSS  VDD  VSS  VDD   .    .    .    .    .
      375    VSS  VDD  VSS  VDD  VSS   .    .    .    .    .
      325    VDD  VSS  VDD  VSS  VDD   .    .    .    .    .
      275    VSS  VDD  VSS  VDD  VSS   .    .    .    .    .
      225    VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
      175    VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
      125    VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
       75    VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
       25    VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS

Put the chip's bumps on this grid, with these nets. The block's static drop
is held within its own limit from the bumps inward (specification, section
*Power and IR drop*), so the drop in the package and the bumps themselves is
outside it. The fifth layout's sign-off measured 242.9 mW under the virus
workload and 236.5 mW under the sustained one, at 0.934% drop on VDD and
0.951% on VSS.

The partition's supply pins are its own M6 straps, on which the top's M7
straps land. The partition needs no bump of its own.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/ssb_top`` and ``build/handoff/ssb_part`` (``make
top-handoff`` and ``make part-handoff`` write one level). They come from
each level's final database, ``build/ssb_top/final.odb`` and
``build/ssb_part/final.odb``. The GDS is a copy of the level's own stream and
the partition's LEF a copy of the view that the top is built on, and every
other view is written in an OpenROAD session of its own
(``flow/handoff.tcl``). None is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - View
     - File
     - Corner
     - Mode
   * - Layout
     - ``ssb_top.gds``, with the partitions merged in; ``ssb_part.gds``
     - 
     - 
   * - Abstract
     - ``ssb_top.lef``, ``ssb_part.lef``
     - 
     - 
   * - Timing model
     - ``ssb_top_slow.lib``, ``ssb_top_typical.lib``, ``ssb_top_fast.lib``,
       and the same for ``ssb_part``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), one a file
     - Every mode's paths, with the test inputs free
   * - Clock arrivals
     - ``ssb_top_slow_clocks.txt`` and so on
     - One a file, as the models
     - As the models
   * - Netlist
     - ``ssb_top.v``, ``ssb_part.v``
     - 
     - 
   * - Parasitics
     - ``ssb_top.spef``, ``ssb_part.spef``
     - The kit's one set of extraction rules, for every corner
     - 
   * - Constraints
     - ``ssb_top_func.sdc``, ``ssb_top_capture.sdc``, ``ssb_top_bist.sdc``,
       ``ssb_top_shift.sdc``, and the same for ``ssb_part``
     - Every corner
     - One a file

The netlist, for gate-level simulation and LVS, leaves out the fillers,
decaps and tap cells, which have no logic. The top's netlist instantiates ``ssb_part`` four times
(``u_part0`` to ``u_part3``), so for a flat netlist read ``ssb_part.v``
beside it, and for flat timing read ``ssb_part.spef`` once for each copy
(``read_spef -path u_part0`` and so on). The top's GDS already holds the
partitions.

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the fast model would take the slow
corner's clock-to-output and hide hold misses. Its constraints put no driver
on the clock ports, which the model would count into every arc, and leave
``scan_en`` and ``test_mode`` free (and ``bist_en`` in the partition), as
the flow does, so that one model holds the paths of every mode. The model
carries each clock pin's insertion delay as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (see *Clock latency*).

Each SDC stands alone. It is written by ``write_sdc`` from a session that
read the mode's constraints on the extracted wires, so every budget,
uncertainty, derate, driver and load is a number, and it sources no other
file. Its times are in ps and its capacitances in fF. A port budget counts
from the clock pin of one register at the clock's mean arrival, which the
file names with ``-reference_pin``. Make then reads each file alone in a
fresh session with the netlist, the parasitics and the Liberty, and requires
that no name in it matches nothing and that it gives the same worst setup,
total setup and worst hold slack at every corner, and the same
``check_setup`` report, as the constraints that wrote it
(``build/LEVEL/handoff_check_MODE.rpt``). The partition's four files give
a clean ``check_setup``. The top's do not, and neither do the constraints
that they are written from (see *Open items*).

The abstract of the top is OpenROAD's, with every layer that holds shapes
covered by obstructions. The abstract writer covers the whole bounding
square, so the flow cuts those obstructions back to the L, which leaves the
notch and the memory and status pins on its edges open. The ``SIZE`` is the
501.12 um square. The kit's technology LEF has no ``OVERLAP`` layer, so the
L is not given as an outline of its own, and the NoC router and the memory
controller must be allowed to overlap the block's square in the notch.

The kit's SRAM views exist at the typical corner only, so the slow and fast
models carry the SRAM timing with a 10% derate, and their figures that
involve an SRAM are estimates.

Open items
----------

The block is signed off: the layout of the current RTL passed sign-off at
both levels (SIGNOFF PASS ssb_part, 27 items, and SIGNOFF PASS ssb_top, 29
items), and the project's checks phase after them passed, flat timing and
the four-state run of the final netlists among them (README, section
*Sign-off status*). ``signoff/pending`` holds one row of the project's own:
the flow's check of the top reads clock slew at TT 3.7 ps above sign-off's,
since it counts the SRAMs' clock pins.

The hand-off has these open items of its own:

- The top's hand-off has not been run on a final top. The build of commit
  5276391 that the partition's hand-off came from had routed its top but
  not yet repaired it. ``flow/handoff.tcl`` was run by hand on that route
  stage's database, after ``flow/finish.tcl`` had added its fillers and
  named its port nets, and wrote every view of the top, each SDC reading
  back alone with the same figures (``runs/handoff.rst``). Its clock
  latencies are not those of a final top, so the top's rows of *Clock
  latency* stay open until ``make top-handoff`` runs on one.
- OpenSTA's ``check_setup`` on the top's constraints, read as the flow's
  checks read them, and equally on the hand-off SDC, reports the three resets
  without an input delay, since they have a bound instead. It also reports
  unconstrained endpoints: in ``func``, ``capture`` and ``bist`` the first
  flop of each chain, at the top and behind each partition's ``scan_in``
  pins (40 in all), whose ``scan_in`` is not timed there, and in ``capture`` and
  ``shift`` the two flops that ``rst_n`` reaches through the test bypass
  (``part_rst_q[0]`` and ``u_wr/mem_bready``). Sign-off's own check of the
  constraints passed on the fifth layout. Why the two differ is not traced.
- The timing models carry hold arcs alone on ``scan_en`` and
  ``test_mode``, which every mode holds constant, and at the top on
  ``scan_in``, whose setup is timed only in ``shift``. Time scan shift from
  the netlist, the SPEF and the ``shift`` SDC.
- The abstract gives the supply pins as the ends of the straps at the
  outline, and the kit's technology LEF has no ``OVERLAP`` layer for the L
  (see *Hand-off views*).
- The kit has one set of extraction rules, so one SPEF serves the three
  corners, and the wires are not varied between them.
