# Clock tree
source flow/open.tcl
read_stage place

set block [ord::get_db_block]

# Buffer the clock port at its pin
# The second layout's partition clock port drove 61 um of wire to its first
# buffer. Its view carried that wire as 8.9 fF on the clock pin, and the top
# timed the pin 14.5 ps and the registers 19 ps later than flat timing did,
# by an amount that depends on the feed buffer's size. With a buffer at the
# pin the port drives a few microns: a view written this way from the tree
# stage carries 2.3 fF on the pin.
# The buffer goes in once the tree is built, since with it in place the tree
# builder balanced its macro and register trees from the pin and added 86 ps.
proc buffer_clock_port {port_name master} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_port_$port_name]
    set output [odb::dbNet_create $block clknet_port_$port_name]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    # Stand the buffer just inside the core, in front of the pin
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts "flow: clock port $port_name buffered by $master at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# Take the SRAM clock pins off the tree builder's macro tree
# The builder clocks macros on a tree of their own, far earlier than the
# flops, so the SRAMs are hung on the register tree once it is built.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_names} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    } elseif {$master in $blackboxes} {
        set pin [$inst findITerm clk]
        lappend partition_pins $pin [$pin getNet]
        $pin disconnect
    }
}

# Build the trees
# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
if {[info exists clock_port_buffer]} { buffer_clock_port clk $clock_port_buffer }

# Split far registers off their leaves
# The tree builder can give one leaf registers from both ends of a gated
# clock's spread: at the top, a leaf of the corner turn's count clock reached
# three registers 136 um from its buffer, which saw 151 ps of slew at TT.
# Each group of such registers gets a copy of the leaf buffer beside it, fed
# from the leaf buffer's input, so that it stays a leaf of the same depth.
# Levels that set no clock_split_distance keep the builder's leaves.
# With a list of nets, only those are split, whatever buffer drives them and
# whatever else they feed.
proc split_far_sinks {distance radius {nets {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![info exists ::split_index]} { set ::split_index 0 }
    foreach net [expr {[llength $nets] ? $nets : [$block getNets]}] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq ""} continue
        if {[llength $nets]} {
            if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        } else {
            if {![string match clkbuf_* [[$driver getInst] getName]]} continue
            if {[lsearch -glob [lmap load $loads { [$load getInst] getName }] clkbuf_*] >= 0} continue
        }
        lassign [$driver getAvgXY] found dx dy
        set far {}
        foreach load $loads {
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || [regexp {^(ICG|BUF|INV)} [$master getName]]} continue
            lassign [$load getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $distance * $dbu} { lappend far [list $load $x $y] }
        }
        # Group the far registers around seeds, nearest first
        while {[llength $far]} {
            lassign [lindex $far 0] seed sx sy
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry load x y
                if {abs($x - $sx) + abs($y - $sy) <= $radius * $dbu} { lappend group $entry } else { lappend rest $entry }
            }
            set far $rest
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
            }
            set leaf [$driver getInst]
            set index $::split_index
            set buffer [odb::dbInst_create $block [$leaf getMaster] clksplit_$index]
            set output [odb::dbNet_create $block clksplitnet_$index]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
            [$buffer findITerm Y] connect $output
            foreach entry $group {
                set load [lindex $entry 0]
                $load disconnect
                $load connect $output
            }
            $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            puts "flow: [llength $group] registers of [$net getName] moved to clksplit_$index"
            incr ::split_index
        }
    }
}
if {[info exists clock_split_distance]} {
    split_far_sinks $clock_split_distance [expr {$clock_cluster_diameter / 2.0}]
}

# Split again the clock nets whose registers see too much slew at TT
# In the sixth layout, leaves of the corner turn's count clock whose 16 to 20
# registers stand in one column up to 95 um from their buffer, inside the
# split distance, read 130 ps at TT on this estimate and 139 ps routed, and
# one register hung on an inner net of the register tree 142 um from its
# driver read 154 ps and 92 ps. Each such net's registers beyond the shorter
# distance get a copy of its driver beside them, fed from the driver's input.
if {[info exists clock_slew_split_limit]} {
    estimate_parasitics -placement
    set slow_nets {}
    dict for {net entry} [clock_net_slews typical] {
        if {[lindex $entry 0] > $clock_slew_split_limit} {
            lappend slow_nets $net
            puts [format "flow: clock net %s at %.1f ps at TT on the estimate (%s)" [$net getName] {*}$entry]
        }
    }
    split_far_sinks $clock_slew_split_distance [expr {$clock_cluster_diameter / 2.0}] $slow_nets
    estimate_parasitics -placement
    set worst 0.0
    dict for {net entry} [clock_net_slews typical] { set worst [expr {max($worst, [lindex $entry 0])}] }
    puts [format "flow: %d clock nets split for slew, worst clock pin slew at TT %.1f ps on the estimate" [llength $slow_nets] $worst]
}
foreach {pin root} $partition_pins {
    unset_clock_latency [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# Hang each SRAM on its clock's register tree at its mean arrival
# Gated branches are left out, since the SRAMs run on the free clock.
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $name] && ![string match INV* $name]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $nets
}

# Choose the tap where the arrival, plus a new buffer and its wire, comes
# nearest the target
# The buffer and wire are first estimated at 25 ps and 0.5 ps a micron, and a
# second pass corrects each macro by the error that the first one shows.
proc choose_tap {pin nets target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$pin getAvgXY] found pin_x pin_y
    set candidates {}
    set nearest 1e30
    foreach net $nets {
        set arrival 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            }
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set nearest [expr {min($nearest, $distance)}]
            lappend candidates [list $net $x $y $distance $arrival [expr {$arrival + 25.0 + 0.5 * $distance}]]
        }
    }

    # Keep to taps near the pin, where the wire estimate holds, and reach
    # farther only where no near tap comes within 30 ps of the target
    # An SRAM whose neighbours are all behind a clock gate has only late
    # leaves within 90 um, and needs an earlier net from farther away.
    set best_cost 1e30
    foreach scale {1 2 3} {
        set reach [expr {$scale * max($::clock_tap_reach, $nearest + 10.0)}]
        foreach candidate $candidates {
            if {[lindex $candidate 3] > $reach} continue
            set cost [expr {abs([lindex $candidate 5] - $target)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        if {$best_cost <= 30.0} break
    }
    return $best
}

# Each SRAM's buffer stands at its clock pin, so that the long wire from a
# distant tap drives only the buffer's input, not the SRAM's 25 fF pin.
proc move_tap {buffer pin tap} {
    lassign $tap net x y distance arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "flow: [[$pin getInst] getName] clocked from [$net getName] at [format %.1f $arrival] ps, [format %.1f $distance] um away"
}

proc hang_on_tree {pin nets target master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set tap [choose_tap $pin $nets $target]
    move_tap $buffer $pin $tap
    return [list $pin $nets $target $buffer [lindex $tap 5]]
}

proc arrival_of {pin} {
    return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
}

# Put a chain of buffers in front of a net's loads, inserted one at a time
# until the delay condition no longer holds
proc delay_loads {net loads master name condition} {
    set block [ord::get_db_block]
    set count 0
    while {[uplevel #0 $condition] && $count < 40} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] delay_${name}_$count]
        set output [odb::dbNet_create $block delaynet_${name}_$count]
        $output setSigType CLOCK
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lassign [[lindex $loads 0] getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set loads [list [$buffer findITerm A]]
        set last $output
        incr count
        estimate_parasitics -placement
    }
    puts "flow: $count delay buffers in front of $name"
    return [expr {$count ? $last : $net}]
}

estimate_parasitics -placement
set corner_name [expr {[llength $corners] > 1 ? $corner : ""}]

# Feed each partition from the clock port, and hold back the register tree
# A partition's registers sit its own insertion delay behind its clock pin,
# and no feed across the L is that fast, so every feed is padded to the
# slowest one and the top's register tree is delayed to land on the same
# mean arrival.
foreach block_name $blackboxes { source build/$block_name/views/${block_name}_clock_$corner.tcl }
set feeds {}
set index 0
foreach {pin root} $partition_pins {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] clkbuf_partition_$index]
    set output [odb::dbNet_create $block clknet_partition_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set port_box [[lindex [$root getBTerms] 0] getBBox]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    lappend feeds $pin $root $buffer
    incr index
}
if {[llength $partition_pins]} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $clock_max_wire
    estimate_parasitics -placement
    set slowest 0.0
    foreach {pin root buffer} $feeds { set slowest [expr {max($slowest, [arrival_of $pin])}] }
    foreach {pin root buffer} $feeds {
        delay_loads $root [list [$buffer findITerm A]] $partition_delay_buffer [[$pin getInst] getName] \
            [list expr "\[arrival_of $pin\] < $slowest - 10.0"]
    }
    set register_target [expr {$slowest + $partition_clock_latency($corner)}]
    set root [lindex $partition_pins 1]
    set tree_loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match delay_* [[$iterm getInst] getName]] \
                && ![string match clkbuf_partition_* [[$iterm getInst] getName]]} { lappend tree_loads $iterm }
    }
    set register_root [delay_loads $root $tree_loads $clock_root_buffer registers \
        [list expr "\[mean_clock_arrival clk [list $corner_name]\] < $register_target - 10.0"]]
    foreach {pin root buffer} $feeds {
        puts "flow: [[$pin getInst] getName]/clk at [format %.1f [arrival_of $pin]] ps, registers then at [format %.1f [expr {[arrival_of $pin] + $partition_clock_latency($corner)}]] ps"
    }
}

# Hang the SRAMs on the register tree, early by a margin
# Routing moved SRAM clocks by up to 170 ps either way from these estimates,
# and the balance stages after the tree can only add delay, so each SRAM is
# aimed early and padded onto the mean there.
set sram_clock_lead 60.0
set target [expr {[mean_clock_arrival clk $corner_name] - $sram_clock_lead}]
set hung {}
set trees {}
set index 0
foreach {pin root} $sram_pins {
    if {[info exists register_root] && $root eq [lindex $partition_pins 1]} { set root $register_root }
    if {![dict exists $trees [$root getName]]} { dict set trees [$root getName] [tree_nets $root] }
    lappend hung [hang_on_tree $pin [dict get $trees [$root getName]] $target $sram_clock_buffer sram_$index]
    incr index
}

# Correct each tap by the first pass's error
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry pin nets macro_target buffer predicted
    set error [expr {[arrival_of $pin] - $predicted}]
    move_tap $buffer $pin [choose_tap $pin $nets [expr {$macro_target - $error}]]
}
global_connect
detailed_placement

# Time with the built tree
# The SDC is read again so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sdc_mode flow
source constraints/$design.sdc
report_clock_skew > $build/cts_skew.rpt
report_clock_latency -clock [all_clocks] > $build/cts_latency.rpt
foreach {pin root} $sram_pins {
    set name [[$pin getInst] getName]/clk
    puts "flow: $name arrives at [format %.1f [arrival_of $pin]] ps, registers at [format %.1f [mean_clock_arrival clk $corner_name]] ps"
}
report_stage cts_tree

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_stage cts
report_stage cts
report_worst_slack -min -digits 1 > $build/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/cts_hold_paths.rpt
