Flow timing against sign-off
============================

Until the fifth layout the flow and sign-off timed the same wires in
different ways, and the flow missed what sign-off found:

- The route stage reported +74.5 ps where the repair stage read -95.7 ps on
  the same wires, because it did not read the constraints again after its
  extraction. The port budgets count from the registers' mean clock arrival,
  and they kept the arrival of the estimated wires.
- Two scripts on one database differed by 6 ps of hold with the order in
  which they read the parasitics and the constraints.
- The flow timed one merged mode, ``flow``, with the test inputs free. The
  hold miss of 13.2 ps at SS in ``shift`` from ``scan_in[1]`` into
  ``u_ingest/u_turn/octet_word[1215]`` never showed in it.
- The flow loaded SS and FF only, so it never saw the clock slew of 61.9 ps
  at TT that sign-off judges against 60 ps.

Every routed stage now reads a database the way sign-off does
(``read_routed`` in ``flow/open.tcl``): all three corners, the extracted
parasitics for each corner, and only then one mode's constraints, with
propagated clocks, on-chip variation analysis, and recovery, removal and
clock-gating checks. The extraction gives each cut layer the platform's via
resistance, which the extraction rules lack. The sequential cells come from a
run-time copy of the kit's Liberty (``flow/kit.tcl``) in which the clock
gate's falling arc carries no condition. With its test enable held at 1 by
case analysis, that condition switched off the gate's rising edge in the
timer, so in ``shift`` and ``capture`` the registers behind every clock gate
went untimed. ``flow/check.tcl`` reports one mode at the three corners, and
the make rules run it for the four modes after the last repair of each level.

Fifth layout, final database
----------------------------

The table compares ``flow/check.tcl`` of commit 8ed4400, run in a scratch
folder on the fifth layout's final database (``build/ssb_top/final.odb`` of
the clean build at 101a042, extracted by the flow), with that build's
sign-off run of the top (``build/signoff/ssb_top``).
Setup and hold are the worst over register and output endpoints, in ps.
Clock slew is the largest at a register, SRAM or partition clock pin, which
sign-off judges at TT only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
     - Clock slew, flow
     - Clock slew, sign-off
   * - func
     - SS
     - -14.1
     - -14.89
     - +2.4
     - +2.36
     - 79.1
     - not judged
   * - func
     - TT
     - +85.3
     - +85.05
     - +4.5
     - +4.47
     - 61.9
     - 61.94
   * - func
     - FF
     - +136.0
     - +136.94
     - -8.5
     - -8.50
     - 59.7
     - not judged
   * - capture
     - SS
     - -14.1
     - -14.89
     - +2.4
     - +2.36
     - 79.1
     - not judged
   * - capture
     - TT
     - +85.3
     - +85.05
     - +4.5
     - +4.47
     - 61.9
     - 61.94
   * - capture
     - FF
     - +136.0
     - +136.94
     - -8.5
     - -8.50
     - 59.7
     - not judged
   * - bist
     - SS
     - -14.1
     - -14.89
     - +2.4
     - +2.36
     - 79.1
     - not judged
   * - bist
     - TT
     - +85.3
     - +85.05
     - +4.5
     - +4.47
     - 61.9
     - 61.94
   * - bist
     - FF
     - +136.0
     - +136.94
     - -8.5
     - -8.50
     - 59.7
     - not judged
   * - shift
     - SS
     - +112.7
     - +112.67
     - -14.5
     - -13.16
     - 79.1
     - not judged
   * - shift
     - TT
     - +290.7
     - +290.66
     - -8.0
     - -7.94
     - 61.9
     - 61.94
   * - shift
     - FF
     - +383.7
     - +383.69
     - -8.5
     - -8.50
     - 59.7
     - not judged

Every figure agrees within 2 ps. The largest differences are setup at SS
(0.8 ps) and FF (0.9 ps) and shift hold at SS (1.3 ps). They were not traced
path by path. Both sides read the same database, but the parasitics come
from two extractions, the flow's and sign-off's own.

Before the Liberty copy, the same check read shift hold at +2.4 ps at SS and
-2.2 ps at FF, and capture setup at -12.4 ps, because the registers behind
the clock gates were untimed in those modes.
