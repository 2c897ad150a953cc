# Repair on the routed database
source flow/open.tcl
source flow/balance.tcl
set ::clock_tree_built 1
set eco_input route
set eco_output eco
read_routed $eco_input ${eco_output}_before flow 1
set block [ord::get_db_block]
report_stage ${eco_output}_before
report_worst_slack -min -digits 1 > $build/${eco_output}_before_hold.rpt

# Time new and changed nets from placement, the others from their routes
# Without any estimate the repairer times the nets it changes by wire load,
# with no wire at all, and the routed result came out 21 ps worse than its
# last estimate. The estimate is made after the clock edits, which change
# nets outside the repairer and leave its record of them stale (EST-0104).
proc estimate_changes {name} {
    time_routed $name flow
}

# Take every signal wire off
# On a routed block the repairer builds each changed net's tree from global
# routes, and the mode repairs stopped on that (RSZ-0074) or crashed without
# a global route in the session. An incremental global route after a
# placement estimate stopped the partition's repair (EST-0104). Unrouted, the
# changed nets are estimated from placement, and the others keep their
# extracted wires. flow/reroute.tcl then carries the edits over to the
# routed database, so that only the changed nets are routed again.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Note every instance's place before the repair
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

proc changed {inst} {
    set name [$inst getName]
    if {![dict exists $::before $name]} { return 1 }
    expr {[dict get $::before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# Buffer the ports, balance the clock pins, repair slew, hold and setup, and
# legalize the new cells around the old ones
buffer_logic_ports $port_buffer
# One pass, since a net that the padding changes loses its extracted wires,
# and a second pass would chase that error. The register tree's leaves are
# not padded again here: on routed wires a second leaf pass opened 849 hold
# misses at the top.
if {[info exists eco_skew_window]} { set balance_skip_partitions 1 }
balance_clock_pins 1

# Hold the late arrivals of the top and its partitions inside the window
# The ceiling is the lowest latest arrival that taking out delay buffers
# reaches; sinks above it lose buffers, and sinks below the window's floor
# gain them.
if {[info exists eco_skew_window]} {
    set sinks [top_clock_sinks]
    set window_high [window_ceiling $sinks $balance_step_guess]
    lower_late_sinks $sinks $window_high $balance_step_guess
    raise_early_sinks [top_clock_sinks] [expr {$window_high - $eco_skew_window}] $window_high $balance_step_guess
    lassign [sink_window [top_clock_sinks]] low high
    puts [format "flow: window of the top's sinks %.1f to %.1f ps, ceiling %.1f ps" $low $high $window_high]
    centre_partitions [expr {($low + $high) / 2.0}] $balance_step_guess $partition_pad_sizes
}

# Take delay buffers out in front of registers on port paths that arrive
# beyond the port-skew ceiling, counted midway between early and late from
# the registers' mean, as sign-off counts it
if {[info exists eco_port_skew_limit]} {
    set port_registers [port_registers $eco_port_skew_ports]
    set port_ceiling [expr {[mean_clock_arrival clk slow] + $eco_port_skew_limit}]
    lower_late_sinks [port_sinks $port_registers] $port_ceiling $balance_step_guess "port skew"
}
estimate_changes ${eco_output}_before

# Upsize the drivers of clock nets whose pins see too much slew at TT
# The specification holds clock slew to 60 ps at TT, and in the fifth layout
# a leaf of u_ingest/u_turn/count_clk whose registers lie far apart reached
# 61.9 ps there. A driver takes the next size of the tree's buffers, or of
# its clock gate, until its net is under the limit less a margin.
if {[info exists eco_clock_slew_limit]} {
    set upsized 0
    foreach round {1 2 3} {
        set changed_drivers 0
        dict for {net entry} [clock_net_slews typical] {
            lassign $entry slew pin
            if {$slew <= $eco_clock_slew_limit} continue
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set master [[$driver getMaster] getName]
            if {![regexp {^(BUF|ICG)x(\d+)\w*_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
                puts [format "flow: clock net %s at %.1f ps at TT (%s), driven by %s" [$net getName] $slew $pin $master]
                continue
            }
            set sizes [expr {$kind eq "ICG" ? {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC} : {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}}]
            set next ""
            foreach size $sizes {
                regexp {x(\d+)} $size -> size_drive
                if {$size_drive > $drive} { set next ${size}_ASAP7_75t_$vt; break }
            }
            if {$next eq "" || [[ord::get_db] findMaster $next] eq "NULL"} {
                puts [format "flow: clock net %s at %.1f ps at TT (%s), %s has no larger size" [$net getName] $slew $pin $master]
                continue
            }
            $driver swapMaster [[ord::get_db] findMaster $next]
            puts [format "flow: clock net %s at %.1f ps at TT (%s), %s to %s" [$net getName] $slew $pin $master $next]
            incr changed_drivers
        }
        incr upsized $changed_drivers
        if {!$changed_drivers} break
        estimate_changes ${eco_output}_before
    }
    puts "flow: $upsized clock drivers upsized for slew"
}

# Delay the capture leaves of what misses setup
# This comes before the repairer, since the estimate after these clock edits
# reads the routed wires again, over the nets that the repairer has changed
# too. In a dry run of the fourth layout's close stage in the earlier order,
# the worst slack read -23.1 ps after the repair and -54.3 ps after that
# estimate.
if {[info exists eco_setup_leaf_margin]} {
    set ceiling [expr {[info exists window_high] ? $window_high : 1e30}]
    set port_args [expr {[info exists port_ceiling] ? [list $port_ceiling $port_registers] : {}}]
    if {[pad_setup_leaves $eco_setup_leaf_margin $balance_step_guess $ceiling {*}$port_args]} {
        estimate_changes ${eco_output}_before
    }
}
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
# Only the cells locked here are unlocked after, so that the SRAMs and the
# well taps stay locked.
set locked {}
foreach inst [$block getInsts] {
    if {![changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Write the repaired database, whose edits flow/reroute.tcl routes
set touched 0
foreach inst [$block getInsts] {
    if {[changed $inst]} { incr touched }
}
puts "flow: $touched instances new, resized or moved"
write_stage ${eco_output}_repaired
