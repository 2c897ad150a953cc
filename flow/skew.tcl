# Clock balance on global routes
source flow/open.tcl
source flow/balance.tcl
set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]

# Route globally
route_globally skew_congestion

# Pad the early leaves, then the SRAMs and partitions
# The balance runs in a session of its own, since the repairer stops
# (EST-0104) after more than one incremental routing in a session.
if {$leaf_quantile ne ""} { balance_leaves_on_global_routes clk $leaf_quantile 3 }
balance_on_global_routes 3

write_stage skew
source constraints/$design.sdc
report_stage skew
