# TIMING OF A CHANGE'S PATHS
# Every path through a net of the change, at one grade: the changed layout,
# the sign-off's extraction of each corner (ECO_PATHS_SPEF_DIR), the
# functional constraints at the grade's period (ECO_PERIOD_PS). For each new
# net and each net that the change taps: the worst setup path through it at
# SS and the worst hold path at FF, with their ends. The worst setup and hold
# paths of the change are printed in full. A net with no timed path through
# it stops the report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach {corner spef} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_PATHS_SPEF_DIR)/$spef
}
set ::CORE_PERIOD_PS $::env(ECO_PERIOD_PS)
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

proc worst_through {net kind corner} {
  set worst ""
  foreach path [find_timing_paths -through $net -path_delay $kind -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# The change's nets: those it made (eco_*) and those it tapped
set nets {}
set file [open $::env(ECO_REPORTS_DIR)/eco_nets.txt]
while {[gets $file name] >= 0} {
  if {$name ne "" && ![string match spare_*_tie $name] && ![string match eco_rev*_open $name]} {
    lappend nets $name
  }
}
close $file
if {[llength $nets] == 0} {
  error "eco paths: no nets listed in eco_nets.txt"
}

set out [open $::env(ECO_REPORTS_DIR)/eco_paths_$::env(ECO_PERIOD_PS).txt w]
puts $out [format "paths of the change, core_clk at %s ps: worst setup at SS and hold at FF through each net" \
  [get_property [get_clocks core_clk] period]]
set worst_setup ""
set worst_hold ""
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco paths: no net $name"
  }
  # The metal revision's bits are tie outputs, constants with no path
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver ne "" && [string match TIE* [get_property [get_property $driver instance] ref_name]]} {
    puts $out [format "  %-34s constant, driven by %s" $name [get_full_name [get_property $driver instance]]]
    continue
  }
  set setup [worst_through $net max slow]
  set hold [worst_through $net min fast]
  if {$setup eq "" || $hold eq ""} {
    error "eco paths: no timed path through $name"
  }
  puts $out [format "  %-34s setup %8.1f ps  %-50s hold %7.1f ps  %s" $name \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  if {$worst_setup eq "" || [get_property $setup slack] < [get_property $worst_setup slack]} {
    set worst_setup $setup
    set worst_setup_net $name
  }
  if {$worst_hold eq "" || [get_property $hold slack] < [get_property $worst_hold slack]} {
    set worst_hold $hold
    set worst_hold_net $name
  }
}
close $out
puts "eco paths: [llength $nets] nets; worst setup [format %.1f [get_property $worst_setup slack]] ps through $worst_setup_net,\
  worst hold [format %.1f [get_property $worst_hold slack]] ps through $worst_hold_net"
report_checks -through [get_nets $worst_setup_net] -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -through [get_nets $worst_hold_net] -path_delay min -corner fast -format full_clock_expanded -digits 1
