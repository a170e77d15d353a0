read_db $::env(BUDGET_DB)
set block [ord::get_db_block]

# PARTS
# Routed cells by part, as the specification's cell budget counts them: fill,
# decap, tap and macro instances are not cells. The scan-enable tree is every
# repeater that scan_en reaches; the other parts go by the names that each
# step gives its cells.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
set scan_tree {}
set nets [list [$block findNet scan_en]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [repeater $inst]} {
        dict set scan_tree [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}

set parts [dict create]
foreach part {synthesized spares_and_revision_ties clock_tree scan_enable_tree repair_buffers \
    hold_cells_in_flow hold_repair_after_routing} {
  dict set parts $part 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *u_metal_rev* $name]} {
    set part spares_and_revision_ties
  } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
    set part clock_tree
  } elseif {[dict exists $scan_tree $name]} {
    set part scan_enable_tree
  } elseif {[string match hold_end* $name]} {
    set part hold_repair_after_routing
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set part hold_cells_in_flow
  } elseif {[string match *.* $name] || [regexp {^_[0-9]+_$} $name]} {
    set part synthesized
  } else {
    set part repair_buffers
  }
  dict incr parts $part
}
set total 0
dict for {part count} $parts {
  puts [format "budget %-28s %6d" $part $count]
  incr total $count
}
puts [format "budget %-28s %6d" routed_cells $total]
