# Final database and netlist
source flow/open.tcl
set ::clock_tree_built 1
read_stage route

write_stage final
write_def $build/final.def
write_verilog $build/final.v
puts "flow: wrote $build/final.def and $build/final.v"
