# Repair of one mode on the routed database
# The modes are repaired one after the other, each in a session of its own
# with its own constraints, and no clock edit follows. The data nets are
# routed in detail again once every mode is done.
source flow/open.tcl
set ::clock_tree_built 1
set mode $::env(REPAIR_MODE)
set repair_input $::env(REPAIR_INPUT)
set repair_output $::env(REPAIR_OUTPUT)

# Read the database and time it at every corner
# The first mode extracts the routed wires that every mode then reads. The
# data nets' wires are then taken off, to be routed again once every mode is
# done: on a routed block the repairer builds each changed net's tree from
# global routes, which it stopped on (RSZ-0074) or crashed in without a
# global route in the session. Unrouted, the changed nets are estimated from
# placement. The clock nets keep their wires, on which the clock was
# balanced.
read_db $build/$repair_input.odb
if {[info exists ::env(REPAIR_EXTRACT)]} { extract_routed repair_routed }
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
time_routed repair_routed $mode
report_corners ${repair_output}_before
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Repair slew and hold, and legalize the new cells around the others
# Setup is repaired before this stage, by the repair stage and the trim's
# swaps on extracted wires. Here the repairer times every net that a move
# touches from placement, and on the fifth layout its setup repair took the
# worst slack at SS from -14.1 to -41.9 ps by resizing 17 cells, while 136
# hold buffers left it where it was.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $repair_hold_margin
# Only the cells locked here are unlocked after, so that the SRAMs and the
# well taps stay locked.
set moved 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr moved
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
puts "flow: $mode repair added or resized $moved instances"

# Stop a repair that ends worse than it began
report_corners $repair_output
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $build/${repair_output}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build/${repair_output}_hold_paths.rpt
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
if {($setup_after < 0 && $setup_after < $setup_before - 1e-12) || ($hold_after < 0 && $hold_after < $hold_before - 1e-12)} {
    error [format "flow: %s repair ended worse than it began: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $mode \
               [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
}
write_stage $repair_output
