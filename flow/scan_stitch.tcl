# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort the scan flops by clock domain
set domains {}
set flops_by_key {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![info exists port_of($net)]} { set port_of($net) [clock_port $net] }
    if {$port_of($net) eq ""} { error "flow: clock of scan flop [$inst getName] reaches no port" }
    dict lappend domains $port_of($net) $inst
    dict set flops_by_key [regsub {\$.*$} [$inst getName] ""] $inst
}

# Pair each synchronizer's first stage with its second
# The sync_2ff wrapper names its stages stage1_q and stage2_q, and every flop
# keeps its instance path in the flat database. The first stage is stitched
# straight into its own second stage, so no chain ends on it and its output
# reaches no other flop.
set partner {}
set second_stages {}
set synchronizers 0
dict for {key inst} $flops_by_key {
    if {![regexp {^(.*/)stage1_q(.*)$} $key -> path index]} continue
    set second "${path}stage2_q$index"
    if {[dict exists $flops_by_key $second]} {
        dict set partner $inst [dict get $flops_by_key $second]
        dict set second_stages [dict get $flops_by_key $second] 1
        incr synchronizers
    } else {
        dict set partner $inst ""
    }
}

# Give each domain one chain, and each further chain to the longest
set counts {}
dict for {domain flops} $domains { dict set counts $domain [llength $flops] }
set order [lsort -stride 2 -index 1 -integer -decreasing $counts]
if {[dict size $counts] > $chain_count} { error "flow: [dict size $counts] clock domains for $chain_count chains" }
set chains_of {}
foreach {domain count} $order { dict set chains_of $domain 1 }
for {set spare [expr {$chain_count - [dict size $counts]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length -1
    foreach {domain count} $order {
        set length [expr {($count + [dict get $chains_of $domain] - 1) / [dict get $chains_of $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# Locate an instance or a port
proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of units in two across the south edge, by flop count, until each
# part holds one chain
# Every part then reaches the south edge, where the scan ports are.
proc split_units {units count} {
    if {$count == 1} { return [list $units] }
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    set low_count [expr {$count / 2}]
    set target [expr {double($total) * $low_count / $count}]
    set taken 0
    set cut 0
    foreach unit $units {
        if {$taken + [llength [lindex $unit 2]] / 2.0 > $target} break
        incr taken [llength [lindex $unit 2]]
        incr cut
    }
    concat [split_units [lrange $units 0 [expr {$cut - 1}]] $low_count] \
           [split_units [lrange $units $cut end] [expr {$count - $low_count}]]
}

# Order a region's units along a serpentine of upright bands
# The scan ports are on the south edge at both levels, so the bands run north
# and back in an even number, and each chain starts and ends near its ports.
# Bands about sqrt(3 area / n) apart give the shortest sweep over n scattered flops.
proc serpentine {units} {
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 0]
        lappend ys [lindex $unit 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [lindex $xs 0]
    set span [expr {max(1, [lindex $xs end] - $low)}]
    set long [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set bands [expr {max(1, round(sqrt([llength $units] * double($span) / (3.0 * $long))))}]
    set bands [expr {$bands + $bands % 2}]
    set keyed {}
    foreach unit $units {
        set band [expr {min($bands - 1, int(double([lindex $unit 0] - $low) * $bands / $span))}]
        set position [lindex $unit 1]
        if {$band % 2} { set position [expr {-$position}] }
        lappend keyed [list $band $position $unit]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Find or make the net on a pin
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
        $iterm connect $net
    }
    return $net
}
set scan_nets 0

# Measure the Manhattan distance of two points in microns
proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The gate that holds each scan_out low outside shift
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_out_gate eq "NULL" || $scan_enable eq "NULL"} { error "scan: no AND2x2_ASAP7_75t_R or no scan_en net" }

# Share out the chains and stitch each one
set channel [open $build/scan_chains.txt w]
puts $channel "# Scan chains of $design as stitched by flow/scan_stitch.tcl: chain, domain, length, then the flops from scan_in to scan_out"
set next_chain 0
set stitched 0
set removed_ties 0
foreach {domain count} $order {
    set units {}
    foreach inst [dict get $domains $domain] {
        if {[dict exists $second_stages $inst]} continue
        set unit [list $inst]
        if {[dict exists $partner $inst] && [dict get $partner $inst] ne ""} { lappend unit [dict get $partner $inst] }
        lappend units [list {*}[center $inst] $unit]
    }
    set regions [split_units $units [dict get $chains_of $domain]]

    # Match regions to ports from west to east
    set keyed {}
    foreach region $regions {
        set sum 0
        foreach unit $region { incr sum [lindex $unit 0] }
        lappend keyed [list [expr {$sum / max(1, [llength $region])}] $region]
    }
    set ports {}
    for {set k $next_chain} {$k < $next_chain + [llength $regions]} {incr k} {
        lappend ports [list [lindex [center [$block findBTerm scan_in\[$k\]]] 0] $k]
    }
    foreach entry [lsort -integer -index 0 $keyed] port [lsort -integer -index 0 $ports] {
        set k [lindex $port 1]
        set scan_in [$block findBTerm scan_in\[$k\]]
        set scan_out [$block findBTerm scan_out\[$k\]]
        set flops {}
        foreach unit [serpentine [lindex $entry 1]] { lappend flops {*}[lindex $unit 2] }

        # Run the chain in the direction that keeps both port wires short
        set forward [expr {[distance [center $scan_in] [center [lindex $flops 0]]] + [distance [center [lindex $flops end]] [center $scan_out]]}]
        set backward [expr {[distance [center $scan_in] [center [lindex $flops end]]] + [distance [center [lindex $flops 0]] [center $scan_out]]}]
        if {$backward < $forward} {
            set reversed {}
            foreach unit [lreverse [serpentine [lindex $entry 1]]] { lappend reversed {*}[lindex $unit 2] }
            set flops $reversed
        }

        # Keep a first stage without its second stage off the chain's end
        if {[dict exists $partner [lindex $flops end]]} {
            set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        }

        # Connect scan_in, each QN to the next SI, and the last QN to scan_out
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in\[$k\]]
            $scan_in connect $net
        }
        set wire [distance [center $scan_in] [center [lindex $flops 0]]]
        set previous ""
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            if {$previous ne ""} { set wire [expr {$wire + [distance [center $previous] [center $flop]]}] }
            set net [pin_net [$flop findITerm QN]]
            set previous $flop
        }
        set wire [expr {$wire + [distance [center $previous] [center $scan_out]]}]

        # Take scan_out off its tie cell, and drop the tie once it drives nothing
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$old getBTerms]] == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                    incr removed_ties
                }
                odb::dbNet_destroy $old
            }
        }
        # Gate scan_out with scan_en, so that outside shift the port stays
        # low, as the RTL ties it, and not at the chain's last register,
        # which no reset reaches
        set gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$k]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block scan_out_gated_$k]
        [$gate findITerm Y] connect $gated
        $gate setLocation {*}[$previous getLocation]
        $gate setPlacementStatus PLACED
        $scan_out connect $gated

        puts $channel "chain $k $domain [llength $flops]"
        foreach flop $flops { puts $channel "  [$flop getName]" }
        puts "scan: chain $k, $domain, [llength $flops] flops, [format %.0f $wire] um of stitch wire"
        incr stitched [llength $flops]
    }
    incr next_chain [llength $regions]
}
close $channel
puts "scan: $stitched flops on $chain_count chains over [dict size $counts] clock domains, $synchronizers synchronizer first stages stitched into their second, $removed_ties tie cells removed, $chain_count scan_out gates, list in $build/scan_chains.txt"
