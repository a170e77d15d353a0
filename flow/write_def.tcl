read_db $::env(FLOW_RESULTS)/3_place.odb
write_def $::env(FLOW_WORK)/ztc_placed.def
