# METAL REVISION
# Each revision bit is a TIEHI and a TIELO side by side, so that a metal
# change can swap them. After legalization the pair goes to the nearest free
# place for both in the row of the cell in use.
set block [ord::get_db_block]

proc revision_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set pairs 0
foreach hi [$block getInsts] {
  set name [$hi getName]
  if {![string match *u_metal_rev*u_hi $name]} {
    continue
  }
  set lo [$block findInst [string map {u_hi u_lo} $name]]
  if {$lo eq "NULL"} {
    error "metal revision: no TIELO beside $name"
  }
  if {[revision_loads [$hi findITerm H]] > 0 && [revision_loads [$lo findITerm L]] > 0} {
    error "metal revision: both cells of $name drive logic"
  }
  set used [expr {[revision_loads [$hi findITerm H]] > 0 ? $hi : $lo}]
  set open [expr {$used eq $hi ? $lo : $hi}]
  set box [$used getBBox]
  set y [$box yMin]
  set height [$box dy]
  set width [expr {[[$hi getMaster] getWidth] + [[$lo getMaster] getWidth]}]

  # Cells and row ends within 20 um in that row
  set reach 20000
  set spans {}
  foreach inst [$block getInsts] {
    if {$inst eq $hi || $inst eq $lo} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < $y + $height && [$other yMax] > $y
        && [$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach} {
      lappend spans [list [$other xMin] [$other xMax]]
    }
  }
  set row NULL
  foreach candidate [$block getRows] {
    set rbox [$candidate getBBox]
    if {[$rbox yMin] == $y && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "metal revision: no row under $name"
  }
  set site [[$row getSite] getWidth]
  set x0 [[$row getBBox] xMin]
  set x1 [[$row getBBox] xMax]

  # Nearest start, by sites either way, where both fit
  set start [$box xMin]
  set found ""
  for {set step 0} {$step <= $reach / $site && $found eq ""} {incr step} {
    foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      if {$x < $x0 || $x + $width > $x1} {
        continue
      }
      set free 1
      foreach span $spans {
        lassign $span a b
        if {$x < $b && $x + $width > $a} {
          set free 0
          break
        }
      }
      if {$free} {
        set found $x
        break
      }
    }
  }
  if {$found eq ""} {
    error "metal revision: no room for the pair of $name within 20 um"
  }
  set orient [$used getOrient]
  $used setLocation $found $y
  $open setOrient $orient
  $open setLocation [expr {$found + [[$used getMaster] getWidth]}] $y
  incr pairs
}
if {$pairs != 8} {
  error "metal revision: found $pairs pairs, not 8"
}

# SPARES AND METAL REVISION
# Fixed from here on, so that no later step moves them
set fixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *u_metal_rev* $name]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "spares: $fixed cells fixed, the 8 revision pairs side by side"
check_placement
