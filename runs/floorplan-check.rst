Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets of the specification that
``signoff`` does not measure. It reads ``build/LEVEL/place.odb`` and
``flow/LEVEL.cfg``, prints one line for each check and exits with 1 on any
failure. You run it on each level from the repository's root:

.. code-block:: sh

   LEVEL=ssb_part openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   LEVEL=ssb_top openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

``PLACE_DB`` names another database. A missing database or settings file
fails the run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Passes when
   * - ``utilization``
     - partition
     - Standard cells and macros take 50 to 58% of the core
   * - ``outline``
     - top
     - The outline is a square with its upper-right quarter cut out, and no
       instance or row lies in the notch
   * - ``channels``
     - top
     - Every gap between a partition and another partition, the outline or the
       band is 0 to 12 um wide
   * - ``halos``
     - both
     - No cell lies within ``row_halo`` (1.08 um) of a macro
   * - ``pin_strips``
     - both
     - A soft blockage covers at least 99% of the ``pin_strip`` (5 um) in front
       of every SRAM's pins
   * - ``orientation``
     - both
     - Every SRAM is in R0, MX, MY or R180 with its pin strip inside the core
       and clear of other macros, and every partition has the orientation of
       the specification's table
   * - ``pins``
     - both
     - Every signal pin lies on the edge that the specification gives for its
       interface, and a partition's south edge is its short edge
   * - ``scan_ports``
     - both
     - ``scan_en``, ``test_mode`` and every ``scan_in`` and ``scan_out`` bit
       exist, and at the top each partition's chain pins reach their ports
       through buffers
   * - ``scan_flops``
     - both
     - Every flop is an SDFH scan flop whose SE is driven from ``scan_en``,
       except the asynchronous flops of the TAP and the reset synchronizers
   * - ``chains``
     - both
     - Once ``scan_in`` reaches a scan flop, every chain runs to its
       ``scan_out`` through buffers and the AND gate that scan insertion adds
       (``scan_out_gate_K``, its other input on ``scan_en``), holds every scan
       flop between them and ends on no synchronizer's first stage
   * - ``self_test``, ``gate_self_test``
     - both
     - The chain check fails once one scan input is cut in memory, and once
       the enable of ``scan_out_gate_0`` is taken off ``scan_en``
   * - ``layers``
     - both
     - ``max_routing_layer`` in the settings and in the database is M6 in the
       partition and M7 at the top, no signal pin lies above it, the
       partition's grid stops at M6, and the top carries VDD and VSS on M8 and
       M9

The utilization band is 54% plus or minus 4 points. The floorplan sizes the
partition's core for 54% from the synthesized area, with every flop at its
scan twin's size. Placement then removes the synthesis buffers and repair adds
its own, which moves the figure by a point or two (52.1% at the floorplan,
52.8% placed). A larger change means that the outline no longer fits the
netlist and must be sized again.

Results on the placed databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``ssb_part``
     - ``ssb_top``
     - Bad partition copy
   * - ``utilization``
     - PASS, 52.8%
     -
     - PASS, 52.8%
   * - ``outline``
     -
     - PASS, no instance or row in the notch
     -
   * - ``channels``
     -
     - FAIL, 1.06 to 28.27 um
     -
   * - ``halos``
     - PASS, 1.100 um
     - PASS, 1.080 um
     - PASS, 1.100 um
   * - ``pin_strips``
     - PASS, 99.9%
     - PASS, 100.0%
     - FAIL, 0.0%
   * - ``orientation``
     - PASS
     - FAIL, 2 partitions
     - FAIL, 1 bank
   * - ``pins``
     - PASS, 392 of 392
     - FAIL, 1633 of 1634
     - FAIL, 391 of 392
   * - ``scan_ports``
     - PASS
     - PASS
     - PASS
   * - ``scan_flops``
     - PASS, 6,067 scan flops
     - PASS, 16,698 scan flops and 52 exempt
     - PASS
   * - ``chains``
     - SKIP
     - SKIP
     - SKIP
   * - ``layers``
     - PASS, M6
     - PASS, M7, power on M8 and M9
     - PASS

The partition passes. The top fails three checks:

.. code-block:: text

   check: reading build/ssb_top/place.odb
   check: 111174 cells, 8 SRAMs, 4 partitions
   PASS outline      L of 414.72 um square, 0 instances or rows in the notch
   FAIL channels     13 channels from 1.06 um (u_part3 east to the outline) to 28.27 um (u_part1 east to the band), limit 12.0 um
   PASS halos        nearest cell 1.080 um from a macro, halo 1.08 um
   PASS pin_strips   100.0% of the 5.0 um strip in front of every SRAM's pins is blocked
   FAIL orientation  8 SRAMs and 4 partitions, 2 wrong: u_part1 R0 for MY, pins south, u_part3 MX for R180, pins north
   FAIL pins         1633 on their edges, 1 off: clk (notch_vertical)
   PASS scan_ports   40 chains, 0 ports missing or unconnected
   PASS scan_flops   16698 scan flops, 52 TAP and reset synchronizer flops, 0 scan enables not from scan_en, 0 flops without scan
   SKIP chains       not stitched yet, no scan_in port reaches a scan flop
   PASS layers       signals to M7 in flow/ssb_top.cfg and M7 in the database, pins up to M5, VDD and VSS on M8 and M9 (M1 M2 M3 M5 M6 M7 M8 M9), limit M7
   check: 3 failed

Each failure is a difference between ``flow/floorplan_ssb_top.tcl`` and the
specification:

- The floorplan places ``u_part1`` in R0 and ``u_part3`` in MX, where the
  specification's table gives MY and R180. Their pins still face south and
  north, as they should.
- ``clk`` is placed with the memory pins on the notch's vertical edge, where
  the specification's table of top pins puts it on the south edge.
- The top was placed against an earlier partition view, 69.98 um wide. The
  quarter (207.36 um) is then set by area, not by the arms, and leaves 28.27
  um between ``u_part1`` and the band. With the present partition, 132.62 um
  wide, the upper-left arm sets the quarter at 306.72 um, and the lower-right
  arm would leave about 103 um between ``u_part2``, ``u_part3`` and the band.

The partition's output:

.. code-block:: text

   check: reading build/ssb_part/place.odb
   check: 52168 cells, 6 SRAMs, 0 partitions
   PASS utilization  52.8% placed, target 54.0% within 4.0 points
   PASS halos        nearest cell 1.100 um from a macro, halo 1.08 um
   PASS pin_strips   99.9% of the 5.0 um strip in front of every SRAM's pins is blocked
   PASS orientation  6 SRAMs and 0 partitions, 0 wrong
   PASS pins         392 on their edges, 0 off
   PASS scan_ports   8 chains, 0 ports missing or unconnected
   PASS scan_flops   6067 scan flops, 0 TAP and reset synchronizer flops, 0 scan enables not from scan_en, 0 flops without scan
   SKIP chains       not stitched yet, no scan_in port reaches a scan flop
   PASS layers       signals to M6 in flow/ssb_part.cfg and M6 in the database, pins up to M5, power up to M6 (M1 M2 M3 M5 M6), limit M6
   check: 0 failed

The upper transpose bank's strip is covered to 99.96%, because
``place_macro`` put the bank 18 nm higher than the floorplan script's soft
blockage reaches.

Seen to fail
------------

A copy of an earlier placement of the partition (54,976 cells, 6,377 scan
flops), in ``build/fpcheck/bad_part.odb``, has two faults, written by odb
commands:

.. code-block:: tcl

   # Turn the upper accumulator bank from MY to R0, so its pins face the west edge
   $bank setPlacementStatus PLACED
   $bank setOrient R0
   $bank setLocation {*}$location
   $bank setPlacementStatus LOCKED

   # Move stk_valid from the south edge to the north edge
   odb::dbBPin_destroy $bpin
   set bpin [odb::dbBPin_create $bterm]
   odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
   $bpin setPlacementStatus PLACED

The check finds both, the turned bank twice:

.. code-block:: text

   check: reading build/fpcheck/bad_part.odb
   FAIL pin_strips   0.0% of the 5.0 um strip in front of every SRAM's pins is blocked
   FAIL orientation  6 SRAMs and 0 partitions, 1 wrong: u_acc/g_bank\[0\].u_collar/g_narrow.u_sram/u_mem R0 pins west
   FAIL pins         391 on their edges, 1 off: stk_valid (north)
   check: 3 failed

A missing database fails too:

.. code-block:: text

   FAIL database     build/fpcheck/missing.odb is missing, so nothing was checked

The chain trace was tried on a copy of that placement with its 6,377 scan
flops stitched into 8 chains by odb (``PASS chains 8 chains hold 6377 of 6377
scan flops``), and again with one flop left out of chain 3 (``FAIL chains 8
chains hold 6376 of 6377 scan flops``).

Not checked
-----------

- The chains of the real databases, which are not stitched yet. The check
  reports them as SKIP and traces them once a ``scan_in`` port reaches a scan
  flop.
- Routed wires. The placed databases hold none, so the layer check reads the
  settings, the pins and the power grid only.
- The order of the pins along an edge and the position of the memory pins
  from the inner corner.

Run on a partition placement with the scan_out gates
-----------------------------------------------------

Scan insertion now gates each ``scan_out`` with ``scan_en``. The chain check
followed buffers only, so on the partition's placement it read ``chain 0
leaves its path after 808 flops`` for all 8 chains (the project's CI, step
floorplan-targets). The check now also follows ``scan_out_gate_K`` from its A
input when its B input comes from the ``scan_en`` port. Run of
``LEVEL=ssb_part`` on the placement of the scan_out gate's commit (55,157
cells):

.. code-block:: text

   PASS chains       8 chains of 807 to 808 flops hold 6463 of 6463 scan flops, clk on 8
   PASS self_test    scan input of u_weight/tag_q\[44\]$_SDFF_PN0_ cut from chain 3, so the chain check reports: chain 3 leaves its path after 99 flops, ...
   PASS gate_self_test enable of scan_out_gate_0 taken off scan_en, so the chain check reports: chain 0 leaves its path after 808 flops
   check: 0 failed

The top's check was not run on a placement with the gates.
