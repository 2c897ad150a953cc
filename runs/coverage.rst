Coverage of the bench
=====================

``signoff run signoff/ssb_top.toml --only coverage -j 4`` and the same for
``signoff/ssb_part.toml`` measure line and branch coverage over all eleven
bench runs. The first run of each passed its 90% bars but left points
unreached:

.. code-block:: text

   lines    99.131 % (at least 90), 1940 of 1957 covered; not rtl/corner_turn.sv:267, ...
   branches 97.131 % (at least 90), 711 of 732 covered; not rtl/spectrum_acc.sv:125 (cond_then), ...

At the top these were twelve arcs of the TAP controller through Pause-IR,
Pause-DR, Exit2 and Capture to Exit1, the test-mode arm of ``reset_sync``, and
the corner turn's abandon of a group that its reader had already taken. The
bench now reaches them. The ``tap`` run shifts IR and MBIST_CTRL through the
pause states, updates the instruction straight from Capture-IR and applies
core and ingest resets with ``test_mode`` high. The ``reset_ingest`` run adds
an ingest reset in frame 15 of a 12x8 tile. The same run showed that the
corner turn writes the pieces of pixels whose frame 15 beat had already
arrived (8 here), which the interface allows, so the check accepts either the
old row or the whole piece for each pixel.

The remaining points cannot be reached by any input, and both configurations
exclude them with their reasons:

.. list-table::
   :header-rows: 1

   * - Module
     - Points
     - Reason
   * - ``spectrum_acc``
     - Forwarding of a word written one to three samples earlier
     - A column pass writes each word once, and the next column pass comes a
       whole row pass later
   * - ``stack_engine``
     - A stack that ends in its first row
     - ``deal`` raises ``stk_last`` only on beat 127
   * - ``mbist_ctrl``
     - ``default`` of the state machine
     - Two of the eight state codes are never loaded
   * - ``fft32``
     - Stage 4 arm of ``rotate_depth``
     - A constant function, asked for stage 4 only during elaboration

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``ssb_top``
     - 99.13% (1940 of 1957)
     - 97.13% (711 of 732)
     - 100% (1953 of 1953)
     - 100% (720 of 720)
   * - ``ssb_part``
     - 100% (968 of 968)
     - 98.31% (291 of 296)
     - 100% (966 of 966)
     - 100% (285 of 285)

The bench runs took 69 to 71 s together afterwards, against 66 to 68 s
before. The closed 12x8 tile took ``reset_ingest`` from 0.9 s to 2.0 s of CPU
time, and ``tap`` stayed at 0.2 s. The mutant draw gave the
same result as before, 28 of 30 and 18 of 20, with the four survivors of
``runs/mutants.rst``. In CI, coverage runs in the same sign-off calls as the
bench. At 4 threads it added 130 s to the top's call (863 s to 993 s) and
96 s to the partition's (113 s to 209 s).
