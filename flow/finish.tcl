# Final database and netlist
source flow/open.tcl
set ::clock_tree_built 1
read_stage $final_input

# Fill every gap in the rows
# Each row takes the filler of its own threshold voltage.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Give every port's net the port's name
# A port buffer leaves the port on a new net and the logic on the net of the
# port's name, which a netlist would read as one signal with two drivers.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL"} { $other rename "[$bterm getName]_core" }
    $net rename [$bterm getName]
}

write_stage final
write_def $build/final.def
# Leave the fillers and taps, which have no logic, out of the netlist
write_verilog -remove_cells $physical_cells $build/final.v
puts "flow: wrote $build/final.def and $build/final.v"
