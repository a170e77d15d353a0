name,figure,value
ztc,bench_credit_starved_pct,30.571
ztc,bench_tile_interval_cycles,8
ztc,cell_area_um2,10846.8
ztc,core_area_um2,31873.9
ztc,die_area_um2,33478.4
ztc,excepted_endpoints,1208
ztc,exceptions,14
ztc,hold_slack_ns,0.006111
ztc,logic_power_mw,26.6141
ztc,max_delays_ns,1
ztc,period_ns,1
ztc,power_mw,79.3786
ztc,setup_slack_ns,0.120172
ztc,synth_cells,54955
ztc,timed_endpoints,84010
ztc,wire_length_um,597652
