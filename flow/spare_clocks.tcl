# SPARE CLOCKS
# Each spare flop takes the clock port behind the register nearest to its
# island, ungated, so that the tree hangs it on a leaf of that clock.
set block [ord::get_db_block]

# CLOCK ROOTS
# The clock port net behind a register, through clock gates and buffers
proc spare_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set iterm NULL
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} {
        set iterm $pin
        break
      }
    }
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

set registers {}

proc spare_nearest_clock {x y registers} {
  set best NULL
  set best_distance inf
  foreach inst $registers {
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$distance < $best_distance} {
      set root [spare_clock_root [$inst findITerm CLK]]
      if {$root ne "NULL"} {
        set best_distance $distance
        set best $root
      }
    }
  }
  return $best
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[llength $spare_flops] == 0} {
  error "spares: no spare flops"
}
set clocks [dict create]
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set clock [spare_nearest_clock $x $y $registers]
  if {$clock eq "NULL"} {
    error "spares: no clock root near [$flop getName]"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $clock
  dict incr clocks [$clock getName]
}
puts "spares: [llength $spare_flops] flops on [dict get $clocks]"
