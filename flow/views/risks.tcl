foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/ztc_ss.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)

set out [open $::env(VIEWS_DIR)/risks.txt.new w]
puts $out "# routed block at SS with extracted parasitics, functional mode, worst slacks in ps"
puts $out "# copy: setup slack to the clock gate and SRAM enables it reaches, their number, the loads"
puts $out "# at the ends of its net tree and the tree's depth in buffers and inverters"

# Worst slack of the paths that the arguments select, in ps
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "risks: no path for $args"
  }
  set slacks [lmap path $paths {get_property $path slack}]
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

# FREEZE
# The counter's next-state compare crosses the die to the 16 copies, and each
# copy reaches the enables of its own region through a repeater tree.
set counter [get_pins u_formatter.credit_count*/CLK]
set copies [get_cells u_freeze.freeze*]
if {[llength $copies] != 16} {
  error "risks: [llength $copies] freeze copies, 16 expected"
}
puts $out "compare_to_copies setup [worst -from $counter -to [get_pins u_freeze.freeze*/D] -path_delay max]"

set enables {}
foreach pin [concat [get_pins */ENA] [get_pins */ce_in] [get_pins */we_in] [get_pins */wen_in] [get_pins */ren_in]] {
  dict set enables [get_full_name $pin] $pin
}

proc is_repeater {instance} {
  set cell [get_lib_cells -of_objects $instance]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Leaves and largest repeater depth of the tree below an output pin
proc tree {pin depth} {
  set leaves 0
  set deepest $depth
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set instance [get_cells -of_objects $load]
    if {[is_repeater $instance]} {
      lassign [tree [get_pins -of_objects $instance -filter "direction == output"] [expr {$depth + 1}]] count below
      incr leaves $count
      set deepest [expr {max($deepest, $below)}]
    } else {
      incr leaves
    }
  }
  list $leaves $deepest
}

foreach copy $copies {
  regexp {freeze\[([0-9]+)\]} [get_full_name $copy] -> index
  set output [get_pins -of_objects $copy -filter "direction == output"]
  set reached {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {[dict exists $enables [get_full_name $pin]]} {
      lappend reached [dict get $enables [get_full_name $pin]]
    }
  }
  if {![llength $reached]} {
    error "risks: freeze copy $index reaches no clock gate or SRAM enable"
  }
  lassign [tree $output 0] leaves depth
  set line($index) "copy $index setup [worst -from $copy -to $reached -path_delay max] enables [llength $reached] fanout $leaves depth $depth"
}
foreach index [lsort -integer [array names line]] {
  puts $out $line($index)
}

# LANE RECURRENCE
# Each lane's adder loop, in three stages: align into s1, add into s2, and
# normalize with the thread select into sum
for {set lane 0} {$lane < 8} {incr lane} {
  set adder "u_evaluator.g_lane\[$lane\].u_lane.u_add"
  set row "lane $lane"
  foreach {stage registers} {align s1_* add s2_* select sum*} {
    append row " $stage [worst -to [get_pins $adder.$registers/D] -path_delay max]"
  }
  puts $out $row
}

# BUS EDGE
# Neighbours alternate between two layers, so the pitch that the chip's wires
# see is the one within a layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc edge_of {box die} {
  foreach {edge near} [list south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] {
    if {$near} {
      return $edge
    }
  }
  return ""
}

# The bus edge is the one that holds rop_valid.
set bus_box [lindex [[lindex [[$block findBTerm rop_valid] getBPins] 0] getBoxes] 0]
set bus_edge [edge_of $bus_box $die]
set centres {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[edge_of $box $die] ne $bus_edge} {
        continue
      }
      if {$bus_edge in {south north}} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend centres [[$box getTechLayer] getName] $centre
    }
  }
}

proc pitches {positions} {
  upvar #0 dbu dbu
  set positions [lsort -integer $positions]
  set gaps {}
  for {set index 1} {$index < [llength $positions]} {incr index} {
    lappend gaps [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
  }
  set span [expr {double([lindex $positions end] - [lindex $positions 0]) / $dbu}]
  format "pins %d pitch_min %.3f pitch_mean %.3f span %.3f" [llength $positions] \
    [expr {double([tcl::mathfunc::min {*}$gaps]) / $dbu}] [expr {$span / ([llength $positions] - 1)}] $span
}

puts $out "$bus_edge all [pitches [concat {*}[dict values $centres]]]"
foreach layer [lsort [dict keys $centres]] {
  puts $out "$bus_edge $layer [pitches [dict get $centres $layer]]"
}

# PORT PATHS
set rop_in [get_ports {rop_valid rop_row* rop_tile* rop_data*}]
set l2_out [get_ports {l2_valid l2_addr* l2_count* l2_data*}]
foreach {name direction ports} [list rop_in -from $rop_in rop_ready -to [get_ports rop_ready] \
    l2_out -to $l2_out l2_credit -from [get_ports l2_credit]] {
  puts $out "port $name setup [worst $direction $ports -path_delay max] hold [worst $direction $ports -path_delay min]"
}
close $out
file rename -force $::env(VIEWS_DIR)/risks.txt.new $::env(VIEWS_DIR)/risks.txt
