# Clock balance of SRAMs and partitions against the register tree
# The tree stage hangs each SRAM and partition on the tree from placement
# estimates, which routing moves by up to 130 ps. Here each such clock pin is
# measured on routes and padded with delay buffers, or unpadded, until it
# lands on the registers' mean arrival. A partition lands when its registers
# do, one insertion delay behind its pin.

set balance_step_guess 25.0
set balance_tolerance 8.0
# The hierarchy balance below sets the partitions itself.
set balance_skip_partitions 0

# Clock arrival at a pin, midway between early and late at the slow corner,
# as the registers' mean arrival counts it
proc clock_mid_arrival {pin} {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    set seconds [expr {[dict size $corners] == 1 ? [lindex $corners 1] : [dict get $corners slow]}]
    return [sta::time_sta_ui $seconds]
}

proc clock_pin_arrival {iterm} {
    return [clock_mid_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# The instance that drives a net, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Delay buffers between a clock pin and its driver, nearest the pin first
proc pad_chain {iterm name} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match "skew_${name}_*" [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Add or remove delay buffers at the pin end of its chain
proc pad_clock_pin {iterm change master name} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $change} {incr i} {
        set index 0
        while {[$block findInst skew_${name}_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] skew_${name}_$index]
        set output [odb::dbNet_create $block skewnet_${name}_$index]
        $output setSigType CLOCK
        set input [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
    }
    for {set i 0} {$i < -$change} {incr i} {
        set chain [pad_chain $iterm $name]
        if {![llength $chain]} break
        set buffer [lindex $chain 0]
        set output [[$buffer findITerm Y] getNet]
        set input [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# The clock pins to balance, with the delay from each pin to the registers
# it stands for
proc balance_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::macro_names} {
            lappend targets [$inst findITerm clk] 0.0
        } elseif {$master in $::blackboxes && !$::balance_skip_partitions} {
            uplevel #0 [list source build/$master/views/${master}_clock_slow.tcl]
            lappend targets [$inst findITerm clk] $::partition_clock_latency(slow)
        }
    }
    return $targets
}

proc balance_name {iterm} {
    return [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
}

# Name of the delay buffers in front of a leaf buffer
proc leaf_name {driver_name} {
    return leaf_[regsub -all {[^A-Za-z0-9]+} $driver_name _]
}

# One pass: move every pin by whole buffers towards the registers' mean
# arrival at the slow corner. A pin's step is measured from its previous pass
# where there was one.
proc balance_clock_pins {pass} {
    global balance_step balance_before balance_change
    set corner_name [expr {[llength $::corners] > 1 ? "slow" : ""}]
    set target [mean_clock_arrival clk $corner_name]
    sta::worst_slack_cmd max
    set moved 0
    foreach {iterm latency} [balance_targets] {
        set name [balance_name $iterm]
        set arrival [expr {[clock_pin_arrival $iterm] + $latency}]
        if {![info exists balance_step($name)]} { set balance_step($name) $::balance_step_guess }
        if {[info exists balance_change($name)] && $balance_change($name) != 0} {
            set measured [expr {($arrival - $balance_before($name)) / $balance_change($name)}]
            if {$measured > 4.0 && $measured < 60.0} { set balance_step($name) $measured }
        }
        set error [expr {$target - $arrival}]
        set change 0
        if {abs($error) > $::balance_tolerance} {
            set change [expr {int(round($error / $balance_step($name)))}]
            if {$change < 0} { set change [expr {max($change, -[llength [pad_chain $iterm $name]])}] }
        }
        set balance_before($name) $arrival
        set balance_change($name) $change
        puts [format "flow: balance %d %s at %.1f ps against %.1f, %+d buffers of %.1f ps" \
                  $pass [[$iterm getInst] getName] $arrival $target $change $balance_step($name)]
        if {$change != 0} {
            pad_clock_pin $iterm $change $::skew_buffer $name
            incr moved
        }
    }
    return $moved
}

# Balance on global routes, estimating the parasitics again after each pass
proc balance_on_global_routes {passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        global_route -start_incremental
        set moved [balance_clock_pins $pass]
        detailed_placement
        global_connect
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {!$moved} break
    }
}

# A buffer or inverter that drives nothing, which the tree builder adds to
# even out a leaf's load
proc dummy_load {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# Pad the early leaves of a register tree
# Routing spreads the leaves of a tree over 200 ps where their wires cross the
# partitions on the top layer. Each leaf whose registers arrive early on
# average gets delay buffers ahead of its driver, up to a target near the
# latest leaves, so that the registers close up around one arrival.
proc leaf_drivers {clock} {
    sta::worst_slack_cmd max
    set leaves {}
    set leaf_nets {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        dict lappend leaves [$driver getName] [list [$driver findITerm A] [clock_mid_arrival $pin]]
        dict set leaf_nets [$driver getName] $net
    }

    # Keep the buffers that clock only registers, clock gates and the tree
    # builder's dummy loads, so that no leaf's padding delays another's. A
    # gated leaf moves with the leaf that clocks its gate.
    set pure {}
    dict for {name sinks} $leaves {
        set others 0
        foreach iterm [[dict get $leaf_nets $name] getITerms] {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]] || [dummy_load $inst]} { incr others }
        }
        if {[llength [[dict get $leaf_nets $name] getITerms]] != [llength $sinks] + $others + 1} continue
        dict set pure $name $sinks
    }
    return $pure
}

proc balance_leaves {clock quantile pass} {
    global leaf_step leaf_before leaf_change
    set means {}
    dict for {name sinks} [leaf_drivers $clock] {
        set sum 0.0
        foreach sink $sinks { set sum [expr {$sum + [lindex $sink 1]}] }
        lappend means [list $name [lindex [lindex $sinks 0] 0] [expr {$sum / [llength $sinks]}]]
    }
    # The target is set once, from the first pass
    global leaf_target
    if {![info exists leaf_target]} {
        set sorted [lsort -real -index 2 $means]
        set leaf_target [lindex [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]] 2]
    }
    set target $leaf_target
    set moved 0
    foreach leaf $means {
        lassign $leaf driver_name driver_pin arrival
        set name [leaf_name $driver_name]
        if {![info exists leaf_step($name)]} { set leaf_step($name) $::balance_step_guess }
        if {[info exists leaf_change($name)] && $leaf_change($name) != 0} {
            set measured [expr {($arrival - $leaf_before($name)) / $leaf_change($name)}]
            if {$measured > 4.0 && $measured < 60.0} { set leaf_step($name) $measured }
        }
        set change 0
        set error [expr {$target - $arrival}]
        if {abs($error) > $::balance_tolerance} {
            set change [expr {int(round($error / $leaf_step($name)))}]
            if {$change < 0} { set change [expr {max($change, -[llength [pad_chain $driver_pin $name]])}] }
        }
        set leaf_before($name) $arrival
        set leaf_change($name) $change
        if {$change != 0} {
            pad_clock_pin $driver_pin $change $::skew_buffer $name
            incr moved
        }
    }
    set arrivals [lsort -real [lmap leaf $means { lindex $leaf 2 }]]
    puts [format "flow: leaves %d of %s, %d leaves from %.1f to %.1f ps, target %.1f ps, %d moved" $pass $clock \
              [llength $means] [lindex $arrivals 0] [lindex $arrivals end] $target $moved]
    return $moved
}

proc balance_leaves_on_global_routes {clock quantile passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        global_route -start_incremental
        set moved [balance_leaves $clock $quantile $pass]
        detailed_placement
        global_connect
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {!$moved} break
    }
}

# Route globally and estimate the wires from the routes
# Lower layers are derated harder, since M2 and M3 also carry the cells' pin access.
proc route_globally {report} {
    set_routing_layers -signal M2-$::max_routing_layer -clock M4-$::max_routing_layer
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -congestion_report_file $::build/$report.rpt -verbose
    estimate_parasitics -global_routing
}

# Clock balance through the hierarchy on routed wires
# The skew limit holds over the late arrival at every register and SRAM clock
# pin at the slow corner, the partitions' own among them. The balance above
# sets each partition's mean on the registers' mean, midway between early and
# late, which left the partitions' registers 35 ps ahead of the top's in late
# arrival, since the top's clock path is twice as long. Here each partition
# feed is padded and sized until the spread of late arrivals that its view
# records sits centred on the top's own, and top leaves whose registers fall
# below that window are padded up into it.
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# The top's own register and SRAM clock pins of clk, with their drivers
proc top_clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] in $::blackboxes} continue
        lappend sinks [list $iterm [late_arrival $pin]]
    }
    return $sinks
}

# Late arrival window of the top's sinks, from the lowest to the highest
proc sink_window {sinks} {
    set sorted [lsort -real -index 1 $sinks]
    foreach {end sink} [list first [lindex $sorted 0] last [lindex $sorted end]] {
        puts [format "flow: window %s sink %s at %.1f ps" $end [[[lindex $sink 0] getInst] getName] [lindex $sink 1]]
    }
    return [list [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Pad the sinks that arrive below the floor
# A driver whose loads are all sinks is padded at its input, only as far as
# its latest sink stays under the ceiling; a sink that hangs on a net of the
# tree itself, among buffers, gets a pad of its own.
proc raise_early_sinks {sinks floor ceiling step} {
    set drivers {}
    set single {}
    foreach sink $sinks {
        lassign $sink iterm arrival
        if {$arrival >= $floor} continue
        set driver [net_driver [$iterm getNet]]
        set tree_net 0
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && ![dummy_load $inst]} { set tree_net 1 }
        }
        if {$driver eq "" || $tree_net || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            lappend single [list $iterm $arrival]
        } else {
            dict lappend drivers [$driver getName] $arrival
        }
    }
    set padded 0
    dict for {name arrivals} $drivers {
        set driver [[ord::get_db_block] findInst $name]
        set latest 0.0
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]} {
                set latest [expr {max($latest, [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
            }
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set change [expr {min(int(ceil(($floor - $earliest) / $step)), int(floor(($ceiling - $latest) / $step)))}]
        puts [format "flow: window %s from %.1f to %.1f ps, %+d buffers" $name $earliest $latest $change]
        if {$change > 0} {
            pad_clock_pin [$driver findITerm A] $change $::skew_buffer [leaf_name $name]
            incr padded
        }
    }
    foreach sink $single {
        lassign $sink iterm arrival
        set change [expr {min(int(ceil(($floor - $arrival) / $step)), int(floor(($ceiling - $arrival) / $step)))}]
        puts [format "flow: window %s at %.1f ps, %+d buffers of its own" [[$iterm getInst] getName] $arrival $change]
        if {$change > 0} {
            pad_clock_pin $iterm $change $::skew_buffer [balance_name $iterm]
            incr padded
        }
    }
    return $padded
}

# Delay buffers in front of a sink's driver, or of the sink itself
proc sink_pads {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
        set name [leaf_name [$driver getName]]
        set chain [pad_chain [$driver findITerm A] $name]
        if {[llength $chain]} { return [list [$driver findITerm A] $name [llength $chain]] }
    }
    set chain [pad_chain $iterm [balance_name $iterm]]
    return [list $iterm [balance_name $iterm] [llength $chain]]
}

# The lowest latest arrival that taking out delay buffers could reach
proc window_ceiling {sinks step} {
    set ceiling 0.0
    foreach sink $sinks {
        lassign $sink iterm arrival
        set ceiling [expr {max($ceiling, $arrival - [lindex [sink_pads $iterm] 2] * $step)}]
    }
    return $ceiling
}

# Take delay buffers out in front of sinks above the ceiling
proc lower_late_sinks {sinks ceiling step {label window}} {
    set worst {}
    set pads {}
    foreach sink $sinks {
        lassign $sink iterm arrival
        if {$arrival <= $ceiling} continue
        lassign [sink_pads $iterm] padded name count
        if {!$count} continue
        if {![dict exists $worst $name] || $arrival > [dict get $worst $name]} {
            dict set worst $name $arrival
            dict set pads $name [list $padded $count]
        }
    }
    dict for {name arrival} $worst {
        lassign [dict get $pads $name] padded count
        set change [expr {-min($count, int(ceil(($arrival - $ceiling) / $step)))}]
        puts [format "flow: %s %s latest at %.1f ps against %.1f, %+d buffers" $label $name $arrival $ceiling $change]
        pad_clock_pin $padded $change $::skew_buffer $name
    }
    return [dict size $worst]
}

# Centre each partition's spread of late arrivals on a target, by whole
# buffers measured as they go, then by the size of the buffer nearest its pin
# The spread counts from the partition's clock pin, which drives one buffer
# in the partition, so the view and flat timing see the pin alike.
proc centre_partitions {target step sizes} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::blackboxes} continue
        uplevel #0 [list source build/$master/views/${master}_clock_slow.tcl]
        lassign $::partition_clock_spread(slow) early late
        set centre [expr {($early + $late) / 2.0}]
        set iterm [$inst findITerm clk]
        set pin [get_pins [$inst getName]/clk]
        set name [balance_name $iterm]
        set start [expr {[late_arrival $pin] + $centre}]
        set arrival $start
        set moved 0
        set buffer_step $step
        for {set pass 0} {$pass < 4} {incr pass} {
            set change [expr {int(round(($target - $arrival) / $buffer_step))}]
            if {$change < 0} { set change [expr {max($change, -[llength [pad_chain $iterm $name]])}] }
            if {$change == 0} break
            pad_clock_pin $iterm $change $::skew_buffer $name
            set before $arrival
            set arrival [expr {[late_arrival $pin] + $centre}]
            set measured [expr {($arrival - $before) / $change}]
            if {$measured > 5.0 && $measured < 80.0} { set buffer_step $measured }
            incr moved $change
        }
        set chain [pad_chain $iterm $name]
        set last ""
        if {[llength $chain]} {
            set buffer [lindex $chain 0]
            set best ""
            foreach size $sizes {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                set error [expr {abs([late_arrival $pin] + $centre - $target)}]
                if {$best eq "" || $error < [lindex $best 1]} { set best [list $size $error] }
            }
            set last [lindex $best 0]
            $buffer swapMaster [[ord::get_db] findMaster $last]
        }
        puts [format "flow: centre %s from %.1f to %.1f ps against %.1f, %+d buffers of %.1f ps, last one %s" \
                  [$inst getName] $start [expr {[late_arrival $pin] + $centre}] $target $moved $buffer_step $last]
    }
}

# Registers on the paths of the named ports
# Sign-off holds these within the port-skew limit of the registers' mean
# clock arrival. Returns a dictionary of their instance names.
proc port_registers {patterns} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set pins {}
    if {[llength $inputs]} { lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat] }
    if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat] }
    set registers {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} { dict set registers [$inst getName] 1 }
    }
    puts "flow: [dict size $registers] registers on the paths of ports $patterns"
    return $registers
}

# The clock pins of those registers, with their arrivals midway between early
# and late, as sign-off's port skew counts them
proc port_sinks {registers} {
    set block [ord::get_db_block]
    set sinks {}
    foreach name [dict keys $registers] {
        set iterm [[$block findInst $name] findITerm CLK]
        lappend sinks [list $iterm [clock_pin_arrival $iterm]]
    }
    return $sinks
}

# Pad the capture leaves of endpoints that miss setup by more than a margin
# A leaf is padded only as far as the setup slack of its registers' outputs,
# the window's ceiling and, for the registers on port paths among its loads,
# the port-skew ceiling allow. Returns the number of leaves padded.
proc pad_setup_leaves {margin step ceiling {port_ceiling 1e30} {port_registers {}}} {
    set block [ord::get_db_block]
    set leaves {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm eq "NULL"} continue
        set clock [[$iterm getInst] findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [net_driver [$clock getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set slack [get_property $path slack]
        if {![dict exists $leaves [$driver getName]] || $slack < [dict get $leaves [$driver getName]]} {
            dict set leaves [$driver getName] $slack
        }
    }
    set padded 0
    dict for {name slack} $leaves {
        set driver [$block findInst $name]
        set launch 1e30
        set latest 0.0
        set port_latest 0.0
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set latest [expr {max($latest, [late_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]])}]
            if {[dict exists $port_registers [$inst getName]]} {
                set port_latest [expr {max($port_latest, [clock_pin_arrival $iterm])}]
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set output_slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
                if {[string is double -strict $output_slack]} { set launch [expr {min($launch, $output_slack)}] }
            }
        }
        set change [expr {int(ceil(($margin - $slack) / $step))}]
        set change [expr {min($change, int(floor(($launch - $margin) / $step)), int(floor(($ceiling - $latest) / $step)),
                               int(floor(($port_ceiling - $port_latest) / $step)))}]
        puts [format "flow: setup leaf %s at %.1f ps slack, outputs %.1f, latest sink %.1f ps, latest port register %.1f ps, %+d buffers" \
                  $name $slack $launch $latest $port_latest $change]
        if {$change > 0} {
            pad_clock_pin [$driver findITerm A] $change $::skew_buffer [leaf_name $name]
            incr padded
        }
    }
    return $padded
}
