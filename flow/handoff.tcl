# Hand-off views
source flow/open.tcl
set ::clock_tree_built 1
set view $::env(HANDOFF_VIEW)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]
set out build/handoff/$level
file mkdir $out

# Worst setup, total setup and worst hold slack of the session's mode at each
# corner, with what check_setup reports
proc timing_figures {mode} {
    sta::worst_slack_cmd max
    set lines {}
    foreach lib_corner $::corners {
        set scene [sta::find_scene $lib_corner]
        lappend lines [format "%-8s %-8s setup_ps %9.2f  setup_tns_ps %11.2f  hold_ps %9.2f" $mode $lib_corner \
                           [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                           [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                           [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    lappend lines "check_setup [expr {$report eq "" ? "clean" : "found:"}]"
    if {$report ne ""} { lappend lines $report }
    return [join $lines "\n"]
}

# Read the database, or for the check only the netlist on the cells' LEFs
if {$view eq "check"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macro_names { read_lef build/kit/$macro.lef }
    foreach block $blackboxes { read_lef build/$block/views/$block.lef }
    read_verilog $out/$design.v
    link_design $design
} else {
    read_db $build/$stage.odb
}

switch $view {
    spef {
        # Extract the routed wires once
        # The kit has one set of extraction rules, so one file serves every
        # corner.
        extract_routed handoff
        file rename -force $build/handoff.spef $out/$design.spef
        puts "flow: wrote $out/$design.spef"
    }
    netlist {
        write_verilog -remove_cells $physical_cells $out/$design.v
        puts "flow: wrote $out/$design.v"
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $out/$design.lef

        # Cut the outline into rectangles, one band between each pair of
        # corner heights
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set outline [[$block getDieAreaPolygon] getPoints]
        set points {}
        for {set i 0} {$i < [$outline size]} {incr i} { lappend points [list [[$outline get $i] getX] [[$outline get $i] getY]] }
        set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
        set rectangles {}
        foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
            set middle [expr {($bottom + $top) / 2.0}]
            set edges {}
            foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
                lassign $this x1 y1
                lassign $next x2 y2
                if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} { lappend edges $x1 }
            }
            foreach {left right} [lsort -integer $edges] {
                lappend rectangles [format "     RECT  %g %g %g %g ;" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
                                        [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
            }
        }

        # Cover the outline alone on each layer
        # The abstract covers the die's bounding box on every layer that holds
        # shapes, which at the top would close the notch, and the memory and
        # status pins on its edges, to the chip's router.
        set box [$block getDieArea]
        set whole [format "     RECT  %g %g %g %g ;" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        set channel [open $out/$design.lef]
        set text [read $channel]
        close $channel
        set covered [regsub -all -line "^[string map {. \\.} $whole]\$" $text [join $rectangles "\n"] text]
        set channel [open $out/$design.lef w]
        puts -nonewline $channel $text
        close $channel
        puts "flow: wrote $out/$design.lef, [llength $rectangles] rectangles of outline on $covered layers"
    }
    liberty {
        # Time the extracted wires with every mode's paths at this corner
        # The test inputs are left free, as in the flow, and the clock ports
        # have no driver, which the model would count into every arc.
        read_spef $out/$design.spef
        set sdc_views 1
        constrain_mode flow
        write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
        puts "flow: wrote $out/${design}_$corner.lib"

        # Record each clock's latency to the registers and SRAMs from an ideal
        # edge at its port, its mean arrival, from which the port budgets
        # count, and its late arrival at each partition's clock pin
        sta::redirect_string_begin
        report_clock_latency -digits 2
        set latency [sta::redirect_string_end]
        set channel [open $out/${design}_${corner}_clocks.txt w]
        puts $channel [string trim $latency]
        puts $channel ""
        foreach clock [all_clocks] {
            puts $channel [format "%-12s mean arrival %8.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
        }
        foreach block $blackboxes {
            foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $block" *] -filter "name == clk"] {
                puts $channel [format "%-12s late arrival %8.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
            }
        }
        close $channel
        puts "flow: wrote $out/${design}_${corner}_clocks.txt"
    }
    sdc {
        # Write the mode's constraints as sign-off reads them
        # The budgets count from a register at the mean clock arrival on the
        # extracted wires, which write_sdc keeps as its reference pin.
        set mode $::env(HANDOFF_MODE)
        foreach lib_corner $corners { read_spef -corner $lib_corner $out/$design.spef }
        constrain_mode $mode
        write_sdc -no_timestamp $out/${design}_$mode.sdc

        # Declare the units, which write_sdc leaves to the first Liberty read,
        # and drop the repeats that each corner's copy of an SRAM view adds
        set channel [open $out/${design}_$mode.sdc]
        set lines {}
        set seen {}
        set continued 0
        foreach line [split [read $channel] "\n"] {
            set complete [expr {!$continued && [string match set_* $line] && ![string match {*\\} $line]}]
            set continued [string match {*\\} $line]
            if {$complete && [dict exists $seen $line]} continue
            if {$complete} { dict set seen $line 1 }
            lappend lines $line
            if {[string match "current_design *" $line]} { lappend lines "set_units -time ps -capacitance fF" }
        }
        close $channel
        set channel [open $out/${design}_$mode.sdc w]
        puts -nonewline $channel [join $lines "\n"]
        close $channel
        puts "flow: wrote $out/${design}_$mode.sdc"

        # Note the figures that the file must give when read alone
        set channel [open $build/handoff_reference_$mode.rpt w]
        puts $channel [timing_figures $mode]
        close $channel
    }
    check {
        # Read the mode's file alone on the netlist and the parasitics
        set mode $::env(HANDOFF_MODE)
        set file $out/${design}_$mode.sdc
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp -line {^\s*(source|package require)\s} $text] || [string first /opt/ $text] >= 0} {
            error "flow: $file reads another file"
        }
        sta::redirect_string_begin
        foreach lib_corner $corners { read_spef -corner $lib_corner $out/$design.spef }
        read_sdc $file
        set read_report [sta::redirect_string_end]
        puts -nonewline $read_report
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        set figures [timing_figures $mode]
        puts $figures

        # Compare with the figures of the session that wrote the file
        set channel [open $build/handoff_reference_$mode.rpt]
        set reference [string trim [read $channel]]
        close $channel
        set failures {}
        if {[regexp {not found} $read_report]} { lappend failures "a name in the file or the parasitics matches nothing" }
        if {$figures ne $reference} { lappend failures "the figures differ from those of the constraints that wrote it" }
        file delete $build/handoff_check_$mode.rpt $build/handoff_check_$mode.failed
        set channel [open $build/handoff_check_$mode.[expr {[llength $failures] ? "failed" : "rpt"}] w]
        puts $channel $figures
        close $channel
        if {[llength $failures]} { error "flow: $file read alone: [join $failures {; }]" }
        puts "flow: $file read alone gives the same slack and check_setup report"
    }
    default {
        error "flow: unknown hand-off view $view"
    }
}
