Kiowa-SSB specification
=======================

Kiowa-SSB reconstructs the object spectrum of a 4D-STEM tile by
single-sideband ptychography. A tile is 32 by 32 scan positions. At each
position the detector sends one frame of its bright-field region, up to 32 by
32 pixels of 12-bit counts. The engine turns the frames into one stack per
pixel (the 1,024 counts of that pixel over the scan), transforms every stack
in two dimensions, keeps the two double-overlap lunes at each spatial
frequency, weights them by the conjugate probe phase difference, and sums the
result over all pixels into a spectrum of 1,024 complex words.

The ports, formats, registers and the outcome of colliding requests are
given in the interface description. The arithmetic below is shared bit for
bit by the reference model and the RTL.

Structure
---------

The design has two levels. ``ssb_top`` holds the ingest, the corner turn, the
memory engines, the reduction, the status output, the memory BIST controller
and the TAP, and four instances of the partition ``ssb_part`` (``u_part0`` to
``u_part3``), each hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``ingest_rx``
     - top, ingest clock
     - Receives the detector stream, splits configuration packets from
       frames, counts beats and frames
   * - ``ingest_fifo``
     - top, both clocks
     - Asynchronous FIFO into the core clock, Gray-coded pointers
   * - ``cfg_parse``
     - top
     - Decodes configuration packets and queues each tile's fields
   * - ``corner_turn``
     - top
     - Eight 256x128 banks, 16 scan positions of every pixel, in place
   * - ``axi_wr``
     - top
     - Piece and spectrum writes on AW, W and B
   * - ``axi_rd``
     - top
     - Stack reads on AR and R
   * - ``deal``
     - top
     - Splits stack rows into partition beats, stack ``s`` to partition
       ``s mod 4``
   * - ``reduce``
     - top
     - Lockstep read of the four partial spectra, complex sum, 8 words a beat
   * - ``tile_ctrl``
     - top
     - Tile sequencing, ingest against processing, status events
   * - ``status_tx``
     - top
     - Status message queue of 3 entries and the output register of the
       ``sts_`` stream
   * - ``mbist_ctrl``
     - top
     - March C- sequencer with retention pauses, all 32 macros in lockstep
   * - ``jtag_tap``
     - top, TCK
     - IEEE 1149.1 controller with IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
   * - ``stack_fifo``
     - partition
     - Five rows of 32 samples
   * - ``fft32``
     - partition
     - Pipelined 32-point FFT, one complex sample a cycle, row pass then
       column pass
   * - ``transpose_buf``
     - partition
     - Two 256x64 banks, one stack of row results, two samples a word
   * - ``lune_mask``
     - partition
     - Lune membership of each frequency sample
   * - ``phase_weight``
     - partition
     - Probe phase difference and its cosine and sine, complex weighting
   * - ``spectrum_acc``
     - partition
     - Four 256x64 banks, read-modify-write accumulation of 1,024 words
   * - ``bist_collar``
     - both
     - Macro multiplexing in BIST mode, compare and sticky fail flag

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.9375 ns
     - Core, memory and status ports, partitions, SRAMs
   * - ``ingest_clk``
     - ``ingest_clk``
     - 1.6 ns
     - Detector stream, ``ingest_rx``, write side of ``ingest_fifo``
   * - ``tck``
     - ``jtag_tck``
     - 20 ns (10 ns in shift)
     - TAP

The core period is the memory channel's rate divided by the port width:
8533.33 MT/s times 64 bits is 546 Gbit/s, or one 512-bit beat every
0.9375 ns. The three clocks are asynchronous to each other. Data crosses from
the ingest clock to the core clock only through ``ingest_fifo``, and from TCK
to the core only as static MBIST_CTRL fields qualified by a synchronized start
toggle, and back as MBIST_STATUS fields that are stable while ``done`` is
synchronized.

Clock gates sit on the partition's FFT and weighting pipeline (gated while
idle) and on the corner-turn read datapath. Each is an ICG cell behind the
``clock_gate`` wrapper. The test modes are described under *Modes and test*.

Arithmetic
----------

``W`` is the parameter ``FFT_WIDTH`` (14 to 16), the width of each real and
imaginary part inside the FFT and the transpose buffer. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity). Every value is a
two's complement integer.

Input samples
~~~~~~~~~~~~~

A count ``c`` (12 bits) enters the row pass as the complex value
``(c * 2^(W-14), 0)``. The input stays below ``2^(W-2)`` in magnitude, which
leaves the headroom that the per-stage halving and the rounding need, so no
stage can overflow.

One transform
~~~~~~~~~~~~~

The 32-point transform ``F`` is radix-2 decimation in frequency in five
stages. The working array ``a[0..31]`` holds the input in natural order. In
stage ``s`` (0 to 4) the span is ``h = 16 >> s``. For every block start ``b``
(a multiple of ``2h``) and every ``j`` from 0 to ``h - 1``, with
``u = a[b+j]`` and ``v = a[b+j+h]``:

- ``a[b+j] = ((u.re + v.re) >>> 1, (u.im + v.im) >>> 1)``
- ``d = ((u.re - v.re) >>> 1, (u.im - v.im) >>> 1)``
- ``a[b+j+h] = rot(d, j << s)``

The rotation by ``W32^m = exp(-2 pi i m / 32)`` is exact for ``m = 0``
(``d`` unchanged) and ``m = 8`` (``(d.im, -d.re)``), and rounded for every
other ``m``:

- ``re = (d.re * C[m] - d.im * S[m] + 2^14) >>> 15``
- ``im = (d.re * S[m] + d.im * C[m] + 2^14) >>> 15``

with ``C[m] = floor(32767 cos(2 pi m / 32) + 0.5)`` and
``S[m] = floor(-32767 sin(2 pi m / 32) + 0.5)``. Stage 3 has only ``m = 0``
and ``m = 8``, and stage 4 only ``m = 0``, so three stages multiply. The
output is ``X[k] = a[bitrev5(k)]``, where ``bitrev5`` reverses the five bits of
``k``. Each stage halves, so ``F`` computes the DFT divided by 32.

Two dimensions
~~~~~~~~~~~~~~

For a stack ``x[y][sx]`` (scan row ``y``, scan column ``sx``), the row pass
computes ``R[y][qx] = F(x[y][0..31])[qx]`` and the column pass
``G[qy][qx] = F(R[0..31][qx])[qy]``. The column pass reads the columns in the
order in which the row pass delivered them, which lets it start while the
last row results are still being written.

Lune mask
~~~~~~~~~

For the stack of pixel ``(px, py)`` and the frequency ``(qx, qy)``, let
``nx = qx - 32`` if ``qx >= 16``, else ``qx``, and ``ny`` likewise (−16 to 15).
All lengths are in units of 1/64 pixel:

- ``kx = 32 (2 px - center_x)``, ``ky = 32 (2 py - center_y)``
- ``Qx = nx * q_step``, ``Qy = ny * q_step``
- ``A0 = kx^2 + ky^2``
- ``Am = (kx - Qx)^2 + (ky - Qy)^2``
- ``Ap = (kx + Qx)^2 + (ky + Qy)^2``

These are exact (below ``2^30``). With ``R = radius_sq``, the sample is in the
plus lune if ``A0 < R``, ``Am < R`` and ``Ap >= R``, in the minus lune if
``A0 < R``, ``Ap < R`` and ``Am >= R``, and masked otherwise. The zero
frequency is always masked.

Phase weight
~~~~~~~~~~~~

With ``P = defocus + astig_re``, ``T = 2 astig_im`` and
``V = defocus - astig_re`` (the configuration fields, signed), the probe
phase at ``v`` is ``chi(v) = P vx^2 + T vx vy + V vy^2`` in units of
``2^-32`` turn, taken modulo ``2^32``. The phase difference is

- plus lune: ``theta = chi(k) - chi(k - Q)``
- minus lune: ``theta = chi(k) - chi(k + Q)``

modulo ``2^32``. The angle index is ``i = theta[31:22]``, and the weight is
``(CW[i], SW[i])`` with ``CW[i] = floor(32767 cos(2 pi i / 1024) + 0.5)`` and
``SW[i] = floor(32767 sin(2 pi i / 1024) + 0.5)``. The weighted sample is

- ``p.re = (G.re * CW[i] - G.im * SW[i] + 2^14) >>> 15``
- ``p.im = (G.re * SW[i] + G.im * CW[i] + 2^14) >>> 15``

and a masked sample gives ``p = (0, 0)``. The weight is the conjugate of the
probe's phase difference in the plus lune, and the same rotation with the
opposite sign of ``Q`` in the minus lune, so both lunes add the same object
spectrum.

Accumulation and reduction
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps ``acc[32 qy + qx]`` as two 32-bit parts. The first stack
of a tile writes ``p`` into every word without reading, and each later stack
adds ``p``, modulo ``2^32`` in each part. A partition that receives no stack
in a tile contributes zero to it, whatever its banks hold from power-up, from
a core reset in mid-tile or from an earlier tile (a region of fewer than four
pixels leaves at least one partition without a stack). The spectrum word is the sum of the four
partitions' words, modulo ``2^32`` in each part. With ``W = 16`` a word stays
below ``2^27`` in magnitude, so the modulus is never reached.

The tables ``C``, ``S``, ``CW`` and ``SW`` are generated by
``model/tables.py``, which writes them into ``rtl/ssb_tables.svh``, and the
model computes them with the same function.

Throughput
----------

A stack is 1,024 samples, so its row and column passes take 2,048 cycles of
the FFT. The column pass starts right after the last row sample enters,
because the FFT latency plus the transpose buffer's write delay stays under
60 cycles (the first column is read in 32 cycles from its first row and its
last row is written in that time). The next row pass starts right after the
last column sample enters. The budget of 2,100 cycles a stack leaves 52
cycles for turnarounds and for the stack FIFO.

A full region is 1,024 stacks, 256 for each partition, or 537,600 cycles at
2,100 cycles each. The reduction reads 1,024 words in about 1,040 cycles
before the next tile's processing starts, which fits the remaining 2,400
cycles of the 540,000-cycle tile budget. A stalled spectrum write makes the
reduction read its words again and delays the next tile's start by about the
stall. The next tile's stack rows are not read ahead of its start.

Each partition takes 16 bits a cycle during its row pass. Each stack row is
read as a single beat against a row credit of the partition that takes the
stack. ``stack_fifo`` holds 5 rows. One
of them covers the credit loop's own delay of about 25 cycles (the credit
pulse flop, the read request, the deal of four beats over the shared bus and
the partition's input flop), so a partition stays busy through a loaded read
latency of about 96 cycles. The integration notes give this as the loaded
latency that the memory channel must keep to. A longer latency lowers the
throughput and loses no data.

A full tile's ingest is 65,536 beats at 625 MHz, about 112,000 core cycles,
and overlaps the previous tile's processing. The ingest writes 1,024 pieces
for every 16 frames (1,024 beats, 1,638 ns or about 1,750 core cycles), one
write burst each.

Corner turn
~~~~~~~~~~~

The banks are single-port and have no write mask. Each 128-bit word holds
eight 16-bit samples of one pixel. A 16-frame group fills all 2,048 words, and
its pieces (two words each) are read out while the next group arrives. Every
arriving word is written into the slot that the last read freed, so the map
from (frame, pixel) to (bank, word) rotates from one group to the next, and the
bank select takes address bits spread across the word so that neither a
frame's writes nor a piece's reads fall on one bank twice in a row. Ingest
therefore runs at the full stream rate while the previous group drains.

Resets
------

No flop has an asynchronous reset except the reset synchronizers and the
TAP, because no ASAP7 scan flop has one. Every control flop (valid flags,
pointers, counters, states) has a synchronous reset. Storage and datapath
registers whose contents are used only under a valid flag that the reset
clears (FIFO entries, the corner turn's wide registers, the deal and
reduction data) have none. A reset on them cost about one cell a bit, which
is about 17,000 cells at the top alone, and their values after a reset are
never seen. The MBIST start synchronizer and its edge register are also
free of the core reset, so that a core reset cannot fake a start.

The minimum lengths and the outcome of each reset alone are in the interface
description. The core reset reaches the ingest domain through a second
synchronizer, and both sides of ``ingest_fifo`` and ``ingest_rx`` stay in
reset until both domains have left it, so the core reset never leaves stale
entries on either side. The ingest reset clears only ``ingest_rx``, whose
tracking state follows it one cycle after ``det_tready`` so that a beat taken
at that edge is still pushed. Once released, ``ingest_rx`` pushes a marker
entry behind every beat it took before the reset. ``cfg_parse`` drops a
half-received configuration packet when the marker reaches it, lets a complete
one open its tile first, and then has the corner turn close the tile being
ingested. No core flop therefore takes the ingest reset as data, and no packet
that the port accepted is lost. The partitions get the core reset from the
top's synchronizer through two register stages and their own input flop.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 32 macros in lockstep, one operation a
cycle. The march notation is that of "A Universal Test Pattern Generator for
DDR SDRAM", section 3.1 (Review of March Algorithms). A retention pause is
inserted twice, so that a cell is held at 1 and then at 0 before it is read,
as in the pause test of "Experimental Analysis Of Design-For-Testability
Techniques In SRAMs" (section 2.2, and chapter 5, which uses it as the
reference test):

.. list-table::
   :header-rows: 1

   * - Step
     - Order
     - Operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - pause
     -
     - ``pause`` core cycles, every cell holds 1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - pause
     -
     - ``pause`` core cycles, every cell holds 0
   * - M5
     - up
     - r0

``0`` and ``1`` are solid backgrounds (every bit of the word). A run takes
``2,560 + 2 pause`` operations plus the pipeline. Each collar compares its
macro's read data with the expected background and keeps a sticky fail flag.
A start is accepted only while MBIST_CTRL.enable is set, and the core's start
edge register loads from its synchronizer during reset, so neither reset
alone can start a run.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Where
     - Role
   * - ``fakeram_256x128``
     - 8
     - top
     - Corner turn, 16 scan positions of 1,024 pixels at 16 bits
   * - ``fakeram_256x64``
     - 2 per partition
     - partition
     - Transpose buffer, 1,024 complex words of ``2 W`` bits
   * - ``fakeram_256x64``
     - 4 per partition
     - partition
     - Partial spectrum, 1,024 complex words of 2 x 32 bits

Each macro sits behind a wrapper (``sram_256x128``, ``sram_256x64``). The
design never uses read data from a cycle without a read. The kit's
simulation models OR a write into the old word and return unknown data while
``ce_in`` is low, so the project simulates its own models with the kit's
pins, in which a write replaces the word. They start from random contents and
a random output word, as a macro does after power-up and as the gate-level
runs fill them.

Size
----

The first estimates were 26,000 cells a partition and 14,000 at the top.
Each sign-off configuration sets ``cells`` to twice its level's estimate
(52,000 and 28,000), because synthesis settings alone move the count by half.
The size check allows 1.5 times the setting, which is 78,000 cells in a
partition and 42,000 at the top. At ``FFT_WIDTH`` 14 the partition
synthesizes to 49,704 logic cells and the top to 41,094, with the top's
registers kept as written. Logic cells are the mapped standard cells without
buffers and tie cells.

The tables below give the logic cells of each unit. The flow's synthesis
(``flow/synth.tcl``) keeps every module of the RTL as a module of the netlist
and maps each one on its own, so the counts come from the flow's own run and
add up exactly to the level's total. You refresh them with
``python3 scripts/unit_cells.py``, which runs ``make part-synth`` and
``make top-synth`` (nothing is redone while the netlists are current), checks
each level's sum against the flow's count in ``synth_cells.txt`` and rewrites
the tables here. The clock gates and synchronizers are counted in one row, and
each SRAM wrapper with its collar. The top's table leaves out the four
partitions, which are blackboxes at that level. The FFT, the weighting and
the stack FIFO take three quarters of the partition, and the corner turn and
the ingest FIFO more than half of the top.

.. unit cells begin

Written by ``python3 scripts/unit_cells.py`` from the synthesis of the RTL
and the flow's synthesis settings as of commit 32d425c, at ``FFT_WIDTH`` 14.

.. list-table:: Partition (``ssb_part``)
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Flops
     - Share
   * - ``fft32``
     - 1
     - 14,973
     - 2,075
     - 30.1%
   * - ``phase_weight``
     - 1
     - 11,721
     - 652
     - 23.6%
   * - ``stack_fifo``
     - 1
     - 9,740
     - 2,003
     - 19.6%
   * - ``lune_mask``
     - 1
     - 4,324
     - 168
     - 8.7%
   * - ``ssb_part`` itself (port registers, tile configuration, constant engine)
     - 1
     - 4,291
     - 863
     - 8.6%
   * - ``spectrum_acc``
     - 1
     - 2,205
     - 370
     - 4.4%
   * - ``transpose_buf``
     - 1
     - 959
     - 215
     - 1.9%
   * - ``bist_collar``
     - 6
     - 948
     - 18
     - 1.9%
   * - ``stack_engine``
     - 1
     - 541
     - 99
     - 1.1%
   * - Clock gates and synchronizers
     - 2
     - 2
     - 0
     - 0.0%
   * - Total
     -
     - 49,704
     - 6,463
     - 100%
   * - First estimate
     -
     - 26,000
     -
     -

.. list-table:: Top (``ssb_top``, partitions excluded)
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Flops
     - Share
   * - ``corner_turn``
     - 1
     - 15,512
     - 4,069
     - 37.6%
   * - ``ingest_fifo``
     - 1
     - 6,573
     - 2,348
     - 15.9%
   * - ``reduce``
     - 1
     - 3,567
     - 907
     - 8.6%
   * - ``axi_wr``
     - 1
     - 2,752
     - 510
     - 6.7%
   * - ``bist_collar``
     - 8
     - 2,232
     - 24
     - 5.4%
   * - ``deal``
     - 1
     - 2,203
     - 577
     - 5.3%
   * - ``tile_ctrl``
     - 1
     - 1,953
     - 420
     - 4.7%
   * - ``axi_rd``
     - 1
     - 1,826
     - 342
     - 4.4%
   * - ``cfg_parse``
     - 1
     - 1,330
     - 258
     - 3.2%
   * - ``ingest_rx``
     - 1
     - 937
     - 269
     - 2.3%
   * - ``status_tx``
     - 1
     - 863
     - 212
     - 2.1%
   * - ``mbist_ctrl``
     - 1
     - 752
     - 134
     - 1.8%
   * - ``jtag_tap``
     - 1
     - 406
     - 83
     - 1.0%
   * - Clock gates and synchronizers
     - 28
     - 327
     - 104
     - 0.8%
   * - ``ssb_top`` itself
     - 1
     - 9
     - 3
     - 0.0%
   * - ``ingest_path``
     - 1
     - 3
     - 0
     - 0.0%
   * - Total
     -
     - 41,245
     - 10,260
     - 100%
   * - First estimate
     -
     - 14,000
     -
     -

The partition's total is 1.91 times its first estimate, and the top's
2.95 times.

.. unit cells end

Floorplan
---------

The block is an L in a square bounding box of 2Q by 2Q. The upper-right
quarter of the box is the notch, which holds the chip's NoC router and memory
controller, so the memory and status ports face it. Signals are routed on M1
to M6 inside a partition and on M1 to M7 at the top. M8 and M9 carry power
only.

Q is set by the two arms, and by the area of the top's cells and banks at
54% utilization beside the four partitions, whichever needs more. The
lower-right arm holds, from the south, a 1.08 um margin, a partition 216 um
tall, a 1.08 um margin and the 30 um pin band, which needs 248.2 um. The
upper-left arm holds, from the west, a 1.08 um margin, two partitions
105.4 um wide with an 8 um channel between them, and the band, which needs
249.9 um. The area needs only 203.8 um, so the arms decide, and Q is rounded
up to 250.56 um, a multiple of 4.32 um that keeps the rows, sites and M4 and
M5 tracks aligned. The box is 501.12 by 501.12 um, and the outline
3 Q\ :sup:`2` = 0.188 mm\ :sup:`2`, with a core of 0.186 mm\ :sup:`2` inside
a 1.08 um margin.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Upper-left arm
     - ``u_part0`` (west) and ``u_part1`` (east)
   * - Lower-right arm
     - ``u_part2`` (west) and ``u_part3`` (east)
   * - Lower-left quadrant
     - The top's logic. The ingest is at the west edge, the corner-turn banks
       and their wide read mux at the inner corner, and the reduction, the
       AXI engines, the BIST controller and the TAP between them.
   * - Notch band, 30 um wide along both edges of the notch
     - The memory and status pins with their port flops, and the buses of
       ``u_part2`` and ``u_part3``

Partitions
~~~~~~~~~~

The four partitions are placed copies of one hardened block with one LEF,
whose signal pins are all on its short south edge. The copies are mirrored
and never rotated, because a rotated copy would turn its rows across the
top's rows. Every copy faces its pins towards the top's logic:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Pins face
   * - ``u_part0``
     - R0
     - south, into the lower-left quadrant
   * - ``u_part1``
     - R0
     - south, into the lower-left quadrant
   * - ``u_part2``
     - MX
     - north, into the band
   * - ``u_part3``
     - MX
     - north, into the band

The band carries the stack and reduction buses of ``u_part2`` and ``u_part3``
west to the inner corner, so their wires are budgeted from these pin
positions (see *Partition budgets*). Every channel between two partitions, or
between a partition and the outline or the band, is at most 12 um wide. The
floorplan uses 8 um between the two partitions of an arm and 4 um elsewhere.

Inside a partition the four accumulator macros stand in a column along the
west long edge and the two transpose macros along the east long edge, beside
its middle. Every macro has its M4 pins facing the core, so the accumulators
are mirrored (MY) and the transpose banks are placed R0. The column of four
42 um macros with 0.54 um between them and a core margin of 1.08 um at each
end needs 171.8 um, which sets the least height of 172.8 um.

The outline follows from the synthesized area at 54% utilization. The six
macros take 4,213 um\ :sup:`2` and the standard cells with their scan flops
7,677 um\ :sup:`2`, so the core needs 22,079 um\ :sup:`2`. The height is
made twice the width plus 4.16 um, so that the top's two arms come out equal,
and is rounded up to a multiple of 2.16 um (rows and M4), and the width to a
multiple of 0.432 um (sites and M5), so that mirrored copies stay on the
routing grid. The partition is therefore 105.408 by 216 um, with a core of
103.2 by 213.8 um inside a 1.08 um margin. The fakeram pins all lie on one
edge and need about 50 ps of hold buffering at every corner, about five
buffers an input. A strip 5 um wide in front of each macro column is kept
free during global placement, and the hold buffers are placed there later.
The 392 pins, ``clk`` included, stand on M5 along the south edge, between the
accumulator column's strip and the east corner, at about four tracks a pin.
They are grouped by interface in the order ``stk_``, ``tile_``, ``cfg_``,
``red_``, ``bist_``, then the clock, reset and test pins.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
   * - ``mem_``, all five AXI channels, and ``clk``, which comes with the
       memory channel from the router
     - Vertical edge of the notch, starting at the inner corner
     - 1,216
   * - ``sts_``
     - Horizontal edge of the notch
     - 67
   * - ``det_``, ``ingest_clk``
     - West edge of the lower-left quadrant
     - 261
   * - ``rst_n``, ``ingest_rst_n``, ``jtag_``, ``scan_``,
       ``scan_en``, ``test_mode``
     - South edge of the lower-left quadrant
     - 91

The memory pins take about 0.2 um of the 250.56 um edge each. They start at the
inner corner, so the AXI engines reach them from the lower-left quadrant
across the band.

The input ``sts_tready`` arrives 470 ps into the 937.5 ps period, so after the
30 ps uncertainty its paths have about 437 ps. It reaches only a small stage
of ``status_tx`` beside the status pins: the output register (``sts_tvalid``
and the 51 data bits that a message can set), the queue's head pointer and
its count, 56 flops in all. Every message enters the queue, whose write
enables depend on the count at the start of the cycle and not on
``sts_tready``, and the output register loads the head entry whenever it is
free. The latency and the full-queue rule that follow from this are in the
interface description (section *Status stream*).

Partition budgets
-----------------

Every partition output is driven straight from a flop and every input lands
on a flop. A path between a partition and the top's logic therefore has a
flop at each end and one stretch of top-level wire between them. The period
of 937.5 ps is shared out along that path:

.. list-table::
   :header-rows: 1

   * - Share
     - Part of the period
     - Time
     - Contains
   * - Partition side
     - 35%
     - 328 ps
     - The partition's port flop and the wire between it and the pin
   * - Flight
     - 30%
     - 281 ps
     - The top-level wire and its repeaters between the partition pin and
       the top's logic
   * - Top side
     - 35%
     - 328 ps
     - The top's flop at the other end and its logic

Each partition port gets 35% of the period on its own side, and the top's
logic takes another 35% at the far end, which leaves
937.5 ps x (1 - 0.35 - 0.35) = 281 ps, about 280 ps, for the flight. You
close the partition alone against this split, so its constraints give the
outside of every port 65% of the period (609 ps) as input and output delay,
counted from the mean clock arrival at its registers. The flat timing across
the hierarchy then checks each whole path, clock skew included. The longest
flight is from ``u_part3``, whose pins lie farthest from the inner corner, and
runs along the band for up to about one arm's width (250 um).

The reduction reads the four partitions in lockstep and holds each sum in a
register 7 cycles after it issued the read. Every stage of that path is a
flop:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - Top flop (``red_rd``, ``red_addr``)
   * - 2
     - Partition input flop
   * - 3
     - SRAM read
   * - 4
     - Partition output flop (``red_data``)
   * - 5
     - Top input flop
   * - 6
     - First adder stage, two pair sums
   * - 7
     - Second adder stage, the four-way sum

The flight from ``u_part3``'s output flop to the top's input flop is one cycle
within the split above. A flop in that flight would add a cycle to every sum,
which the reduction's read tracking and word credits do not allow for, so the
far arm's path cannot be pipelined further and must close in 281 ps.

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS. Power comes from bumps at a 50 um
pitch placed over the L only, with VDD and VSS alternating in a checkerboard.
At Q = 250.56 um the L holds 75 bump sites, which a script places from the
outline, alternating VDD and VSS. Each bump feeds the grid through source
points 2 um apart along every M9 strap of its net under its 16 um pad, 1,200
points in all, which the power grid stage writes for sign-off. M8 and M9 are
given wholly to power, as wide straps, and the top's M7 straps land on the
partitions' supply pins, which are their M6 straps. Inside a partition the
grid has M1 rails, M5 and M6 straps and a macro grid on M5 over the SRAMs' M4
supply pins.

The static IR limit is 3% of the supply at 1.25 times the virus power. Drop
is linear in current, so the limit is 3% / 1.25 = 2.4% at the virus power
itself, which is what sign-off measures. The drops of the two levels add, so
the 2.4% is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Limit at the virus power
     - From
   * - Top
     - 1.8%
     - The bumps to the partitions' supply pins and the top's cells
   * - Partition
     - 0.6%
     - Its M6 supply pins to its cells and macros

At the nominal 0.7 V these are 12.6 mV and 4.2 mV. The split may move once
both levels are measured, but the total never does.

SRAM power is counted for each macro instead of from the kit's Liberty. Each
accessed fakeram_256x64 counts at 3 mW and each fakeram_256x128 at 5 mW. The
virus accesses every macro, which gives 24 x 3 = 72 mW in the partitions
(18 mW each) and 8 x 5 = 40 mW at the top. The kit's Liberty for both macros
carries an internal power of 1.345 pJ per clock edge, 2.87 mW at 1.0667 GHz,
which the power check would add on top of these figures, about 92 mW over the
32 macros. From the first power run on, sign-off therefore reads a run-time
copy of both Liberty views with the internal power removed and the timing
unchanged, which ``make kit`` builds under ``build/kit``. The LEF is used as
the kit ships it. The kit's macro views exist at the typical corner only, so
every timing and power figure that involves an SRAM is an estimate.

A first estimate of the virus power is 250 to 350 mW over about
0.13 mm\ :sup:`2`, or 2 to 2.7 W/mm\ :sup:`2`. The inner corner is the weakest
point of the grid. The notch has no bumps, so the corner is fed from two
sides only, and it holds the corner-turn banks, 40 mW in
8 x 16.72 x 84 um = 11,200 um\ :sup:`2` (3.6 W/mm\ :sup:`2`), with their read
mux beside them. This is close to what the split allows, so a grid-only IR
run of the top from its bumps (``make top-ir``) is made at the floorplan
stage of the first netlist.

The virus power is taken over a window inside a column pass that all four
partitions share. The FFT serves both passes, so the lune mask, the weight
multipliers and the accumulators work only in the column pass, 1,024 of the
2,048 cycles of a stack, and a window over whole stacks would count them at
about half their power. The partitions start their stacks together, so their
column passes differ by about 32 cycles. The ``virus`` run finds the column
pass of every partition's sixteenth stack, about 30 us after the start, from
its stack reads, which stop for the column pass, and prints the window as
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. The window begins 96
cycles after the last partition's column pass has begun, which covers the
FFT latency and the lune, weight and accumulator pipelines, and ends 48 cycles
before the first one's ends, about 880 cycles in all. In it the ingest runs
at the full stream rate and the piece writes at the ingest rate, every
corner-turn bank, transpose bank and accumulator bank is accessed, and the
stack reads pause, because each stack FIFO already holds the first five rows
of its next stack.

Inside a partition the FFT and weight multipliers toggle every cycle beside
the SRAMs, and the partition's straps stop at M6. A strap added there takes
tracks from the multipliers' wiring and from the SRAM pin access, so timing
is closed again after the last added strap.

RVT is the base threshold voltage. Synthesis lists it first, so flops and tie
cells are RVT, and SLVT is used only where timing needs it, on at most 28% of
the cells.

Modes and test
--------------

Both levels have four timing modes, each with its own constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - Functional periods
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - Every clock 10 ns, TCK included
     - 1
     - 1
     - Scan shift
   * - ``capture``
     - Functional periods
     - 0
     - 1
     - Scan capture at speed
   * - ``bist``
     - Functional periods
     - 0
     - 0
     - Memory BIST, the collars own the macros (``bist_en`` high at the
       partitions)

In shift every port of the top has 40% of its clock's period.

After synthesis every plain flop (DFFHQN) is replaced by its scan twin, SDFH,
which has the same inverting output (QN), and the chains are stitched by the
project's own scripts. The flops with an asynchronous reset, in the reset
synchronizers and the TAP controller, have no scan twin in ASAP7 and stay off
the chains. There are 40 chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 0 to 4
     - The top's core logic
     - ``clk``
   * - 5 and 6
     - The top's ingest logic
     - ``ingest_clk``
   * - 7
     - The top's TCK logic
     - ``tck``
   * - ``8 + 8 k`` to ``15 + 8 k``
     - Partition ``k``, 8 chains each
     - ``clk``

Every chain holds flops of one clock domain, and no chain ends on the first
stage of a synchronizer (``stage1_q`` in ``sync_2ff``), to avoid driving a
scan output from a node that can be metastable in functional use. The top's
eight chains are shared out by flop count, at least one to each domain, and
every chain starts and ends near its ports on the south edge. Each chain's
last flop reaches its ``scan_out`` through an AND gate with ``scan_en``
(``scan_out_gate_K``, one in the partition for each of its chains), so the
port is low whenever ``scan_en`` is low, as the RTL ties it, and never
shows a register that no reset reaches.

Scan data is timed only in shift. While ``scan_en`` is low every scan flop
takes its D input, so ``scan_in`` reaches no register, and the tester samples
``scan_out`` only while the chains shift. The top's constraints therefore
make the paths from ``scan_in`` and to ``scan_out`` false in the ``func``,
``capture`` and ``bist`` modes.

``test_mode`` opens every clock gate (the SE input of its ICG cell) and
bypasses the reset synchronizers, so ``rst_n`` and ``ingest_rst_n`` act
directly and the tester controls every reset. ``scan_en`` selects shift on
every chain.

Test data
---------

The testbench makes its frames from a generator instead of reading them from
files, and the reference model uses the same generator. The generator is
xorshift32 on a 32-bit ``state`` that starts at a nonzero ``seed``. One step
is:

- ``state = state ^ (state << 13)``
- ``state = state ^ (state >> 17)``
- ``state = state ^ (state << 5)``

with every left shift taken modulo ``2^32``. The frames of a tile are made in
scan order (position ``f`` from 0 to 1,023), and each frame takes its region
pixels in order (``p`` from 0 to ``rx * ry - 1``). Every pixel takes one step,
and its count is the low 12 bits of the new state (``state & 0xFFF``). The
count of pixel ``p`` at scan position ``f`` therefore comes from step
``f * rx * ry + p + 1``, and sample ``x`` of row ``y`` of the stack of pixel
``p`` is the count at ``f = 32 y + x``. With the seed 1, the first state is
``0x00042021`` and the first count ``0x021``.

``model/ssb_model.py`` computes the spectrum of a tile from its configuration
and seed, and ``model/gen_cases.py`` writes the expected spectra of the
testbench cases into ``tests/cases``.

Verification
------------

The reference model, ``model/ssb_model.py``, is bit-exact with the RTL at the
``FFT_WIDTH`` of ``rtl/ssb_pkg.sv``. ``model/tables.py`` generates the four
tables for the model and the RTL alike, and ``model/test_model.py`` checks the
model against slow forms written directly from *Arithmetic*, at widths 14 to
16. Run ``python3 model/test_model.py`` after any change to the model, and
``python3 model/gen_cases.py --check`` to confirm that the committed cases
are current.

The testbench, ``tb/ssb_tb.sv``, is written from this specification and the
interface description, and tests the partitions where they stand, inside the
top. It drives the detector stream and the TAP, serves the memory port from an
AXI4 memory model (``tb/ssb_axi_memory.sv``, with a read latency of 40 cycles
and a write response after 12 unless a run changes them) and checks every
piece write. It compares every spectrum word with the model's cases, or, for
tiles that it makes itself, with its own copy of the arithmetic
(``tb/ssb_ref_pkg.sv``). For every tile it also checks that no piece write
reached the tile's stacks between its first stack read and the return of its
last row, which a later tile that reuses the buffer would do if its ingest
were not held back. The cycle count of every tile done message must lie
between the cycles from the tile's first stack read to its last spectrum
write response and those from the acceptance of its configuration packet,
with two cycles of margin at each end. You select a run with
``+test=NAME``, and a run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checks
   * - ``sustained``
     - The two full 32x32 tiles of the ``sustained`` case, back to back
     - Spectra. ``det_tready`` never low on a frame beat without memory
       backpressure. Prints ``FIGURE tile_cycles`` (at most 540,000) and
       ``FIGURE stack_cycles`` (at most 2,100), and is the only run that
       does.
   * - ``virus``
     - The ``virus`` case. Tile 0 is preloaded, and tile 1 is ingested at the
       full stream rate while tile 0 is processed.
     - Spectrum of tile 0. ``det_tready`` high on every frame beat of the
       first 100 us. The power window (see *Power and IR drop*) inside them,
       at least 600 cycles, with no stack read and at least 0.4 piece writes a
       cycle in it, printed as ``FIGURE power_from_ns`` and
       ``FIGURE power_to_ns``.
   * - ``reset_core``
     - A core reset in mid-tile while the next tile's frames arrive, asserted
       while a piece's write address waits for its data and stack reads are
       open, then a new tile and small tiles that leave partitions without a
       stack
     - The memory model's count of the transactions that the reset abandoned
       (at least one write address without data and one read), every later
       piece at its own address, the new tile's spectrum, which shows that
       its first stack overwrote the old sums
   * - ``reset_ingest``
     - An ingest reset at frame 300 of a tile while the previous tile is
       processed, then a new tile, then ingest resets in frame 15 of a 12x8
       tile as its last beat is presented and of a 12x3 tile as its second
       beat is presented. The beat presented is sent, because ``det_tready``
       is still high at the next edge. Then an ingest reset 50 core cycles
       after three preloaded tiles' packets, and one as frame 15 of a group
       starts, followed by a new tile.
     - Error bit 4, every spectrum, the closed tiles' from the old stack
       contents. In the 12x8 tile, whose first group is whole, every pixel
       holds its whole first piece. In the 12x3 tile pixels 32 to 35 hold
       their old row and the others their whole first piece. Every tile
       whose packet was taken ends with its tile done message, and the
       packet after the reset at frame 15 opens a new tile.
   * - ``reset_minimum``
     - Ingest, core and both resets at their minimum length, in 12 phases
       across a transfer, the first from a random point, then an ingest reset
       0 to 3 ingest cycles after an ingest tile's packet, with no frame
     - Recovery of each, and the spectrum of the tile that follows. The
       packet's tile gives error bit 4 and its tile done message.
   * - ``config``
     - Frames before any configuration, regions of 3, 2 and 1 pixels first
       after power-up, a packet inside a tile, consecutive tiles with their
       own regions and aberrations in two buffers used in turn, a
       ``skip_ingest`` tile with every reserved bit set, three preloaded
       tiles' packets back to back, and a packet right after an ingested
       tile's last frame
     - Error bits 0 and 1, every spectrum. The third preloaded tile's packet
       is taken only after the first tile's last stack row read and before
       the second tile's done message, and the packet after the ingested
       tile only after that tile's last piece write response.
   * - ``axi``
     - Random gaps on 30% of the cycles of every channel and of
       ``sts_tready``, one write and one read error response, a read latency
       of 96 cycles, then one drawn from 200 to 300 cycles for each read, so
       that rows reach a starved partition one at a time, then two tiles
       back to back with the write data held for 200 cycles in the middle of
       each reduction
     - Error bits 2 and 3, every spectrum, the stack interval at each
       latency, the second tile ready during the first one's stall and its
       first stack read after the stall
   * - ``status``
     - ``sts_tready`` low while four different errors queue (frames before
       any configuration, a packet inside a tile, a write and a read error
       response) and two more messages arrive, one of them a tile done
       message. Then ``sts_tready`` toggles every cycle. One more error
       queues with ``sts_tready`` low, and two floods of write error
       responses follow, one a cycle: 48 with ``sts_tready`` low for their
       first 16 cycles, then 40 with it toggling throughout.
     - The four queued messages unchanged and in order, the other two
       dropped, bit 59 on the next message, the spectrum of the tile whose
       done message was dropped. The floods must give exactly the messages
       of a queue of 4 that each error response enters a fixed number of
       cycles (1 to 64) after its handshake, where a message that meets a
       full queue in the cycle of a transfer may be queued or dropped. So
       every loss is marked by bit 59 on the next message queued, and no
       message is added, changed or held beyond 4. At least 8 flood
       messages carry bit 59.
   * - ``mbist``
     - A start without enable, two runs with pauses of 64 and 2,064 cycles,
       a TAP reset and a core reset alone after a run, runs with a pause of
       4,000 cycles cut by TRST and by a TAP reset through TMS, and a return
       to functional use
     - Run length of 2,560 + 2 ``pause`` cycles plus at most 200, no run
       started by a reset, MBIST_STATUS and the BIST done message
   * - ``mbist`` with ``+sram_fault=u_partK.``
     - The same with a stuck bit in every macro of partition ``K``
     - Fail map bits ``11 + 6 K`` to ``16 + 6 K`` of MBIST_STATUS
   * - ``mbist`` with ``+sram_leak=u_mem`` as well
     - A cell that loses a stored 1 in every macro
     - Every fail map bit set after the run with the pause of 2,064 cycles,
       also when TRST comes during it, and only partition ``K``'s after the
       runs with pauses of 64 and 0
   * - ``tap``
     - IDCODE, Capture-IR, BYPASS for its own and unused codes, MBIST_CTRL
       read-back, resets by TMS and by ``jtag_trst_n``, shifts through
       Pause-IR and Pause-DR, Update-IR straight from Capture-IR, and core
       and ingest resets with ``test_mode`` high
     - Every value shifted out, ``jtag_tdo`` low in the pause states,
       MBIST_CTRL kept through the core reset

The bench and every gate-level run use the project's own models of both
macros, ``sim/fakeram_256x64.v`` and ``sim/fakeram_256x128.v`` (see
*Memories*). Both are thin wrappers of one model, ``sim/fakeram_model.v``,
which must be read with them. With ``+sram_fault=TEXT`` they make bit 5 of
word 17 stuck at 0 in every instance whose hierarchical path contains
``TEXT``. With ``+sram_leak=TEXT`` that bit instead loses a stored 1 once its
word has gone 1,024 clock edges without a write. March C- reads every 1 about
512 cycles after writing it, so only the first retention pause, when it is
long enough, shows this fault, and a read that wrongly writes the expected
background hides it.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``ssb_part`` and for ``ssb_top``. Setup is timed at the SS corner (0.63 V,
100 C) and hold at SS and FF, with 30 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation. The top times each partition by its
Liberty views, whose one table for each arc holds the partition's late
delays with the 5% already on them; the top's constraints take those arcs
at 0.95 / 1.05 for hold, so that a hold check on a partition's output sees
the partition's early delays. For setup the top's own 5% stays on them, as
sign-off asks for at least 5% on every late delay, so setup through a
partition's outputs is read about 5% of the arc pessimistic.

.. list-table::
   :header-rows: 1

   * - Checked by the command
     - Limit
   * - The testbench on the RTL and on the synthesized and final netlists,
       coverage and mutants
     - Every run passes
   * - Equivalence and clock-domain crossings
     - Proved, every crossing on a listed scheme
   * - Setup and hold in every mode at the slow and fast corners, with
       extracted parasitics
     - No negative slack
   * - Port budgets and skew at the port registers
     - The budgets of the interface description and *Partition budgets*
   * - Slew, capacitance and fanout
     - Liberty's and the constraints' limits
   * - Placement, routing, antennas and the power grid
     - Clean
   * - Static IR drop on the virus run
     - 1.8% at the top, 0.6% in a partition
   * - DRC and LVS
     - No class of error beyond a stock block's
   * - Throughput from the ``sustained`` run
     - ``tile_cycles`` at most 540,000, ``stack_cycles`` at most 2,100
   * - Synthesized cells
     - At most 78,000 in a partition and 42,000 at the top, 1.5 times the
       cell settings of 52,000 and 28,000 (see *Size*)

The project's own scripts check the rest:

.. list-table::
   :header-rows: 1

   * - Checked by the project's scripts
     - Limit
   * - Scan shift through every chain (Verilator)
     - Every chain shifts a pattern through intact
   * - Four-state run after reset (Icarus, ``scripts/fourstate_run.py``)
     - No control output unknown, and no data output unknown while its
       valid is high
   * - Flat timing across the hierarchy
     - No negative slack
   * - Clock skew through the hierarchy
     - Within 100 ps
   * - Partition utilization
     - 54%
   * - Channel widths
     - At most 12 um
   * - SLVT share
     - At most 28% of the cells
   * - Standard-cell power of the virus against the sustained workload
     - The virus higher
   * - Placed floorplan and scan settings (utilization, keep-outs, pin
       sides, macro orientation, chains, routing layers), in CI
     - As in *Floorplan* and *Modes and test*

Line and branch coverage is measured over every bench run by the command. The
few points that no input can reach (the accumulator's forwarding arms, a
stack that ends in its first row, the unused MBIST state codes and one arm of
a constant function in ``fft32``) are excluded in both sign-off
configurations, each with its reason.

You run the four-state check with ``python3 scripts/fourstate_run.py``.
Icarus cannot parse the RTL's unpacked array parameters and named assignment
patterns, so the script has Yosys write a word-level netlist of the RTL
(``read_slang``, hierarchy kept, no optimization) and simulates that with the
SRAM models and the kit's clock gate model. The harness,
``tb/fourstate_tb.sv``, holds every input at a known value, asserts the three
resets for their minimum lengths, runs idle for 2,000 core cycles and then
processes a preloaded 1x1 tile. It samples ``jtag_tdo``, ``det_tready``,
every AXI valid, ready, last, ID and length, ``sts_tvalid``, ``sts_tlast``
and ``scan_out`` throughout, and ``mem_awaddr``, ``mem_wdata``,
``mem_wstrb``, ``mem_araddr`` and ``sts_tdata`` while their valid is high.
With ``--self-test`` it runs on a copy of the RTL without the reset of the
status queue's count (``tests/cases/fourstate_status_count.patch``) and must
see ``sts_tvalid`` unknown. With ``--part-netlist build/ssb_part/final.v``
the four partitions are simulated from that gate netlist in place of their
RTL, with the kit's cell models. The kit ships Verilog for its RVT cells
only, so the script writes copies of those models under the LVT and SLVT
cell names, whose functions are the same. The kit's flop and latch
primitives start unknown, so every partition register must be reset through
its own logic for the run to pass. With ``--top-netlist build/ssb_top/final.v``
as well, the top is simulated from its own gate netlist, so that the whole
design runs at gate level. With ``--self-test --part-netlist`` the run takes a
copy of the partition's netlist whose ``rst_n`` connections are tied high and
must see an output unknown. The top reads the partitions only while it
processes a tile, so this run goes on through the tile and takes about
15 minutes. Note that the TAP reset must act before the core
leaves reset, because a start toggle that is still unknown at that point
leaves ``busy`` of ``mbist_ctrl`` unknown in simulation, and ``det_tready``
with it.
