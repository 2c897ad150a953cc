Timing through the hierarchy on the seventh layout
==================================================

The seventh layout's top after the repair by mode's route
(``runs/repair-route.rst``) was timed three ways on the same database: by the
flow's check, by sign-off (which times the partitions by their Liberty
views), and flat, with the four partitions as netlists and parasitics. The
partition in that build is the one whose views the top was built on. None of
this is a clean build; every figure below names the session that gave it.

The flow's check against sign-off
---------------------------------

Sign-off read hold 2.2 ps (SS) and 2.3 ps (TT) below the flow's check in
every mode. The same set-up in sessions of one corner each, on the same
database and the flow's own extraction, reads what sign-off reads:

.. list-table::
   :header-rows: 1

   * - ``func``, worst slack (ps)
     - Setup SS
     - Setup TT
     - Hold SS
     - Hold TT
     - Hold FF
   * - Flow's check, three corners in one session
     - +17.7
     - +124.3
     - +8.7
     - +10.1
     - +3.7
   * - Flow's set-up, one corner in a session (flow's SPEF)
     - +18.0
     - +122.5
     - +6.5
     - +7.8
     - not run
   * - Flow's set-up, SS alone, sign-off's SPEF
     - not run
     - not run
     - +6.53
     - not run
     - not run
   * - Sign-off
     - +18.0
     - +122.5
     - +6.5
     - +7.8
     - +3.7

The worst hold path at SS is the same in both, ``mem_rvalid`` into
``u_deal/hold_data[0]``, but its input delay counts from another register.
The port budgets of ``constraints/ssb_top.sdc`` count from the register
whose clock arrival is nearest the mean, which sign-off's constraint helper
finds; with three corners loaded it finds another one. Three corners in one
session::

    536.0123 ^ u_reduce/pack[145]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    536.0123 v input external delay
      8.7493   slack (MET)

SS alone, either extraction, and sign-off::

    533.8 ^ u_ingest/u_turn/read_h1$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
      6.5251   slack (MET)

So the extraction is not the cause: the flow's SPEF and sign-off's give the
same 6.5251 ps. Since commit ae6c8c8 the flow's check times each corner in a
session of its own (``flow/check.tcl``, ``check_modes`` in the
``Makefile``), and on this database it reads setup +18.0 / +122.5 ps and hold
+6.5 / +7.8 ps at SS / TT in ``func``, sign-off's figures. The repairs still
load three corners in one session, so they see port budgets up to a few ps
off; the hold margin covers that.

Flat timing
-----------

The project's flat check (``scripts/checks/flat_timing.py``) read hold
-4.84 ps at SS and -1.52 ps at FF on this database, where sign-off read +6.5
and +3.7 ps. Two faults of the check made up the difference, and neither is
in the layout.

The nets that cross a partition's edge had no wire. The top's parasitics
hold such a net up to the partition's pin and the partition's from its port;
``sta`` annotated neither piece, so the driver saw no load but pins and the
far loads no resistance (``report_net`` in the flat session)::

    Net u_part2/red_data[47]
     Wire capacitance: 0.000

1,070 nets cross the edges, over 1,568 partition pins. The check now joins
the two pieces of each at the pin (``scripts/checks/stitch_spef.py``), and
the same net then reads::

     Wire capacitance: 26.418-26.418

The worst path of the old check, ``u_part2/u_acc/red_data[47]`` into
``u_reduce/in_word[175]``, went from -4.84 ps to +68.71 ps.

The port budgets counted from another register. In the flat netlist the
mean clock arrival takes in the partitions' registers, and the input delay
of ``mem_rvalid`` counted from ``u_part0/stack_a[41]`` at 523.94 ps in
place of sign-off's register at 533.8 ps, so hold read -3.33 ps on the path
that sign-off reads at +6.5 ps. The check now reads the constraints that
sign-off wrote for the ``func`` mode at each corner
(``timing/func/TAG/effective.sdc``), which name sign-off's registers.

.. list-table::
   :header-rows: 1

   * - Flat check (``func``)
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - Before (commit a3adcd2)
     - +20.0
     - -4.84
     - -1.52
   * - Joined edge nets, sign-off's constraints (commit ae6c8c8)
     - +17.95
     - +6.53
     - +3.71
   * - Sign-off, hierarchical
     - +18.0
     - +6.5
     - +3.7

With both faults mended flat timing agrees with sign-off within 0.05 ps: on
this layout the worst paths lie inside the top, and no path through a
partition comes near them. The check's three new self-test cases (a
partition's parasitics without the port's net, constraints read in the
wrong units, and the old stray-net case on the joined files) fail as they
should; the self-test passed its 36 cases.

The partition's views and hold
------------------------------

The views are still optimistic for hold on the partition's outputs, by less
than the margin on this layout. ``write_timing_model`` writes one table for
each arc, and the partition's constraints derate late delays by 1.05 and
early ones by 0.95, so an output arc carries the late, derated delay, and the
top then takes 0.95 of it for hold. On ``red_data[47]`` of ``u_part2`` at SS:

.. list-table::
   :header-rows: 1

   * - Hold, ``u_part2/red_data[47]`` into ``u_reduce/in_word[175]``
     - Clock pin to port (ps)
     - Slack (ps)
   * - Partition alone, late path (its own session)
     - 531.52 from ``clk``
     - not a check
   * - Partition alone, early path
     - 454.10 from ``clk``
     - not a check
   * - Top by the view (flow's set-up, SS alone)
     - 488.61
     - +89.77
   * - Flat, joined edge nets
     - 455.02 (``u_part2/clk`` at 209.41 to the port at 664.43)
     - +68.71

The view reads this path 21 ps better than flat timing. A probe that
derated the partition's arcs at the top by 0.95 / 1.05 early and 1.0 late
brought the arc to 465.35 ps and the slack to +66.51 ps, and changed no
worst slack (+6.53 ps at SS, +3.71 ps at FF). It was not adopted: sign-off
would then write a derate on the partition's library cell into its
constraints, which the flat netlist has no cell for, and the flat check
already measures these paths on the partition's own netlist. This stays a
listed weakness of the views: a top whose hold rests on a partition's
output with less than about 5% of the arc's delay to spare passes sign-off
and fails flat timing.

Later the same day the derate went into the top's constraints after all
(commit daca18e), with flat timing leaving it out of sign-off's written
constraints. ``signoff run signoff/ssb_top.toml --only sdc,slack`` on this
database passed ``slack`` (84 of 84, the same worst slack) and failed
``sdc`` on the late derate in every mode::

    FAIL  sdc          40 of 44 items passed, 4891 s
            fail derate/func: ssb_part -late: under 5% (depth-based derates need timing.depth_derates)

so the late derate of 1.0 was taken out again and only the early one
stays (commit 01d354c): setup through a partition's outputs keeps the top's
5% on top of the view's, about 5% of the arc pessimistic. The same run with
only the early derate passed both items::

    PASS  slack        84 of 84 items passed, 1196 s
    PASS  sdc          44 of 44 items passed, 5650 s

Flat timing with the written constraints of that run read the same figures
as above (+17.95 ps setup, +6.53 ps hold at SS), with two derate lines left
out at each corner.

Skew through the hierarchy
--------------------------

``scripts/checks/clock_skew.py``, the spread of ``clk``'s late arrival over
every register and SRAM clock pin of the top and the four partitions:

.. list-table::
   :header-rows: 1

   * - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Before (commit a3adcd2)
     - 95.57
     - 85.06
     - 86.30
   * - Joined edge nets, sign-off's constraints (commit ae6c8c8)
     - 96.69
     - 85.20
     - 86.19

With the joined nets the earliest pin at SS is
``u_ingest/u_turn/bank_word[324]`` (563.09 ps) and the latest
``u_part3/u_engine/phase[2]`` (659.78 ps, 1.12 ps later than with the old
check, from the wire of the partition's clock pin). The limit of 100 ps is
met at every corner; the aim of 85 ps at SS is not. The flow's trim read
91.7 ps on the same layout from the partitions' views, 5 ps less than flat
timing: the window that the trim balances is taken over the top's registers
and each partition's spread from its view, not over the flat pins.

A probe ran the trim again on the same repair stage's database with its
ceiling 15 ps inside the limit in place of 5 ps (``trim_ceiling_margin``),
so that it aims at 85 ps. It swapped 4 register chains and 3 of the 5 cells
of ``u_part3``'s feed (2 with the setting of the build), and its window fell
from 117.1 ps to 88.4 ps on the views, against 91.7 ps with the setting of
the build::

    flow: trim ceiling 646.8 ps
    flow: 7 chains above the ceiling, 4 cells swapped, 3 chains still above
    flow: trim u_part3 feed late end from 678.9 to 645.8 ps, 3 of 5 cells to lower threshold voltage
    flow: window through the hierarchy 561.8 to 650.3 ps, 88.4 ps

The three chains left above end on the BIST collars' ``expect_q`` registers
of banks 3, 5 and 7 (649.6 to 650.3 ps), whose chains have no cell left to
swap. The setting is not changed in the build that was running then, and
no route followed the probe, so flat timing did not measure it.
