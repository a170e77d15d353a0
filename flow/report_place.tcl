source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "3_place.odb"}] 3_place.sdc

# The constraints carry the 5% derates already; they are set again so that the
# figures below never go without them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
set summary [open $::env(REPORTS_DIR)/place_summary.txt w]

# SLACK
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
puts $summary "wns_ps [picoseconds [sta::worst_slack_cmd max]]"
puts $summary "tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
puts $summary "hold_ps [picoseconds [sta::worst_slack_cmd min]]"
set scan_enable_ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
    incr scan_enable_ends
  }
}
puts $summary "failing_ends_from_scan_en $scan_enable_ends"

# AREA
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $area]"

# FUNCTIONAL SLACK
# The same figures with the paths from scan_en left out, for this session only:
# scan_en is held low in functional mode and its paths belong to shift.
set_false_path -from [get_ports scan_en]
puts $summary "functional_wns_ps [picoseconds [sta::worst_slack_cmd max]]"
puts $summary "functional_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
puts $summary "functional_hold_ps [picoseconds [sta::worst_slack_cmd min]]"

# STATIC DROP
# An estimate at the tools' default activity, fed over all M9 straps, before
# the sign-off adds the specification's macro power
source [file join [file dirname [info script]] layer_rc.tcl]
set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/place_ir_$net.csv
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts $summary "ir_drop_${net}_pct [format %.2f [expr {100.0 * $worst / $supply}]]"
}
close $summary

# PATHS
puts $report "worst setup paths at SS, 5% derates, ideal clocks, placement parasitics, paths from scan_en left out"
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/place_timing.rpt
close $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $::env(REPORTS_DIR)/place_timing.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
