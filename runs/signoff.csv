name,figure,value
gcu_lane,bench_cycles,7086
gcu_lane,bench_pixels_per_cycle,2.1677
gcu_lane,cell_area_um2,711263
gcu_lane,core_area_um2,1.51431e+06
gcu_lane,die_area_um2,1.56772e+06
gcu_lane,excepted_endpoints,0
gcu_lane,exceptions,4
gcu_lane,hold_slack_ns,0.081898
gcu_lane,period_ns,7.14
gcu_lane,power_mw,48.352
gcu_lane,setup_slack_ns,-0.440988
gcu_lane,synth_cells,30027
gcu_lane,timed_endpoints,23758
gcu_lane,wire_length_um,2.40538e+06
