# Partition views
source flow/open.tcl

# Write the timing model without the clock port's driver, which it would
# otherwise count into every arc
set sdc_views 1
read_stage place
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
puts "flow: wrote $build/views/${design}_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    puts "flow: wrote $build/views/$design.lef"
}
