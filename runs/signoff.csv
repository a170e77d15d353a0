name,figure,value
ztc,bench_credit_starved_pct,30.571
ztc,bench_tile_interval_cycles,8
ztc,cell_area_um2,10880.4
ztc,core_area_um2,31873.9
ztc,die_area_um2,33478.4
ztc,excepted_endpoints,1212
ztc,exceptions,14
ztc,hold_slack_ns,0.006569
ztc,logic_power_mw,26.8918
ztc,max_delays_ns,1
ztc,period_ns,1
ztc,power_mw,79.6479
ztc,setup_slack_ns,0.202047
ztc,synth_cells,55736
ztc,timed_endpoints,84014
ztc,wire_length_um,593377
ztc_1200,bench_credit_starved_pct,30.571
ztc_1200,bench_tile_interval_cycles,8
ztc_1200,cell_area_um2,10880.4
ztc_1200,core_area_um2,31873.9
ztc_1200,die_area_um2,33478.4
ztc_1200,excepted_endpoints,1212
ztc_1200,exceptions,14
ztc_1200,hold_slack_ns,0.006569
ztc_1200,logic_power_mw,32.1539
ztc_1200,max_delays_ns,0.833
ztc_1200,period_ns,0.833
ztc_1200,power_mw,91.8916
ztc_1200,setup_slack_ns,0.035047
ztc_1200,synth_cells,55736
ztc_1200,timed_endpoints,84014
ztc_1200,wire_length_um,593377
ztc_w,bench_credit_starved_pct,30.571
ztc_w,bench_tile_interval_cycles,8
ztc_w,cell_area_um2,10902.3
ztc_w,core_area_um2,31851
ztc_w,die_area_um2,33454.8
ztc_w,die_aspect,1.5855
ztc_w,excepted_endpoints,1212
ztc_w,exceptions,14
ztc_w,hold_slack_ns,0.009887
ztc_w,logic_power_mw,26.5603
ztc_w,max_delays_ns,1
ztc_w,period_ns,1
ztc_w,power_mw,79.3655
ztc_w,setup_slack_ns,0.191388
ztc_w,synth_cells,55608
ztc_w,timed_endpoints,84018
ztc_w,wire_length_um,637018
ztc_w_1200,bench_credit_starved_pct,30.571
ztc_w_1200,bench_tile_interval_cycles,8
ztc_w_1200,cell_area_um2,10902.3
ztc_w_1200,core_area_um2,31851
ztc_w_1200,die_area_um2,33454.8
ztc_w_1200,die_aspect,1.5855
ztc_w_1200,excepted_endpoints,1212
ztc_w_1200,exceptions,14
ztc_w_1200,hold_slack_ns,0.009887
ztc_w_1200,logic_power_mw,31.7539
ztc_w_1200,max_delays_ns,0.833
ztc_w_1200,period_ns,0.833
ztc_w_1200,power_mw,91.5503
ztc_w_1200,setup_slack_ns,0.024388
ztc_w_1200,synth_cells,55608
ztc_w_1200,timed_endpoints,84018
ztc_w_1200,wire_length_um,637018
