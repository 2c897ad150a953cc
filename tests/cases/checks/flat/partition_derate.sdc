# Small top, functional clock, with the partition views' derate as sign-off writes it

set_units -time ps -capacitance fF
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 375 [get_ports det_tvalid]
set_input_delay -clock clk -min 130 [get_ports det_tvalid]
set_output_delay -clock clk -max 375 [get_ports sts_tvalid]
set_output_delay -clock clk -min 0 [get_ports sts_tvalid]
set_timing_derate -cell_delay -early 0.904762 [get_lib_cells {ssb_part_slow/ssb_part}]
set_timing_derate -cell_delay -late 1.000000 [get_lib_cells {ssb_part_slow/ssb_part}]
