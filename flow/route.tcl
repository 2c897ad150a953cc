# Detailed routing
source flow/open.tcl
set ::clock_tree_built 1
read_stage grt
set_propagated_clock [all_clocks]

# Route in detail
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# The router's threads follow the session's thread count.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route_antennas.rpt

write_stage route

# Report on the routed wires
# The constraints are read again after the extraction, since the port budgets
# count from the registers' mean clock arrival on these wires.
extract_routed route
time_routed route flow
report_stage route
report_worst_slack -min -digits 1 > $build/route_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/route_hold_paths.rpt
