source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[string match 3_* $::env(REPORT_DB)]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
set report [open $::env(REPORTS_DIR)/raw_read_$::env(REPORT_STAGE).txt w]

# RAW ROW REGISTER
# Where the register halfway along the raw-read bus stands, against the read
# pins of each raw bank and the packer's sector register
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  if {$count == 0} {
    error "no instances to place"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}
proc matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
# Register names keep their escaped brackets in the database
set groups [list raw_row {^u_packer\.raw_row\\?\[} sector_data {^u_packer\.sector_data\\?\[}]
foreach {label pattern} $groups {
  set insts [matching $block $pattern]
  lassign [centre $insts] x y
  puts $report [format "%-12s %4d flops, centre (%.1f, %.1f) um" $label [llength $insts] $x $y]
}
foreach bank {u_raw_bank0 u_raw_bank1} {
  set macro [lsearch -inline -glob [lmap inst [matching $block "^$bank\\."] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }] *]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found px py
      lappend pins [list $px $py]
    }
  }
  set ys [lsort -integer -index 1 $pins]
  puts $report [format "%-12s read pins x %.1f um, y %.1f to %.1f um" $bank \
    [expr {double([lindex $ys 0 0]) / $dbu}] [expr {double([lindex $ys 0 1]) / $dbu}] \
    [expr {double([lindex $ys end 1]) / $dbu}]]
}

# PATHS
# Worst setup path from each bank's read data into the raw row register, and
# from that register on
foreach bank {u_raw_bank0 u_raw_bank1} {
  set paths [find_timing_paths -path_delay max -through [get_pins $bank.*/rd_out*] \
    -to [get_pins {u_packer.raw_row[*]*/D}] -group_path_count 1]
  foreach path $paths {
    puts $report [format "%s to raw_row: slack %.1f ps, arrival %.1f ps" $bank \
      [get_property $path slack] [get_property $path arrival]]
  }
}
set paths [find_timing_paths -path_delay max -from [get_pins {u_packer.raw_row[*]*/CLK}] \
  -to [get_pins {u_packer.sector_data[*]*/D}] -group_path_count 1]
foreach path $paths {
  puts $report [format "raw_row onward: slack %.1f ps to %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report [format "worst setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
report_checks -path_delay max -through [get_pins u_raw_bank1.*/rd_out*] -to [get_pins {u_packer.raw_row[*]*/D}] \
  -format full_clock_expanded > $::env(REPORTS_DIR)/raw_read_$::env(REPORT_STAGE).rpt
