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

The ports, formats, registers and the outcome of colliding requests are in
the interface description. This document gives the structure, the arithmetic
that the reference model and the RTL share bit for bit, the throughput, the
resets, the memory test and the physical plan.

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
     - Status message queue and stream
   * - ``mbist_ctrl``
     - top
     - March C- sequencer with retention pauses, all 32 macros in lockstep
   * - ``jtag_tap``
     - top, TCK
     - IEEE 1149.1 controller with IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
   * - ``stack_fifo``
     - partition
     - Four rows of 32 samples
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
     - 20 ns
     - TAP

The core period is the memory channel's rate divided by the port width:
8533.33 MT/s times 64 bits is 546 Gbit/s, or one 512-bit beat every
0.9375 ns. The three clocks are asynchronous to each other. Data crosses from
the ingest clock to the core clock only through ``ingest_fifo``, and from TCK
to the core only as static MBIST_CTRL fields qualified by a synchronized start
toggle, and back as MBIST_STATUS fields that are stable while ``done`` is
synchronized.

In scan shift every clock runs at 10 ns and TCK at 20 ns. Capture runs the
functional periods. The modes ``func``, ``shift``, ``capture`` and ``bist``
each have their constraints at both levels.

Clock gates sit on the partition's FFT and weighting pipeline (gated while
idle) and on the corner-turn read datapath. Each is an ICG cell behind the
``clock_gate`` wrapper, opened by ``test_mode``.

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
of a tile writes ``p`` into every word without reading; each later stack adds
``p``, modulo ``2^32`` in each part. A partition that receives no stack in a
tile contributes zero to it. The spectrum word is the sum of the four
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
cycles of the 540,000-cycle tile budget.

Each partition takes 16 bits a cycle during its row pass, and stack rows are
read as 32-beat bursts. ``stack_fifo`` holds 4 rows, so a partition stays busy
through a read latency of up to 96 cycles. The integration assumes that the
loaded latency of the channel stays within that (per-bank refresh, so that no
refresh blocks the whole channel). A longer latency lowers the throughput
and loses no data.

A full tile's ingest is 65,536 beats at 625 MHz, about 112,000 core cycles,
and overlaps the previous tile's processing. The ingest writes 1,024 pieces
for every 16 frames (1,024 beats, 1,638 core cycles), one write burst each.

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

Every flop uses a synchronous reset, except the reset synchronizers and the
TAP, because no ASAP7 scan flop has an asynchronous reset. The minimum
lengths and the outcome of each reset alone are in the interface
description. A reset of one domain reaches the other through a second
synchronizer, and both sides of ``ingest_fifo`` and ``ingest_rx`` stay in
reset until both domains have left it, so a reset of one side can never leave
stale entries on the other. The partitions get the core reset from the
top's synchronizer through two register stages.

Memory BIST
-----------

``mbist_ctrl`` runs March C- (as in "A Universal Test Pattern Generator for
DDR SDRAM", section 4) on all 32 macros in lockstep, one operation a cycle,
with a retention pause inserted twice, as in the pause test of "Experimental
Analysis Of Design-For-Testability Techniques In SRAMs" (chapter 5):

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
pins, in which a write replaces the word.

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
