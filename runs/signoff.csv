name,figure,value
conv_tile,bench_pixel_cycles,288
conv_tile,cell_area_um2,252104
conv_tile,core_area_um2,368178
conv_tile,die_area_um2,379021
conv_tile,excepted_endpoints,0
conv_tile,exceptions,5
conv_tile,hold_slack_ns,0.10028
conv_tile,period_ns,8.47
conv_tile,power_mw,16.4409
conv_tile,setup_slack_ns,0.527147
conv_tile,synth_cells,11623
conv_tile,timed_endpoints,11208
conv_tile,wire_length_um,572904
conv_top,bench_pixel_cycles,288
conv_top,cell_area_um2,438557
conv_top,core_area_um2,6.84313e+06
conv_top,die_area_um2,6.9775e+06
conv_top,excepted_endpoints,12
conv_top,exceptions,8
conv_top,hold_slack_ns,0.088825
conv_top,max_delays_ns,8.47
conv_top,period_ns,8.47
conv_top,power_mw,150.426
conv_top,setup_slack_ns,0.895726
conv_top,synth_cells,13244
conv_top,timed_endpoints,23073
conv_top,wire_length_um,3.55816e+06
