# Run-time macro views

# The specification counts each accessed macro at a fixed power, so the views
# that timing and power read carry no internal power of their own. The kit's
# clock-pin energy (1.345 pJ an edge) would otherwise add 2.87 mW a macro.
# Timing arcs and the LEF stay exactly as the kit ships them.

set platform $::env(FLOW_HOME)/platforms/asap7
set out [lindex $argv 0]
file mkdir $out

proc strip_internal_power {text} {
    set result ""
    set start 0
    while {[regexp -indices -start $start {[ \t]*internal_power\s*\(\s*\)\s*\{} $text match]} {
        lassign $match from to
        append result [string range $text $start [expr {$from - 1}]]
        set depth 1
        set index [expr {$to + 1}]
        while {$depth > 0} {
            set char [string index $text $index]
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} { incr depth -1 }
            incr index
        }
        # Drop the rest of the closing line too
        set end [string first "\n" $text $index]
        set start [expr {$end < 0 ? [string length $text] : $end + 1}]
    }
    append result [string range $text $start end]
    return $result
}

foreach macro {fakeram_256x64 fakeram_256x128} {
    puts "kit: $macro"

    # Copy the LEF as it is
    file copy -force $platform/lef/$macro.lef $out/$macro.lef

    # Write the Liberty without internal power
    set channel [open $platform/lib/NLDM/$macro.lib]
    set text [read $channel]
    close $channel
    set stripped [strip_internal_power $text]
    if {[regexp {internal_power} $stripped]} { error "$macro: internal power left" }
    set channel [open $out/$macro.lib w]
    puts -nonewline $channel $stripped
    close $channel
    puts "kit: $macro.lib [regexp -all {internal_power} $text] groups removed"
}

# Write the sequential cells with the clock gates' open arc unconditioned
# With its enable or test enable held at 1 by case analysis, a clock gate's
# falling arc keeps a condition that disables its default arc in the timer,
# so it passes no rising edge and the registers behind it go untimed in the
# scan modes.
foreach vt {R L SL} {
    foreach corner {SS TT FF} {
        set name asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        set channel [open $platform/lib/NLDM/$name]
        set text [read $channel]
        close $channel
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} { error "$name: no clock gate arc found" }
        set channel [open $out/$name w]
        puts -nonewline $channel $text
        close $channel
        puts "kit: $name $count clock gate arcs unconditioned"
    }
}
