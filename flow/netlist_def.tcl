read_db $::env(FLOW_RESULTS)/1_synth.odb
write_def $::env(FLOW_RESULTS)/6_final.def
