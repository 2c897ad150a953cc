Kiowa-SSB interface
===================

This page gives everything that is seen at the ports of ``ssb_top`` and of its
partition ``ssb_part``: the ports, the stream formats, the memory layout, the
configuration packet, the status messages and the TAP registers. The numerics
that produce the spectrum are in the specification (section *Arithmetic*).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.9375 ns (1.0667 GHz). Every ``mem_`` and ``sts_`` port is
       on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Minimum length 8
       ``clk`` cycles and 4 ``ingest_clk`` cycles, and at least the reset
       length that the memory subordinate needs (see *Resets*).
   * - ``ingest_clk``
     - in
     - Ingest clock, 1.6 ns (625 MHz), asynchronous to ``clk``. Every ``det_``
       port is on its rising edge.
   * - ``ingest_rst_n``
     - in
     - Ingest reset, active low, asynchronous assertion. Minimum length 4
       ``ingest_clk`` cycles and 8 ``clk`` cycles.
   * - ``jtag_tck``
     - in
     - Test clock, 20 ns (50 MHz), and 10 ns (100 MHz) in scan shift,
       asynchronous to both.
   * - ``jtag_trst_n``
     - in
     - TAP reset, active low, asynchronous. Minimum length 1 ``jtag_tck``
       cycle, or 5 cycles of ``jtag_tck`` with ``jtag_tms`` high.

Resets
------

Each reset is synchronized in its own domain (two stages, asynchronous
assertion, synchronous release). The core reset is also synchronized into the
ingest domain. ``ingest_rx`` is held in reset while either the core or the
ingest reset is asserted, and ``det_tready`` is low throughout. Only the core
reset clears ``ingest_fifo``, on both sides.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Outcome
   * - ``rst_n``
     - Every core register is cleared: tile state, configuration queue,
       AXI engines, corner turn pointers, partitions, status queue and the
       MBIST engine. Every open transaction of the memory port is abandoned,
       on both sides (see below). The ingest side is held
       in reset too and the frame in progress is lost. The TAP and its
       registers keep their values, and no BIST run starts (the MBIST start
       edge detector loads from its synchronizer during reset).
   * - ``ingest_rst_n``
     - The ingest receiver is cleared. Every beat transferred before the
       reset is processed, including one transferred at the edge at which
       ``det_tready`` falls for it. A configuration packet cut by the reset
       is dropped, and one that was accepted still opens its tile. A tile
       that expected more frames is then closed as described under *Ingest
       errors*. Every core register keeps its value, and tile processing
       goes on.
   * - ``jtag_trst_n``
     - The TAP controller goes to Test-Logic-Reset, the instruction becomes
       IDCODE and MBIST_CTRL is cleared. A BIST run in progress continues,
       and no BIST run starts.

The minimum length of ``rst_n`` and ``ingest_rst_n`` covers the two stages of
the synchronizer in the slower domain that it reaches, plus two cycles for the
registered reset that is distributed to the partitions. A transfer may be
presented in the first cycle after the synchronized reset releases; the first
``det_tready`` high after a reset is at most 6 ``ingest_clk`` cycles after the
later of the two resets is released, unless a configuration packet is held
(section *Tile flow*).

The memory port has no reset of its own, so ``rst_n`` is also the reset of
the memory subordinate's port for this block. While ``rst_n`` is asserted,
the subordinate must abandon every transaction that was open on the port when
it was asserted: a write address without its data, write data without its
address, a read whose data has not been sent and a write response not yet
given. It must send no beat of these after the reset. Write data carries no
ID, so a subordinate that kept an accepted write address would complete it
with the first data beat after the reset and write every later piece to the
address of the piece before it, and a read that it kept would return a row
that no request expects. Hold ``rst_n`` for the longer of its minimum length
and the time that the subordinate needs to clear its port.

Detector stream (``det_``)
--------------------------

AXI4-Stream subordinate on ``ingest_clk``. Input and output budget 0.80 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``det_tdata``
     - 256
     - in
     - Sixteen 16-bit lanes. Lane ``n`` is bits ``16n+15:16n``.
   * - ``det_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``det_tready``
     - 1
     - out
     - Beat accepted when high with ``det_tvalid``. Low while either reset is
       asserted, while MBIST_CTRL.enable is set, while the ingest side has no
       room, and while an accepted configuration packet waits (see *Tile
       flow*).
   * - ``det_tlast``
     - 1
     - in
     - Marks the last beat of a packet. It is not used to count beats (see
       below), and is ignored.
   * - ``det_tuser``
     - 1
     - in
     - Read on the first beat of a packet only: 1 marks a configuration
       packet, 0 a frame.

A configuration packet is exactly 2 beats. A frame is exactly
``ceil(rx * ry / 16)`` beats, where ``rx`` and ``ry`` are the region size of
the tile being ingested. Pixel ``p = py * rx + px`` of the region (``px`` is the
fast index) is in lane ``p mod 16`` of beat ``p / 16``. Only the low 12 bits
of a lane are used. Lanes beyond the region in the last beat are ignored. A
frame that no tile expects (before any packet, after a tile's last frame or
after a reset) is measured with the region of the last configuration packet
that was not dropped since either reset, which is 1 x 1 before any.

A tile is a configuration packet followed by 1,024 frames, one for each scan
position in raster order (scan ``x`` fast, 32 by 32).

Ingest errors
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A configuration packet while frames of a tile are still expected
     - The packet is accepted and dropped. Status error bit 0 is reported.
       The frames that follow still belong to the current tile.
   * - A frame before any configuration packet since reset, or after the
       last expected frame of a tile
     - The frame is accepted and dropped. Status error bit 1 is reported once
       for each run of dropped frames. A configuration packet or a reset ends
       a run.
   * - Ingest reset while frames of a tile are expected
     - The tile is closed with the beats received so far. A piece is written
       only for a pixel whose 16 frames of the group all arrived, so the
       stacks in memory keep their old contents at the other scan positions.
       Status error bit 4 is reported. The next packet after
       the reset is read as a new packet.

Memory port (``mem_``)
----------------------

AXI4 manager on ``clk``, 512-bit data, 40-bit byte addresses, 4-bit IDs. Input
and output budget 0.375 ns. The optional AXI4 signals that are not listed
(size, burst, lock, cache, prot, qos, region, user) are absent and take their
AXI4 defaults: full-width beats (64 bytes) and INCR bursts.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``mem_awid[3:0]``, ``mem_awaddr[39:0]``, ``mem_awlen[7:0]``,
       ``mem_awvalid``, ``mem_awready``
   * - Write data
     - ``mem_wdata[511:0]``, ``mem_wstrb[63:0]``, ``mem_wlast``,
       ``mem_wvalid``, ``mem_wready``
   * - Write response
     - ``mem_bid[3:0]``, ``mem_bresp[1:0]``, ``mem_bvalid``, ``mem_bready``
   * - Read address
     - ``mem_arid[3:0]``, ``mem_araddr[39:0]``, ``mem_arlen[7:0]``,
       ``mem_arvalid``, ``mem_arready``
   * - Read data
     - ``mem_rid[3:0]``, ``mem_rdata[511:0]``, ``mem_rresp[1:0]``,
       ``mem_rlast``, ``mem_rvalid``, ``mem_rready``

IDs and ordering
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Traffic
     - ID
     - Burst
   * - Piece write (ingest)
     - 0
     - 1 beat at the piece's address, ``piece_base + 2048 p + 32 g``, 32
       bytes valid (``wstrb`` has 32 ones in the half that holds the piece)
   * - Spectrum write (reduction)
     - 1
     - 1 beat of 8 spectrum words, all strobes set, issued as soon as its
       words are summed (128 writes a tile)
   * - Stack read (processing)
     - 0
     - 1 beat, one stack row (``stack_base + 2048 s + 64 y``), issued for
       each row credit of the partition that takes stack ``s``

Reads use one ID, so the subordinate returns the read beats in the order of
their requests. Write data is issued in the order of the write addresses.
A write's data beat may be presented before, with or after its address, as
AXI4 allows, so the subordinate must accept W ahead of AW. ``mem_bready`` is always high outside
reset, so the engine never stalls a write response. ``mem_rready`` is high
while the engine's single row register is free, and may be low for up to
three cycles while the previous row is still being dealt to a partition, so
read data can be held back when rows return back to back. Both are low in
reset. Responses on ID 0 and ID 1 may return in any order.

The engine never reads an address while a write to it is outstanding, and
the subordinate may order reads and writes to different addresses freely.
The host keeps the piece buffer of the tile being ingested apart from the
stack buffer of the tile being processed (double buffering by the addresses
of the configuration packet). The engine does not check this.

A response with ``xRESP`` other than OKAY is reported in status error bit 2
(write) or 3 (read). The data of a failed read is used as it is.

Memory layout
~~~~~~~~~~~~~

The stack of region pixel ``p`` begins at ``stack_base + 2048 p``. Row ``y``
(scan ``y``) of a stack is the 64-byte word at ``+64 y``, and holds the 32
samples of scan ``x = 0..31`` as 16-bit little-endian lanes, the count in the
low 12 bits and zero above.

The ingest writes a 16-frame group ``g`` (scan positions ``16 g`` to
``16 g + 15``) as one 32-byte piece per pixel at
``piece_base + 2048 p + 32 g``.

The spectrum of a tile is 1,024 words of 64 bits at ``spectrum_base``. Word
``i = 32 * qy + qx`` (``qx``, ``qy`` are the frequency indices 0 to 31) is at
``spectrum_base + 8 i``, with the real part in bits 31:0 and the imaginary part
in bits 63:32, both two's complement.

Status stream (``sts_``)
------------------------

AXI4-Stream manager on ``clk``, 64-bit, output and input budget 0.470 ns.
Every message is one beat with ``sts_tlast`` high. Each message that is not
dropped (below) is written into a queue of 3 entries at the clock edge that
ends the cycle in which it is sent. The output register that drives
``sts_tdata`` and ``sts_tvalid`` takes the oldest entry at every edge at
which it is free (``sts_tvalid`` low, or high with ``sts_tready`` high). A
message that finds the queue and the output register empty therefore raises
``sts_tvalid`` one edge after it enters the queue, two cycles after it is
sent. For a tile done message, that is the second edge after the edge that
takes the last spectrum write response. An error message for a write or read
error response taken at edge E is sent in the cycle that ends at edge E + 2,
so ``sts_tvalid`` rises at E + 3 when the queue is empty, unless a tile done
or BIST done message takes that cycle. Errors of the ingest side (bits 0, 1
and 4) cross from the ingest clock and have no fixed latency to the ports. At
most one message is sent a cycle: tile done first, then BIST done, then
error. While ``sts_tready`` stays high, messages that have queued up leave in
consecutive beats.

Up to 4 messages queue while ``sts_tready`` is low, 3 in the queue and one
in the output register. A message finds the queue full when the queue holds
3 messages at the start of the cycle in which it is sent. This holds even if
the output register is read in that cycle, because an entry that a transfer
frees counts as room only from the next cycle. A message that finds the
queue full is dropped, and bit 59 is set in the first message that enters
the queue after the drop, so it marks where the gap is. Messages already
queued are unchanged. A consumer that never holds ``sts_tready`` low loses
no message, since the queue then holds at most one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Tile done (type 1)
     - BIST done (type 2)
     - Error (type 3)
   * - 63:60
     - 1
     - 2
     - 3
   * - 59
     - messages were dropped
     - messages were dropped
     - messages were dropped
   * - 58:48
     - tile sequence number, modulo 2,048, from 0 after reset
     - 0
     - 0
   * - 47:32
     - 0
     - 0
     - error bits (below)
   * - 31:0
     - core cycles from the tile's processing start to its last spectrum
       write response
     - fail map, one bit for each macro (MBIST_STATUS order)
     - 0

Error bits: 0 configuration packet dropped, 1 frames dropped, 2 write error
response, 3 read error response, 4 tile closed by an ingest reset. Errors
that wait for the same send cycle share one error message, one bit each.

Tile flow
---------

A tile's ingest starts when its configuration packet is accepted. Its
processing starts when its ingest is complete (1,024 frames written and
their write responses received, or at once when ``skip_ingest`` is set) and
the previous tile's reduction has read every accumulator. A configuration
packet is accepted only once every earlier tile's processing has started, so
at most one tile is ingested ahead of the one being processed. Until then
``det_tready`` is low. With full-region tiles streamed back to back, this
holds the next configuration packet after a tile's last frame until that
tile's last pieces are written and acknowledged and its processing starts,
about 1,000 core cycles when the engine is otherwise idle. When the processing
is slower than the ingest, the hold is longer, because the packet of tile
``t + 2`` waits until tile ``t + 1`` starts, which is after every stack row of
tile ``t`` has been read. Tile ``t + 2`` can therefore reuse the buffer of tile
``t``, and two buffers used in turn are enough.

No stack row of a tile is read before its processing starts, and the
partitions take its processing fields (region, centre, step, radius and
aberrations) at that start, after their last accumulator write of the tile
before. Every sample of a tile is therefore masked and weighted with its own
fields. The reduction holds its summed words until their spectrum beat has
been written, and reads a word again when it finds its beat still waiting, so
a stalled write channel lengthens the reduction and loses no sum. Because the
next tile's processing waits for the reduction's last read, a stall delays the
next tile by about its own length.

Processing deals stack ``s`` of the region (``s = p``) to partition
``s mod 4``. When all four partitions have finished, the reduction reads the
four partial spectra in lockstep, sums them and writes the spectrum. The tile
done message follows the last of its 128 spectrum write responses.

Configuration packet
--------------------

Two beats, ``det_tuser`` high on the first. Bits not listed are reserved and
ignored.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Description
   * - 0
     - 4:0
     - ``region_x``
     - Region width ``rx`` minus 1 (1 to 32 pixels)
   * - 0
     - 9:5
     - ``region_y``
     - Region height ``ry`` minus 1
   * - 0
     - 15:10
     - ``center_x``
     - Bright-field centre, half pixels, unsigned
   * - 0
     - 21:16
     - ``center_y``
     - Bright-field centre, half pixels, unsigned
   * - 0
     - 31:22
     - ``q_step``
     - Scan frequency step, 1/64 pixel, unsigned
   * - 0
     - 63:32
     - ``radius_sq``
     - Squared aperture radius, (1/64 pixel) squared, unsigned
   * - 0
     - 87:64
     - ``defocus``
     - Defocus coefficient, signed
   * - 0
     - 111:88
     - ``astig_re``
     - Twofold astigmatism, cosine part, signed
   * - 0
     - 135:112
     - ``astig_im``
     - Twofold astigmatism, sine part, signed
   * - 0
     - 136
     - ``skip_ingest``
     - The tile's stacks are already in memory; no frames follow
   * - 1
     - 39:0
     - ``piece_base``
     - Ingest write base, bits 10:0 taken as zero
   * - 1
     - 79:40
     - ``stack_base``
     - Processing read base, bits 10:0 taken as zero
   * - 1
     - 119:80
     - ``spectrum_base``
     - Spectrum write base, bits 5:0 taken as zero

The region and piece base apply to the tile's ingest. The region, centre,
step, radius, aberrations and stack base apply to its processing, and the
spectrum base to its reduction.

TAP (``jtag_``)
---------------

IEEE 1149.1 TAP on ``jtag_tck``. ``jtag_tdo`` changes on the falling edge of
``jtag_tck`` and is driven in Shift-IR and Shift-DR, and low otherwise (there
is no tri-state output). The block has no pads, so there is no boundary-scan
register and no EXTEST or SAMPLE instruction.

.. list-table::
   :header-rows: 1

   * - Instruction (4 bits)
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x1055B001`` (version 1, part ``0x055B``, manufacturer field
       0, bit 0 set)
   * - MBIST_CTRL
     - 0100
     - 34 bits (below)
   * - MBIST_STATUS
     - 0101
     - 35 bits (below), read only
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1

   * - MBIST_CTRL bits
     - Field
     - Description
   * - 0
     - ``enable``
     - Static. While set, the collars own the macros, functional traffic
       stops (``det_tready`` low, no new AXI request) and a tile in progress
       is lost. Set it only while the engine is idle, and clear it, then
       assert ``rst_n``, before returning to functional use.
   * - 1
     - ``start``
     - Update-DR with this bit set starts a run if ``enable`` is set in the
       same update and no run is in progress. Otherwise it is ignored.
   * - 33:2
     - ``pause``
     - Retention pause, core cycles

Capture-DR of MBIST_CTRL loads the 34 bits of its last update, ``start``
included.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Field
   * - 0
     - ``done``: the last run finished
   * - 1
     - ``fail``: any macro failed in the last run
   * - 2
     - ``busy``
   * - 34:3
     - fail map: bits 3 to 10 are the corner-turn banks 0 to 7, and bits
       ``11 + 6 k + m`` are macro ``m`` of partition ``k`` (0 and 1 the
       transpose banks, 2 to 5 the accumulator banks)

The status is synchronized from ``clk`` and captured in Capture-DR. A BIST
done status message is also sent on ``sts_``.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable, every chain
   * - ``test_mode``
     - 1
     - Test mode: clock gates open, reset synchronizers bypassed by ``rst_n``
       and ``ingest_rst_n``
   * - ``scan_in``
     - 40
     - Chains 0 to 7 are the top's own, ``8 + 8 k`` to ``15 + 8 k`` are
       partition ``k``'s
   * - ``scan_out``
     - 40
     - As ``scan_in``; low while ``scan_en`` is low

Partition ports (``ssb_part``)
------------------------------

All on ``clk``. Every output is driven by a flop and every input lands on a
flop, so a latency below counts from the cycle in which the input is at the
port.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronized core reset, active low, used synchronously
   * - ``stk_data``
     - 128
     - in
     - Eight 16-bit samples, sample ``j`` in bits ``16j+15:16j``
   * - ``stk_valid``
     - 1
     - in
     - Beat valid
   * - ``stk_ready``
     - 1
     - out
     - Row credit: a one-cycle pulse each time the stack FIFO frees room for
       one row (4 beats). After every reset the sender holds 5 credits (the
       FIFO holds 20 beats), and it sends a row, 4 consecutive beats, only
       against a credit. A beat sent without a credit may be lost
   * - ``stk_last``
     - 1
     - in
     - Last beat of a stack (beat 127)
   * - ``stk_pixel``
     - 10
     - in
     - ``{py, px}`` of the stack, held through all its beats
   * - ``cfg_center_x``, ``cfg_center_y``
     - 6, 6
     - in
     - Configuration fields, sampled at ``tile_start``
   * - ``cfg_q_step``
     - 10
     - in
     - As above
   * - ``cfg_radius_sq``
     - 32
     - in
     - As above
   * - ``cfg_defocus``, ``cfg_astig_re``, ``cfg_astig_im``
     - 24 each
     - in
     - As above
   * - ``tile_start``
     - 1
     - in
     - One-cycle pulse: a tile begins, its first stack overwrites the
       accumulators
   * - ``tile_stacks``
     - 9
     - in
     - Stacks this partition receives in the tile (0 to 256), sampled at
       ``tile_start``
   * - ``tile_done``
     - 1
     - out
     - One-cycle pulse after the last accumulator write of the tile
   * - ``red_rd``
     - 1
     - in
     - Reduction read, honoured only while the partition is idle
   * - ``red_addr``
     - 10
     - in
     - Spectrum word, ``32 qy + qx``
   * - ``red_data``
     - 64
     - out
     - The word, 3 cycles after an honoured ``red_rd``; zero otherwise
   * - ``bist_en``
     - 1
     - in
     - The collars own the macros
   * - ``bist_we``, ``bist_re``
     - 1, 1
     - in
     - Write or read in this cycle, every macro at ``bist_addr``
   * - ``bist_addr``
     - 8
     - in
     - Macro word address
   * - ``bist_data``
     - 1
     - in
     - Data background: every bit written, or expected on a read
   * - ``bist_clr``
     - 1
     - in
     - Clears the fail flags
   * - ``bist_fail``
     - 6
     - out
     - Sticky fail flag for each macro, valid 6 cycles after the read that
       set it
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - As at the top
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - Partition chains; ``scan_out`` low while ``scan_en`` is low

A partition is idle from reset or ``tile_done`` until the next
``tile_start``. ``red_rd`` while busy is ignored and returns zero, so a read
and an accumulation never meet on one word. A ``tile_start`` while busy is
ignored. From reset, and for a tile with ``tile_stacks`` of 0, every honoured
read returns zero until the first stack of a tile has been accumulated.
