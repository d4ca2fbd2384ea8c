name,figure,value
conv_tile,bench_pixel_cycles,288
conv_tile,cell_area_um2,250761
conv_tile,core_area_um2,368178
conv_tile,die_area_um2,379021
conv_tile,excepted_endpoints,0
conv_tile,exceptions,5
conv_tile,hold_slack_ns,0.039411
conv_tile,period_ns,8.47
conv_tile,power_mw,16.4371
conv_tile,setup_slack_ns,0.520594
conv_tile,synth_cells,11623
conv_tile,timed_endpoints,11208
conv_tile,wire_length_um,570489
