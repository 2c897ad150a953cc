# Final database and netlist
source flow/open.tcl
set ::clock_tree_built 1
read_stage eco

# Fill every gap in the rows
# Each row takes the filler of its own threshold voltage.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage final
write_def $build/final.def
# Leave the fillers and taps, which have no logic, out of the netlist
write_verilog -remove_cells $physical_cells $build/final.v
puts "flow: wrote $build/final.def and $build/final.v"
