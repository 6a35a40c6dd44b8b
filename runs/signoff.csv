name,figure,value
dcv_part,bench_cycles,68056
dcv_part,bench_tile_cycles,34027
dcv_part,cell_area_um2,3458.3
dcv_part,core_area_um2,24777.1
dcv_part,die_area_um2,24777.1
dcv_part,excepted_endpoints,12
dcv_part,exceptions,6
dcv_part,hold_slack_ns,0.009893
dcv_part,max_delays_ns,0.8889
dcv_part,period_ns,0.8889
dcv_part,power_mw,66.9933
dcv_part,setup_slack_ns,0.038508
dcv_part,synth_cells,19196
dcv_part,timed_endpoints,21652
dcv_part,wire_length_um,227597
dcv_part_eco1,bench_cycles,68056
dcv_part_eco1,bench_tile_cycles,34027
dcv_part_eco1,cell_area_um2,3463.52
dcv_part_eco1,core_area_um2,24777.1
dcv_part_eco1,die_area_um2,24777.1
dcv_part_eco1,excepted_endpoints,12
dcv_part_eco1,exceptions,6
dcv_part_eco1,hold_slack_ns,0.009917
dcv_part_eco1,max_delays_ns,0.8889
dcv_part_eco1,period_ns,0.8889
dcv_part_eco1,power_mw,66.9979
dcv_part_eco1,setup_slack_ns,0.044037
dcv_part_eco1,synth_cells,19403
dcv_part_eco1,timed_endpoints,21652
dcv_part_eco1,wire_length_um,227397
dcv_top,bench_cycles,68056
dcv_top,bench_tile_cycles,34027
dcv_top,cell_area_um2,3065.84
dcv_top,core_area_um2,229056
dcv_top,die_area_um2,229056
dcv_top,excepted_endpoints,170
dcv_top,exceptions,16
dcv_top,hold_slack_ns,0.006551
dcv_top,max_delays_ns,0.8889
dcv_top,period_ns,0.8889
dcv_top,power_mw,546.295
dcv_top,setup_slack_ns,0.049726
dcv_top,synth_cells,12194
dcv_top,timed_endpoints,22938
dcv_top,wire_length_um,572328
dcv_top_eco1,bench_cycles,68056
dcv_top_eco1,bench_tile_cycles,34027
dcv_top_eco1,cell_area_um2,3059.58
dcv_top_eco1,core_area_um2,229056
dcv_top_eco1,die_area_um2,229056
dcv_top_eco1,excepted_endpoints,170
dcv_top_eco1,exceptions,16
dcv_top_eco1,hold_slack_ns,0.008356
dcv_top_eco1,max_delays_ns,0.8889
dcv_top_eco1,period_ns,0.8889
dcv_top_eco1,power_mw,546.306
dcv_top_eco1,setup_slack_ns,0.059185
dcv_top_eco1,synth_cells,12193
dcv_top_eco1,timed_endpoints,22938
dcv_top_eco1,wire_length_um,564427
dcv_top_eco2,bench_cycles,68056
dcv_top_eco2,bench_tile_cycles,34027
dcv_top_eco2,cell_area_um2,3059.93
dcv_top_eco2,core_area_um2,229056
dcv_top_eco2,die_area_um2,229056
dcv_top_eco2,excepted_endpoints,174
dcv_top_eco2,exceptions,16
dcv_top_eco2,hold_slack_ns,0.008356
dcv_top_eco2,max_delays_ns,0.8889
dcv_top_eco2,period_ns,0.8889
dcv_top_eco2,power_mw,546.314
dcv_top_eco2,setup_slack_ns,0.059169
dcv_top_eco2,synth_cells,12192
dcv_top_eco2,timed_endpoints,22942
dcv_top_eco2,wire_length_um,564910
