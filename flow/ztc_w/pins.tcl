set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_depth [expr {round(0.5 * $dbu)}]

# An M4 pin needs a free M4 track into the core, which no SRAM may block
# within this distance of the edge.
set m4_reach [expr {round(10.0 * $dbu)}]

# PIN TABLE
set rows {}
set table [open $::env(PIN_ORDER_FILE)]
while {[gets $table line] >= 0} {
  if {$line eq "" || [string match "#*" $line] || $line eq "pin,edge,order,layer"} {
    continue
  }
  lassign [split $line ,] pin edge order layer
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin table names $pin, which the design does not have"
  }
  if {$edge ni {west east}} {
    error "pin table puts $pin on the $edge edge"
  }
  lappend rows [list $pin $edge $order $layer]
}
close $table
set signals [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {[llength $rows] != $signals} {
  error "pin table has [llength $rows] pins, the design $signals"
}

# FREE TRACKS
# Horizontal tracks of a layer, less those where a supply strap of the same
# layer runs into the core
proc open_tracks {block layer} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "layer [$layer getName] has no tracks"
  }
  set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        }
      }
    }
  }
  set open {}
  foreach y [$grid getGridY] {
    set blocked 0
    foreach span $straps {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend open $y
    }
  }
  return [lsort -integer $open]
}

# SRAMs within reach of an edge block M4 pins over their height and halo
proc m4_blocked {block edge y reach} {
  set die [$block getDieArea]
  set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near [expr {$edge eq "east" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
    if {$near <= $reach && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Each edge's pins are spread evenly over the core's height in table order,
# from the north end, each on the free track of its layer nearest its share.
foreach edge {west east} {
  set pins [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]]
  set count [llength $pins]
  if {$count == 0} {
    continue
  }
  set step [expr {double([$core dy]) / $count}]
  set last_y [expr {[$die yMax] + 1}]
  set index 0
  foreach row $pins {
    lassign $row pin edge order layer_name
    set layer [$tech findLayer $layer_name]
    if {![info exists tracks($layer_name)]} {
      set tracks($layer_name) [open_tracks $block $layer]
    }
    set target [expr {[$core yMax] - ($index + 0.5) * $step}]
    set candidates [lmap y $tracks($layer_name) {
      if {$y >= $last_y} continue
      list [expr {abs($y - $target)}] $y
    }]
    if {[llength $candidates] == 0} {
      error "no free $layer_name track south of the last pin for $pin"
    }
    # An M6 strap pair closes 0.8 um of tracks, twice a pin's share on the
    # west edge, so a pin may stand up to two shares from its own.
    set y [lindex [lsort -real -index 0 $candidates] 0 1]
    if {abs($y - $target) > 2 * $step} {
      error "no free $layer_name track near [expr {$target / $dbu}] um for $pin"
    }
    if {$layer_name eq "M4" && [m4_blocked $block $edge $y $m4_reach]} {
      error "$pin would stand on M4 beside an SRAM at [expr {double($y) / $dbu}] um"
    }
    set tracks($layer_name) [lsearch -all -inline -not -exact $tracks($layer_name) $y]
    set last_y $y

    if {$edge eq "west"} {
      set x [expr {[$die xMin] + $pin_depth / 2.0}]
    } else {
      set x [expr {[$die xMax] - $pin_depth / 2.0}]
    }
    place_pin -pin_name $pin -layer $layer_name \
      -location [list [expr {$x / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($pin_depth) / $dbu}] [expr {double([$layer getWidth]) / $dbu}]]
    incr index
  }
  puts "pins: $count on the $edge edge"
}
