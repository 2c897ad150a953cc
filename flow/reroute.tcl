# Detailed route of a repair's edits on the routed database
# A repair session takes the signal wires off, so that the repairer
# estimates the nets it changes from placement, and writes a database
# without them. Here its edits are carried over to the routed database that
# it read: cells added, removed, resized or moved, and pins connected
# otherwise. The nets whose pins changed, or whose cells were added, resized
# or moved, lose their wires and are routed again along new global routes;
# every other net keeps its wires. The result must match the repaired
# database in every cell's place, orientation and master and every net's
# pins.
source flow/open.tcl
set ::clock_tree_built 1
set reroute_base $::env(REROUTE_BASE)
set reroute_edited [expr {[info exists ::env(REROUTE_EDITED)] ? $::env(REROUTE_EDITED) : ""}]
set reroute_output $::env(REROUTE_OUTPUT)
read_db $build/$reroute_base.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Place of each cell and pins of each net, by name
proc inst_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set nets [$net getName] [list [$net getSigType] [lsort $pins]]
    }
    return $nets
}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$reroute_edited ne ""} {
    set edited_db [odb::dbDatabase_create]
    odb::read_db $edited_db $build/$reroute_edited.odb
    set edited [[$edited_db getChip] getBlock]
    set places [inst_places $edited]
    set pins [net_pins $edited]
    set base_places [inst_places $block]
    set base_pins [net_pins $block]

    # Edit with an incremental global route open, which routes every net
    # that the edits change
    global_route -start_incremental
    set stale {}
    set counts {added 0 removed 0 resized 0 moved 0 nets 0}
    dict for {name place} $places {
        lassign $place master location orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            dict incr counts added
        } elseif {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict incr counts resized
        } elseif {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            continue
        } else {
            dict incr counts moved
        }
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus [[$edited findInst $name] getPlacementStatus]
        dict set stale $name 1
    }
    dict for {name place} $base_places {
        if {![dict exists $places $name]} {
            odb::dbInst_destroy [$block findInst $name]
            dict incr counts removed
        }
    }
    # Pins leave their old nets before they join new ones
    set disconnected 0
    dict for {name entry} $base_pins {
        set net [$block findNet $name]
        if {[$net isSpecial]} continue
        set keep [expr {[dict exists $pins $name] ? [lindex [dict get $pins $name] 1] : {}}]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$pin ni $keep} { $iterm disconnect; incr disconnected }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ni $keep} { $bterm disconnect; incr disconnected }
        }
    }
    set connected 0
    dict for {name entry} $pins {
        lassign $entry sig_type members
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            dict incr counts nets
        }
        if {[$net isSpecial]} continue
        $net setSigType $sig_type
        foreach pin $members {
            set slash [string last / $pin]
            if {$slash < 0} {
                set bterm [$block findBTerm $pin]
                if {[$bterm getNet] ne $net} { $bterm connect $net; incr connected }
                continue
            }
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {[$iterm getNet] ne $net} { $iterm connect $net; incr connected }
        }
    }
    dict for {name entry} $base_pins {
        if {![dict exists $pins $name]} { odb::dbNet_destroy [$block findNet $name] }
    }
    global_connect

    # Take the wires off the nets whose pins changed or moved
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set clear [expr {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [dict get $pins $name]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $stale [[$iterm getInst] getName]]} { set clear 1 }
        }
        if {$clear} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    global_route -end_incremental -congestion_report_file $build/${reroute_output}_congestion.rpt
    puts "flow: carried over from $reroute_edited: [dict get $counts added] cells added, [dict get $counts removed] removed,\
 [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts nets] nets added;\
 $disconnected pins disconnected, $connected connected, $cleared nets' wires taken off"

    # The carried-over database must match the repaired one
    set mismatches 0
    set now_places [inst_places $block]
    set now_pins [net_pins $block]
    foreach {mine theirs what} [list $now_places $places cell $now_pins $pins net] {
        if {[dict size $mine] != [dict size $theirs]} {
            puts "flow: [dict size $mine] ${what}s carried over, [dict size $theirs] repaired"
            incr mismatches
        }
        dict for {name entry} $theirs {
            if {![dict exists $mine $name] || [dict get $mine $name] ne $entry} {
                if {[incr mismatches] <= 10} { puts "flow: $what $name differs from $reroute_edited" }
            }
        }
    }
    if {$mismatches} { error "flow: $mismatches differences from $build/$reroute_edited.odb after the carry-over" }
}

# Every net with two pins or more must have wires or a global route
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
    error "flow: [llength $unguided] unrouted nets without a global route, first [lindex $unguided 0]"
}

# Route in detail
# On a routed block the router can stop on a pin without an access point
# (DRT-1231) on a net that the repair did not change. Every build of this
# design that stopped so stopped on a scan flop's SE or SI pin, each try on
# another one, although every pin had an access point before the route: a
# retry that cleared only the nets around the pin stopped again three times
# in a row (the port repairs' record). The route that starts from global
# routes alone, as the route stage's does, has not stopped so. A try that
# stops therefore takes the wires off every signal and clock net, keeps their
# global routes, and the route starts again in a new session from the
# database written here: a second route in one session grew without end on
# this design (the seventh layout's record). A try that stops with no wires
# left to take off is an error.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {[catch {detailed_route -output_drc $build/${reroute_output}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    set channel [open $::env(REROUTE_LOG)]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins]} { error "flow: detailed route stopped: $message" }
    foreach {line pin} $pins { puts "flow: pin $pin without an access point" }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {!$cleared} { error "flow: the route from global routes alone stopped on a pin without an access point" }
    write_stage ${reroute_output}_retry
    puts "flow: $cleared nets' wires taken off, their global routes kept; route again from ${reroute_output}_retry"
    exit 3
}
check_antennas -report_file $build/${reroute_output}_antennas.rpt
write_stage $reroute_output

# Report on the new route
extract_routed $reroute_output
time_routed $reroute_output flow
report_stage $reroute_output
report_worst_slack -min -digits 1 > $build/${reroute_output}_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/${reroute_output}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/${reroute_output}_hold_paths.rpt
