# SPARES
# Islands of spare cells for metal-only changes, put down on legal sites once
# the grid is built, on a grid over the core, and fixed, so that placement
# flows round them. Islands that fall on a macro or its halo move to the
# nearest free point. Inputs are tied to the island's own TIELO and outputs
# stay open; the flops take core_clk, then the clock of the nearest register
# before detailed placement (spare_clocks.tcl), and stay out of the scan
# chains.
# Names: spare_x<column>y<row>_<nn>.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

lassign $::env(SPARES_GRID) spare_columns spare_rows
set spare_margin [expr {round(3.0 * $dbu)}]
set spare_halo [expr {round(5.0 * $dbu)}]

# MIX
set mix {}
set file [open $::env(SPARES_MIX)]
gets $file header
if {$header ne "master,count,use"} {
  error "spares: unexpected header in $::env(SPARES_MIX): $header"
}
while {[gets $file line] >= 0} {
  if {$line eq ""} { continue }
  lassign [split $line ,] master_name count use
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend mix [list $master $count $use]
}
close $file

# MACRO KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
      [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
  }
}

proc spare_blocked {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The nearest free point: each blocking box's four edges, then their corners
proc spare_free_point {x y keepouts core} {
  if {![spare_blocked $x $y $keepouts]} {
    return [list $x $y]
  }
  lassign $core cx0 cy0 cx1 cy1
  set xs [list $x]
  set ys [list $y]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set best {}
  set best_distance inf
  foreach px $xs {
    foreach py $ys {
      if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1 || [spare_blocked $px $py $keepouts]} {
        continue
      }
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $px $py]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free point near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

# SITES TAKEN
# Cells placed by now (taps, end caps) by row; macros are kept out above
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set ::spare_site_width [[[lindex $rows 0] getSite] getWidth]
set row_y0 [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set index [expr {([[$row getBBox] yMin] - $row_y0) / $row_height}]
  lappend ::spare_row_of($index) $row
  set ::spare_taken($index) {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set index [expr {($y - $row_y0) / $row_height}]
    if {[info exists ::spare_taken($index)]} {
      lappend ::spare_taken($index) [list [$box xMin] [$box xMax]]
    }
  }
}

# The first free site at or right of x in a row for a cell of this width,
# in the row's segment there or in the next one to the right
proc spare_site {index x width} {
  set site_width $::spare_site_width
  set segments [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    $::spare_row_of($index)]
  foreach row $segments {
    set x0 [[$row getBBox] xMin]
    set x1 [[$row getBBox] xMax]
    if {$x1 <= $x} {
      continue
    }
    set at [expr {max($x, $x0)}]
    set at [expr {$x0 + int(ceil(double($at - $x0) / $site_width)) * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $::spare_taken($index) {
        lassign $span a b
        if {$at < $b && $at + $width > $a} {
          set at [expr {$x0 + int(ceil(double($b - $x0) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
    if {$at + $width <= $x1} {
      lappend ::spare_taken($index) [list $at [expr {$at + $width}]]
      return [list $row $at]
    }
  }
  error "spares: row $index has no room right of [expr {$x / 1000.0}] um"
}

# ISLANDS
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] + $spare_margin}] [expr {[$core yMin] + $spare_margin}] \
  [expr {[$core xMax] - $spare_margin}] [expr {[$core yMax] - $spare_margin}]]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]

# Flops start on core_clk; spare_clocks.tcl moves them to the clock of the
# nearest register once the logic is placed.
set core_clock [[$block findBTerm core_clk] getNet]

set spare_count 0
set moved 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set island "x${column}y${row}"
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lassign [spare_free_point $x $y $keepouts $core_box] px py
    if {$px != $x || $py != $y} {
      incr moved
      puts [format "spares: island %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $island \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }

    # Cells in three rows round the point, left to right from 2.5 um left of it
    set middle [expr {($py - $row_y0) / $row_height}]
    set cells {}
    set index 0
    foreach entry $mix {
      lassign $entry master count use
      for {set k 0} {$k < $count} {incr k} {
        set name [format "spare_%s_%02d" $island $index]
        set inst [odb::dbInst_create $block $master $name]
        set line [expr {$middle - 1 + $index % 3}]
        lassign [spare_site $line [expr {$px - round(2.5 * $dbu)}] [$master getWidth]] segment row_x
        $inst setOrient [$segment getOrient]
        $inst setLocation $row_x [[$segment getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend cells [list $inst $use]
        incr index
      }
    }

    # Ties: every input but the flops' clocks
    set tie NULL
    foreach cell $cells {
      lassign $cell inst use
      if {$use eq "tie" && [[$inst getMaster] getName] eq [$tie_low getName]} {
        set tie $inst
        break
      }
    }
    if {$tie eq "NULL"} {
      error "spares: the mix has no [$tie_low getName] to tie island $island"
    }
    set tie_net [odb::dbNet_create $block "spare_${island}_tie"]
    [$tie findITerm L] connect $tie_net
    foreach cell $cells {
      lassign $cell inst use
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$use eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $core_clock
        } else {
          $iterm connect $tie_net
        }
      }
      if {$use ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr spare_count
    }
    $tie_net setDoNotTouch 1
  }
}
puts "spares: $spare_count cells in [expr {$spare_rows * $spare_columns}] islands, $moved moved off macros"
