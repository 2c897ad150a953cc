# Partition views
source flow/open.tcl

# Write the timing model without the clock port's driver, which it would
# otherwise count into every arc
set sdc_views 1
set ::clock_tree_built 1
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_stage $view_stage
set_propagated_clock [all_clocks]

# Extract the routed wires at this corner
# Early views of an unrouted stage estimate the wires from placement instead.
file mkdir $build/views
if {$view_stage eq "final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}

# Record the registers' mean clock arrival, which the top's tree feeds ahead of
set channel [open $build/views/${design}_clock_$corner.tcl w]
puts $channel "set partition_clock_latency([list $corner]) [format %.2f [mean_clock_arrival clk]]"

# and the spread of late arrivals over its register and SRAM clock pins,
# which the top's clock balance keeps inside the skew limit
set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] { get_property $pin arrival_max_rise }]]
puts $channel [list set partition_clock_spread($corner) [list [format %.2f [lindex $arrivals 0]] [format %.2f [lindex $arrivals end]]]]
close $channel

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
puts "flow: wrote $build/views/${design}_$corner.lib"

# Write the layout abstract, netlist and constraints once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    write_verilog -remove_cells $physical_cells $build/views/$design.v
    write_sdc $build/views/$design.sdc
    puts "flow: wrote $build/views/$design.lef, .v and .sdc"
}
