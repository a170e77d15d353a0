name,figure,value
ztc,bench_credit_starved_pct,30.571
ztc,bench_tile_interval_cycles,8
ztc,cell_area_um2,10920.9
ztc,core_area_um2,31873.9
ztc,die_area_um2,33478.4
ztc,excepted_endpoints,1212
ztc,exceptions,14
ztc,hold_slack_ns,0.010083
ztc,logic_power_mw,27.1028
ztc,max_delays_ns,1
ztc,period_ns,1
ztc,power_mw,79.8984
ztc,setup_slack_ns,0.186746
ztc,synth_cells,55817
ztc,timed_endpoints,84026
ztc,wire_length_um,593046
ztc_1200,bench_credit_starved_pct,30.571
ztc_1200,bench_tile_interval_cycles,8
ztc_1200,cell_area_um2,10920.9
ztc_1200,core_area_um2,31873.9
ztc_1200,die_area_um2,33478.4
ztc_1200,excepted_endpoints,1212
ztc_1200,exceptions,14
ztc_1200,hold_slack_ns,0.010083
ztc_1200,logic_power_mw,32.0213
ztc_1200,max_delays_ns,0.833
ztc_1200,period_ns,0.833
ztc_1200,power_mw,91.8017
ztc_1200,setup_slack_ns,0.019746
ztc_1200,synth_cells,55817
ztc_1200,timed_endpoints,84026
ztc_1200,wire_length_um,593046
ztc_w,bench_credit_starved_pct,30.571
ztc_w,bench_tile_interval_cycles,8
ztc_w,cell_area_um2,10947.2
ztc_w,core_area_um2,31851
ztc_w,die_area_um2,33454.8
ztc_w,die_aspect,1.5855
ztc_w,excepted_endpoints,1212
ztc_w,exceptions,14
ztc_w,hold_slack_ns,0.010079
ztc_w,logic_power_mw,26.9885
ztc_w,max_delays_ns,1
ztc_w,period_ns,1
ztc_w,power_mw,79.7945
ztc_w,setup_slack_ns,0.176495
ztc_w,synth_cells,55578
ztc_w,timed_endpoints,84026
ztc_w,wire_length_um,628348
ztc_w_1200,bench_credit_starved_pct,30.571
ztc_w_1200,bench_tile_interval_cycles,8
ztc_w_1200,cell_area_um2,10947.2
ztc_w_1200,core_area_um2,31851
ztc_w_1200,die_area_um2,33454.8
ztc_w_1200,die_aspect,1.5855
ztc_w_1200,excepted_endpoints,1212
ztc_w_1200,exceptions,14
ztc_w_1200,hold_slack_ns,0.010079
ztc_w_1200,logic_power_mw,31.8963
ztc_w_1200,max_delays_ns,0.833
ztc_w_1200,period_ns,0.833
ztc_w_1200,power_mw,91.6907
ztc_w_1200,setup_slack_ns,0.009495
ztc_w_1200,synth_cells,55578
ztc_w_1200,timed_endpoints,84026
ztc_w_1200,wire_length_um,628348
