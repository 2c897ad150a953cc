Mutants of the top's bench
==========================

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
