name,figure,value
ztc,bench_credit_starved_pct,31.424
ztc,bench_tile_interval_cycles,8
ztc,cell_area_um2,13145.2
ztc,core_area_um2,30041.3
ztc,die_area_um2,31598.7
ztc,excepted_endpoints,1208
ztc,exceptions,14
ztc,hold_slack_ns,0.002315
ztc,max_delays_ns,1
ztc,period_ns,1
ztc,power_mw,88.5109
ztc,setup_slack_ns,0.081693
ztc,synth_cells,62338
ztc,timed_endpoints,83990
ztc,wire_length_um,672312
