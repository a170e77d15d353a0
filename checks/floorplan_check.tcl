set results $::env(RESULTS_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$results/2_floorplan.odb"}]

# LEVEL SETTINGS
# Each level's own limits come from its settings, ztc's by default
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set target_utilization [setting FLOORPLAN_CHECK_UTILIZATION 0.54]
set utilization_tolerance 0.01
set target_aspect [setting FLOORPLAN_CHECK_ASPECT 1.6]
set aspect_tolerance [setting FLOORPLAN_CHECK_ASPECT_TOLERANCE 0.02]
set aspect_sides [setting FLOORPLAN_CHECK_ASPECT_SIDES "width height"]
set orientations [setting FLOORPLAN_CHECK_ORIENTATIONS "R0 MY"]
set edges [setting FLOORPLAN_CHECK_PIN_EDGES "south north"]
lassign [setting FLOORPLAN_CHECK_PIN_ORDER "west east"] order_from order_to
set halo $::env(MACRO_ROWS_HALO_X)
set channel 14.0
set core_chains 16

set findings 0
proc finding {text} {
  upvar #0 findings findings
  incr findings
  puts "FINDING: $text"
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# STARTING UTILIZATION AND OUTLINE
# Standard cells of the scan-swapped netlist at the floorplan over the core
# less each macro with a full halo on every side, wherever the macro stands.
proc free_area {block halo} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set taken 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set taken [expr {$taken + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  }
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $taken}]
}

proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

read_db $floorplan
set block [ord::get_db_block]
set start_cells [cell_area $block]
set start_free [free_area $block $halo]
set utilization [expr {$start_cells / $start_free}]
puts [format "utilization at the floorplan: %.0f um2 of cells in %.0f um2 free, %.1f%%" \
  $start_cells $start_free [expr {100 * $utilization}]]
# A level's outline is fixed for later releases to drop in, and the cells
# must fit it at no more than the planned start.
if {$utilization > $target_utilization + $utilization_tolerance} {
  finding [format "starting utilization %.1f%% is more than 1 point over %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set core [$block getCoreArea]
set size [dict create width [$core dx] height [$core dy]]
set aspect [expr {double([dict get $size [lindex $aspect_sides 0]]) / [dict get $size [lindex $aspect_sides 1]]}]
puts [format "core outline: %.3f x %.3f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  finding [format "core aspect %.3f is not within %.2f of %.1f" $aspect $aspect_tolerance $target_aspect]
}
ord::clear

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# KEEP-OUTS
# No standard cell may stand within a macro's halo.
set margin [expr {round($halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  finding "expected 9 macros, found [llength $macros]"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin
        && [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
      if {$intruders < 5} {
        finding "[$inst getName] stands within the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
puts "cells within a macro's halo: $intruders"
if {$intruders > 5} {
  finding "[expr {$intruders - 5}] more cells within halos"
}

# MACRO ORIENTATION
# Every macro stands in one of the level's orientations, never a quarter
# turn. A macro's signal pins all lie on one edge. That edge must face the logic:
# toward the core with a channel of at least two halos and 14 um of rows in
# front of it, clear of other macros and of the core's edge.
proc pin_side {macro} {
  set sides {}
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    dict incr sides $nearest
  }
  set best ""
  set most 0
  dict for {side count} $sides {
    if {$count > $most} {
      set best $side
      set most $count
    }
  }
  return $best
}

set needed [expr {round((2 * $halo + $channel) * $dbu)}]
set pin_edges {}
foreach macro $macros {
  if {[$macro getOrient] ni $orientations} {
    finding "[$macro getName] stands [$macro getOrient], not one of $orientations"
  }
  set side [pin_side $macro]
  set box [$macro getBBox]
  switch -- $side {
    east  { set room [expr {[$core xMax] - [$box xMax]}] }
    west  { set room [expr {[$box xMin] - [$core xMin]}] }
    north { set room [expr {[$core yMax] - [$box yMax]}] }
    south { set room [expr {[$box yMin] - [$core yMin]}] }
    default {
      finding "[$macro getName]: no pin edge found"
      continue
    }
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set obox [$other getBBox]
    switch -- $side {
      east {
        if {[$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          set room [expr {min($room, [$obox xMin] - [$box xMax])}]
        }
      }
      west {
        if {[$obox xMax] <= [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          set room [expr {min($room, [$box xMin] - [$obox xMax])}]
        }
      }
      north {
        if {[$obox yMin] >= [$box yMax] && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
          set room [expr {min($room, [$obox yMin] - [$box yMax])}]
        }
      }
      south {
        if {[$obox yMax] <= [$box yMin] && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
          set room [expr {min($room, [$box yMin] - [$obox yMax])}]
        }
      }
    }
  }
  puts [format "%-32s %-4s pins %-5s, %.1f um in front" [$macro getName] [$macro getOrient] $side [microns $room]]
  if {$room < $needed} {
    finding [format "%s faces %s with %.1f um in front of its pins, less than %.1f" \
      [$macro getName] $side [microns $room] [microns $needed]]
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "[$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  dict set pin_edges $macro $side
}

# BUFFER ROWS
# The 5 um in front of each pin edge, past the halo, stays at most half full,
# so that the hold buffers of the macro's inputs find rows there.
set strip_depth [expr {round(5.0 * $dbu)}]
set strip_limit 0.5
dict for {macro side} $pin_edges {
  set box [$macro getBBox]
  switch -- $side {
    east  { set strip [list [expr {[$box xMax] + $margin}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMax] + $margin + $strip_depth}] [expr {[$box yMax] + $margin}]] }
    west  { set strip [list [expr {[$box xMin] - $margin - $strip_depth}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMin] - $margin}] [expr {[$box yMax] + $margin}]] }
    north { set strip [list [expr {[$box xMin] - $margin}] [expr {[$box yMax] + $margin}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin + $strip_depth}]] }
    south { set strip [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin - $strip_depth}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMin] - $margin}]] }
  }
  lassign $strip x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
    set dy [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set density [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "%-32s buffer rows %.0f%% full" [$macro getName] [expr {100 * $density}]]
  if {$density > $strip_limit} {
    finding [format "the rows in front of %s are %.0f%% full, more than %.0f%%" \
      [$macro getName] [expr {100 * $density}] [expr {100 * $strip_limit}]]
  }
}

# PINS
# Each pin on its edge and layer, only the level's edges in use, and each
# edge's pins in the table's order in the level's direction.
set table [open $::env(PIN_ORDER_FILE)]
set expected {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq "pin,edge,order,layer"} {
    continue
  }
  lassign [split $line ,] pin edge order layer
  dict set expected $pin [list $edge $order $layer]
}
close $table

set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getName]
  if {![dict exists $expected $pin]} {
    finding "pin $pin is not in the pin table"
    continue
  }
  lassign [dict get $expected $pin] edge order layer
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    finding "pin $pin is not placed"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set sides [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  if {$side ne $edge} {
    finding "pin $pin is on the $side edge, the table says $edge"
  }
  if {[[$shape getTechLayer] getName] ne $layer} {
    finding "pin $pin is on [[$shape getTechLayer] getName], the table says $layer"
  }
  switch -- $order_from {
    west  { set position $x }
    east  { set position [expr {-$x}] }
    south { set position $y }
    north { set position [expr {-$y}] }
    default { error "pin order runs from $order_from, which is not an edge" }
  }
  dict lappend placed $side [list $position $order $pin]
}
dict for {edge pins} $placed {
  set previous -1
  set out_of_order 0
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item position order pin
    if {$order < $previous} {
      if {$out_of_order < 3} {
        finding "pin $pin (order $order) stands $order_to of a pin of order $previous on the $edge edge"
      }
      incr out_of_order
    }
    set previous [expr {max($previous, $order)}]
  }
  puts "$edge edge: [llength $pins] pins, $out_of_order out of order"
}
if {[lsort [dict keys $placed]] ne [lsort $edges]} {
  finding "pins stand on the edges [dict keys $placed], not on [join $edges " and "] alone"
}

# ROUTING LAYERS
# Signals up to M7 in the flow's settings and at the pins; M8 and M9 hold
# supply straps only, and the grid has straps on both.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  finding "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} {
  finding "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is not a routing layer"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_level} {
        finding "signal pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach layer {M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          if {[$net getSigType] ni {POWER GROUND}} {
            finding "net [$net getName] has a special wire on $layer"
          }
          incr straps
        }
      }
    }
  }
  puts "$layer: $straps supply straps"
  if {$straps == 0} {
    finding "the grid has no straps on $layer"
  }
}

# SCAN CHAINS
# Traced from each scan_in through buffers and inverters, flop by flop through
# SI and QN, to the scan_out of the same index.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net through buffers and inverters
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $pins $ports]
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# The port that drives a pin through buffers and inverters
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [is_buffer [$candidate getInst]]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next $input
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc parent_of {name} {
  return [join [lrange [split $name "./"] 0 end-1] .]
}

# A synchronizer flop whose output reaches the D pin of a flop of its own instance
proc first_stage {inst} {
  if {![regexp {(^|[./])u_[a-z_]*sync} [$inst getName]]} {
    return 0
  }
  set parent [parent_of [$inst getName]]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [parent_of [$load getName]] eq $parent} {
          return 1
        }
        if {[is_buffer $load]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Spare flops stay off the chains until a metal change takes them
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[is_scan_flop $inst]} {
      incr spare_flops
    }
  } elseif {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]
            && ![regexp {reset_sync} [$inst getName]] && [[$inst getMaster] findMTerm RESETN] eq "NULL"} {
    finding "flop [$inst getName] has no scan"
  }
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    finding "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$length <= $scan_flops} {
    lassign [reached $net] pins ports
    if {[llength $pins] == 0} {
      set end $ports
      break
    }
    if {[llength $pins] > 1} {
      finding "chain $chain forks after $length flops"
      break
    }
    set flop [[lindex $pins 0] getInst]
    if {[dict exists $on_chain $flop]} {
      finding "chain $chain reaches [$flop getName] a second time"
      break
    }
    dict set on_chain $flop $chain
    incr length
    set last $flop
    if {[clock_root [$flop findITerm CLK]] ne $clock} {
      finding "chain $chain holds [$flop getName], which is not clocked by $clock"
    }
    if {[source_port [$flop findITerm SE]] ne "scan_en"} {
      finding "scan enable of [$flop getName] does not come from scan_en"
    }
    set net [[$flop findITerm QN] getNet]
  }
  # the last flop may also drive a functional port
  set scan_ends [lsearch -all -inline -glob $end scan_out*]
  if {$scan_ends ne [list "scan_out\[$chain\]"]} {
    finding "chain $chain ends at '$scan_ends' after $length flops, not at scan_out\[$chain\] alone"
  }
  if {$last ne "" && [first_stage $last]} {
    finding "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  puts "chain $chain: $length flops on $clock"
}
puts "$spare_flops spare flops left off the chains"
if {[dict size $on_chain] != $scan_flops} {
  finding "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
set core_lengths [lsort -integer [lrange $lengths 0 [expr {$core_chains - 1}]]]
if {[llength $core_lengths] == $core_chains && [lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  finding "core_clk chains are not balanced: [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}

# VT MIX
# SLVT on at most 35% of the standard cells; fill, decap and taps left out
set slvt_limit 0.35
set standard_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  set master_name [$master getName]
  if {![string match *_ASAP7_75t_* $master_name] || [string match TAPCELL* $master_name]
      || [string match DECAP* $master_name]} {
    continue
  }
  incr standard_cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }
}
if {$standard_cells == 0} {
  finding "no standard cells found for the Vt mix"
} else {
  set slvt_share [expr {double($slvt_cells) / $standard_cells}]
  puts [format "Vt mix: %d of %d standard cells SLVT (%.1f%%)" $slvt_cells $standard_cells [expr {100 * $slvt_share}]]
  if {$slvt_share > $slvt_limit} {
    finding [format "SLVT on %.1f%% of the standard cells, more than %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  }
}

# VERDICT
if {$findings > 0} {
  puts "floorplan check: FAIL, $findings findings"
  exit 1
}
puts "floorplan check: PASS"
