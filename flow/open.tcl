# Session setup for every OpenROAD stage

set level $::env(LEVEL)
set build build/$level
source flow/$level.cfg
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read every Vt at each corner, the slow one unless named
# Stages that time the tree load the three corners together. The sequential
# cells come from the run-time copy (flow/kit.tcl).
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
set tag [dict get {slow SS fast FF typical TT} $corner]
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach lib_corner $corners {
    set corner_flag [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    set lib_tag [dict get {slow SS fast FF typical TT} $lib_corner]
    foreach vt {R L SL} {
        foreach group [list AO_${vt}VT_${lib_tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${lib_tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${lib_tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${lib_tag}_nldm_211120.lib.gz] {
            read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_$group
        }
        read_liberty {*}$corner_flag build/kit/asap7sc7p5t_SEQ_${vt}VT_${lib_tag}_nldm_220123.lib
    }
    foreach macro $macro_names { read_liberty {*}$corner_flag build/kit/$macro.lib }
    foreach block $blackboxes { read_liberty {*}$corner_flag build/$block/views/${block}_$lib_corner.lib }
}

# Keep the cells that synthesis kept out, and the smallest drive strengths
# that the platform bars for pin access
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# Fillers of every threshold voltage, since each row takes its own, and the
# cells without logic that netlists leave out
set filler_cells {}
foreach vt {R L SL} {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$vt
    }
}
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_R]

# Scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return SDF$edge${drive}_$suffix
    }
    return ""
}

# Read the previous stage and the flow's constraints
proc read_stage {stage} {
    global build design
    read_db $build/$stage.odb
    set ::sdc_mode flow
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list source constraints/$design.sdc]} message]
    set sdc_report [sta::redirect_string_end]
    puts -nonewline $sdc_report
    if {$failed} { error "flow: constraints/$design.sdc: $message" }
    if {[regexp {not found} $sdc_report]} { error "flow: a constraint matches nothing" }
    plan_partition_clocks
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Plan each partition's early clock until the top's tree is built
# A partition's views count its own insertion delay into every arc, and the
# top's tree will feed the partition that much ahead of the top's registers.
proc plan_partition_clocks {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} return
    foreach block_name $::blackboxes {
        uplevel #0 [list source build/$block_name/views/${block_name}_clock_$::corner.tcl]
        set pins [get_pins -of_objects [get_cells -filter "ref_name == $block_name" *] -filter "name == clk"]
        set_clock_latency [expr {-$::partition_clock_latency($::corner)}] $pins
        puts "flow: [llength $pins] clock pins of $block_name planned $::partition_clock_latency($::corner) ps early"
    }
}

# Extract the routed wires for every corner
# The kit has one set of extraction rules, which hold no via resistance, so
# each cut layer first takes the platform's figure for it (setRC.tcl, in ohms).
proc extract_routed {name} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
}

# Constrain one mode as sign-off does
# The parasitics must be read first, since the port budgets count from the
# registers' mean clock arrival on them.
proc constrain_mode {mode} {
    set ::sdc_mode $mode
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list source constraints/$::design.sdc]} message]
    set sdc_report [sta::redirect_string_end]
    puts -nonewline $sdc_report
    if {$failed} { error "flow: constraints/$::design.sdc: $message" }
    if {[regexp {not found} $sdc_report]} { error "flow: a constraint matches nothing" }
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Time the routed wires from their extraction at every corner, in one mode
# Nets without wires, which a repair added, are timed from placement.
proc time_routed {spef mode} {
    estimate_parasitics -placement
    if {[llength $::corners] == 1} {
        read_spef $::build/$spef.spef
    } else {
        foreach lib_corner $::corners { read_spef -corner $lib_corner $::build/$spef.spef }
    }
    constrain_mode $mode
}

# Read a routed stage and time it, extracting its wires first where asked
proc read_routed {stage spef mode {extract 0}} {
    read_db $::build/$stage.odb
    if {$extract} { extract_routed $spef }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    time_routed $spef $mode
}

# The timer's scene for a corner; a session of one corner has only the
# default scene
proc corner_scene {lib_corner} {
    sta::find_scene [expr {[llength $::corners] > 1 ? $lib_corner : "default"}]
}

# Largest slew at the clock pins of the registers, SRAMs and partitions on
# each clock net, at one corner, as a dictionary of nets to slew and pin
# The timing is brought up to date first. Without that, the seventh
# layout's tree stage read the same worst slew after its split of slow clock
# nets as before it (129.9 ps), where a new session on the stage's database
# read no register pin above 45 ps.
proc clock_net_slews {lib_corner} {
    sta::worst_slack_cmd max
    set scene [list [corner_scene $lib_corner]]
    set slews {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        set worst_pin ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} { error "flow: clock pin $name not found" }
            set vertex [lindex [$pin vertices] 0]
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scene max 0 2]
                if {![string is double -strict $slew]} { error "flow: no slew at $name" }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
        }
        if {$worst_pin ne ""} { dict set slews $net [list $worst $worst_pin] }
    }
    return $slews
}

# Report setup, hold and clock slew at every corner
proc report_corners {label} {
    set channel [open $::build/$label.rpt w]
    puts $channel [format "%-8s %-8s %10s %12s %10s %10s  %s" mode corner setup_ps setup_tns_ps hold_ps clk_slew_ps clk_slew_pin]
    foreach lib_corner $::corners {
        set scene [corner_scene $lib_corner]
        set slew 0.0
        set pin ""
        dict for {net entry} [clock_net_slews $lib_corner] {
            if {[lindex $entry 0] > $slew} { lassign $entry slew pin }
        }
        set line [format "%-8s %-8s %10.1f %12.1f %10.1f %10.1f  %s" $::sdc_mode $lib_corner \
                      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                      [expr {[sta::worst_slack_scene $scene min] * 1e12}] $slew $pin]
        puts $channel $line
        puts "flow: $label $line"
    }
    close $channel
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
    puts "flow: wrote $build/$stage.odb"
}

# Area of an outline, which is an L at the top
proc polygon_area {points} {
    set sum 0.0
    set count [$points size]
    for {set i 0} {$i < $count} {incr i} {
        set this [$points get $i]
        set next [$points get [expr {($i + 1) % $count}]]
        set sum [expr {$sum + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
    }
    return [expr {abs($sum) / 2.0}]
}

# Report setup slack, area and cell counts of a stage
proc report_stage {stage} {
    global build
    set channel [open $build/$stage.rpt w]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set macro_area 0.0
    set slvt 0
    set lvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[$master isFiller]} continue
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match *_L [$master getName]]} { incr lvt }
    }
    set core_area [expr {[polygon_area [[$block getCoreAreaPolygon] getPoints]] / $dbu / $dbu}]
    set lines [list \
        "stage        $stage" \
        "wns_ps       [format %.1f [sta::worst_slack -max]]" \
        "tns_ps       [format %.1f [sta::total_negative_slack -max]]" \
        "cells        $cells" \
        "cell_area    [format %.1f $area]" \
        "macro_area   [format %.1f $macro_area]" \
        "core_area    [format %.1f $core_area]" \
        "utilization  [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]" \
        "slvt_pct     [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]" \
        "lvt_pct      [format %.1f [expr {100.0 * $lvt / max($cells, 1)}]]"]
    foreach line $lines {
        puts $channel $line
        puts "flow: $line"
    }
    close $channel
}

# Stop on an unconstrained endpoint, an illegal macro or an unconnected supply
proc check_flow_health {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    set endpoints {}
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning:*" $line]} { continue }
        lappend endpoints $line
    }
    if {[llength $endpoints]} {
        error "flow: [llength $endpoints] unconstrained endpoints, first [lindex $endpoints 0]"
    }

    set block [ord::get_db_block]
    set core [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: macro [$inst getName] is unplaced or outside the die"
        }
        foreach other $macros {
            if {$other eq $inst} { continue }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
                    && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "flow: macros [$inst getName] and [$other getName] overlap"
            }
        }
    }

    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
            }
        }
    }
    if {$open_supplies} { error "flow: $open_supplies supply pins are unconnected" }
    puts "flow: constraints, macros and supplies checked"
}

# Put a buffer between every signal port and the logic it meets directly
# Sign-off wants a buffer at each port, and the chain ends and some control
# inputs reach a flop or gate without one.
proc buffer_logic_ports {master} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] eq "INOUT"} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
        }
        if {!$logic} continue

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$count]
        set inner [odb::dbNet_create $block port_net_$count]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
        } else {
            $bterm disconnect
            $bterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "flow: $count ports buffered"
    global_connect
}
