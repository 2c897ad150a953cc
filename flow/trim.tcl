# Trim of the clock window and of setup on the routed database
# The repair stage pads early leaves up into the window on estimated wires,
# and its detailed route then moves each padded leaf later: in the fifth
# layout the leaves of u_ingest/u_turn/prep_clk, with three pads each, came
# out up to 18 ps later than estimated, and the window reached 106.8 ps at
# SS. Here the window is measured on the repair's own extracted wires, and
# the chains above its ceiling are sped up, only as far as the hold slack of
# what their registers launch and the setup slack of what they capture
# allow. Then the paths that still miss setup are sped up. Both change only
# threshold voltages: no cell is added or moved, so no wire changes.
source flow/open.tcl
source flow/balance.tcl
set ::clock_tree_built 1

# Time the routed wires from the repair stage's extraction, which holds here
# too, since no wire changes
set trim_input $::env(TRIM_INPUT)
set trim_output $::env(TRIM_OUTPUT)
read_routed $trim_input $trim_input flow
report_stage ${trim_output}_before

# Earliest and latest late arrival at a partition's registers, from its
# clock pin and the spread its view records
proc partition_window {inst} {
    set master [[$inst getMaster] getName]
    uplevel #0 [list source build/$master/views/${master}_clock_slow.tcl]
    lassign $::partition_clock_spread(slow) early late
    set pin [late_arrival [get_pins [$inst getName]/clk]]
    return [list [expr {$pin + $early}] [expr {$pin + $late}]]
}

# Late arrival window over the top's sinks and the partitions' own
proc hierarchy_window {sinks} {
    lassign [sink_window $sinks] low high
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::blackboxes} continue
        lassign [partition_window $inst] early late
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
        puts [format "flow: partition %s from %.1f to %.1f ps" [$inst getName] $early $late]
    }
    puts [format "flow: window through the hierarchy %.1f to %.1f ps, %.1f ps" $low $high [expr {$high - $low}]]
    return [list $low $high]
}

# Worst slack of a pin set, or a large number where nothing is timed
proc worst_pin_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Hold slack of what a clock pin's registers launch and setup slack of what
# they capture, over the loads of the net that the pin drives or is
proc moved_slack {iterm} {
    set loads {}
    if {[[$iterm getMTerm] getName] eq "A"} {
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads [$load getInst] }
        }
    } else {
        set loads [list [$iterm getInst]]
    }
    set launch {}
    set capture {}
    foreach inst $loads {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
            set name [$inst getName]/[[$pin getMTerm] getName]
            if {[$pin isOutputSignal]} { lappend launch [get_pins $name] }
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK clk}} { lappend capture [get_pins $name] }
        }
    }
    return [list [worst_pin_slack $launch slack_min] [worst_pin_slack $capture slack_max]]
}

# Speed up each late chain by threshold voltage, one cell at a time, until
# its latest sink is under the ceiling
# Taking out a pad saves 37 ps on routed wires, far more than these chains
# need and more than the hold slack of what they launch allows. The pads and
# the leaf buffer take the low and then the super-low threshold voltage of
# the same cell instead, whose layouts differ only in their implant layers,
# so that no wire moves. A swap that leaves less than the margin of hold or
# setup slack on the moved paths is undone, and the chain is kept there.
proc vt_twin {master_name vt} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem from]} { return "" }
    set order {R L SL}
    if {[lsearch $order $from] >= [lsearch $order $vt]} { return "" }
    return $stem$vt
}

# Take cells to the low and then the super-low threshold voltage, in order,
# until the arrival that a command measures is under the ceiling. A swap
# that leaves less than the margin of hold or setup slack on the paths that
# the guard pin moves is undone, and the cells are kept there. Returns the
# number of swaps and the reason for a stop.
proc speed_up {cells measure guard} {
    set swaps 0
    foreach vt {L SL} {
        foreach cell $cells {
            if {[{*}$measure] <= $::ceiling} { return [list $swaps ""] }
            set master [[$cell getMaster] getName]
            set twin [vt_twin $master $vt]
            if {$twin eq ""} continue
            $cell swapMaster [[ord::get_db] findMaster $twin]
            lassign [moved_slack $guard] launch capture
            if {min($launch, $capture) < $::trim_slack_margin} {
                $cell swapMaster [[ord::get_db] findMaster $master]
                return [list $swaps [format ", stopped by slack (launch hold %.1f, capture setup %.1f)" $launch $capture]]
            }
            incr swaps
        }
    }
    return [list $swaps ""]
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [late_arrival $pin])}] }
    return $latest
}

set sinks [top_clock_sinks]
lassign [hierarchy_window $sinks] low high
set ceiling [expr {$low + $trim_skew_limit - $trim_ceiling_margin}]
puts [format "flow: trim ceiling %.1f ps" $ceiling]
# Each sink's chain is found once; the chains above the ceiling are kept
# with every sink that hangs on them.
set chains {}
set sink_chains {}
foreach sink $sinks {
    lassign $sink iterm arrival
    lassign [sink_pads $iterm] padded name count
    lappend sink_chains [list $iterm $name]
    if {$arrival > $ceiling} { dict set chains $name $padded }
}
set chain_sinks {}
foreach entry $sink_chains {
    lassign $entry iterm name
    if {[dict exists $chains $name]} {
        dict lappend chain_sinks $name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set swapped 0
set kept 0
dict for {name padded} $chains {
    set pins [dict get $chain_sinks $name]
    set start [latest_arrival $pins]
    set cells [pad_chain $padded $name]
    if {[[$padded getMTerm] getName] eq "A"} { lappend cells [$padded getInst] }
    lassign [speed_up $cells [list latest_arrival $pins] $padded] swaps stop
    set end [latest_arrival $pins]
    if {$end > $ceiling} { incr kept }
    incr swapped $swaps
    puts [format "flow: trim %s latest from %.1f to %.1f ps, %d cells to lower threshold voltage%s" $name $start $end $swaps $stop]
}
puts "flow: [dict size $chains] chains above the ceiling, $swapped cells swapped, $kept chains still above"

# Speed up the feed of each partition whose late end is above the ceiling
# Each partition has a feed of its own from the clock port: planned delays,
# its root buffer, wire buffers and pads. On the seventh layout's repair
# route u_part3's registers reached 678.9 ps against the others' 626.0 to
# 633.4, and the window through the hierarchy read 117.1 ps, since the
# repair stage had centred the partitions on estimated pads. The feed's
# cells take the low and then the super-low threshold voltage, nearest the
# pin first, with the same slack guard as the chains above, here on the
# partition's own outputs and inputs.
proc partition_late {inst} {
    return [lindex [partition_window $inst] 1]
}

proc partition_feed {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

set feed_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blackboxes} continue
    set start [partition_late $inst]
    if {$start <= $ceiling} continue
    set iterm [$inst findITerm clk]
    set cells [partition_feed $iterm]
    lassign [speed_up $cells [list partition_late $inst] $iterm] swaps stop
    incr feed_swaps $swaps
    puts [format "flow: trim %s feed late end from %.1f to %.1f ps, %d of %d cells to lower threshold voltage%s" \
              [$inst getName] $start [partition_late $inst] $swaps [llength $cells] $stop]
}
puts "flow: $feed_swaps partition feed cells swapped"

# Speed up the cells of each path that misses setup by threshold voltage
# The close stage's repairer works on estimated wires, and the routed wires
# leave paths short of its target, such as u_wr/w_spec to mem_wdata, whose
# NOR2x1 of regular threshold voltage drives 180 ps at SS in the fifth
# layout. Each cell of the worst path to such an endpoint, the launching
# register among them, takes the low and then the super-low threshold
# voltage; a swap is kept where the endpoint's slack gains and the hold
# slack at each of the cell's signal pins stays above the margin.
proc endpoint_slack {endpoint} {
    return [get_property $endpoint slack_max]
}

# A cell that drives a net of the clock tree, which the window trim alone
# may change
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc hold_through {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getMTerm] getName] ni {CLK clk}} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [worst_pin_slack $pins slack_min]
}

set setup_swaps 0
# The paths are read out before any swap, since a swap leaves them stale.
set targets {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $trim_setup_margin] {
    set cells {}
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [clock_cell $inst] || [lsearch -exact $cells $inst] >= 0} continue
        lappend cells $inst
    }
    lappend targets [list [get_property $path endpoint] $cells]
}
puts "flow: [llength $targets] endpoints under $trim_setup_margin ps of setup slack"
foreach target $targets {
    lassign $target endpoint cells
    set start [endpoint_slack $endpoint]
    set swaps 0
    foreach vt {L SL} {
        foreach inst $cells {
            set slack [endpoint_slack $endpoint]
            if {$slack >= $trim_setup_margin} break
            set master [[$inst getMaster] getName]
            set twin [vt_twin $master $vt]
            if {$twin eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster $twin]
            if {[endpoint_slack $endpoint] < $slack + 0.1 || [hold_through $inst] < $trim_slack_margin} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            incr swaps
        }
    }
    incr setup_swaps $swaps
    puts [format "flow: setup %s from %.1f to %.1f ps, %d cells of %d to lower threshold voltage" \
              [get_full_name $endpoint] $start [endpoint_slack $endpoint] $swaps [llength $cells]]
}
puts "flow: $setup_swaps cells swapped for setup"

write_stage $trim_output

# Report at both corners
report_stage $trim_output
hierarchy_window [top_clock_sinks]
report_worst_slack -min -digits 1 > $build/${trim_output}_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/${trim_output}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/${trim_output}_hold_paths.rpt
