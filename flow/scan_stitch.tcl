set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set core_chains 16
set ring_chain 16
set stripe_width [expr {round(10.0 * $dbu)}]

# NETLIST WALKS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The clock port behind a register, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flops whose output reaches a synchronizer stage of the same hierarchy
proc parent_of {name} {
  return [join [lrange [split $name "./"] 0 end-1] .]
}

proc feeds_own_stage {inst} {
  set parent [parent_of [$inst getName]]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
            && [parent_of [$load getName]] eq $parent} {
          return 1
        }
        if {[is_buffer $load]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# SCAN FLOPS BY CLOCK
# Spare flops stay off the chains until a metal change takes them
set core_flops {}
set ring_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan flop [$inst getName] is clocked from '$root'" }
  }
  if {[regexp {(^|[./])u_[a-z_]*sync} [$inst getName]] && [feeds_own_stage $inst]} {
    lappend first_stages $inst
  }
}
puts "scan stitch: [llength $core_flops] core_clk flops, [llength $ring_flops] ring_clk flops,\
  [llength $first_stages] synchronizer first stages"

# ORDER BY LOCATION
# Core flops split into four bands by height and each band into four columns,
# all of equal count. Inside a group the chain runs down and up stripes of
# 10 um, an even number of them, so it starts and ends near the north edge.
proc located {insts} {
  set items {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend items [list $inst $x $y]
  }
  return $items
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc serpentine {items stripe_width} {
  set x0 [lindex [lsort -integer -index 1 $items] 0 1]
  set x1 [lindex [lsort -integer -index 1 $items] end 1]
  set stripes [expr {max(2, 2 * round(($x1 - $x0) / (2.0 * $stripe_width)))}]
  set width [expr {($x1 - $x0 + 1.0) / $stripes}]
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach item $items {
      if {min(int(([lindex $item 1] - $x0) / $width), $stripes - 1) == $stripe} {
        lappend members $item
      }
    }
    if {$stripe % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -index 2 $members]
    }
    foreach item $members {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

set chains {}
set bands [split_even [lsort -integer -index 2 [located $core_flops]] 4]
for {set column 0} {$column < 4} {incr column} {
  for {set band 3} {$band >= 0} {incr band -1} {
    set columns [split_even [lsort -integer -index 1 [lindex $bands $band]] 4]
    lappend chains [serpentine [lindex $columns $column] $stripe_width]
  }
}
lappend chains [serpentine [located $ring_flops] $stripe_width]

# A chain never ends on a synchronizer's first stage
set chain_index 0
foreach chain $chains {
  set length [llength $chain]
  set position [expr {$length - 1}]
  while {$position >= 0 && [lsearch -exact $first_stages [lindex $chain $position]] >= 0} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain_index holds only synchronizer first stages"
  }
  if {$position != $length - 1} {
    set last [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $last]]
    lset chains $chain_index $chain
  }
  incr chain_index
}

# PORTS
# A port buffer from buffer_ports may stand between a scan port and the chain.
proc sink_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [lsearch -all -inline -not [$net getITerms] NULL]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    foreach out [[[lindex $loads 0] getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        return [list [$out getNet] NULL]
      }
    }
  }
  # An unread port got no buffer from buffer_ports: give it one, so that
  # every switching port meets a buffer before the chain's first flop.
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
  set out_net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  return [list $out_net $buffer]
}

# Removes the tie behind an output port; returns the pin or port to drive
proc untie {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set sink [list port $bterm]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $sink]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      $driver disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
      return [list NULL $sink]
    }
    if {![is_buffer $inst] || [string match INV* $master_name]} {
      error "$port is driven by [$inst getName] ($master_name), not by a tie"
    }
    set pin [lindex [input_pins $inst] 0]
    set sink [list pin $pin]
    set net [$pin getNet]
  }
}

# STITCH
set buffer_master [$db findMaster BUFx4_ASAP7_75t_[string index [lindex $::env(ASAP7_USE_VT) 0] 0]]
if {$buffer_master eq "NULL"} {
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
}
set scan_enable [$block findNet scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  lassign [sink_net $block "scan_in\[$chain_index\]"] previous in_buffer
  if {$in_buffer ne "NULL"} {
    $in_buffer setLocation {*}[[lindex $chain 0] getLocation]
    $in_buffer setPlacementStatus PLACED
  }
  set position 0
  set sum_x 0
  set sum_y 0
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_${chain_index}_$position"]
      [$flop findITerm QN] connect $previous
    }
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
    puts $report "$chain_index $position [$flop getName]"
    incr position
  }

  lassign [untie $block "scan_out\[$chain_index\]"] old sink
  lassign $sink kind sink
  if {$kind eq "port"} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain_index"]
    set port_net [$sink getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$chain_index\]"]
      $sink connect $port_net
    }
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $previous
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    $sink disconnect
    $sink connect $previous
  }

  # each chain's scan enable leaves the shared net through its own buffer
  set count [llength $chain]
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$chain_index"]
  set enable_net [odb::dbNet_create $block "scan_enable_$chain_index"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $enable_net
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  foreach flop $chain {
    set se [$flop findITerm SE]
    $se disconnect
    $se connect $enable_net
  }
  puts "chain $chain_index: $count flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr chain_index
}
close $report

global_connect
