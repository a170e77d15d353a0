set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Every SRAM input gets up to five hold buffers (BUFx2, 0.073 um2). The widest
# edge, 265 inputs of a 64x256 bank on 46.8 um, needs 2.1 um of rows at full
# density, so 5 um at the 40% that the strip allows.
set buffer_depth 5.0
set buffer_density 40

# Pin band along the south edge, kept for the port registers
set pin_band 10.0

# Rows between the two FIFO pairs stay 14 um long, or they get no tap
set fifo_channel 14.0

# MACROS BY MASTER AND HIERARCHY
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc index_after {word name} {
  if {![regexp "${word}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
    error "macro $name has no index after $word"
  }
  return $index
}

set banks [macros_of $block fakeram7_64x256]
set fifos [macros_of $block fakeregfile_64x64]
set metas [macros_of $block fakeram_256x64]
if {[llength $banks] != 4 || [llength $fifos] != 4 || [llength $metas] != 1} {
  error "expected 4 banks, 4 FIFO macros and 1 metadata SRAM, found\
    [llength $banks], [llength $fifos] and [llength $metas]"
}

foreach inst $banks {
  set name [$inst getName]
  if {[string match -nocase *raw* $name]} {
    set raw_bank([index_after raw $name]) $inst
  } elseif {[string match -nocase *res* $name]} {
    set res_bank([index_after res $name]) $inst
  } else {
    error "bank $name is neither a raw nor a residual bank"
  }
}
foreach inst $fifos {
  set fifo([index_after fifo [$inst getName]]) $inst
}
set meta [lindex $metas 0]
foreach {array_name count} {raw_bank 2 res_bank 2 fifo 4} {
  if {[llength [array names $array_name]] != $count} {
    error "$array_name: found indices [lsort [array names $array_name]]"
  }
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# WEST COLUMN
# Raw banks 1 and 0, mirrored so that their pins face the input stage.
# rd_out[0] sits 60 nm above a bank's lower edge, so the upper bank of each
# column stands 1.08 um (7.5 M4 tracks) clear of the lower one; abutted, its
# M4 wire broke spacing to the lower bank (route-1).
set bank_w [width_of $raw_bank(0)]
set bank_h [height_of $raw_bank(0)]
set bank_gap 1.08
place_macro -macro_name [$raw_bank(1) getName] -orientation MY \
  -location [list $core_x0 [expr {$core_y1 - $bank_h}]]
place_macro -macro_name [$raw_bank(0) getName] -orientation MY \
  -location [list $core_x0 [expr {$core_y1 - 2 * $bank_h - $bank_gap}]]

# EAST COLUMN
# Residual banks 1 and 0, pins toward the packer
place_macro -macro_name [$res_bank(1) getName] -orientation R0 \
  -location [list [expr {$core_x1 - $bank_w}] [expr {$core_y1 - $bank_h}]]
place_macro -macro_name [$res_bank(0) getName] -orientation R0 \
  -location [list [expr {$core_x1 - $bank_w}] [expr {$core_y1 - 2 * $bank_h - $bank_gap}]]

# METADATA SRAM
# North centre, mirrored so that its pins face the coder and the formatter
set meta_w [width_of $meta]
set meta_h [height_of $meta]
set meta_x [expr {($core_x0 + $core_x1 - $meta_w) / 2}]
place_macro -macro_name [$meta getName] -orientation MY \
  -location [list $meta_x [expr {$core_y1 - $meta_h}]]

# SECTOR FIFO
# Two back-to-back pairs south-east, clear of the pin band and of the residual
# column. The first macro faces west, the middle two share a channel and the
# last faces the formatter.
set fifo_w [width_of $fifo(0)]
set fifo_y [expr {$core_y0 + $pin_band}]
set fifo_east [expr {$core_x1 - $bank_w - 2 * $halo - $buffer_depth - 4.0}]
set pair_east(1) $fifo_east
set pair_east(0) [expr {$fifo_east - 2 * $fifo_w - 2 * $halo - $fifo_channel}]
foreach pair {0 1} {
  set west [expr {$pair_east($pair) - 2 * $fifo_w}]
  place_macro -macro_name [$fifo([expr {2 * $pair}]) getName] -orientation R0 \
    -location [list $west $fifo_y]
  place_macro -macro_name [$fifo([expr {2 * $pair + 1}]) getName] -orientation MY \
    -location [list [expr {$west + $fifo_w}] $fifo_y]
}

# place_macro puts the pins on the M4 tracks, which can push a macro flush
# with the core's edge a little past it or into its neighbour. Such a macro
# moves down by whole tracks, from the top of each column.
set track [[[ord::get_db_tech] findLayer M4] getPitch]
proc boxes_meet {a b} {
  set first [$a getBBox]
  set second [$b getBBox]
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
set settled {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} \
    [concat $banks $fifos $metas]] {
  set clear 0
  while {!$clear} {
    set clear [expr {[[$inst getBBox] yMax] <= [$core yMax]}]
    foreach other $settled {
      if {[boxes_meet $inst $other]} {
        set clear 0
      }
    }
    if {!$clear} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y - $track}]
    }
  }
  $inst setPlacementStatus FIRM
  lappend settled $inst
}

# BUFFER STRIPS
# The 3 um halos have no rows (MACRO_ROWS_HALO_X/Y). In front of each pin edge
# a strip of limited density keeps rows for hold buffers after the tree; it
# holds during global placement and is released before legalization, since
# taps and endcaps stand in it.
proc box_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc clip {region bounds} {
  lassign $region x0 y0 x1 y1
  lassign $bounds bx0 by0 bx1 by1
  return [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] \
    [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
}
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach inst [concat $banks $fifos $metas] {
  lassign [box_of $inst] x0 y0 x1 y1

  # pins sit on the west edge of the master, so on the east edge when mirrored
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x1 + $halo}] [expr {$y0 - $halo}] \
      [expr {$x1 + $halo + $buffer_depth}] [expr {$y1 + $halo}]]
  } else {
    set strip [list [expr {$x0 - $halo - $buffer_depth}] [expr {$y0 - $halo}] \
      [expr {$x0 - $halo}] [expr {$y1 + $halo}]]
  }
  create_blockage -region [clip $strip $core_box] -max_density $buffer_density
}

# LANE REGIONS
# Two rows of four between the bank columns. Even lanes write residual bank 0
# and sit in the south row beside it, odd lanes in the north row beside bank 1.
# The north row leaves a gap in the middle for the metadata SRAM with the ring
# node and metadata logic west of it. Each region is sized from its lane's
# cell area at lane_density; the rest of the logic takes the south band.
set lane_density 0.62
set ring_node_width 22.0

# A lane's cells are those under a hierarchy level named lane with an index,
# such as u_lane3 or g_lane[3].u_lane; the last level is the cell itself.
proc lane_of {name} {
  set levels [lrange [split [string map {\\ ""} $name] "./"] 0 end-1]
  foreach level $levels {
    if {[regexp {lane[_a-z]*\[?([0-9]+)\]?$} $level -> index]} {
      return $index
    }
  }
  return ""
}

for {set lane 0} {$lane < 8} {incr lane} {
  set lane_cells($lane) {}
  set lane_area($lane) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set lane [lane_of [$inst getName]]
  if {$lane ne "" && [info exists lane_area($lane)]} {
    lappend lane_cells($lane) $inst
    set lane_area($lane) [expr {$lane_area($lane) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set lane_x0 [expr {$core_x0 + $bank_w + $halo + $buffer_depth}]
set lane_x1 [expr {$core_x1 - $bank_w - $halo - $buffer_depth}]
set gap_x0 [expr {$meta_x - $halo - $ring_node_width}]
set gap_x1 [expr {$meta_x + $meta_w + $halo + $buffer_depth}]
set rows(south) {{0 2 4 6}}
set rows(north) {{1 3} {5 7}}
set spans(south) [list [list $lane_x0 $lane_x1]]
set spans(north) [list [list $lane_x0 $gap_x0] [list $gap_x1 $lane_x1]]

set row_top $core_y1
foreach row {north south} {
  set row_area 0.0
  set row_width 0.0
  foreach group $rows($row) span $spans($row) {
    foreach lane $group {
      set row_area [expr {$row_area + $lane_area($lane) / $lane_density}]
    }
    set row_width [expr {$row_width + [lindex $span 1] - [lindex $span 0]}]
  }
  set height [expr {$row_area / $row_width}]
  set row_bottom [expr {$row_top - $height}]

  # lanes of a row share its height; widths follow their areas
  foreach group $rows($row) span $spans($row) {
    lassign $span x x_end
    set group_area 0.0
    foreach lane $group {
      set group_area [expr {$group_area + $lane_area($lane)}]
    }
    foreach lane $group {
      set width [expr {($x_end - [lindex $span 0]) * $lane_area($lane) / $group_area}]
      set lane_box($lane) [list $x $row_bottom [expr {$x + $width}] $row_top]
      set x [expr {$x + $width}]
    }
  }
  set row_top $row_bottom
}

for {set lane 0} {$lane < 8} {incr lane} {
  if {[llength $lane_cells($lane)] == 0} {
    error "lane $lane has no cells"
  }
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  lassign $lane_box($lane) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $lane_cells($lane) {
    $region addInst $inst
  }
  puts [format "lane %d: %d cells, %.0f um2 in %.1f %.1f %.1f %.1f" $lane \
    [llength $lane_cells($lane)] $lane_area($lane) {*}$lane_box($lane)]
}

# RING NODE REGION
# The ring node and the core's registers sit west of the metadata SRAM, under
# the ring pins in the middle of the north edge.
set control_box [list $gap_x0 [lindex $lane_box(1) 1] [expr {$meta_x - $halo}] $core_y1]
set region [odb::dbRegion_create $block control]
$region setRegionType INCLUSIVE
lassign $control_box x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set control_cells 0
foreach inst [$block getInsts] {
  if {[string match u_control.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $region addInst $inst
    incr control_cells
  }
}
if {$control_cells == 0} {
  error "no cells under u_control"
}
puts [format "ring node: %d cells in %.1f %.1f %.1f %.1f" $control_cells {*}$control_box]
