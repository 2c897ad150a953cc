Flow's check against sign-off
=============================

Each level's last flow check (one corner a session, ``check_modes`` in the
Makefile) against sign-off's own figures, on the same routed database. The
tables are written by ``scripts/flow_vs_signoff.py``, which exits with 1 when
a figure is missing or a difference exceeds 2 ps, and whose ``--self-test``
moves the flow's hold at FF by 2.5 ps and sees the comparison fail (it did,
on the partition below). Slack and clock slew are in ps; sign-off
measures clock slew at TT only.

Top, second build with the port repairs
---------------------------------------

``python3 scripts/flow_vs_signoff.py --level ssb_top --check hold`` after
the top's sign-off from commit 57bce76 (SIGNOFF PASS, 29 items), on the
hold trim's database. Setup and hold agree within 0.05 ps in all 12 mode
and corner pairs. The clock slew at TT does not: the flow's check reads
50.6 ps at an SRAM's clock pin
(``u_ingest/u_turn/g_bank[1].u_collar/g_wide.u_sram/u_mem/clk``), while
sign-off's ``clocks`` item reads 46.861 ps at
``u_tile/pend_stacks[1]$_SDFF_PN0_/CLK`` over 10,260 pins, the clock pins
of the top's 10,260 flops (counted in its final netlist), so the 8 SRAMs'
clock pins and the 18 clock gates' are left out. The two figures measure different pin sets, the
flow's the larger, so the comparison fails on each mode's TT row:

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
     - +9.7
     - +9.7
     - +3.6
     - +3.6
     - 
     - 
     - 0.05
   * - func
     - TT
     - +125.8
     - +125.8
     - +5.6
     - +5.6
     - 50.6
     - 46.9
     - 3.74
   * - func
     - FF
     - +175.9
     - +175.9
     - +3.2
     - +3.2
     - 
     - 
     - 0.05
   * - capture
     - SS
     - +9.7
     - +9.7
     - +3.6
     - +3.6
     - 
     - 
     - 0.05
   * - capture
     - TT
     - +125.8
     - +125.8
     - +5.6
     - +5.6
     - 50.6
     - 46.9
     - 3.74
   * - capture
     - FF
     - +175.9
     - +175.9
     - +3.2
     - +3.2
     - 
     - 
     - 0.05
   * - bist
     - SS
     - +9.7
     - +9.7
     - +3.6
     - +3.6
     - 
     - 
     - 0.05
   * - bist
     - TT
     - +125.8
     - +125.8
     - +5.6
     - +5.6
     - 50.6
     - 46.9
     - 3.74
   * - bist
     - FF
     - +175.9
     - +175.9
     - +3.2
     - +3.2
     - 
     - 
     - 0.05
   * - shift
     - SS
     - +186.5
     - +186.5
     - +3.6
     - +3.6
     - 
     - 
     - 0.05
   * - shift
     - TT
     - +374.2
     - +374.2
     - +5.6
     - +5.6
     - 50.6
     - 46.9
     - 3.74
   * - shift
     - FF
     - +466.5
     - +466.5
     - +3.2
     - +3.2
     - 
     - 
     - 0.04

.. code-block:: text

   FAIL 4 differences over 2.0 ps

The check stands as it is and this comparison is a listed miss (``signoff/pending``): matching
the flow's pin set to sign-off's would change ``flow/check.tcl``, an input
of the top's repair and hold stages.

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
