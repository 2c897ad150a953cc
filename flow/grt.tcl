# Global routing and repair
source flow/open.tcl
source flow/balance.tcl
set ::clock_tree_built 1
read_stage skew
set_propagated_clock [all_clocks]

# Route globally
route_globally grt_congestion

# Repair from the routed estimates
# The SDC is read again so that the port budgets count from the routed tree.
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

