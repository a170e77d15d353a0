set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
foreach name {x0 y0 x1 y1} {
  set core_$name [expr {double([set $name]) / $dbu}]
}
set halo $::env(MACRO_ROWS_HALO_X)

# Hold buffers in front of every SRAM pin edge, as in ztc: 5 um of rows kept
# at 40% density through global placement.
set buffer_depth 5.0
set buffer_density 40

# Bus port registers stand along the west edge. Rows between that edge and
# a macro must be at least 14 um long, or they get no tap.
set west_band 14.0

# The upper bank of a stacked pair stays 1.08 um (7.5 M4 tracks) clear of
# the lower one, since rd_out[0] sits 60 nm above a bank's lower edge.
set bank_gap 1.08

# MACROS
# Found by master and told apart by the index in the instance name
proc find_macros {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_key {inst word} {
  if {![regexp "${word}\[a-z_\]*(\[0-9\]+)" [$inst getName] -> index]} {
    error "macro [$inst getName]: no index after $word"
  }
  return $index
}

foreach inst [find_macros $block fakeram7_64x256] {
  if {[string match *raw* [$inst getName]]} {
    set raw([macro_key $inst raw]) $inst
  } elseif {[string match *res* [$inst getName]]} {
    set residual([macro_key $inst res]) $inst
  } else {
    error "64x256 bank [$inst getName] is neither raw nor residual"
  }
}
foreach inst [find_macros $block fakeregfile_64x64] {
  set fifo([macro_key $inst fifo_ram]) $inst
}
set meta [find_macros $block fakeram_256x64]
if {[array size raw] != 2 || [array size residual] != 2 || [array size fifo] != 4 || [llength $meta] != 1} {
  error "expected 2 raw banks, 2 residual banks, 4 FIFO macros and 1 metadata SRAM"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_of $raw(0)] bank_w bank_h
lassign [size_of $meta] meta_w meta_h
lassign [size_of $fifo(0)] fifo_w fifo_h

# EAST COLUMN
# Raw banks 1 and 0 from the north-east corner down, residual banks 1 and 0
# from the south-east corner up, all unmirrored so that their pins face west.
# The gap left between the two pairs at mid-height is where the clock, reset,
# ring and scan pins come in.
set bank_x [expr {$core_x1 - $bank_w}]
set bank_y(raw1) [expr {$core_y1 - $bank_h}]
set bank_y(raw0) [expr {$core_y1 - 2 * $bank_h - $bank_gap}]
set bank_y(res1) [expr {$core_y0 + $bank_h + $bank_gap}]
set bank_y(res0) $core_y0
foreach {key inst} [list raw1 $raw(1) raw0 $raw(0) res1 $residual(1) res0 $residual(0)] {
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $bank_x $bank_y($key)]
}
set gap_y0 [expr {$bank_y(res1) + $bank_h}]
set gap_y1 $bank_y(raw0)
puts [format "east column: gap of %.2f um between the bank pairs, %.2f to %.2f" \
  [expr {$gap_y1 - $gap_y0}] $gap_y0 $gap_y1]

# METADATA SRAM
# West of the gap, centred on it, mirrored so that its pins face east into
# the gap. It is taller than the gap, so its pin edge faces the banks at
# both ends: the channel to them holds two halos and 14 um of rows, as in
# front of every pin edge.
set pin_channel [expr {2 * $halo + 14.0}]
set meta_x [expr {$bank_x - $pin_channel - $meta_w}]
set meta_y [expr {($gap_y0 + $gap_y1 - $meta_h) / 2}]
place_macro -macro_name [$meta getName] -orientation MY -location [list $meta_x $meta_y]

# SECTOR FIFO
# Two back-to-back pairs in the south-west, just inside the band of the L2
# port registers. In each pair the west macro faces the formatter and the
# east one the packer; 14 um of rows between the pairs keep their taps.
set fifo_channel 14.0
set fifo_y [expr {$core_y0 + $halo}]
set pair_x(0) [expr {$core_x0 + $west_band + 2 * $halo}]
set pair_x(1) [expr {$pair_x(0) + 2 * $fifo_w + 2 * $halo + $fifo_channel}]
foreach pair {0 1} {
  place_macro -macro_name [$fifo([expr {2 * $pair}]) getName] -orientation R0 \
    -location [list $pair_x($pair) $fifo_y]
  place_macro -macro_name [$fifo([expr {2 * $pair + 1}]) getName] -orientation MY \
    -location [list [expr {$pair_x($pair) + $fifo_w}] $fifo_y]
}

# place_macro snaps the pins to M4 tracks, which can push a macro flush with
# the core's edge a track past it. Such a macro moves back by whole tracks.
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set macros [concat [array get raw] [array get residual] [array get fifo] [list meta $meta]]
set macros [lmap {key inst} $macros {set inst}]
foreach inst $macros {
  while {[[$inst getBBox] yMax] > $y1 || [[$inst getBBox] yMin] < $y0} {
    lassign [$inst getLocation] x y
    set step [expr {[[$inst getBBox] yMax] > $y1 ? -$track : $track}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $step}]
  }
  $inst setPlacementStatus FIRM
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# BUFFER STRIPS
# In front of each pin edge, past the halo; released before legalization,
# since taps and endcaps stand in them.
proc microns_of {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
foreach inst $macros {
  lassign [microns_of [$inst getBBox]] mx0 my0 mx1 my1
  if {[$inst getOrient] eq "MY"} {
    set strip_x0 [expr {$mx1 + $halo}]
  } else {
    set strip_x0 [expr {$mx0 - $halo - $buffer_depth}]
  }
  set strip [list [expr {max($strip_x0, $core_x0)}] [expr {max($my0 - $halo, $core_y0)}] \
    [expr {min($strip_x0 + $buffer_depth, $core_x1)}] [expr {min($my1 + $halo, $core_y1)}]]
  create_blockage -region $strip -max_density $buffer_density
}

# LANE REGIONS
# Two columns of four in the centre, west of the metadata SRAM and north of
# the FIFO, coder and packer band. Lane r takes column r mod 2 and row r / 2
# from the north, next to the input and the fitter in the north-west. Rows
# and widths follow the lanes' cell areas at lane_density; the band north of
# the lanes is left for the input and the fitter.
set lane_density 0.62
proc lane_index {name} {
  foreach level [lrange [split [string map {\\ ""} $name] "./"] 0 end-1] {
    if {[regexp {lane[_a-z]*\[?([0-9]+)\]?$} $level -> index]} {
      return $index
    }
  }
  return ""
}

for {set lane 0} {$lane < 8} {incr lane} {
  set members($lane) {}
  set area($lane) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set lane [lane_index [$inst getName]]
  if {$lane ne "" && [info exists area($lane)]} {
    lappend members($lane) $inst
    set area($lane) [expr {$area($lane) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Input and fitter cells, which take the band north of the lanes
set north_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(input|fitter)[./]} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set north_area [expr {$north_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set lane_x0 [expr {$core_x0 + $west_band}]
set lane_x1 [expr {$meta_x - $halo}]
set lane_width [expr {$lane_x1 - $lane_x0}]
set north_x1 [expr {$bank_x - $halo - $buffer_depth}]
set north_depth [expr {$north_area / $lane_density / ($north_x1 - $core_x0)}]
set lane_y1 [expr {$core_y1 - $north_depth}]

set row_top $lane_y1
for {set row 0} {$row < 4} {incr row} {
  set west [expr {2 * $row}]
  set east [expr {2 * $row + 1}]
  set row_area [expr {$area($west) + $area($east)}]
  set height [expr {$row_area / $lane_density / $lane_width}]
  set split [expr {$lane_x0 + $lane_width * $area($west) / $row_area}]
  set box($west) [list $lane_x0 [expr {$row_top - $height}] $split $row_top]
  set box($east) [list $split [expr {$row_top - $height}] $lane_x1 $row_top]
  set row_top [expr {$row_top - $height}]
}
set fifo_top [expr {$fifo_y + $fifo_h + $halo}]
if {$row_top < $fifo_top} {
  error [format "lanes reach down to %.1f um, into the FIFO band ending at %.1f um" $row_top $fifo_top]
}

proc make_region {block name box insts} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box bx0 by0 bx1 by1
  odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
    [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
}

for {set lane 0} {$lane < 8} {incr lane} {
  if {[llength $members($lane)] == 0} {
    error "lane $lane has no cells"
  }
  make_region $block lane$lane $box($lane) $members($lane)
  puts [format "lane %d: %d cells, %.0f um2 in %.1f %.1f %.1f %.1f" $lane \
    [llength $members($lane)] $area($lane) {*}$box($lane)]
}
puts [format "input and fitter: %.0f um2 in the band north of %.1f um" $north_area $lane_y1]

# RING NODE REGION
# The gap between the bank pairs, with the channel east of the metadata
# SRAM, behind the east edge's pins
set control_box [list [expr {$meta_x + $meta_w + $halo}] [expr {$gap_y0 + $halo}] \
  $core_x1 [expr {$gap_y1 - $halo}]]
set control {}
foreach inst [$block getInsts] {
  if {[string match u_control.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend control $inst
  }
}
if {[llength $control] == 0} {
  error "no cells under u_control"
}
make_region $block control $control_box $control
puts [format "ring node: %d cells in %.1f %.1f %.1f %.1f" [llength $control] {*}$control_box]
