set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pins reach 0.5 um into the die, well inside the 2.16 um margin around the core
set pin_depth [expr {round(0.5 * $dbu)}]

# PIN TABLE
set table [open $::env(PIN_ORDER_FILE)]
set header ""
set rows {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {$header eq ""} {
    set header $line
    continue
  }
  lassign [split $line ,] pin edge order layer
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin table names $pin, which the design does not have"
  }
  lappend rows [list $pin $edge $order $layer]
}
close $table
if {$header ne "pin,edge,order,layer"} {
  error "pin table header is '$header'"
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {[llength $rows] != $signal_pins} {
  error "pin table has [llength $rows] pins, the design $signal_pins"
}

# FREE TRACKS
# A track is closed to pins where a supply strap of the same layer runs,
# since the pin's wire has to enter the core along it.
proc free_tracks {block layer} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "layer [$layer getName] has no tracks"
  }
  set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]
  set closed {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend closed [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
        }
      }
    }
  }
  set closed [lsort -integer -index 0 $closed]
  set free {}
  foreach x [$grid getGridX] {
    set open 1
    foreach span $closed {
      if {[lindex $span 0] > $x} {
        break
      }
      if {$x <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $x
    }
  }
  return $free
}

proc nearest {sorted target} {
  set low 0
  set high [expr {[llength $sorted] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $sorted $middle] < $target} {
      set low $middle
    } else {
      set high $middle
    }
  }
  if {abs([lindex $sorted $low] - $target) <= abs([lindex $sorted $high] - $target)} {
    return $low
  }
  return $high
}

# PLACEMENT
# Each edge's pins are spread evenly over the core's width in table order,
# west to east, each on the free track of its layer nearest its share.
foreach edge {south north} {
  set pins [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]]
  set count [llength $pins]
  if {$count == 0} {
    continue
  }
  set step [expr {double([$core dx]) / $count}]
  set index 0
  set last_x -1
  foreach row $pins {
    lassign $row pin edge order layer_name
    set layer [$tech findLayer $layer_name]
    if {![info exists tracks($layer_name)]} {
      set tracks($layer_name) [free_tracks $block $layer]
    }
    set target [expr {[$core xMin] + ($index + 0.5) * $step}]
    set slot [nearest $tracks($layer_name) $target]
    # Pins on alternate layers can snap past each other, so keep the order.
    while {$slot < [llength $tracks($layer_name)] - 1 && [lindex $tracks($layer_name) $slot] <= $last_x} {
      incr slot
    }
    set x [lindex $tracks($layer_name) $slot]
    if {abs($x - $target) > $step || $x <= $last_x} {
      error "no free $layer_name track near [expr {$target / $dbu}] um for $pin"
    }
    set tracks($layer_name) [lreplace $tracks($layer_name) $slot $slot]
    set last_x $x

    if {$edge eq "south"} {
      set y [expr {[$die yMin] + $pin_depth / 2.0}]
    } else {
      set y [expr {[$die yMax] - $pin_depth / 2.0}]
    }
    place_pin -pin_name $pin -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] [expr {$y / $dbu}]] \
      -pin_size [list [expr {double([$layer getWidth]) / $dbu}] [expr {double($pin_depth) / $dbu}]]
    incr index
  }
  puts "pins: $count on the $edge edge"
}
