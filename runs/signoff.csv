name,figure,value
ztc,bench_credit_starved_pct,30.571
ztc,bench_tile_interval_cycles,8
ztc,cell_area_um2,10731.6
ztc,core_area_um2,31873.9
ztc,die_area_um2,33478.4
ztc,excepted_endpoints,1208
ztc,exceptions,14
ztc,hold_slack_ns,0.00802
ztc,logic_power_mw,26.3763
ztc,max_delays_ns,1
ztc,period_ns,1
ztc,power_mw,79.1385
ztc,setup_slack_ns,0.089177
ztc,synth_cells,55076
ztc,timed_endpoints,84010
ztc,wire_length_um,590520
