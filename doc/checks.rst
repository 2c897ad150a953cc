Project checks
==============

The sign-off command judges each level on its own. The targets that it does
not measure, such as timing across the hierarchy or the share of SLVT cells,
are checked by the project's own scripts in ``scripts/checks``. Each script
reads the files that you name, prints its progress and every figure it
measures, and ends with ``check NAME: PASS`` or ``check NAME: FAIL (reason)``,
exiting with status 1 on a failure. A missing file, a missing figure or
report section, or a line that does not parse is a failure, never a pass.

The limits are kept in ``scripts/checks/limits.toml``, one table for the
design and one for each level. The IR limits are read from the locked
``signoff/ssb_top.limits.toml`` and ``signoff/ssb_part.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Check
     - Reads
     - Passes when
   * - ``flat_timing``
     - Both levels' final netlists and parasitics
     - Setup slack at the slow corner and hold slack at the slow and fast
       corners are at least 0
   * - ``clock_skew``
     - The same
     - The arrival of ``clk`` at every register and SRAM clock pin spreads
       over at most 100 ps at the slow, typical and fast corners
   * - ``utilization``
     - The routed partition
     - Cells and macros take 54% of the core, within 3 points
   * - ``channels``
     - The routed top
     - Every channel around a partition is at most 12 um wide
   * - ``slvt_share``
     - Both routed levels
     - At most 28% of the design's cells are SLVT
   * - ``power_compare``
     - The power reports of a virus run and a sustained run
     - The virus run's standard-cell power is above the sustained run's
   * - ``ir_map``
     - The voltage tables of each workload's IR run
     - Every table parses and no pin drops more than the level's limit
   * - ``ir_budget``
     - The voltage tables and final DEFs of both levels, for each workload
     - Every table parses, and the worst drops of the two levels added and
       taken at 1.25 times the power are at most 3% on each rail
   * - ``reset_data``
     - The RTL that ``design.json`` lists
     - No output of a reset synchronizer and no asynchronous reset reaches
       a flop, macro or clock gate through logic unless it resets that
       flop, and each flop that a synchronizer resets is on the
       synchronizer's clock

Running the checks
------------------

Run the checks from the repository root once ``signoff`` has run both
levels, which leaves its files in ``build/signoff/ssb_part`` and
``build/signoff/ssb_top``::

   python3 scripts/checks/flat_timing.py \
       --top-netlist build/signoff/ssb_top/layout/final.v \
       --part-netlist build/signoff/ssb_part/layout/final.v \
       --top-spef 'build/signoff/ssb_top/parasitics/{tag}.spef' \
       --part-spef 'build/signoff/ssb_part/parasitics/{tag}.spef' \
       --sdc 'build/signoff/ssb_top/timing/func/{tag}/effective.sdc' \
       --sdc-units '-time ns -capacitance fF'
   python3 scripts/checks/clock_skew.py (the same arguments)
   python3 scripts/checks/utilization.py build/ssb_part/final.odb
   python3 scripts/checks/channels.py build/ssb_top/final.odb
   python3 scripts/checks/slvt_share.py --top build/ssb_top/final.odb --part build/ssb_part/final.odb
   python3 scripts/checks/power_compare.py --virus build/signoff/ssb_part --sustained build/signoff/ssb_part_sustained
   python3 scripts/checks/power_compare.py --virus build/signoff/ssb_top --sustained build/signoff/ssb_top_sustained
   python3 scripts/checks/ir_map.py --level ssb_part \
       --run virus=build/signoff/ssb_part --run sustained=build/signoff/ssb_part_sustained
   python3 scripts/checks/ir_map.py --level ssb_top \
       --run virus=build/signoff/ssb_top --run sustained=build/signoff/ssb_top_sustained
   python3 scripts/checks/ir_budget.py \
       --part virus=build/signoff/ssb_part --part sustained=build/signoff/ssb_part_sustained \
       --top virus=build/signoff/ssb_top --top sustained=build/signoff/ssb_top_sustained

In the SPEF paths, ``{tag}`` stands for the corner's name in the run folder
(``SS``, ``FF`` or ``TT``). The timing checks take about two minutes a corner
and run ``sta`` with 4 threads (``--threads``). With ``--no-parasitics``
they time the netlists without parasitics and say so in their verdict, which
is then no sign-off result. The scripts that read a database run themselves
again in OpenROAD's Python. The maps are written to ``build/checks/ir``.

The reset check needs no sign-off run and takes about 10 seconds. CI runs
it, and its self-test, on every landing::

   python3 scripts/checks/reset_data.py
   python3 scripts/checks/reset_data.py --self-test

``make checks`` (``scripts/checks/run_all.sh``) runs all of the others, the scan
flush of each level, and ``scripts/final_netlist_record.py`` on each level's
run folder. That script prints the ``tap``, ``mbist`` and both faulted
``mbist`` runs of the final netlist from sign-off's ``gatesim/final`` logs,
with the copies that ran as netlist (the partition instances, or ``dut``
itself at the top), the bench's notes and the verdict of every start, and
fails on a missing or failing log or on a start that names no copy.

A run folder holds ``report.json`` with its ``power`` figures,
``power/instances.tsv`` and ``ir/NET.voltage.csv``. Each level is compared on
its own, and at the top the partitions count as macros, so their power is
left out there. The configuration of each level runs its power and IR checks
on the ``virus`` workload, which the locked limits fix, so the sustained
workload has a run of its own into the ``_sustained`` folders above, from
``signoff/ssb_part_sustained.toml`` and ``signoff/ssb_top_sustained.toml``
with ``--only power,ir``. The run folder's ``layout/final.def`` gives
``ir_budget`` the placement of the banks.

How the figures are measured
----------------------------

Flat timing and skew
~~~~~~~~~~~~~~~~~~~~

Each corner is timed in its own ``sta`` session, because the results of
several corners loaded together mix. The session reads the kit's Liberty for
the RVT, LVT and SLVT cells at that corner and the SRAM views of
``build/kit``, links the top over the partition's netlist so that
``u_part0`` to ``u_part3`` are four copies of it, and reads the top's
parasitics and the partition's once for each copy (``read_spef -path``).
A net that crosses a partition's edge is two pieces in those files, the
top's up to the partition's pin and the partition's from its port, and
``sta`` annotates neither piece, so its driver sees no wire and the loads
across the edge no resistance. ``scripts/checks/stitch_spef.py`` therefore
joins the two pieces of every such net at the pin into one network, with
the partition's names under the copy's instance and coupling capacitance
kept as capacitance to ground, and the session reads those networks last.
A top net that reaches a partition pin whose port has no net in the
partition's parasitics fails the check, since the two files then don't
belong together. It then reads the constraints that sign-off wrote for the
``func`` mode at that corner (``timing/func/TAG/effective.sdc``, times in
ns and capacitances in fF), since the budgets of ``constraints/ssb_top.sdc``
count from the registers' mean clock arrival, which in the flat netlist
takes in the partitions' registers and falls on another register than in
sign-off: on the seventh layout the reference of ``mem_rvalid`` moved 9.9 ps
earlier and flat hold read -3.33 ps where sign-off read +6.5 ps. A clock
period outside 10 ps to 100 ns means the units were wrong and stops the
check. The top's constraints derate the partition's views for hold (see the sign-off
paragraph of the specification's test section), and sign-off's copy names the views'
library cell, which the flat netlist replaces with the partition's own
cells, so the check leaves those ``set_timing_derate`` lines out and counts
them (``partition_derates_left_out_CORNER``); any other constraint that
matches nothing still fails it. Without ``--sdc`` the session reads ``constraints/ssb_top.sdc`` in
the ``func`` mode with the clock tree taken as built. Every clock is
propagated. The constraints must
apply to the flat netlist: a constraint that matches nothing, a net or pin of
the parasitics that the netlist lacks, or a register clock pin that no clock
reaches fails the check. The number of drivers without parasitics is
printed for information.

The skew is the spread of the late arrival of the rising edge of ``clk``
over every register clock pin of the top and the four partitions, the 32
SRAM clock pins among them. The script reports the earliest and the latest
pin, and fails if an SRAM clock pin gets no ``clk``.

Utilization
~~~~~~~~~~~

The partition's core was sized for its standard cells and six macros at 54%.
The project reads the target as met when the standard cells, without fill,
decaps and taps, and the macros take between 51% and 57% of the core area.
The figures with taps, and with taps and decaps, are printed as well. The
sign-off command's ``utilisation_pct`` counts taps too.

Channels
~~~~~~~~

A channel is measured from each side of each partition to the nearest object
that faces it where the two overlap along the side: another partition, an
SRAM bank or an edge of the L outline. A side whose gap opens into the
lower-left quadrant faces the top's logic and has no channel, as do
``u_part0`` and ``u_part1`` on the south and ``u_part2`` on the west. A gap to
a notch edge ends at the 30 um band, so the channel is the gap less 30 um. A
channel of zero is an abutment, and a partition that reaches into the band or
another partition fails. The gaps between the corner-turn banks are listed
for information.

SLVT share
~~~~~~~~~~

Every cell except fill, taps and decaps is counted by the suffix of its
master (``_R``, ``_L`` or ``_SL``). The design's share is the top's cells
plus four copies of the partition's. The share of each level is printed, and
the check judges the whole design, or the one level that you give.

Power and IR maps
~~~~~~~~~~~~~~~~~

The standard-cell power of a run is its ``power_mw`` less
``macro_power_mw`` and ``pad_power_mw``. It must agree within 1% with the sum
of ``total_w`` over the ASAP7 cells of ``power/instances.tsv``, so that the
report and the table are known to describe the same run. Both runs must be of
the same design.

Each map bins the pins of one net into squares of 1/160 of the longer side
of the block and colours each square by its worst drop, from blue at zero
through green and yellow to red at the level's limit. A square above the
limit is magenta, one without a pin is grey, and the worst pin's square is
black. The supply is the ``nom_voltage`` of the kit's typical Liberty,
0.7 V, so the limits are 12.6 mV at the top and 4.2 mV in a partition.

Hot spots and the total
~~~~~~~~~~~~~~~~~~~~~~~

The static drops of the two levels add, because a partition's cells are fed
through the top's grid, whose drop at the partition's supply pins comes on
top of the partition's own. ``ir_budget`` adds the
worst drop of the top and of the partition on each rail and workload,
multiplies the sum by 1.25 and compares it with the specification's 3% of the
supply. It prints one line for each rail and workload, as on the self-test's
hand-made runs::

   ir budget VDD virus: top 10.988 mV + partition 2.990 mV = 13.978 mV, x 1.25 = 17.472 mV = 2.496% of 0.7 V, within 3.0%

Each level's worst drop is taken over the whole level, so the sum is an
upper bound of the drop of any partition cell.

The check also gives the worst drop in the region of each level that the
specification names as its risk. A region is the bounding box of the supply
pins of the cells below and of the outlines of the macros below, widened by
a margin, and every pin of the voltage table inside that box counts. The
voltage table gives one point for each macro, so the macros' outlines are
taken from the run folder's ``layout/final.def`` and the macro's LEF size in
``build/kit``:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Level
     - Instances
     - Margin
   * - Partition (``multipliers``)
     - Every cell of ``u_engine/u_fft`` and ``u_weight``, and the six macros
       of ``u_engine/u_transpose`` and ``u_acc``
     - 4.32 um, one M6 strap pitch
   * - Top (``corner``)
     - The eight corner-turn macros of ``u_ingest/u_turn``
     - 10.8 um, one M7 strap pitch

The instance lists, macro counts and margins are in
``scripts/checks/limits.toml``. The accumulator macros stand along the
partition's west edge and the transpose macros along its east edge, so the
partition's region spans almost its whole core. A layout in which fewer or
more macros of a region are found than listed fails the check.

Resets used as data
~~~~~~~~~~~~~~~~~~~

The sign-off command does not judge reset-domain crossings. Every
``reset_sync`` asserts its output asynchronously, so the output can fall at
any point of a clock cycle. A flop that the output resets is cleared at the
next edge, whatever it loaded at the edge during which the output fell. A
flop that takes the output as data or as an enable, but is not reset by it,
can load the old or the new decision at that edge, and two such flops can
load different ones in the same cycle. Give such a consumer a copy that changes only on its clock's edges,
for example one more flop without an asynchronous clear.

The check reads the RTL as synthesis does (Yosys with the slang front end),
keeps each ``reset_sync`` instance whole and flattens the rest. It takes as a
reset the output of each ``reset_sync`` and each signal that drives an
asynchronous reset of a flop elsewhere, followed back through inverters
(this finds the TAP's ``jtag_trst_n``). From each reset it follows every path through logic
to the pins of flops, memories, macros and clock gates. A flop counts as
reset by the signal when its next state is a constant with the signal
asserted and every other signal unknown. This is decided by evaluating the
flop's reset, enable and data logic in three values (0, 1 and unknown). A
macro or clock gate is never reset by it. The check prints, for each reset,
how many flops it reaches and how many of them it resets, and names each
offending flop with the input that the reset reaches and the path to it.
It also fails a flop that a synchronizer's output resets on another clock
than the synchronizer's, since the release then crosses clocks. RTL that
Yosys cannot read, or a design without a ``reset_sync`` instance, fails the
check.

Self-test
---------

``scripts/checks/self_test.sh`` runs every check on the hand-made inputs in
``tests/cases/checks`` and expects a failure on each bad input and a pass on
each good one (40 cases, about three minutes). It needs ``make kit`` first.
``reset_data.py --self-test`` runs the reset check alone on the same two
small designs, ``reset_data_bad.sv``, in which three flops take a reset as
data or are reset from another clock's synchronizer, and
``reset_data_good.sv``, which passes.

The results on the routed levels are in the run records under ``runs/``.
