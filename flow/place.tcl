# Placement
source flow/open.tcl
read_stage pdn

# Swap in the scan flops
source flow/scan_swap.tcl

# Drop the synthesis buffers, which repair rebuilds from placed wires
remove_buffers

# Give every constant input a tie cell of its own
# Synthesis leaves one tie cell for each module, and its net reaches hundreds
# of pins that repair does not buffer.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H
global_connect

# Place globally
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
global_placement -density $place_density -timing_driven -routability_driven
global_connect

# Stitch the scan chains by location, and buffer the ports
source flow/scan_stitch.tcl
buffer_logic_ports $port_buffer
check_flow_health
estimate_parasitics -placement
report_stage global_place

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_stage resize

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_stage place
report_stage place

# Report the functional mode as signoff reads it
set sdc_mode func
source constraints/$design.sdc
plan_partition_clocks
report_stage place_func
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $build/place_paths.rpt
report_tns > $build/place_tns.rpt
sta::redirect_file_begin $build/place_drv.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
