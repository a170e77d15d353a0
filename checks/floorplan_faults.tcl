read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares, the revision's ties and the shared macro ties are fixed or held (dont_touch) and stay out of the faults
proc planted {inst} {
  return [expr {![string match spare_* [$inst getName]] && ![string match *u_metal_rev* [$inst getName]]
    && ![$inst isDoNotTouch]}]
}

# raw bank 0 turned to face the core's west edge
set bank [$block findInst u_raw_bank0.u_macro]
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# two south pins exchanged
set first [[lindex [[$block findBTerm {rop_data[0]}] getBPins] 0] getBBox]
set second [[lindex [[$block findBTerm {rop_data[1]}] getBPins] 0] getBBox]
place_pin -pin_name {rop_data[0]} -layer M7 \
  -location [list [expr {([$second xMin] + [$second xMax]) / 2.0 / $dbu}] [expr {([$second yMin] + [$second yMax]) / 2.0 / $dbu}]] \
  -pin_size {0.032 0.5}
place_pin -pin_name {rop_data[1]} -layer M5 \
  -location [list [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}] [expr {([$first yMin] + [$first yMax]) / 2.0 / $dbu}]] \
  -pin_size {0.024 0.5}

# a cell inside the halo of residual bank 1
set box [[$block findInst u_res_bank1.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [planted $inst]} {
    $inst setLocation [expr {[$box xMin] - round(1.0 * $dbu)}] [$box yMin]
    break
  }
}

# the rows in front of raw bank 1's pins packed with flops
set box [[$block findInst u_raw_bank1.u_macro] getBBox]
set x [expr {[$box xMax] + round(4.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {$moved < 800 && [string match SDF* [[$inst getMaster] getName]] && [planted $inst]} {
    $inst setLocation $x [expr {[$box yMin] + $moved * [$box dy] / 800}]
    incr moved
  }
}

# one chain cut at the first scan flop found
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [planted $inst]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# two cells in five swapped for their SLVT twins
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

write_db $::env(CHECK_DB)
ord::clear

# a floorplan carrying 3,000 more flops than the netlist, on a core cut to 1.5:1
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set flop [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
for {set i 0} {$i < 3000} {incr i} {
  odb::dbInst_create $block $flop planted_flop_$i
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round(1.5 * [$core dy])}] [$core yMax]]
write_db $::env(CHECK_FLOORPLAN_DB)
