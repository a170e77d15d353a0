# Faults to plant, ztc's by default
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set faults [setting FLOORPLAN_CHECK_FAULTS "mirror swap halo strip chain slvt start"]

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares, the revision's ties and the shared macro ties are fixed or held (dont_touch) and stay out of the faults
proc planted {inst} {
  return [expr {![string match spare_* [$inst getName]] && ![string match *u_metal_rev* [$inst getName]]
    && ![$inst isDoNotTouch]}]
}

# Macros R0 have their pins on the west edge, mirrored MY on the east edge
proc pins_east {macro} {
  return [expr {[$macro getOrient] eq "MY"}]
}

# raw bank 0 mirrored, so that its pins face the core's edge
if {"mirror" in $faults} {
  set bank [$block findInst u_raw_bank0.u_macro]
  set x [[$bank getBBox] xMin]
  set y [[$bank getBBox] yMin]
  $bank setPlacementStatus PLACED
  $bank setOrient [expr {[pins_east $bank] ? "R0" : "MY"}]
  $bank setLocation $x $y
  $bank setPlacementStatus FIRM
}

# FIFO macro 1 given a quarter turn and set down within residual bank 0's
# outline. No cell stands there, so its orientation is the only fault.
if {"turn" in $faults} {
  set fifo [$block findInst u_sector_fifo.u_fifo_ram1.u_macro]
  set box [[$block findInst u_res_bank0.u_macro] getBBox]
  set width [[$fifo getMaster] getHeight]
  set height [[$fifo getMaster] getWidth]
  $fifo setPlacementStatus PLACED
  $fifo setOrient R90
  $fifo setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] [expr {([$box yMin] + [$box yMax] - $height) / 2}]
  $fifo setPlacementStatus FIRM
}

# two pins of one edge exchanged, each taking the other's layer
if {"swap" in $faults} {
  set pins {}
  foreach name {rop_data[0] rop_data[1]} {
    set shape [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend pins [list [[$shape getTechLayer] getName] \
      [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}] \
      [expr {double([$shape dx]) / $dbu}] [expr {double([$shape dy]) / $dbu}]]
  }
  foreach name {rop_data[0] rop_data[1]} other [lreverse $pins] {
    lassign $other layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
}

# rop_valid moved to the middle of an edge that carries no pins
if {"edge" in $faults} {
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  if {"north" ni [setting FLOORPLAN_CHECK_PIN_EDGES "south north"]} {
    place_pin -pin_name rop_valid -layer M5 -location [list $x [expr {[$die yMax] / double($dbu) - 0.25}]] \
      -pin_size {0.024 0.5}
  } else {
    place_pin -pin_name rop_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu) - 0.25}] $y] \
      -pin_size {0.5 0.024}
  }
}

# a cell inside the halo of residual bank 1
if {"halo" in $faults} {
  set box [[$block findInst u_res_bank1.u_macro] getBBox]
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [planted $inst]} {
      $inst setLocation [expr {[$box xMin] - round(1.0 * $dbu)}] [$box yMin]
      break
    }
  }
}

# the rows in front of raw bank 1's pins packed with flops, 4 um from its edge
if {"strip" in $faults} {
  set bank [$block findInst u_raw_bank1.u_macro]
  set box [$bank getBBox]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$moved < 800 && [string match SDF* [$master getName]] && [planted $inst]} {
      if {[pins_east $bank]} {
        set x [expr {[$box xMax] + round(4.0 * $dbu)}]
      } else {
        set x [expr {[$box xMin] - round(4.0 * $dbu) - [$master getWidth]}]
      }
      $inst setLocation $x [expr {[$box yMin] + $moved * [$box dy] / 800}]
      incr moved
    }
  }
}

# one chain cut at the first scan flop found
if {"chain" in $faults} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [planted $inst]} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}

# two cells in five swapped for their SLVT twins
if {"slvt" in $faults} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $name] && ![string match TAPCELL* $name] && ![string match DECAP* $name]
        && [planted $inst]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && $count % 5 < 2} {
        $inst swapMaster $twin
      }
      incr count
    }
  }
}

write_db $::env(CHECK_DB)
ord::clear

# a floorplan carrying 3,000 more flops than the netlist, on a core cut short
# to five tolerances under the level's aspect
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
if {"start" in $faults} {
  set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
  for {set i 0} {$i < 3000} {incr i} {
    odb::dbInst_create $block $flop planted_flop_$i
  }
  set aspect [expr {[setting FLOORPLAN_CHECK_ASPECT 1.6] - 5 * [setting FLOORPLAN_CHECK_ASPECT_TOLERANCE 0.02]}]
  set core [$block getCoreArea]
  if {[lindex [setting FLOORPLAN_CHECK_ASPECT_SIDES "width height"] 0] eq "width"} {
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
      [expr {[$core xMin] + round($aspect * [$core dy])}] [$core yMax]]
  } else {
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
      [$core xMax] [expr {[$core yMin] + round($aspect * [$core dx])}]]
  }
}
write_db $::env(CHECK_FLOORPLAN_DB)
