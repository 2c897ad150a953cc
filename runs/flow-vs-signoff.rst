Flow's check against sign-off
=============================

Each level's last flow check (one corner a session, ``check_modes`` in the
Makefile) against sign-off's own figures, on the same routed database. The
tables are written by ``scripts/flow_vs_signoff.py``, which exits with 1 when
a figure is missing or a difference exceeds 2 ps, and whose ``--self-test``
moves the flow's hold at FF by 2.5 ps and sees the comparison fail (it did,
on the partition below). Slack and clock slew are in ps; sign-off
measures clock slew at TT only.

Partition, build with the port repairs
--------------------------------------

The build of the RTL with the port repairs (``runs/port-repairs.rst``),
whose partition has the same final netlist as the release build's below.
``python3 scripts/flow_vs_signoff.py --level ssb_part --check eco`` after
its sign-off (SIGNOFF PASS, 27 items, 12:35 UTC on 27 December) wrote a
table equal in every figure to the one below and ended ``PASS 0
differences over 2.0 ps``.

Partition, clean build of d4aa31e
---------------------------------

The release build (``runs/release-build-2.rst``). ``python3
scripts/flow_vs_signoff.py --level ssb_part --check eco`` in that build,
after its sign-off (SIGNOFF PASS, 27 items), 12 of 12 mode and corner
pairs within 0.04 ps:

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
     - Largest difference
   * - func
     - SS
     - +28.3
     - +28.3
     - +23.4
     - +23.4
     - 
     - 
     - 0.03
   * - func
     - TT
     - +107.6
     - +107.6
     - +15.7
     - +15.7
     - 54.2
     - 54.2
     - 0.04
   * - func
     - FF
     - +153.3
     - +153.3
     - +5.5
     - +5.5
     - 
     - 
     - 0.03
   * - capture
     - SS
     - +28.3
     - +28.3
     - +23.4
     - +23.4
     - 
     - 
     - 0.03
   * - capture
     - TT
     - +107.6
     - +107.6
     - +15.7
     - +15.7
     - 54.2
     - 54.2
     - 0.04
   * - capture
     - FF
     - +153.3
     - +153.3
     - +5.5
     - +5.5
     - 
     - 
     - 0.03
   * - bist
     - SS
     - +28.3
     - +28.3
     - +23.4
     - +23.4
     - 
     - 
     - 0.03
   * - bist
     - TT
     - +107.6
     - +107.6
     - +15.7
     - +15.7
     - 54.2
     - 54.2
     - 0.04
   * - bist
     - FF
     - +153.3
     - +153.3
     - +5.5
     - +5.5
     - 
     - 
     - 0.03
   * - shift
     - SS
     - +3202.7
     - +3202.7
     - +23.4
     - +23.4
     - 
     - 
     - 0.04
   * - shift
     - TT
     - +3279.4
     - +3279.4
     - +15.7
     - +15.7
     - 54.2
     - 54.2
     - 0.03
   * - shift
     - FF
     - +3325.2
     - +3325.2
     - +5.5
     - +5.5
     - 
     - 
     - 0.01

PASS 0 differences over 2.0 ps

Partition, clean build of ae6c8c8
---------------------------------

``python3 scripts/flow_vs_signoff.py --level ssb_part --check eco`` in that
build, after its sign-off (SIGNOFF PASS, 27 items):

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
     - Largest difference
   * - func
     - SS
     - +21.3
     - +21.3
     - +15.7
     - +15.7
     - 
     - 
     - 0.02
   * - func
     - TT
     - +115.2
     - +115.2
     - +9.7
     - +9.7
     - 54.4
     - 54.4
     - 0.05
   * - func
     - FF
     - +159.2
     - +159.2
     - +5.8
     - +5.8
     - 
     - 
     - 0.01
   * - capture
     - SS
     - +21.3
     - +21.3
     - +15.7
     - +15.7
     - 
     - 
     - 0.02
   * - capture
     - TT
     - +115.2
     - +115.2
     - +9.7
     - +9.7
     - 54.4
     - 54.4
     - 0.05
   * - capture
     - FF
     - +159.2
     - +159.2
     - +5.8
     - +5.8
     - 
     - 
     - 0.01
   * - bist
     - SS
     - +21.3
     - +21.3
     - +15.7
     - +15.7
     - 
     - 
     - 0.02
   * - bist
     - TT
     - +115.2
     - +115.2
     - +9.7
     - +9.7
     - 54.4
     - 54.4
     - 0.05
   * - bist
     - FF
     - +159.2
     - +159.2
     - +5.8
     - +5.8
     - 
     - 
     - 0.01
   * - shift
     - SS
     - +3193.2
     - +3193.2
     - +15.7
     - +15.7
     - 
     - 
     - 0.02
   * - shift
     - TT
     - +3287.0
     - +3287.0
     - +9.7
     - +9.7
     - 54.4
     - 54.4
     - 0.03
   * - shift
     - FF
     - +3331.1
     - +3331.1
     - +5.8
     - +5.8
     - 
     - 
     - 0.02

PASS 0 differences over 2.0 ps

The flow's check prints slack to 0.1 ps, so differences up to 0.05 ps are
its rounding.

Top
---

The top's table waits for the clean build's top to reach sign-off; the
seventh layout's comparison for ``func`` is in ``runs/hierarchy-timing.rst``.
