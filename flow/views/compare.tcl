set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set work $::env(VIEWS_WORK)

# Every input gets the same edge on both sides, the clocks too
set transition 20

# Worst slack of the paths that the arguments select, in ps, or none
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Value of a one-dimensional table at an edge, between its two nearest points
proc table_at {text template values at} {
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $at} {incr point} {}
  lassign [lrange $index $point-1 $point] x0 x1
  lassign [lrange $values $point-1 $point] y0 y1
  format %.2f [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# DESIGN AND CONSTRAINTS
# The block is its routed netlist with the corner's parasitics. It reads the
# constraints with no tree built, so the port budgets count from the clock
# ports, as they do at a model's pins. The model is a wrapper around the
# Liberty view and gets only the clocks and port budgets that the block read,
# since the derates and exceptions are inside the model already.
if {$side eq "block"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_DIR)/ztc.v
  link_design ztc
  read_spef $::env(VIEWS_DIR)/ztc_$corner.spef
  read_sdc $::env(VIEWS_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  set_input_transition $transition [all_inputs]

  write_sdc -digits 4 $work/block_$corner.sdc
  set in [open $work/block_$corner.sdc]
  set out [open $work/ports_$corner.sdc w]
  while {[gets $in line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_input_transition|set_load) .*[^\\]$} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
} else {
  read_liberty $::env(VIEWS_DIR)/ztc_$corner.lib
  set in [open $::env(VIEWS_DIR)/ztc.v]
  set header ""
  while {[gets $in line] >= 0 && ![regexp {^\s*(wire|[A-Z])} $line]} {
    append header $line "\n"
  }
  close $in
  regexp {module ztc \(([^)]*)\);(.*)$} $header -> ports declarations
  set ports [lmap port [split $ports ,] {string trim $port}]
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module ztc_wrapper ([join $ports {, }]);"
  puts $wrapper [string trimright $declarations]
  puts $wrapper "  ztc u_ztc ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  link_design ztc_wrapper
  source $work/ports_$corner.sdc
}

# PORT SLACKS
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set slacks {}
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set from_to [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  dict set slacks $port [list [worst $from_to $object -path_delay max] [worst $from_to $object -path_delay min]]
}

# CLOCK INSERTION
# Earliest and latest clock arrival at the registers. The model gives them in
# its clock tree arcs, read here at the same edge.
set insertion {}
if {$side eq "block"} {
  foreach clock {core_clk ring_clk} {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 2]
    if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> early late]} {
      error "compare: no latency of $clock in the report"
    }
    dict set insertion $clock [list $early $late]
  }
} else {
  set file [open $::env(VIEWS_DIR)/ztc_$corner.lib]
  set text [read $file]
  close $file
  foreach clock {core_clk ring_clk} {
    set pin [string range $text [string first "pin(\"$clock\")" $text] end]
    set pair {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $type] $pin -> template values]} {
        error "compare: $clock has no $type arc in the model"
      }
      lappend pair [table_at $text $template $values $transition]
    }
    dict set insertion $clock $pair
  }
}

set out [open $work/figures_${corner}_$side.tcl w]
puts $out [list set slacks $slacks]
puts $out [list set insertion $insertion]
close $out
if {$side eq "block"} {
  exit
}

# COMPARISON
# The view fails where it is optimistic by more than 3 ps, since the chip
# would then miss a violation. Where it is pessimistic, the difference is
# reported for a reason to be found.
set view_slacks $slacks
set view_insertion $insertion
source $work/figures_${corner}_block.tcl

set failures 0
set out [open $::env(VIEWS_DIR)/compare_$corner.txt w]
puts $out "# view against block at $corner, input edges $transition ps, slacks in ps"
puts $out "# class check ports block_worst view_worst view_minus_block_max view_minus_block_min"
set classes {}
dict for {port pair} $view_slacks {
  regsub -all {\[[0-9]+\]} $port "" class
  if {$port in {scan_in[16] scan_out[16]}} {
    append class 16
  }
  foreach check {setup hold} view [dict get $view_slacks $port] block [dict get $slacks $port] {
    if {$view eq "none" && $block eq "none"} {
      continue
    }
    if {$view eq "none" || $block eq "none"} {
      puts $out "FAILURE: $port $check is timed on one side only (block $block, view $view)"
      incr failures
      continue
    }
    set difference [expr {$view - $block}]
    if {$difference > 3.0} {
      puts $out "FAILURE: $port $check view slack $view, block $block"
      incr failures
    }
    dict lappend classes "$class $check" [list $block $view $difference]
  }
}
dict for {key rows} $classes {
  set blocks [lmap row $rows {lindex $row 0}]
  set views [lmap row $rows {lindex $row 1}]
  set differences [lmap row $rows {lindex $row 2}]
  puts $out [format "%s %d %.2f %.2f %.2f %.2f" $key [llength $rows] [tcl::mathfunc::min {*}$blocks] \
    [tcl::mathfunc::min {*}$views] [tcl::mathfunc::max {*}$differences] [tcl::mathfunc::min {*}$differences]]
}
dict for {clock pair} $insertion {
  lassign $pair early late
  lassign [dict get $view_insertion $clock] view_early view_late
  puts $out [format "insertion %s early block %.2f view %.2f late block %.2f view %.2f" $clock $early $view_early $late $view_late]
  if {abs($view_early - $early) > 3.0 || abs($view_late - $late) > 3.0} {
    puts $out "FAILURE: $clock insertion differs by more than 3 ps"
    incr failures
  }
}
puts $out "failures $failures"
close $out
if {$failures} {
  puts "compare: $failures failures at $corner, see $::env(VIEWS_DIR)/compare_$corner.txt"
  exit 1
}
