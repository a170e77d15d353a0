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
    error "macro [$name] has no index after '$word'"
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

# WEST COLUMN: RAW BANKS, PINS EAST TOWARD THE INPUT STAGE
set bank_w [width_of $raw_bank(0)]
set bank_h [height_of $raw_bank(0)]
place_macro -macro_name [$raw_bank(1) getName] -orientation MY \
  -location [list $core_x0 [expr {$core_y1 - $bank_h}]]
place_macro -macro_name [$raw_bank(0) getName] -orientation MY \
  -location [list $core_x0 [expr {$core_y1 - 2 * $bank_h}]]

# EAST COLUMN: RESIDUAL BANKS, PINS WEST TOWARD THE PACKER
place_macro -macro_name [$res_bank(1) getName] -orientation R0 \
  -location [list [expr {$core_x1 - $bank_w}] [expr {$core_y1 - $bank_h}]]
place_macro -macro_name [$res_bank(0) getName] -orientation R0 \
  -location [list [expr {$core_x1 - $bank_w}] [expr {$core_y1 - 2 * $bank_h}]]

# METADATA SRAM: NORTH CENTRE, PINS EAST TOWARD CODER AND FORMATTER
set meta_w [width_of $meta]
set meta_h [height_of $meta]
set meta_x [expr {($core_x0 + $core_x1 - $meta_w) / 2}]
place_macro -macro_name [$meta getName] -orientation MY \
  -location [list $meta_x [expr {$core_y1 - $meta_h}]]

# SECTOR FIFO: TWO BACK-TO-BACK PAIRS SOUTH-EAST, WEST OF THE RESIDUAL COLUMN
# F0 faces west, F1 and F2 share the middle channel, F3 faces the formatter.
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

foreach inst [concat $banks $fifos $metas] {
  $inst setPlacementStatus FIRM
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
# The north row leaves the metadata SRAM and its ring node a gap in the middle.
set lane_x0 [expr {$core_x0 + $bank_w + $halo + $buffer_depth}]
set lane_x1 [expr {$core_x1 - $bank_w - $halo - $buffer_depth}]
set lane_y0 [expr {$core_y1 - 2 * $bank_h}]
set lane_ym [expr {$core_y1 - $bank_h}]
set lane_y1 $core_y1
set gap_x0 [expr {$meta_x - $halo - 4.0}]
set gap_x1 [expr {$meta_x + $meta_w + $halo + $buffer_depth}]

set south_w [expr {($lane_x1 - $lane_x0) / 4}]
set north_w(west) [expr {($gap_x0 - $lane_x0) / 2}]
set north_w(east) [expr {($lane_x1 - $gap_x1) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set lane_box([expr {2 * $column}]) [list \
    [expr {$lane_x0 + $column * $south_w}] $lane_y0 \
    [expr {$lane_x0 + ($column + 1) * $south_w}] $lane_ym]
  if {$column < 2} {
    set x [expr {$lane_x0 + $column * $north_w(west)}]
    set w $north_w(west)
  } else {
    set x [expr {$gap_x1 + ($column - 2) * $north_w(east)}]
    set w $north_w(east)
  }
  set lane_box([expr {2 * $column + 1}]) [list $x $lane_ym [expr {$x + $w}] $lane_y1]
}

# A lane's cells are those under a hierarchy level named lane with an index,
# such as u_lane3 or u_lane_gen[3].u_lane; the last level is the cell itself.
proc lane_of {name} {
  set levels [lrange [split [string map {\\ ""} $name] "./"] 0 end-1]
  foreach level $levels {
    if {[regexp {lane[_a-z]*\[?([0-9]+)\]?$} $level -> index]} {
      return $index
    }
  }
  foreach level $levels {
    if {[regexp {lane} $level]} {
      set position [lsearch -exact $levels $level]
      set before [lindex $levels [expr {$position - 1}]]
      if {[regexp {\[([0-9]+)\]$} $before -> index]} {
        return $index
      }
    }
  }
  return ""
}

for {set lane 0} {$lane < 8} {incr lane} {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  lassign $lane_box($lane) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set lane_region($lane) $region
  set lane_cells($lane) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set lane [lane_of [$inst getName]]
  if {$lane ne "" && [info exists lane_region($lane)]} {
    $lane_region($lane) addInst $inst
    incr lane_cells($lane)
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane_cells($lane) == 0} {
    error "lane $lane has no cells"
  }
  puts "lane $lane: $lane_cells($lane) cells in [format {%.1f %.1f %.1f %.1f} {*}$lane_box($lane)]"
}
