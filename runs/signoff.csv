name,figure,value
ssb_part,bench_power_from_ns,30015
ssb_part,bench_power_to_ns,30839
ssb_part,bench_stack_cycles,2049
ssb_part,bench_tile_cycles,525600
ssb_part,cell_area_um2,7612.63
ssb_part,core_area_um2,22078.6
ssb_part,die_area_um2,22768.1
ssb_part,excepted_endpoints,0
ssb_part,exceptions,8
ssb_part,hold_slack_ns,0.006031
ssb_part,period_ns,0.9375
ssb_part,power_mw,45.6053
ssb_part,setup_slack_ns,0.029016
ssb_part,synth_cells,57103
ssb_part,timed_endpoints,53722
ssb_part,wire_length_um,247800
ssb_top,bench_power_from_ns,30015
ssb_top,bench_power_to_ns,30839
ssb_top,bench_stack_cycles,2049
ssb_top,bench_tile_cycles,525600
ssb_top,cell_area_um2,8326.38
ssb_top,core_area_um2,248961
ssb_top,die_area_um2,251121
ssb_top,excepted_endpoints,13012
ssb_top,exceptions,18
ssb_top,hold_slack_ns,0.003239
ssb_top,max_delays_ns,0.9375
ssb_top,period_ns,0.9375
ssb_top,power_mw,243.11
ssb_top,setup_slack_ns,0.009697
ssb_top,synth_cells,45484
ssb_top,timed_endpoints,94246
ssb_top,wire_length_um,687910
