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
     - 50 MHz (20 ns) at most
     - The chip's JTAG controller, asynchronous to both

The three resets, ``rst_n``, ``ingest_rst_n`` and ``jtag_trst_n``, are active
low and may be asserted asynchronously. Every flop outside the reset
synchronizers and the TAP uses a synchronous reset, so ``clk`` and
``ingest_clk`` must both run while ``rst_n`` or ``ingest_rst_n`` is asserted.
Hold each reset for at least the minimum length that the interface
description gives (section *Clocks and resets*), which counts cycles of both
clocks. Either reset may be asserted alone, with the outcome given in its
section *Resets*.

Reset the memory subordinate's port for this block with ``rst_n`` itself. A
core reset abandons every open AXI transaction, so the subordinate must drop
them too, a write address that still waits for its data included, or the
first data beat after the reset would complete it and a late read would
reach an engine that expects none (interface description, section
*Resets*). If the subordinate needs longer than the minimum length of
``rst_n`` to clear its port, hold ``rst_n`` for that longer time.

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
BIST run and one for each error, with the tile's cycle count in its tile done
message. Up to 4 messages queue while ``sts_tready`` is low. A message that
finds the queue full is dropped, and the next message sent is marked, so a
consumer that keeps ``sts_tready`` high, or stalls only briefly, loses
nothing. The format is in the interface description, section *Status
stream*.

Memory BIST
-----------

The BIST runs March C- with two retention pauses on all 32 SRAMs at once. You
drive it through the TAP on ``jtag_tck`` while ``clk`` runs:

1. Stop the detector stream and wait for the tile done message of the last
   tile, so that the engine is idle. A tile that is still in progress when
   the BIST takes the macros is lost.
2. Load the instruction MBIST_CTRL and shift in ``enable`` set, ``start``
   clear and the retention pause in core cycles. Functional traffic stops,
   ``det_tready`` goes low and no new AXI request is issued.
3. Shift MBIST_CTRL again with ``enable`` and ``start`` both set and the same
   pause. Update-DR starts the run.
4. Load the instruction MBIST_STATUS and read it until ``done`` is set and
   ``busy`` is clear. A run takes 2,560 core cycles plus twice the pause, and
   a BIST done message on the status stream carries the same result.
5. Read ``fail`` and the fail map, which has one bit for each macro in the
   order that the interface description gives (section *TAP*).
6. Shift MBIST_CTRL with ``enable`` clear.
7. Assert ``rst_n`` for at least its minimum length. The engine then takes the
   next configuration packet.

The pause is a 32-bit count of core cycles, so it reaches about 4.0 s. For
example, a pause of 100 ms is 106,666,667 cycles. A start is ignored unless
``enable`` is set, and no reset alone starts a run.

``jtag_tdo`` is driven in Shift-IR and Shift-DR and low otherwise, with no
tri-state output, so connect it to a TAP linking module or a multiplexer, not
to a shared wire. The block has no boundary-scan register.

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

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output with
a 10 fF load, except ``det_tready``. In scan shift every port has 40% of its
clock's period. The resets are asynchronous and have no budget.

Power grid
----------

The block takes its supply from bumps directly above it, at a 50 um pitch
over the L only, with VDD and VSS alternating in a checkerboard. Put the
chip's bumps on that grid over the block. None are needed over the notch. M8
and M9 over the block belong to its power grid, so route no chip signals
there. The block's static drop is held within its own limit from the bumps
inward (specification, section *Power and IR drop*), so the drop in the
package and the bumps themselves is outside it. A first estimate of the
block's power under its virus workload is 250 to 350 mW.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout, merged into the chip
   * - LEF
     - Abstract for placement and routing
   * - Liberty, slow and fast corners
     - Timing model, each corner written in a session of its own
   * - Netlist
     - Final Verilog netlist, for gate-level simulation and LVS
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - ``constraints/ssb_top.sdc``, one file for the four modes, chosen
       by ``SIGNOFF_MODE`` or the Tcl variable ``sdc_mode``

Every view but the SDC is built by make from a clean checkout into
``build/``, and none is committed. The kit's SRAM views exist at the typical
corner only, so the block's slow and fast Liberty carry the SRAM timing with
a 10% derate, and their figures that involve an SRAM are estimates.
