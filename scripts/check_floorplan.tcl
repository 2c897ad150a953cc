# Floorplan and scan check

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {ssb_part ssb_top}} {
    puts "usage: LEVEL=ssb_part|ssb_top \[PLACE_DB=file.odb\] openroad -no_init -exit scripts/check_floorplan.tcl"
    exit 2
}
set level $::env(LEVEL)
set database [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "build/$level/place.odb"}]
set failures 0

# Report one check and count its failure
proc check {name pass figure} {
    puts [format "%s %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
    if {!$pass} { incr ::failures }
}

# Take the specification's targets
# Placement drops the synthesis buffers and repair adds its own, which moves
# utilization a few points from the floorplan's sizing. A miss by more than
# 4 points means the outline no longer fits the netlist and must be resized.
set target_utilization 54.0
set utilization_tolerance 4.0
set max_channel 12.0
set sram_count [dict get {ssb_part 6 ssb_top 8} $level]
set chain_count [dict get {ssb_part 8 ssb_top 40} $level]
set signal_layer [dict get {ssb_part M6 ssb_top M7} $level]
set part_orientations {u_part0 R0 u_part1 R0 u_part2 MX u_part3 MX}
set pin_edges {
    {mem_* clk}                                    notch_vertical   {}
    {sts_*}                                        notch_horizontal {}
    {det_* ingest_clk}                             west             lower
    {rst_n ingest_rst_n jtag_* scan_* test_mode}   south            lower
}
if {$level eq "ssb_part"} { set pin_edges {{*} south {}} }

# Read the flow's settings and the placed database
foreach file [list flow/$level.cfg $database] {
    if {![file exists $file]} {
        check database 0 "$file is missing, so nothing was checked"
        exit 1
    }
}
source flow/$level.cfg
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Convert a box to microns
proc um {rect} {
    list [expr {[$rect xMin] / $::dbu}] [expr {[$rect yMin] / $::dbu}] \
         [expr {[$rect xMax] / $::dbu}] [expr {[$rect yMax] / $::dbu}]
}

# List a few names for a report line
proc examples {names} {
    if {$names eq ""} { return "" }
    return ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# Measure the overlap of two boxes, zero where they only touch
proc overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set width [expr {min($axh, $bxh) - max($axl, $bxl)}]
    set height [expr {min($ayh, $byh) - max($ayl, $byl)}]
    expr {($width > 1e-6 && $height > 1e-6) ? $width * $height : 0.0}
}

# Sort the instances
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $macro_names} {
        lappend srams $inst
    } elseif {[$master isBlock]} {
        lappend partitions $inst
    } else {
        lappend cells $inst
    }
}
set macros [concat $srams $partitions]
puts "check: [llength $cells] cells, [llength $srams] SRAMs, [llength $partitions] partitions"

# Find the outline and, at the top, the notch
set die [um [$block getDieArea]]
lassign $die die_xl die_yl die_xh die_yh
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
    set point [$polygon get $i]
    set point [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
    if {$point ni $points} { lappend points $point }
}
set notch {}
foreach point $points {
    lassign $point x y
    if {$x > $die_xl && $x < $die_xh && $y > $die_yl && $y < $die_yh} {
        set notch [list $x $y $die_xh $die_yh]
        set quadrant [list $die_xl $die_yl $x $y]
    }
}

# Name the outline edge that a box lies on
proc edge_of {box} {
    global points die_xl die_yl die_xh die_yh
    lassign $box xl yl xh yh
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx && ($xl == $ax || $xh == $ax) && $yl >= min($ay, $by) && $yh <= max($ay, $by)} {
            return [expr {$ax == $die_xl ? "west" : $ax == $die_xh ? "east" : "notch_vertical"}]
        }
        if {$ay == $by && ($yl == $ay || $yh == $ay) && $xl >= min($ax, $bx) && $xh <= max($ax, $bx)} {
            return [expr {$ay == $die_yl ? "south" : $ay == $die_yh ? "north" : "notch_horizontal"}]
        }
    }
    return none
}

# Find the side of a macro that holds its signal pins
proc pin_side {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [um [$iterm getBBox]] xl yl xh yh
        if {$pins eq ""} { set pins [list $xl $yl $xh $yh] }
        lassign $pins pxl pyl pxh pyh
        set pins [list [expr {min($pxl, $xl)}] [expr {min($pyl, $yl)}] [expr {max($pxh, $xh)}] [expr {max($pyh, $yh)}]]
    }
    lassign [um [$inst getBBox]] ixl iyl ixh iyh
    lassign $pins pxl pyl pxh pyh
    set depths [list west [expr {$pxh - $ixl}] east [expr {$ixh - $pxl}] south [expr {$pyh - $iyl}] north [expr {$iyh - $pyl}]]
    return [lindex [lsort -real -stride 2 -index 1 $depths] 0]
}

# Make a strip of a given depth outside one side of a box
proc strip {box side depth} {
    lassign $box xl yl xh yh
    switch $side {
        west  { list [expr {$xl - $depth}] $yl $xl $yh }
        east  { list $xh $yl [expr {$xh + $depth}] $yh }
        south { list $xl [expr {$yl - $depth}] $xh $yl }
        north { list $xl $yh $xh [expr {$yh + $depth}] }
    }
}

# Measure the partition's utilization as the flow reports it
if {$level eq "ssb_part"} {
    set area 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    lassign [um [$block getCoreArea]] xl yl xh yh
    set utilization [expr {100.0 * $area / (($xh - $xl) * ($yh - $yl))}]
    check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        "[format %.1f $utilization]% placed, target $target_utilization% within $utilization_tolerance points"
}

# Check the L and the empty notch
if {$level eq "ssb_top"} {
    set is_l [expr {[llength $notch] == 4 && [llength $points] == 6 && $die_xh - $die_xl == $die_yh - $die_yl
                    && 2 * [lindex $notch 0] == $die_xl + $die_xh && 2 * [lindex $notch 1] == $die_yl + $die_yh}]
    if {!$is_l} {
        check outline 0 "not a square with its upper-right quarter cut out: [join $points {, }]"
        exit 1
    }
    set intruders {}
    foreach inst [concat $cells $macros] {
        if {[overlap [um [$inst getBBox]] $notch] > 0} { lappend intruders [$inst getName] }
    }
    foreach row [$block getRows] {
        if {[overlap [um [$row getBBox]] $notch] > 0} { lappend intruders [$row getName] }
    }
    check outline [expr {$intruders eq ""}] [format "L of %.2f um square, %d instances or rows in the notch%s" \
        [expr {$die_xh - $die_xl}] [llength $intruders] [examples $intruders]]

    # Collect what a channel can lie between
    set walls {}
    foreach part $partitions { lappend walls [um [$part getBBox]] partition }
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx} {
            set inner [expr {$ax != $die_xl && $ax != $die_xh}]
        } else {
            set inner [expr {$ay != $die_yl && $ay != $die_yh}]
        }
        set kind [expr {$inner ? "band" : "outline"}]
        lappend walls [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] $kind
    }

    # Measure the channel on every side of each partition
    # A side whose gap opens into the lower-left quarter faces the top's
    # logic and has no channel. The band lies along the notch's edges, so
    # a channel to the band ends band_width short of them.
    set channels {}
    foreach part $partitions {
        lassign [um [$part getBBox]] xl yl xh yh
        foreach side {west east south north} {
            set gap 1e9
            set nearest_kind outline
            foreach {wall kind} $walls {
                lassign $wall wxl wyl wxh wyh
                switch $side {
                    west  { set distance [expr {$xl - $wxh}]; set facing [expr {min($yh, $wyh) > max($yl, $wyl)}] }
                    east  { set distance [expr {$wxl - $xh}]; set facing [expr {min($yh, $wyh) > max($yl, $wyl)}] }
                    south { set distance [expr {$yl - $wyh}]; set facing [expr {min($xh, $wxh) > max($xl, $wxl)}] }
                    north { set distance [expr {$wyl - $yh}]; set facing [expr {min($xh, $wxh) > max($xl, $wxl)}] }
                }
                if {$facing && $distance >= 0 && $distance < $gap} {
                    set gap $distance
                    set nearest_kind $kind
                }
            }
            if {[overlap [strip [list $xl $yl $xh $yh] $side $gap] $quadrant] > 0} continue
            if {$nearest_kind eq "band"} { set gap [expr {$gap - $band_width}] }
            lappend channels [list $gap "[$part getName] $side to the $nearest_kind"]
        }
    }
    if {$channels eq ""} { lappend channels [list 1e9 "no partition"] }
    set channels [lsort -real -index 0 $channels]
    lassign [lindex $channels end] widest widest_name
    lassign [lindex $channels 0] narrowest narrowest_name
    check channels [expr {$widest <= $max_channel && $narrowest >= 0}] [format \
        "%d channels from %.2f um (%s) to %.2f um (%s), limit %.1f um" \
        [llength $channels] $narrowest $narrowest_name $widest $widest_name $max_channel]
}

# Keep every cell out of the macros' halos
set nearest 1e9
set macro_boxes {}
foreach macro $macros { lappend macro_boxes [um [$macro getBBox]] }
foreach inst $cells {
    lassign [um [$inst getBBox]] xl yl xh yh
    foreach box $macro_boxes {
        lassign $box mxl myl mxh myh
        set gap [expr {max($mxl - $xh, $xl - $mxh, $myl - $yh, $yl - $myh)}]
        if {$gap < $nearest} { set nearest $gap }
    }
}
check halos [expr {$nearest >= $row_halo - 1e-6}] \
    "nearest cell [format %.3f $nearest] um from a macro, halo $row_halo um"

# Keep a soft blockage in front of every SRAM's pins
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [um [$blockage getBBox]] }
}
set least 100.0
foreach sram $srams {
    set box [um [$sram getBBox]]
    set front [strip $box [pin_side $sram] $pin_strip]
    set covered 0.0
    foreach blockage $soft { set covered [expr {$covered + [overlap $front $blockage]}] }
    set least [expr {min($least, 100.0 * $covered / [overlap $front $front])}]
}
check pin_strips [expr {$least >= 99.0}] "[format %.1f $least]% of the $pin_strip um strip in front of every SRAM's pins is blocked"

# Check macro orientations and where the SRAM pins face
# The strip in front of an SRAM's pins must lie in the core, clear of other
# macros, so that the pins face the logic that they serve.
set wrong {}
if {[llength $srams] != $sram_count} { lappend wrong "[llength $srams] SRAMs for $sram_count" }
set core [um [$block getCoreArea]]
foreach sram $srams {
    set front [strip [um [$sram getBBox]] [pin_side $sram] $pin_strip]
    set clear [expr {[overlap $front $core] > 0.99 * [overlap $front $front]}]
    foreach macro $macros {
        if {$macro ne $sram && [overlap $front [um [$macro getBBox]]] > 0} { set clear 0 }
    }
    if {$notch ne "" && [overlap $front $notch] > 0} { set clear 0 }
    if {[$sram getOrient] ni {R0 MX MY R180} || !$clear} {
        lappend wrong "[$sram getName] [$sram getOrient] pins [pin_side $sram]"
    }
}
if {$level eq "ssb_top"} {
    set found {}
    foreach part $partitions {
        set name [$part getName]
        lappend found $name
        if {![dict exists $part_orientations $name]} {
            lappend wrong "$name is no specified partition"
        } elseif {[$part getOrient] ne [dict get $part_orientations $name]} {
            lappend wrong "$name [$part getOrient] for [dict get $part_orientations $name], pins [pin_side $part]"
        }
    }
    if {[lsort $found] ne [lsort [dict keys $part_orientations]]} { lappend wrong "partitions found: $found" }
}
check orientation [expr {$wrong eq ""}] "[llength $srams] SRAMs and [llength $partitions] partitions, [llength $wrong] wrong[examples $wrong]"

# Hold every signal pin to its edge
set placed 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    foreach {patterns wanted region} $pin_edges {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {$hit} break
    }
    if {!$hit || $boxes eq ""} {
        lappend misplaced "$name (no edge)"
        continue
    }
    set box [um [lindex $boxes 0]]
    set edge [edge_of $box]
    if {$region eq "lower"} {
        set along [expr {$edge eq "west" ? [lindex $box 3] : [lindex $box 2]}]
        if {$along > [lindex $quadrant [expr {$edge eq "west" ? 3 : 2}]]} { set edge "$edge beyond the quarter" }
    }
    if {$edge eq $wanted} { incr placed } else { lappend misplaced "$name ($edge)" }
}
set short ""
if {$level eq "ssb_part" && $die_xh - $die_xl >= $die_yh - $die_yl} { set short ", south edge is not the short one" }
check pins [expr {$misplaced eq "" && $short eq ""}] \
    "$placed on their edges, [llength $misplaced] off[examples $misplaced]$short"

# Follow a net through buffers to its port
proc source_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Follow a net through buffers to a given port
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [is_scan_out_gate $iterm]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $name]} { return 1 }
        }
    }
    return 0
}

# Scan insertion gates each scan_out with scan_en: an AND2 named
# scan_out_gate_K whose A input carries the chain and whose B input is the
# scan_en port's net
proc is_scan_out_gate {iterm} {
    set inst [$iterm getInst]
    if {![string match scan_out_gate_* [$inst getName]]} { return 0 }
    if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
    if {[[$iterm getMTerm] getName] ne "A"} { return 0 }
    set enable [[$inst findITerm B] getNet]
    return [expr {$enable ne "NULL" && [source_port $enable] eq "scan_en"}]
}

# Find each scan port, and at the top the partitions' chains on them
set missing {}
foreach name {scan_en test_mode} { if {[$block findBTerm $name] eq "NULL"} { lappend missing $name } }
for {set i 0} {$i < $chain_count} {incr i} {
    foreach name [list scan_in\[$i\] scan_out\[$i\]] {
        if {[$block findBTerm $name] eq "NULL"} { lappend missing $name }
    }
}
foreach part $partitions {
    set k [string index [$part getName] end]
    foreach pin {scan_en test_mode} {
        if {[source_port [[$part findITerm $pin] getNet]] ne $pin} { lappend missing "[$part getName]/$pin" }
    }
    for {set j 0} {$j < 8} {incr j} {
        set chain [expr {8 + 8 * $k + $j}]
        if {[source_port [[$part findITerm scan_in\[$j\]] getNet]] ne "scan_in\[$chain\]"} {
            lappend missing "[$part getName]/scan_in\[$j\]"
        }
        set net [[$part findITerm scan_out\[$j\]] getNet]
        if {$net eq "NULL" || ![reaches_port $net scan_out\[$chain\]]} { lappend missing "[$part getName]/scan_out\[$j\]" }
    }
}
check scan_ports [expr {$missing eq ""}] "$chain_count chains, [llength $missing] ports missing or unconnected[examples $missing]"

# Count scan flops and the flops allowed without scan
# The TAP and the reset synchronizers keep their asynchronous flops, which
# have no scan twin in the kit.
set scan_flops {}
set exempt 0
set plain {}
set loose_enable 0
foreach inst $cells {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [string match ICG* $master_name]} continue
    if {[string match SDF* $master_name]} {
        lappend scan_flops $inst
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr loose_enable }
    } elseif {[string match DFFASR* $master_name] && [regexp {^u_tap/|^u_\w*reset\w*/stage[12]_q} [$inst getName]]} {
        incr exempt
    } else {
        lappend plain "[$inst getName] $master_name"
    }
}
check scan_flops [expr {$plain eq "" && $loose_enable == 0}] \
    "[llength $scan_flops] scan flops, $exempt TAP and reset synchronizer flops, $loose_enable scan enables not from scan_en, [llength $plain] flops without scan[examples $plain]"

# Find the scan inputs that a net reaches through buffers
proc next_scan_input {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend inputs $inst }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend inputs {*}[next_scan_input [[$inst findITerm Y] getNet]]
        }
    }
    return $inputs
}

# Follow a clock net through buffers, inverters and clock gates to its port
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

# Trace the level's own chains from scan_in to scan_out
# Gives the problems found, a summary and the flops of each chain. Every scan
# flop must be on exactly one chain, each chain within one clock domain,
# every domain with scan flops on a chain of its own, and no chain may end on
# a synchronizer's first stage.
proc trace_chains {count scan_flops} {
    set block [ord::get_db_block]
    set problems {}
    set chain_of {}
    set members {}
    set domain_chains {}
    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set bterm [$block findBTerm scan_in\[$k\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "chain $k has no scan_in net"
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set domain ""
        set complete 1
        while {[set next [next_scan_input $net]] ne ""} {
            if {[llength $next] > 1} {
                lappend problems "chain $k forks after [llength $flops] flops"
                set complete 0
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $chain_of $flop]} {
                lappend problems "[$flop getName] is on chains [dict get $chain_of $flop] and $k"
                set complete 0
                break
            }
            dict set chain_of $flop $k
            lappend flops $flop
            set flop_domain [clock_port [[$flop findITerm CLK] getNet]]
            if {$domain eq ""} { set domain $flop_domain }
            if {$flop_domain ne $domain} {
                lappend problems "chain $k joins domain $flop_domain to $domain at [$flop getName]"
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $k stops at the open output of [$flop getName]"
                set complete 0
                break
            }
        }
        if {$complete && ![reaches_port $net scan_out\[$k\]]} {
            lappend problems "chain $k leaves its path after [llength $flops] flops"
        }
        if {$flops eq ""} {
            lappend problems "chain $k holds no flop"
            continue
        }
        if {[string match */stage1_q* [[lindex $flops end] getName]]} {
            lappend problems "chain $k ends on the synchronizer stage [[lindex $flops end] getName]"
        }
        dict set members $k $flops
        dict lappend domain_chains $domain $k
        lappend lengths [llength $flops]
    }

    # Find flops on no chain and domains without a chain
    set loose {}
    set flop_domains {}
    foreach flop $scan_flops {
        if {![dict exists $chain_of $flop]} { lappend loose [$flop getName] }
        set domain [clock_port [[$flop findITerm CLK] getNet]]
        if {$domain eq ""} { lappend problems "clock of [$flop getName] reaches no port" }
        dict set flop_domains $domain 1
    }
    if {$loose ne ""} { lappend problems "[llength $loose] scan flops on no chain[examples $loose]" }
    foreach domain [dict keys $flop_domains] {
        if {![dict exists $domain_chains $domain]} { lappend problems "domain $domain has no chain" }
    }
    set lengths [lsort -integer $lengths]
    set summary "[dict size $members] chains"
    if {$lengths ne ""} { append summary " of [lindex $lengths 0] to [lindex $lengths end] flops" }
    append summary " hold [dict size $chain_of] of [llength $scan_flops] scan flops"
    foreach domain [lsort [dict keys $domain_chains]] {
        append summary ", $domain on [llength [dict get $domain_chains $domain]]"
    }
    return [list $problems $summary $members]
}

# Check the chains
set own_chains 8
lassign [trace_chains $own_chains $scan_flops] problems summary members
check chains [expr {$problems eq ""}] "$summary[examples $problems]"

# The chain check's problems with one input pin taken off its net in memory
proc problems_without {iterm count scan_flops} {
    set net [$iterm getNet]
    $iterm disconnect
    lassign [trace_chains $count $scan_flops] problems
    $iterm connect $net
    return $problems
}

# Cut one link in memory and confirm that the chain check fails
set case tests/cases/scan_cut.txt
set cut {}
if {[file exists $case]} {
    set channel [open $case]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(chain|position)\s+(\d+)\s*$} $line -> key value]} { dict set cut $key $value }
    }
    close $channel
}
if {[dict size $cut] != 2 || ![dict exists $members [dict get $cut chain]]
        || [llength [dict get $members [dict get $cut chain]]] < [dict get $cut position]} {
    check self_test 0 "$case names no flop on a traced chain"
} else {
    set flop [lindex [dict get $members [dict get $cut chain]] [expr {[dict get $cut position] - 1}]]
    set cut_problems [problems_without [$flop findITerm SI] $own_chains $scan_flops]
    check self_test [expr {$cut_problems ne ""}] \
        "scan input of [$flop getName] cut from chain [dict get $cut chain], so the chain check reports[examples $cut_problems]"
}

# Take one scan_out gate's enable off scan_en in memory and confirm that the
# chain check fails
set gate [$block findInst scan_out_gate_0]
if {$gate eq "NULL"} {
    check gate_self_test 0 "no scan_out_gate_0 in the database"
} else {
    set cut_problems [problems_without [$gate findITerm B] $own_chains $scan_flops]
    check gate_self_test [expr {$cut_problems ne ""}] \
        "enable of scan_out_gate_0 taken off scan_en, so the chain check reports[examples $cut_problems]"
}

# Check the routing layers against the flow's settings
set layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set database_layer [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
set limit [[$tech findLayer $signal_layer] getRoutingLevel]
set highest_pin 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}] }
    }
}
set power_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set power_layers [[$wire getTechLayer] getName] [$net getName] 1 }
        }
    }
}
set power_pass 1
if {$level eq "ssb_part"} {
    foreach name [dict keys $power_layers] {
        if {[[$tech findLayer $name] getRoutingLevel] > $limit} { set power_pass 0 }
    }
    set power_note "power up to $signal_layer"
} else {
    foreach name {M8 M9} {
        if {![dict exists $power_layers $name VDD] || ![dict exists $power_layers $name VSS]} { set power_pass 0 }
    }
    set power_note "VDD and VSS on M8 and M9"
}
check layers [expr {$max_routing_layer eq $signal_layer && $database_layer eq $signal_layer && $highest_pin <= $limit && $power_pass}] \
    "signals to $max_routing_layer in flow/$level.cfg and $database_layer in the database, pins up to M$highest_pin, [expr {$power_pass ? "" : "not "}]$power_note ([lsort [dict keys $power_layers]]), limit $signal_layer"

puts "check: $failures failed"
exit [expr {$failures > 0}]
