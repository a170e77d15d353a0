# TIMING GATE
# Detailed routing is the longest step, so it starts only from a global route
# whose slack is within reach of closing.
set setup_floor -50.0
set hold_floor -10.0

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "detailed route gate: setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
  $setup $setup_floor $hold $hold_floor]
if {$setup < $setup_floor || $hold < $hold_floor} {
  error "global route slack is too far from closing for detailed routing"
}
