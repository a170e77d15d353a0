source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# The sign-off's extraction of each corner, so that the repair sees the hold
# slack that the sign-off judges. The flow's corners are slow and fast alone,
# so TT is not timed here.
foreach {corner spef} {slow SS.spef fast FF.spef} {
  set file $::env(HOLD_REPAIR_SPEF_DIR)/$spef
  if {![file exists $file]} {
    error "hold repair: $file is missing"
  }
  read_spef -corner $corner $file
}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which the
# sign-off takes on its own extraction, so the constraints are read again
# after the parasitics rather than taken from the routed database.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# The aim lies 0.1 ps past the margin, since this timer and the sign-off's
# differ by up to 0.07 ps at the same end on the same extraction.
set hold_aim [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]
set setup_aim $::env(SETUP_SLACK_MARGIN)
set corners {slow fast}

proc ends_under_aim {corner aim} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $aim \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

proc end_slack {pin delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]] 0]
  if {$path eq ""} {
    return inf
  }
  return [get_property $path slack]
}

proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "hold repair %s: %s setup %.2f ps, hold %.2f ps, %d ends under %s ps" \
      $stage $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [expr {[llength [ends_under_aim $corner $::hold_aim]] / 2}] $::hold_aim]
  }
}

proc signal_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ENDS UNDER THE AIM
report_corners before
file mkdir $::env(HOLD_REPAIR_REPORTS)
set ends_before [dict create]
foreach corner $corners {
  foreach {pin slack} [ends_under_aim $corner $hold_aim] {
    dict set ends_before $pin $corner $slack
  }
}

# DELAY CELLS
# Each end under the aim gets one delay cell in front of its pin, and a cell
# that leaves the end short is swapped for the next slower one. Only past the
# slowest does a second cell go in front of the first.
remove_fillers
set pins_before [signal_net_pins $block]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_cells [dict create]
set held_back [dict create]
set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [dict create]
  foreach corner $corners {
    foreach {pin slack} [ends_under_aim $corner $hold_aim] {
      if {![dict exists $held_back $pin]} {
        dict set ends $pin 1
      }
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  puts "hold repair round $round: [dict size $ends] ends"

  foreach pin [dict keys $ends] {
    # The cell in front of the end is either grown or joined by a new one
    set inst ""
    set grown ""
    if {[dict exists $hold_cells $pin]} {
      set inst [lindex [dict get $hold_cells $pin] end]
      set master [[[$block findInst $inst] getMaster] getName]
      set next [lindex $delay_cells [expr {[lsearch -exact $delay_cells $master] + 1}]]
      if {$next ne ""} {
        replace_cell $inst $next
        set grown $master
      }
    }
    if {$grown eq ""} {
      set load [expr {$inst eq "" ? $pin : "$inst/A"}]
      set iterm [$block findITerm $load]
      if {$iterm eq "NULL"} {
        dict set held_back $pin "not a cell pin"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set inst [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $load] \
        -location $location -buffer_name hold_end -net_name hold_end]]
      dict lappend hold_cells $pin $inst
    }

    # A cell that costs the end its setup at either corner is taken back
    set setup [expr {min([end_slack $pin max slow], [end_slack $pin max fast])}]
    if {$setup < $setup_aim} {
      if {$grown ne ""} {
        replace_cell $inst $grown
      } else {
        remove_buffers [get_cells $inst]
        dict set hold_cells $pin [lrange [dict get $hold_cells $pin] 0 end-1]
      }
      dict set held_back $pin [format "setup %.2f ps" $setup]
    }
  }
}
report_corners repaired

# REPORT
set ends_after [dict create]
foreach corner $corners {
  foreach {pin slack} [ends_under_aim $corner $hold_aim] {
    dict set ends_after $pin $corner $slack
  }
}
set report [open $::env(HOLD_REPAIR_REPORTS)/hold_repair.txt w]
puts $report [format "%-72s %-6s %9s %9s %9s  %s" end corner before after setup cells]
foreach pin [lsort -unique [concat [dict keys $ends_before] [dict keys $ends_after] [dict keys $hold_cells]]] {
  set cells {}
  if {[dict exists $hold_cells $pin]} {
    foreach inst [dict get $hold_cells $pin] {
      lappend cells $inst:[[[$block findInst $inst] getMaster] getName]
    }
  }
  set setup [expr {min([end_slack $pin max slow], [end_slack $pin max fast])}]
  foreach corner $corners {
    if {[dict exists $ends_before $pin $corner]} {
      set before [format %.2f [dict get $ends_before $pin $corner]]
    } elseif {[dict exists $ends_after $pin $corner] || $corner eq "fast"} {
      set before -
    } else {
      continue
    }
    puts $report [format "%-72s %-6s %9s %9.2f %9.2f  %s" $pin $corner $before \
      [end_slack $pin min $corner] $setup [join $cells " "]]
  }
}
dict for {pin reason} $held_back {
  puts $report "held back: $pin, $reason"
}
close $report

set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set kinds {}
dict for {master count} $added {
  lappend kinds "$count $master"
}
puts "hold repair: [dict size $ends_before] ends under $hold_aim ps before, [dict size $ends_after] after,\
  [tcl::mathop::+ 0 {*}[dict values $added]] cells added ([join [lsort $kinds] {, }])"
if {[dict size $ends_after] > 0 || [dict size $held_back] > 0} {
  error "hold repair: [dict size $ends_after] ends remain under $hold_aim ps, [dict size $held_back] held back"
}

# LEGALIZE
# Every cell but the new ones is locked, so that only these find their sites.
dict for {name status} $insts_before {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $insts_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTE
# Nets whose pins changed lose what is left of their wires, so that the
# router takes them again from their guides. Every other wire stays.
set changed 0
set rewired 0
dict for {name pins} [signal_net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "hold repair: $changed nets changed, $rewired wires taken up"

global_route -end_incremental
detailed_route -output_drc $::env(HOLD_REPAIR_REPORTS)/7_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report and the GDS of the variant start from this database.
file mkdir $::env(HOLD_REPAIR_RESULTS)
orfs_write_db $::env(HOLD_REPAIR_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(HOLD_REPAIR_RESULTS)/6_1_fill.sdc
puts "hold repair: database written"
