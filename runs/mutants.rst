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
of 30 and 18 of 20. The four survivors above are listed as weaknesses of the
bench: 17 and 24 need a fault model that the SRAM and cell models do not have,
and 104 and 106 were not shown to change any output.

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

The RTL was not changed. Each survivor stands as a weakness of the bench
until a run is written that catches it. The bench's runs take 58 s together,
over the 40 s that keeps mutants and gate-level runs short.
