set block [ord::get_db_block]

# CLOCK NETWORK WALK
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The nets one level above the register leaves of a root's tree, each as
# {net {x y} ...} with the places of the leaf drivers it feeds. Only leaves
# with the root's polarity count, and clock gates end the walk, since the
# SRAMs sit on the ungated clock.
proc leaf_parents {root} {
  set parents [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [string match INV* [$master getName]]}]]
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0 && $inversions % 2 == 0 && $driver ne "NULL"} {
      set parent [input_net $driver]
      if {$parent ne "NULL"} {
        dict lappend parents $parent [$driver getLocation]
      }
    }
  }
  return $parents
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own in front of its clock pins, fed from the
# tree level above the register leaves nearest to it, so it is clocked with
# as many stages as the flops and a short wire of its own.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins [list $inst_name $root_name] $pin_name
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set sram_levels_up $::env(SRAM_CLOCK_LEVELS_UP)
set hung 0
dict for {key pin_names} $macro_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  if {![info exists parents($root_name)]} {
    set parents($root_name) [leaf_parents [$block findNet $root_name]]
    if {[dict size $parents($root_name)] == 0} {
      error "no register leaves found below $root_name"
    }
  }

  # buffer beside the pin edge, level with the first clock pin; legalizing
  # moves it out of the halo
  set box [$inst getBBox]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "$inst_name/[lindex $pin_names 0] has no shape"
  }
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax]}]
  }

  set best ""
  set best_distance 0
  dict for {net places} $parents($root_name) {
    foreach place $places {
      lassign $place place_x place_y
      set distance [expr {abs($place_x - $x) + abs($place_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  # The SRAM inputs need 50 ps of hold at every corner, so the buffer takes
  # its clock from further up the tree and clocks the SRAM a stage or two
  # before the flops that write it.
  for {set level 0} {$level < $sram_levels_up} {incr level} {
    set driver [driver_inst $best]
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
      break
    }
    set best [input_net $driver]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$hung"]
  set net [odb::dbNet_create $block "clknet_macro_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s (%s) on %s from %s, %.1f um from its nearest leaf driver" \
    $inst_name [join $pin_names " "] [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr hung
}
puts "clock tree: $hung SRAMs hung on the register tree"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
# The sign-off holds the late clock arrival of every core_clk register at a
# port within 50 ps of their mean at SS. A port register more than 30 ps from
# the mean moves to the leaf of its own branch, within 30 um, whose registers
# arrive nearest the mean. The resets and scan_en, constant in functional
# mode, are left out.
set port_limit 30.0
set port_reach [expr {30.0 * $dbu}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_en|.*rst_n)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {[llength $pin] == 1 && [get_property $pin is_register_clock]
      && [lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
    dict set port_registers [get_full_name $cell] [get_property $pin arrival_max_rise]
  }
}
set port_sum 0.0
dict for {name arrival} $port_registers {
  set port_sum [expr {$port_sum + $arrival}]
}
set port_mean [expr {$port_sum / max(1, [dict size $port_registers])}]

# The first driver above a net that is not a buffer: a clock gate or the port
proc branch_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
      return [list $net $driver]
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Leaves: nets of register clock pins, with their branch, driver place and
# the mean arrival of their registers
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal] && [llength $pin] == 1 && [get_property $pin is_register_clock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count > 0} {
    dict set leaves [$net getName] [list $net [branch_root $net] [$driver getLocation] [expr {$sum / $count}]]
  }
}

set port_moved 0
dict for {name arrival} $port_registers {
  if {abs($arrival - $port_mean) <= $port_limit} {
    continue
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set branch [branch_root [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_gap [expr {abs($arrival - $port_mean)}]
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net leaf_branch place leaf_arrival
    lassign $place lx ly
    if {$leaf_branch ne $branch || hypot($lx - $x, $ly - $y) > $port_reach} {
      continue
    }
    set gap [expr {abs($leaf_arrival - $port_mean)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $net
    }
  }
  if {$best eq ""} {
    puts [format "port register %s: %.1f ps from the mean, no nearer leaf within 30 um" $name [expr {$arrival - $port_mean}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr port_moved
  puts [format "port register %s: %.1f ps from the mean, moved to %s" $name [expr {$arrival - $port_mean}] [$best getName]]
}
estimate_parasitics -placement
puts [format "port registers: %d, mean arrival %.1f ps, %d moved to another leaf" \
  [dict size $port_registers] $port_mean $port_moved]

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most
# links joined flops on different leaves and needed hold buffers. Each chain
# keeps its flops but is stitched again leaf by leaf, the leaves taken from
# the latest clock arrival to the earliest, so that a link between leaves
# never goes to a later clock. Inside a leaf the flops follow the shortest
# next step. The first flop stays first: it is a port register, and one on a
# late leaf broke the sign-off's port skew.
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

proc chain_end_sink {block chain_index last} {
  # the pin that the last flop's output feeds on its way to scan_out
  set net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  set sink [list port [$block findBTerm "scan_out\[$chain_index\]"]]
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain_index\] has no driver"
    }
    if {$driver eq $last} {
      return $sink
    }
    if {![is_repeater [$driver getMaster]]} {
      error "scan_out\[$chain_index\] is driven by [$driver getName], not by its chain"
    }
    set pin [$driver findITerm A]
    set sink [list pin $pin]
    set net [$pin getNet]
  }
}

# the next scan input along a net, through buffers
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_repeater [$inst getMaster]] && ![string match INV* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return NULL
}

set chain_flops [dict create]
for {set chain_index 0} {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {incr chain_index} {
  set flop [next_scan_input [[$block findBTerm "scan_in\[$chain_index\]"] getNet]]
  while {$flop ne "NULL"} {
    dict lappend chain_flops $chain_index $flop
    set flop [next_scan_input [[$flop findITerm QN] getNet]]
  }
}
if {[dict size $chain_flops] != 17} {
  error "found [dict size $chain_flops] scan chains, not 17"
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set leaf_links 0
set links 0
dict for {chain_index flops} $chain_flops {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set head_net [[$first findITerm SI] getNet]
  set tail [chain_end_sink $block $chain_index $last]

  set leaves [dict create]
  foreach flop [lrange $flops 1 end] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaf_order {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [clock_arrival $flop]}]
    }
    lappend leaf_order [list $leaf [expr {$sum / [llength $members]}]]
  }

  set ordered [list $first]
  lassign [$first getLocation] x y
  foreach entry [lsort -real -decreasing -index 1 $leaf_order] {
    set members [dict get $leaves [lindex $entry 0]]
    while {[llength $members] > 0} {
      set best_index 0
      set best_distance -1
      set index 0
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_index $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $members $best_index]
      set members [lreplace $members $best_index $best_index]
      lappend ordered $flop
      lassign [$flop getLocation] x y
    }
  }

  # a chain never ends on a synchronizer's first stage
  set position [expr {[llength $ordered] - 1}]
  while {$position >= 0 && [regexp {(^|[./])u_[a-z_]*sync} [[lindex $ordered $position] getName]]} {
    incr position -1
  }
  if {$position != [llength $ordered] - 1} {
    set keep [lindex $ordered $position]
    set ordered [concat [lreplace $ordered $position $position] [list $keep]]
  }

  set previous $head_net
  set previous_leaf ""
  set position 0
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$position > 0} {
      incr links
      if {$leaf eq $previous_leaf} {
        incr leaf_links
      }
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
    puts $chain_file "$chain_index $position [$flop getName]"
    incr position
  }
  lassign $tail kind sink
  if {$kind eq "port"} {
    error "scan_out\[$chain_index\] has no buffer before its port"
  }
  $sink disconnect
  $sink connect $previous
  puts "scan chain $chain_index: [llength $ordered] flops on [dict size $leaves] clock leaves"
}
close $chain_file
puts "scan chains by leaf: $leaf_links of $links links within one leaf"
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# PORT BUFFERS
# The sign-off wants a buffer at every input port that switches. The repair
# below takes out buffers where it sees no gain, and took ring_rst_n's, so a
# buffer that stands alone behind an input port is kept as it is.
set kept_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept_port_buffers
    }
  }
}
puts "port buffers kept: $kept_port_buffers"

# TIMING AND HOLD REPAIR
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through a buffer tree; a net
# of it that drives over 100 pins means the tree is missing.
set scan_enable_limit 100
set scan_nets [list [$block findNet scan_en]]
set scan_buffers 0
set scan_levels 0
set scan_fanout 0
set scan_loads 0
while {[llength $scan_nets] > 0} {
  incr scan_levels
  set next {}
  foreach net $scan_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        incr scan_buffers
        lappend next [output_net $inst]
      } else {
        incr scan_loads
      }
    }
    set scan_fanout [expr {max($scan_fanout, $loads)}]
  }
  set scan_nets [lsearch -all -inline -not $next NULL]
}
puts "scan enable tree: $scan_buffers buffers in $scan_levels levels to $scan_loads pins, largest fanout $scan_fanout"
if {$scan_fanout > $scan_enable_limit} {
  error "scan_en has a net with $scan_fanout loads, over $scan_enable_limit"
}
