# Flat timing session for one corner

set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the cells of every Vt and the SRAM views
foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                       OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
foreach lib $::env(CHECK_MACRO_LIBS) { read_liberty $lib }

# Link the top over the partition's netlist
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design ssb_top
set instances [lsort [lmap cell [get_cells -quiet u_part*] { get_full_name $cell }]]
puts "flat: partition instances $instances"
if {$instances ne {u_part0 u_part1 u_part2 u_part3}} { error "flat: expected u_part0 to u_part3" }
puts "figure cells [llength [sta::network_leaf_instances]]"

# Read each level's parasitics, the partition's once for each copy
# A net or pin of the parasitics that the netlist lacks means that they
# belong to another layout, so each one is counted.
set parasitics [expr {$::env(CHECK_TOP_SPEF) ne ""}]
set spef_unmatched 0
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$failed} { error "flat: read_spef $args: $message" }
    incr ::spef_unmatched [regexp -all -line {not found} $report]
}
# The nets that cross a partition's edge are read last, each joined into one
# network from the two levels' pieces (stitch_spef.py), since the timer
# annotates neither piece of such a net.
if {$parasitics} {
    read_parasitics $::env(CHECK_TOP_SPEF)
    foreach instance $instances { read_parasitics -path $instance $::env(CHECK_PART_SPEF) }
    read_parasitics $::env(CHECK_EDGE_SPEF)
}
puts "flat: parasitics [expr {$parasitics ? "read" : "none"}]"

# Apply the top's constraints to the flat netlist
# The budgets count from the mean arrival of the built tree. In the flat
# netlist the partitions' registers count too, so that mean falls on another
# register than in sign-off, which times the partitions by their views;
# sign-off's own written constraints (effective.sdc) name its registers. A port load set
# after the parasitics is timed wrongly until they are read again, so the
# top's parasitics are read a second time.
set clock_tree_built 1
set sdc_mode func
sta::redirect_string_begin
if {$::env(CHECK_SDC_UNITS) ne ""} { set_cmd_units {*}$::env(CHECK_SDC_UNITS) }
set failed [catch {source $::env(CHECK_SDC)} message]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if {$failed} { error "flat: $::env(CHECK_SDC): $message" }
set_cmd_units -time ps -capacitance fF
# A constraint file read in the wrong units gives clk a period far from
# 937.5 ps
set period [get_property [get_clocks clk] period]
if {$period < 10 || $period > 100000} { error "flat: clk has a period of $period ps; are the constraints' units right?" }
set_propagated_clock [all_clocks]
if {$parasitics} {
    read_parasitics $::env(CHECK_TOP_SPEF)
    read_parasitics $::env(CHECK_EDGE_SPEF)
}
set unmatched [regexp -all -line {not found|matches nothing} $sdc_report]
puts "figure sdc_unmatched $unmatched"
puts "figure spef_unmatched $spef_unmatched"
if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "flat: no annotation report" }
    puts "figure unannotated_drivers $unannotated"
}

# Count registers that no clock reaches
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_report [sta::redirect_string_end]
set unclocked 0
foreach line [split $unclocked_report "\n"] {
    if {[regexp {^\s*\S+/\S+\s*$} $line]} { incr unclocked }
}
puts "figure unclocked $unclocked"

# Report slack
if {$::env(CHECK_TIMING)} {
    report_checks -path_delay max -digits 2
    report_checks -path_delay min -digits 2
    puts "figure setup_wns_ps [format %.2f [worst_slack -max]]"
    puts "figure setup_tns_ps [format %.2f [total_negative_slack -max]]"
    puts "figure hold_wns_ps [format %.2f [worst_slack -min]]"
}

# Measure clock arrival at every register and SRAM clock pin of clk
if {$::env(CHECK_SKEW)} {
    set pins [all_registers -clock clk -clock_pins]
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "flat: no clock arrival at [get_full_name $pin]" }
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
    if {![llength $arrivals]} { error "flat: clk reaches no register" }
    set arrivals [lsort -real -index 1 $arrivals]
    set names [lmap entry $arrivals { lindex $entry 0 }]
    set srams 0
    set missing 0
    foreach cell [get_cells -hierarchical -quiet -filter {ref_name =~ fakeram*}] {
        incr srams
        if {"[get_full_name $cell]/clk" ni $names} { incr missing }
    }
    puts "figure clock_pins [llength $arrivals]"
    puts "figure sram_clock_pins [expr {$srams - $missing}] of $srams"
    puts "figure sram_clock_pins_missing $missing"
    puts "figure earliest_ps [format %.2f [lindex $arrivals 0 1]] [lindex $arrivals 0 0]"
    puts "figure latest_ps [format %.2f [lindex $arrivals end 1]] [lindex $arrivals end 0]"
    puts "figure skew_ps [format %.2f [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]]"
}
puts "flat: done"
