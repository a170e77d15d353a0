# SLACK THROUGH THE NETS THAT A CHANGE TAPS
# A tapped net is routed again whole, so every path through it may move. On
# the routed base, before the change, with the sign-off's extraction of each
# corner: the worst setup path through each net at the slow corner and the
# worst hold path at the fast corner, at the period of the base's
# constraints. Appended to the dry run's list.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach {corner spef} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef
}
set_propagated_clock [all_clocks]

proc worst_through {net kind corner} {
  set worst ""
  set end ""
  foreach path [find_timing_paths -through $net -path_delay $kind -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $end]
}

set period [get_property [get_clocks core_clk] period]
set out [open $::env(ECO_REPORTS_DIR)/eco_dry_run.txt a]
puts $out ""
puts $out [format "slack through each tapped net on the base, core_clk at %.0f ps (setup at SS, hold at FF)" $period]
set taps [open $::env(ECO_REPORTS_DIR)/eco_taps.txt]
set count 0
while {[gets $taps line] >= 0} {
  lassign $line name pins
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco taps: no net $name in the base"
  }
  lassign [worst_through $net max slow] setup setup_end
  lassign [worst_through $net min fast] hold hold_end
  if {$setup eq "" || $hold eq ""} {
    error "eco taps: no timed path through $name"
  }
  puts $out [format "  %-34s pins %3d  setup %7.1f ps  %-52s hold %6.1f ps  %s" \
    $name $pins $setup $setup_end $hold $hold_end]
  incr count
}
close $taps
close $out
if {$count == 0} {
  error "eco taps: the list is empty"
}
puts "eco taps: slack read through $count nets"
