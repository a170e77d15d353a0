# RECOVERY REPORT
# Breaks a built layout down by where its cells and clock time go: hold
# buffers by the kind of end they serve, the hold ends that fail once those
# buffers are taken out again, the clock tree's arrival at each depth, and
# inverters by what drives them. Reads RECOVERY_DB (default the tree's
# database) and writes RECOVERY_OUT (default recovery.txt in the reports).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl

set stage [expr {[info exists ::env(RECOVERY_STAGE)] ? $::env(RECOVERY_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set out_name [expr {[info exists ::env(RECOVERY_OUT)] ? $::env(RECOVERY_OUT) : "$::env(REPORTS_DIR)/recovery_$stage.txt"}]
set out [open $out_name w]
puts $out "# recovery report of $stage, written by flow/recovery.tcl"

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# The kind of end that a load pin is: an SRAM input, a scan flop's scan
# input or enable, a clock gate's enable or test enable, a data pin of a
# register, an output port, or other logic.
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [expr {$pin eq "SE" ? "scan_enable" : "gate_enable"}]
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    switch -- $pin {
      SI { return scan_in }
      SE { return scan_enable }
      default { return data }
    }
  }
  return logic
}

proc net_end_kinds {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      foreach iterm2 [$inst getITerms] {
        if {[$iterm2 isOutputSignal] && [$iterm2 getNet] ne "NULL"} {
          lappend kinds {*}[net_end_kinds [$iterm2 getNet]]
        }
      }
    } else {
      lappend kinds [end_kind $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend kinds port
  }
  return [lsort -unique $kinds]
}

# HOLD BUFFERS BY KIND OF END
set hold_buffers {}
array set buffers_by_kind {}
array set buffers_by_master {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  lappend hold_buffers [$inst getName]
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set kinds [net_end_kinds [$iterm getNet]]
    }
  }
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed ([join $kinds +])"}]
  incr buffers_by_kind($kind)
  incr buffers_by_master([[$inst getMaster] getName])
}
puts $out "\n## hold buffers: [llength $hold_buffers]"
foreach kind [lsort [array names buffers_by_kind]] {
  puts $out [format "  %-40s %6d" $kind $buffers_by_kind($kind)]
}
foreach master [lsort [array names buffers_by_master]] {
  puts $out [format "  %-40s %6d" $master $buffers_by_master($master)]
}

# CLOCK ARRIVAL BY DEPTH
# Depth counts the tree's cells between the clock port and a register's clock
# pin; SRAM clock pins are counted apart.
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach d [$net getITerms] {
      if {[$d isOutputSignal]} {
        set driver [$d getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    set next NULL
    foreach d [$driver getITerms] {
      if {[$d isInputSignal] && [$d getNet] ne "NULL" && [[$d getNet] getSigType] eq "CLOCK"} {
        set next [$d getNet]
        break
      }
    }
    set net $next
  }
  return $depth
}

# The late arrival is the slow corner's and the early one the fast corner's.
foreach {scene property} {slow arrival_max_rise fast arrival_min_rise} {
  array unset arrivals
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set clock_pins {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend clock_pins $iterm
        }
      }
      set group sram
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend clock_pins $iterm
      }
      set group [expr {[string match ICG* $name] ? "gate" : "register"}]
    } else {
      continue
    }
    foreach iterm $clock_pins {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        continue
      }
      set arrival [get_property $pin $property]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      lappend arrivals($group,[clock_depth $iterm]) $arrival
    }
  }
  puts $out "\n## clock arrival at the $scene corner (ps), by kind of pin and tree depth"
  foreach key [lsort [array names arrivals]] {
    set values [lsort -real $arrivals($key)]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $out [format "  %-14s pins %6d  min %6.1f  max %6.1f  spread %6.1f" [string map {, " depth "} $key] \
      [llength $values] $low $high [expr {$high - $low}]]
  }
}

# PORT REGISTERS
# Registers of core_clk that a data input reaches or that reach an output
# port, scan ports included, with their late clock arrival against the mean;
# the sign-off holds them within 50 ps of it. The resets and scan_en, which
# are constant in functional mode, are left out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_en|.*rst_n)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
set arrivals_at_ports {}
foreach name [lsort -unique $port_registers] {
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] == 1 && [get_property $pin is_register_clock]
      && [lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
    lappend arrivals_at_ports [list $name [get_property $pin arrival_max_rise]]
  }
}
set sum 0.0
foreach entry $arrivals_at_ports {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / max(1, [llength $arrivals_at_ports])}]
set port_worst {"" 0.0}
set over 0
foreach entry $arrivals_at_ports {
  set deviation [expr {abs([lindex $entry 1] - $mean)}]
  if {$deviation > [lindex $port_worst 1]} {
    set port_worst [list [lindex $entry 0] $deviation]
  }
  if {$deviation > 50.0} {
    incr over
  }
}
puts $out "\n## port registers at the slow corner"
puts $out [format "  %d registers, mean arrival %.1f ps, worst %.1f ps from it (%s), %d over 50 ps" \
  [llength $arrivals_at_ports] $mean [lindex $port_worst 1] [lindex $port_worst 0] $over]

# INVERTERS BY DRIVER
array set inverters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match INV* $name]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set kind other
  if {[$net getSigType] eq "CLOCK"} {
    set kind clock_tree
  } elseif {[string match rebuffer* [$inst getName]] || [string match split* [$inst getName]]} {
    set kind repair
  } else {
    foreach d [$net getITerms] {
      if {[$d isOutputSignal]} {
        set dname [[[$d getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $dname]} {
          set kind "behind_register_qn"
        } elseif {[string match INV* $dname]} {
          set kind behind_inverter
        } elseif {[string match TIE* $dname]} {
          set kind behind_tie
        } else {
          set kind behind_logic
        }
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set kind behind_port
    }
  }
  incr inverters($kind)
}
puts $out "\n## inverters by what drives them"
foreach kind [lsort [array names inverters]] {
  puts $out [format "  %-40s %6d" $kind $inverters($kind)]
}

# HOLD ENDS WITHOUT THE REPAIR'S BUFFERS
# The hold buffers are taken out again (in this session only) and the hold
# ends that then fail are counted by kind at each corner.
if {[llength $hold_buffers] > 0} {
  remove_buffers [get_cells $hold_buffers]
}
estimate_parasitics -placement
foreach scene {slow fast} {
  set_scene $scene
  array unset ends
  array unset worst
  foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max 10 -corner $scene] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set pin_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set kind port
    } else {
      set iterm [$block findITerm $pin_name]
      set kind [expr {$iterm eq "NULL" ? "unknown" : [end_kind $iterm]}]
    }
    incr ends($kind)
    if {![info exists worst($kind)] || $slack < $worst($kind)} {
      set worst($kind) $slack
    }
  }
  puts $out "\n## hold ends under 10 ps at the $scene corner without the hold buffers, by kind"
  foreach kind [lsort [array names ends]] {
    puts $out [format "  %-40s %6d  worst %7.1f ps" $kind $ends($kind) $worst($kind)]
  }
}
close $out
puts "recovery report: $out_name"
