# Global routing
source flow/open.tcl
set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]

# Route globally
# Lower layers are derated harder, since M2 and M3 also carry the cells' pin access.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt -verbose

# Repair from the routed estimates
# The SDC is read again so that the port budgets count from the routed tree.
estimate_parasitics -global_routing
source constraints/$design.sdc
report_stage grt_first
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
estimate_parasitics -global_routing
write_stage grt
report_stage grt

