source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# The sign-off's extraction of each corner, so that the repair sees the slack
# that the sign-off reports.
foreach {corner spef} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE REPAIR
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states $block]

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires, so that the router
# takes them again from their guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires taken up"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min

# The final report and the GDS of the variant eco start from this database.
file mkdir $::env(ECO_RESULTS_DIR)
orfs_write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
