# Timing wall of a routed or placed block at the grade's period: every
# functional endpoint that fails setup at SS, counted by unit and by path
# class, and each lane's step-adder loop by its total. Run by the router's
# OpenROAD from the project's root (make timing-plan):
#   PLAN_DB      database to time
#   PLAN_SPEF    extracted parasitics at SS, or empty for placement estimates
#   PLAN_LIBS    Liberty at SS, macros last
#   PLAN_SDC     the functional constraints; CORE_PERIOD_PS sets the period
#   PLAN_OUT     report to write
#   PLAN_IDEAL   1 for a database before the clock tree: ideal clocks
foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(PLAN_DB)
if {$::env(PLAN_SPEF) ne ""} {
  read_spef $::env(PLAN_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # after global route, its wires; before it, the placement's estimate
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set ::plan_estimate placement
  } else {
    set ::plan_estimate global_routing
  }
}
if {!([info exists ::env(PLAN_IDEAL)] && $::env(PLAN_IDEAL))} {
  set ::clock_tree_built 1
}
read_sdc $::env(PLAN_SDC)

set out [open $::env(PLAN_OUT).new w]
set period [get_property [get_clocks core_clk] period]
puts $out "# database $::env(PLAN_DB)"
puts $out "# parasitics [expr {$::env(PLAN_SPEF) eq {} ? "$::plan_estimate estimate" : $::env(PLAN_SPEF)}]"
puts $out "# core_clk period $period ps, functional mode, SS, setup slack in ps, [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}] clocks"

# Worst slack of the paths that the arguments select, in ps
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "timing plan: no path for $args"
  }
  set slacks [lmap path $paths {get_property $path slack}]
  tcl::mathfunc::min {*}$slacks
}

# Path class of an endpoint or startpoint pin, from its instance's name
proc path_class {name} {
  foreach {pattern class} {
    {^u_evaluator\.g_lane\[[0-9]+\]\.u_lane\.u_add\.}  lane_adder
    {^u_evaluator\.g_lane\[[0-9]+\]\.u_lane\.}         lane_other
    {^u_evaluator\.u_fitter\.}                         fitter
    {^u_evaluator\.}                                  evaluator
    {^u_freeze\.}                                     freeze
    {^u_input\.}                                      input
    {^u_coder\.}                                      coder
    {^u_packer\.}                                     packer
    {^u_metadata\.}                                   metadata
    {^u_formatter\.}                                  formatter
    {^u_sector_fifo\.}                                sector_fifo
    {^u_control\.}                                    control
    {^u_(raw|res)_bank}                               sram_banks
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  if {[regexp {^([^.]+)\.} $name -> top]} {
    return $top
  }
  return port
}

# FAILING ENDPOINTS
# Every setup endpoint with negative slack, up to 100,000
set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set classes {}
set total 0
set tns 0.0
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set key "[path_class $start] -> [path_class $end]"
  dict update classes $key entry {
    if {![info exists entry]} {
      set entry [list 0 0.0 0.0]
    }
    lassign $entry count sum low
    set entry [list [expr {$count + 1}] [expr {$sum + $slack}] [expr {min($low, $slack)}]]
  }
  incr total
  set tns [expr {$tns + $slack}]
}
puts $out "failing_endpoints $total tns [format %.1f $tns] wns [format %.1f [worst -path_delay max]]"
puts $out "# class: endpoints, worst, total negative slack"
foreach key [lsort [dict keys $classes]] {
  lassign [dict get $classes $key] count sum low
  puts $out [format "class %-32s %6d %8.1f %10.1f" $key $count $low $sum]
}

# LANE LOOP
# Each lane's step adder is a three-stage loop: align into s1, add into s2,
# and the normalize with the thread select into sum, which feeds the align
# again. Clock offsets cancel around a loop, so its total slack is what binds.
puts $out "# lane: worst slack of align, add, select, and the loop total"
for {set lane 0} {$lane < 8} {incr lane} {
  set adder "u_evaluator.g_lane\[$lane\].u_lane.u_add"
  set row [format "lane %d" $lane]
  set sum 0.0
  foreach {stage registers} {align s1_* add s2_* select sum*} {
    set slack [worst -to [get_pins $adder.$registers/D] -path_delay max]
    append row [format " %s %7.1f" $stage $slack]
    set sum [expr {$sum + $slack}]
  }
  append row [format " loop %7.1f" $sum]
  puts $out $row
}

# FREEZE, SRAM PORTS AND PORTS
set counter [get_pins u_formatter.credit_count*/CLK]
puts $out [format "compare_to_copies %.1f" [worst -from $counter -to [get_pins u_freeze.freeze*/D] -path_delay max]]
puts $out [format "copies_to_enables %.1f" [worst -from [get_cells u_freeze.freeze*] -path_delay max]]
set macros [get_cells -filter "is_memory == 1" *]
if {[llength $macros]} {
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  puts $out [format "sram_inputs %.1f" [worst -to $inputs -path_delay max]]
  puts $out [format "sram_outputs %.1f" [worst -from $macros -path_delay max]]
}
set rop_in [get_ports {rop_valid rop_row* rop_tile* rop_data*}]
set l2_out [get_ports {l2_valid l2_addr* l2_count* l2_data*}]
foreach {name direction ports} [list rop_in -from $rop_in rop_ready -to [get_ports rop_ready] \
    l2_out -to $l2_out l2_credit -from [get_ports l2_credit]] {
  puts $out [format "port %s %.1f" $name [worst $direction $ports -path_delay max]]
}
close $out
file rename -force $::env(PLAN_OUT).new $::env(PLAN_OUT)
