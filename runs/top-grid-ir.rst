Grid-only drop of the top from its bumps
========================================

The top's supply was checked at the floorplan stage, before any placement,
to learn whether the 1.8% share of the static drop can hold with M8 and M9
given wholly to power. ``make top-ir`` reads ``build/ssb_top/pdn.odb`` and
runs ``flow/ir_grid.tcl``.

Set-up
------

The bumps stand on a 50 um grid over the L only, VDD and VSS alternating in a
checkerboard, and ``flow/bumps.tcl`` writes them from the outline. Each bump
feeds its net at points 2 um apart along every M9 strap of that net under its
16 um pad. M8 and M9 carry 1.6 um straps at an 8 um pitch, and are given the
extraction rules' resistance (8.4e-3 and 8.9e-3) because the platform leaves
them without one. The cells have no placement yet, so they are spread evenly
over the rows. The virus power is estimated at 300 mW: each corner-turn bank
counts at 5 mW, and the rest is shared by area among the cells and the four
partitions, whose current enters at their M6 supply pins. The supply is the
typical corner's 0.70 V.

Results
-------

::

   bumps: 75 pads, 1200 source points
   ir: 300.0 mW in all, 8 banks at 5.0 mW, partitions 242.1 mW
   Net VDD  Worstcase IR drop: 8.07e-03 V  Percentage drop : 1.15 %
   Net VSS  Worstcase IR drop: 8.17e-03 V  Percentage drop : 1.17 %

.. list-table::
   :header-rows: 1

   * - Run
     - Quarter (um)
     - Bumps
     - VDD drop
     - VSS drop
   * - Trial netlist, stand-in partition of 70 um
     - 207.36
     - 48
     - 1.40%
     - 1.16%
   * - ``ssb_part`` at FFT_WIDTH 14, 127.9 x 172.8 um
     - 298.08
     - 96
     - 1.51%
     - 1.62%
   * - ``ssb_part`` at FFT_WIDTH 14, 105.4 x 216.0 um
     - 250.56
     - 75
     - 1.15%
     - 1.17%

The worst points are the partitions' supply pins (``u_part3`` at 8.1 mV on
VDD, ``u_part0`` at 8.2 mV on VSS), because the estimate puts four fifths of
the power in the partitions. The top's own cells drop at most 5.5 mV and the
corner-turn banks at the inner corner 3.9 mV, so the two-sided feed of the
inner corner is not the limit at this stage. The wide partition of the second
run stretched the L to a quarter of 298 um and left the lower-right arm's
partitions 94 um from their band. The last run shapes the partition so that
both arms need the same quarter, which also shortens the bump-to-partition
paths. Both nets are within the 1.8% share at 300 mW, and drop is linear in
current, so they stay within it up to about 460 mW.

Not checked
-----------

The current is spread by area and not by activity, and the partitions'
internal drop (0.6% share) is not in this run. signoff's own drop check
reads ``build/ssb_top/bump_sources.toml`` only once its points are pasted
under ``[power]`` in ``signoff/ssb_top.toml``; that has not been run.
