source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# The sign-off's extraction of each corner, so that the repair sees the hold
# slack that the sign-off reports rather than the estimate it was built on.
foreach {corner spef} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(HOLD_TRIAL_SPEF_DIR)/$spef
}
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "hold trial %s: %s setup %.2f ps, hold %.2f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# ENDS UNDER THE AIM
report_corners before
set hold_aim $::env(HOLD_SLACK_MARGIN)
file mkdir $::env(HOLD_TRIAL_REPORTS)
report_checks -path_delay min -corner fast -slack_max $hold_aim -group_path_count 100000 \
  -endpoint_path_count 1 -format end > $::env(HOLD_TRIAL_REPORTS)/hold_under_aim_before.txt

# HOLD REPAIR
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_aim -verbose
detailed_placement
check_placement -verbose
report_corners repaired

set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $state} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "hold trial: $added cells added, $removed removed, $resized resized, $moved moved"

# ROUTE
# Nets on a new, resized or moved cell lose their wires, so that the router
# takes them again from their guides; every other wire stays.
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "hold trial: [dict size $touched] nets touched, $rewired wires taken up"

global_route -end_incremental
detailed_route -output_drc $::env(HOLD_TRIAL_REPORTS)/7_hold_trial_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report and the GDS of the variant start from this database.
file mkdir $::env(HOLD_TRIAL_RESULTS)
orfs_write_db $::env(HOLD_TRIAL_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(HOLD_TRIAL_RESULTS)/6_1_fill.sdc
puts "hold trial: database written"
