# Detailed route after the mode repairs
# The repairs took the data nets' wires off, and those nets are routed again
# along new global routes. The clock nets keep their wires, on which the
# clock was balanced.
source flow/open.tcl
source flow/balance.tcl
set ::clock_tree_built 1
set reroute_input $::env(REROUTE_INPUT)
set reroute_output $::env(REROUTE_OUTPUT)
read_db $build/$reroute_input.odb
source $platform/setRC.tcl

# Route globally
route_globally ${reroute_output}_congestion

# Route in detail
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/${reroute_output}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/${reroute_output}_antennas.rpt
write_stage $reroute_output
extract_routed $reroute_output
