name,figure,value
dcv_part,bench_cycles,68056
dcv_part,bench_tile_cycles,34027
dcv_part,cell_area_um2,3554.15
dcv_part,core_area_um2,24999.7
dcv_part,die_area_um2,24999.7
dcv_part,excepted_endpoints,12
dcv_part,exceptions,6
dcv_part,hold_slack_ns,0.009658
dcv_part,max_delays_ns,0.8889
dcv_part,period_ns,0.8889
dcv_part,power_mw,66.878
dcv_part,setup_slack_ns,0.03681
dcv_part,synth_cells,19696
dcv_part,timed_endpoints,21652
dcv_part,wire_length_um,229434
