name,figure,value
conv_tile,bench_pixel_cycles,288
conv_tile,cell_area_um2,250380
conv_tile,core_area_um2,368178
conv_tile,die_area_um2,379021
conv_tile,excepted_endpoints,0
conv_tile,exceptions,3
conv_tile,hold_slack_ns,0.047417
conv_tile,period_ns,8.47
conv_tile,power_mw,16.0358
conv_tile,setup_slack_ns,0.598049
conv_tile,synth_cells,11547
conv_tile,timed_endpoints,11208
conv_tile,wire_length_um,552933
conv_tile_125,bench_pixel_cycles,288
conv_tile_125,cell_area_um2,255796
conv_tile_125,core_area_um2,368178
conv_tile_125,die_area_um2,379021
conv_tile_125,excepted_endpoints,0
conv_tile_125,exceptions,3
conv_tile_125,hold_slack_ns,0.065839
conv_tile_125,period_ns,8
conv_tile_125,power_mw,18.1384
conv_tile_125,setup_slack_ns,0.581637
conv_tile_125,synth_cells,11540
conv_tile_125,timed_endpoints,11208
conv_tile_125,wire_length_um,584390
conv_tile_125_kit,bench_pixel_cycles,288
conv_tile_125_kit,cell_area_um2,255796
conv_tile_125_kit,core_area_um2,368178
conv_tile_125_kit,die_area_um2,379021
conv_tile_125_kit,excepted_endpoints,0
conv_tile_125_kit,exceptions,3
conv_tile_125_kit,hold_slack_ns,0.047687
conv_tile_125_kit,period_ns,8
conv_tile_125_kit,power_mw,18.4706
conv_tile_125_kit,setup_slack_ns,0.236252
conv_tile_125_kit,synth_cells,11540
conv_tile_125_kit,timed_endpoints,11208
conv_tile_125_kit,wire_length_um,584390
conv_tile_kit,bench_pixel_cycles,288
conv_tile_kit,cell_area_um2,250380
conv_tile_kit,core_area_um2,368178
conv_tile_kit,die_area_um2,379021
conv_tile_kit,excepted_endpoints,0
conv_tile_kit,exceptions,3
conv_tile_kit,hold_slack_ns,0.027544
conv_tile_kit,period_ns,8.47
conv_tile_kit,power_mw,16.3403
conv_tile_kit,setup_slack_ns,0.358371
conv_tile_kit,synth_cells,11547
conv_tile_kit,timed_endpoints,11208
conv_tile_kit,wire_length_um,552933
conv_tile_spare,bench_pixel_cycles,288
conv_tile_spare,cell_area_um2,252829
conv_tile_spare,core_area_um2,368178
conv_tile_spare,die_area_um2,379021
conv_tile_spare,excepted_endpoints,0
conv_tile_spare,exceptions,3
conv_tile_spare,hold_slack_ns,0.047475
conv_tile_spare,period_ns,8.47
conv_tile_spare,power_mw,16.0374
conv_tile_spare,setup_slack_ns,0.597435
conv_tile_spare,synth_cells,11547
conv_tile_spare,timed_endpoints,11208
conv_tile_spare,wire_length_um,554681
conv_tile_spare_kit,bench_pixel_cycles,288
conv_tile_spare_kit,cell_area_um2,252829
conv_tile_spare_kit,core_area_um2,368178
conv_tile_spare_kit,die_area_um2,379021
conv_tile_spare_kit,excepted_endpoints,0
conv_tile_spare_kit,exceptions,3
conv_tile_spare_kit,hold_slack_ns,0.028329
conv_tile_spare_kit,period_ns,8.47
conv_tile_spare_kit,power_mw,16.3419
conv_tile_spare_kit,setup_slack_ns,0.358465
conv_tile_spare_kit,synth_cells,11547
conv_tile_spare_kit,timed_endpoints,11208
conv_tile_spare_kit,wire_length_um,554681
conv_top,bench_pixel_cycles,288
conv_top,cell_area_um2,437087
conv_top,core_area_um2,6.84313e+06
conv_top,die_area_um2,6.9775e+06
conv_top,excepted_endpoints,12
conv_top,exceptions,8
conv_top,hold_slack_ns,0.111858
conv_top,max_delays_ns,8.47
conv_top,period_ns,8.47
conv_top,power_mw,147.803
conv_top,setup_slack_ns,0.274342
conv_top,synth_cells,13406
conv_top,timed_endpoints,23102
conv_top,wire_length_um,3.57712e+06
conv_top_125_kit,bench_pixel_cycles,288
conv_top_125_kit,cell_area_um2,436594
conv_top_125_kit,core_area_um2,6.84313e+06
conv_top_125_kit,die_area_um2,6.9775e+06
conv_top_125_kit,excepted_endpoints,12
conv_top_125_kit,exceptions,8
conv_top_125_kit,hold_slack_ns,0.061051
conv_top_125_kit,max_delays_ns,8
conv_top_125_kit,period_ns,8
conv_top_125_kit,pixel_time_ns,2304
conv_top_125_kit,power_mw,162.521
conv_top_125_kit,setup_slack_ns,0.278883
conv_top_125_kit,synth_cells,13726
conv_top_125_kit,timed_endpoints,23212
conv_top_125_kit,wire_length_um,3.54961e+06
conv_top_config_kit,bench_pixel_cycles,288
conv_top_config_kit,cell_area_um2,449004
conv_top_config_kit,core_area_um2,6.84313e+06
conv_top_config_kit,die_area_um2,6.9775e+06
conv_top_config_kit,excepted_endpoints,12
conv_top_config_kit,exceptions,8
conv_top_config_kit,hold_slack_ns,0.084687
conv_top_config_kit,max_delays_ns,8.47
conv_top_config_kit,period_ns,8.47
conv_top_config_kit,power_mw,149.239
conv_top_config_kit,setup_slack_ns,0.107033
conv_top_config_kit,synth_cells,13803
conv_top_config_kit,timed_endpoints,23212
conv_top_config_kit,wire_length_um,3.61871e+06
conv_top_kit,bench_pixel_cycles,288
conv_top_kit,cell_area_um2,442391
conv_top_kit,core_area_um2,6.84313e+06
conv_top_kit,die_area_um2,6.9775e+06
conv_top_kit,excepted_endpoints,12
conv_top_kit,exceptions,8
conv_top_kit,hold_slack_ns,0.087136
conv_top_kit,max_delays_ns,8.47
conv_top_kit,period_ns,8.47
conv_top_kit,power_mw,149.224
conv_top_kit,setup_slack_ns,0.107087
conv_top_kit,synth_cells,13801
conv_top_kit,timed_endpoints,23212
conv_top_kit,wire_length_um,3.60889e+06
conv_top_signed,bench_pixel_cycles,288
conv_top_signed,cell_area_um2,442372
conv_top_signed,core_area_um2,6.84313e+06
conv_top_signed,die_area_um2,6.9775e+06
conv_top_signed,excepted_endpoints,12
conv_top_signed,exceptions,8
conv_top_signed,hold_slack_ns,0.11148
conv_top_signed,max_delays_ns,8.47
conv_top_signed,period_ns,8.47
conv_top_signed,power_mw,147.876
conv_top_signed,setup_slack_ns,0.279023
conv_top_signed,synth_cells,13801
conv_top_signed,timed_endpoints,23212
conv_top_signed,wire_length_um,3.60889e+06
conv_top_spare_kit,bench_pixel_cycles,288
conv_top_spare_kit,cell_area_um2,449004
conv_top_spare_kit,core_area_um2,6.84313e+06
conv_top_spare_kit,die_area_um2,6.9775e+06
conv_top_spare_kit,excepted_endpoints,12
conv_top_spare_kit,exceptions,8
conv_top_spare_kit,hold_slack_ns,0.087136
conv_top_spare_kit,max_delays_ns,8.47
conv_top_spare_kit,period_ns,8.47
conv_top_spare_kit,power_mw,149.231
conv_top_spare_kit,setup_slack_ns,0.107087
conv_top_spare_kit,synth_cells,13801
conv_top_spare_kit,timed_endpoints,23212
conv_top_spare_kit,wire_length_um,3.61183e+06
