# Small top, functional clock, with a derate on a library cell that the flat netlist lacks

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
set_timing_derate -cell_delay -early 0.9 [get_lib_cells {ssb_other_slow/ssb_other}]
