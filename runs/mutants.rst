Mutants
=======

The top's bench
---------------

``signoff run signoff/ssb_top.toml --only mutants -j 8`` drew 30 mutants over
all modules and 20 in control logic, and ran the bench's runs on each. It took
531 s on 8 cores.

The first draw passed its bars (27 of 30 and 17 of 20 caught) and left six
survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 15
     - ``u_part0`` accumulator bank 0 collar, compare stuck off
     - Caught by the new run ``test=mbist +sram_fault=u_mem``, which faults
       every macro and expects a fail map of ``ffffffff``
   * - 107
     - ``u_part1`` BIST read enable stuck at 0
     - Caught by the same run
   * - 17
     - ``u_part3`` BIST write enable into the transpose banks stuck at 1 in
       the reset branch
     - Survives. Every transpose word is written before it is read, both in
       function and in March C-, and the SRAM models' write-through returns
       the expected background on a read that also writes it. Only a
       retention or read-disturb fault model would show it.
   * - 24
     - MBIST start synchronizer's first stage inverted
     - Survives. The edge register loads from the synchronizer during reset,
       so runs start on the same cycles. The ``mbist`` run now checks start
       counts across two starts and core resets at both toggle levels, which
       pass on the RTL and do not catch it.
   * - 104
     - ``u_part1`` FFT clock-gate enable, one term inverted
     - Survives. It only keeps the gate open longer between frames; no
       stimulus tried (random gaps, read latencies of 96 and 200, small tiles
       after an idle gap) changes anything at the ports.
   * - 106
     - Corner-turn read-base update, a condition inverted
     - Survives. No stimulus tried changed the pieces written.

After the new run and the added checks, a second draw (same seed) caught 28
of 30 and 18 of 20, with 17, 24, 104 and 106 surviving as above.

Answers to the top's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 17 is not caught by the retention fault as the partition's answers
first ran it (``+sram_leak=u_part1.``). The top draws each partition mutant
in one instance, and 17 sits in ``u_part3``, whose macros then had no weak
cell. The faulted BIST run now gives every macro the retention fault
(``+test=mbist +sram_fault=u_part2. +sram_leak=u_mem``) and expects fail map
``ffffffff`` after the pause of 2,064 cycles. With 17 the BIST reads of the
``u_part3`` transpose banks become writes of the expected 1, and the run
reports ``f3ffffff``. The partition's list takes the same run. Its mutant
108, drawn in all four instances, hides the weak cell in every partition
macro there too, but the partition's draw was not run again.

Mutant 104 inverts one term of the FFT clock-gate enable, so the gate closes
in the frame after a row that reached the transform alone, between two empty
frames, while that row's results are still inside the transform. The bench
never fed such a row. At a fixed read latency of 200 cycles the rows
that follow a wait come back in step with the frames, and a monitor in a
scratch copy of the bench counted no lone row in ``u_part1``. The ``axi``
run's second latency pass now draws each read's latency from 200 to 300
cycles (``read_latency_spread`` of the memory model). Rows then arrive one at
a time, 88 of them alone between empty frames in ``u_part1`` with seed 1,
and the mutant gives four wrong spectrum words of that tile:

.. code-block:: text

   BENCH FAIL 102068939 tile 5 word 4 (qx 4 qy 0): got (119, 29), expected (94, 18)
   BENCH FAIL 4 errors

It failed the same way with seeds 2, 3, 7 and 11, and with the term inverted
in all four partitions in a copy of the RTL. The pass reports 3,083 cycles a
stack against 2,624 at the fixed 200 cycles, and the ``axi`` run simulates
124 us instead of 117 us.

The other two change no port under any input that the specification allows:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 24
     - Equivalent after the power-up reset. The start request is the
       exclusive-or of two consecutive values of the synchronized toggle,
       which is the same when both are inverted. The two designs differ only
       in the first three cycles after power-up, while the core reset (at
       least 8 cycles) holds the request register clear. The earlier note
       that it needs another fault model was wrong.
   * - 106
     - Equivalent. ``read_base`` is used only when a read pair starts, and
       the mutant copies ``write_base`` into it in every cycle except the
       pickup of a group. ``write_base`` changes only when a tile opens, and
       a tile's configuration is handed over only after every earlier tile's
       processing has started, which waits for its last piece to leave the
       corner turn and be acknowledged (interface, *Tile flow*). So
       ``write_base`` never moves while the reader still has a pair of its
       group to start.

The same draw (default seed) was repeated at commit 737addc, with the RTL
unchanged:

.. code-block:: text

   signoff run signoff/ssb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/h6-top

It took 17 min 5 s on 4 cores and ended SIGNOFF PARTIAL with design, bench,
coverage and mutants passed (lock had no locked copy to compare). It caught
29 of 30 over all modules and 19 of 20 in control logic, with 17 caught by
the faulted BIST run and 104 by ``axi``. 24 and 106 survive as above.

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 397 s
   PASS  bench        17 of 17 items passed, 402 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1023 s

The same draw was repeated on the RTL with the port repairs
(``runs/port-repairs.rst``), from a clone of commit 5d26474 with an empty
build folder:

.. code-block:: text

   signoff run signoff/ssb_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top-function

It took about 50 minutes on 4 cores beside the top's flow and ended SIGNOFF
PARTIAL with design (14 of 14), bench (17 of 17), coverage (8 of 8) and
mutants passed (lock had no locked copy to compare). It caught 29 of 30 over
all modules and 19 of 20 in control logic. The survivors are the two
answered above, under new numbers: 25 is the MBIST start synchronizer's
first stage inverted (24 above) and 105 the corner turn's read-base update
(106 above). The answer to 106 holds on the new RTL, where a packet is also
held at the port until every earlier tile has started.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 774 s
           note: the runs took 100 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     8 of 8 items passed, 775 s
   PASS  mutants      2 of 2 items passed, 1479 s

The partition's bench
---------------------

The partition is tested where it stands, by the top's bench, and its mutants
are drawn in the partition's RTL and simulated in all four instances. CI's
partition step now runs them with its other function checks. That step was
timed alone, as CI runs it, at commit 5f2b9b0 (RTL of commit 7edd31a):

.. code-block:: text

   signoff run signoff/ssb_part.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/h3-part-function

It took 473 s on 8 cores, with other jobs on the machine, and ended SIGNOFF
PARTIAL with design, bench, coverage and mutants passed (lock had no locked
copy to compare in that checkout). The mutants took 472 s, the bench 143 s
and coverage 122 s. The draw caught 28 of 30 over all modules and 17 of 20 in
control logic. 32 mutants were set aside by rule and 7 proved to change no
output, and each was redrawn. The tool's own lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 472 s
   PASS  bench        14 of 14 items passed, 143 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow

Five mutants survived:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Place
     - Change
   * - 20
     - all
     - ``rtl/spectrum_acc.sv`` line 100
     - ``u_acc.read_sample`` stuck at 1 in ``read_sample | red_rd``, in the
       logic of ``u_acc.read_any``
   * - 24
     - all
     - ``rtl/ssb_part.sv`` line 293
     - Bit 0 of the ``or`` stuck at 1 in ``if (step_done & (engine_step ==
       STEP_STACK_LAST))``, in the logic of ``slot_ready``
   * - 98
     - control
     - ``rtl/stack_fifo.sv`` line 119
     - Bit 0 of ``free_beat + 2'd1`` stuck at 1, in the logic of
       ``u_engine.u_fifo.free_beat``
   * - 108
     - control
     - ``rtl/ssb_part.sv`` line 176
     - ``bist_we_q`` inverted
   * - 109
     - control
     - ``rtl/fft32.sv`` line 216
     - ``delay_im[k] <= '0`` stuck at 0, in the logic of
       ``u_engine.u_fft.g_stage[0].delay_im``

The RTL was not changed.

Answers to the partition's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 108 inverts the BIST write enable at the partition's input flop, so
that every BIST read of a partition macro becomes a write of the expected
background, which the macro model returns at once. A fault-free macro and a
stuck bit give the same fail map either way, but a cell that loses its data
during the retention pause is hidden. The SRAM model therefore got a
retention fault (``+sram_leak=TEXT``: bit 5 of word 17 loses a stored 1 after
1,024 clock edges without a write of its word), and the faulted BIST run
became ``test=mbist +sram_fault=u_part2. +sram_leak=u_part1.``. It expects
``u_part1``'s six fail bits after the run with the pause of 2,064 cycles and
not after the runs with pauses of 64 and 0. No run was added.

The other four were worked through against the partition ports and found to
change no port under any input that the specification allows:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 20
     - Equivalent. The stuck term adds a bank read in cycles where the
       accumulator neither fetches a word nor serves an honoured reduction
       read. A write to that bank still gets the port, because the bank
       address takes the write first, and ``red_data`` and the accumulation
       use read data only in the cycle after a read that they asked for. The
       extra reads change only macro outputs that no output uses, the kind
       of mutant that sign-off sets aside when its analysis finishes.
   * - 24
     - Equivalent. When slot 1's constants are done, ``slot_ready[0]`` is set
       too. That flag decides the slot only for a sample whose stack is not
       the ready stack in slot 1, which is a sample of the stack in slot 0.
       A stack's constants are done at most about 165 cycles after its first
       beat (77 cycles for the tile's products and 44 for each slot), while
       its first column sample leaves more than 1,000 cycles after that
       beat, so the early flag never meets a sample that counts.
   * - 98
     - Equivalent under the specified inputs. ``free_beat`` only refuses a
       beat that finds the stack FIFO full. A sender that keeps the row
       credits writes into a FIFO row only after the row that it held has
       been read in full, so the write position never meets the read row
       one lap ahead, and the full test is false in both designs. The
       partition ports leave open what happens to a beat sent without a
       credit ("may be lost").
   * - 108
     - Caught by ``test=mbist +sram_fault=u_part2. +sram_leak=u_part1.``,
       whose first run with the long pause reports fail map ``03f00000``
       instead of ``03ffc000``.
   * - 109
     - Equivalent. Only ``delay_im[15]`` of the first FFT stage keeps its
       value through a reset. It leaves the stage in the first 16 transform
       cycles after the reset as an output of the frame ahead of the first
       one presented, and that frame is always empty after a reset, so
       neither the transpose buffer nor the weighting takes it. A presented
       frame combines only delay words that it wrote itself, because the
       transform clock runs without a stop from its first sample to its last
       output.

The same draw (default seed) was repeated on the new bench at commit
4e8c977, with the partition's RTL unchanged:

.. code-block:: text

   signoff run signoff/ssb_part.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/h5-part

It ended SIGNOFF PARTIAL with design, bench, coverage and mutants passed
(lock again had nothing to compare). It caught 28 of 30 over all modules and
18 of 20 in control logic, with 108 now caught and 20, 24, 98 and 109
surviving as above. On 3 cores, with other jobs loading the machine, the
mutants took 1,026 s, the bench 356 s and coverage 334 s:

.. code-block:: text

   PASS  coverage     7 of 7 items passed, 334 s
   PASS  bench        14 of 14 items passed, 356 s
           note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1026 s

The changed run takes under a second, as before. The 80 s of bench runs,
against 58 s in the earlier call, come from the load on the machine
(``sustained`` alone took 41 s against 31 s). They stay over the 40 s that
keeps mutants and gate-level runs short.

The top's bench, which shares the changed run, was run at the same commit
with ``signoff run signoff/ssb_top.toml --only lock,design,bench -j 3 --out
build/signoff/h5-top-bench``. It ended SIGNOFF PARTIAL with design and bench
passed (16 of 16 items, runs 88 s in all). The four-state run
(``python3 scripts/fourstate_run.py``), which reads the same SRAM model,
ended FOURSTATE PASS. The top's mutants were not drawn again.
