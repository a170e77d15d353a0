# CLOCK RULE
# In release 1.3's routed DEF only 24 of the 1,310 clock nets carry the
# tree's rule (CTS_NDR_0, twice the normal spacing on M1 to M9): core_clk's
# port net, root, five upper nets and 14 of its 177 leaves, ring_clk's port
# net and root, and one gated clock of the input block. A new wire of a
# metal-only change still keeps the rule's spacing to every clock net's wire,
# leaves and gated clocks included, because its coupling into the clock was
# never part of the timed and balanced base layout. The rule is read from the
# nets that carry it, so a database without it stops the check.
proc clock_rule {block} {
  set rule NULL
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      set candidate [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$candidate getName] ne [$rule getName]} {
        error "clock spacing: clock nets carry two rules, [$rule getName] and [$candidate getName]"
      }
      set rule $candidate
    }
  }
  if {$rule eq "NULL"} {
    error "clock spacing: no clock net carries a non-default rule"
  }
  return $rule
}

# Spacing in database units by layer name
proc clock_rule_spacing {rule} {
  set spacing [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
      dict set spacing [$layer getName] [$layer_rule getSpacing]
    }
  }
  if {[dict size $spacing] == 0} {
    error "clock spacing: rule [$rule getName] names no layer"
  }
  return $spacing
}

# WIRE SHAPES
# Shapes as {layer xMin yMin xMax yMax} on the layers of the rule, from the
# wire and the special wiring, since the stage holds wires as special wiring
# while the change routes. A via counts by its own boxes, so its cut counts
# only where the rule names the cut layer.
proc clock_spacing_via {shapes_name spacing via x y} {
  upvar $shapes_name shapes
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[dict exists $spacing $layer]} {
      lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

proc clock_spacing_shapes {net spacing} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $itr $wire
    while {[odb::dbWireShapeItr_next $itr $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        clock_spacing_via shapes $spacing $via {*}[odb::dbShape_getViaXY $shape]
      } else {
        set layer [[odb::dbShape_getTechLayer $shape] getName]
        set box [odb::dbShape_getBox $shape]
        if {[dict exists $spacing $layer]} {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    odb::delete_dbWireShapeItr $itr
    odb::delete_dbShape $shape
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        clock_spacing_via shapes $spacing $via {*}[$sbox getViaXY]
      } elseif {[dict exists $spacing [[$sbox getTechLayer] getName]]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

# A shape source of the stage's wire lists (layer or via name and bounding
# box) as shapes; a via is placed from its bounding box
proc clock_spacing_source {block spacing source} {
  lassign $source kind x0 y0 x1 y1
  set shapes {}
  if {[[$block getTech] findLayer $kind] ne "NULL"} {
    if {[dict exists $spacing $kind]} {
      lappend shapes [list $kind $x0 $y0 $x1 $y1]
    }
    return $shapes
  }
  set via [[$block getTech] findVia $kind]
  if {$via eq "NULL"} {
    set via [$block findVia $kind]
  }
  if {$via eq "NULL"} {
    error "clock spacing: no via $kind"
  }
  set box [$via getBBox]
  clock_spacing_via shapes $spacing $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}]
  return $shapes
}

# Rectangles less one rectangle
proc clock_spacing_subtract {pieces ox0 oy0 ox1 oy1} {
  set left {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} {
      lappend left $piece
      continue
    }
    if {$x0 < $ox0} {
      lappend left [list $x0 $y0 $ox0 $y1]
    }
    if {$ox1 < $x1} {
      lappend left [list $ox1 $y0 $x1 $y1]
    }
    if {$y0 < $oy0} {
      lappend left [list [expr {max($x0, $ox0)}] $y0 [expr {min($x1, $ox1)}] $oy0]
    }
    if {$oy1 < $y1} {
      lappend left [list [expr {max($x0, $ox0)}] $oy1 [expr {min($x1, $ox1)}] $y1]
    }
  }
  return $left
}

# BINS
# Keys are "bx by" for an area and "layer bx by" for shapes.
proc clock_spacing_in {area bin x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {[dict exists $area "$bx $by"]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_spacing_bin {bins_name bin reach layer value x0 y0 x1 y1} {
  upvar $bins_name bins
  for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      dict lappend bins "$layer $bx $by" $value
    }
  }
}

# GUARD BANDS
# Obstructions along the held clock wires near the guides of the nets to
# route, each as wide as the rule's spacing less the layer's own. The router
# keeps its normal spacing to an obstruction, so a wire beside one keeps the
# rule's spacing to the clock wire behind it. The bands stay out of a track
# and the rule around the pins of the nets to route, on the pin's layer and
# the one above, so that the vias into them stay open; the check judges
# those places. Returns the obstructions, which the caller removes.
proc clock_spacing_guard {block nets layers margin_nm} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [$block getTech]
  set spacing [clock_rule_spacing [clock_rule $block]]
  set extra [dict create]
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "clock spacing: no layer $name"
    }
    if {[dict exists $spacing $name] && [dict get $spacing $name] > [$layer getSpacing]} {
      dict set extra $name [expr {[dict get $spacing $name] - [$layer getSpacing]}]
    }
  }
  set margin [expr {int(ceil($margin_nm * $dbu / 1000.0))}]
  set bin $dbu

  # AREA
  set area [dict create]
  set routed [dict create]
  foreach name $nets {
    dict set routed $name 1
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
        for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
          dict set area "$bx $by" 1
        }
      }
    }
  }
  if {[dict size $area] == 0} {
    error "clock spacing: the nets to route have no guides"
  }

  # PINS
  set pins [dict create]
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set level 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set pin_layer [$geometry getTechLayer]
          if {$pin_layer ne "NULL" && [$pin_layer getType] eq "ROUTING"
              && ($level == 0 || [$pin_layer getRoutingLevel] < $level)} {
            set level [$pin_layer getRoutingLevel]
          }
        }
      }
      set box [$iterm getBBox]
      dict for {layer add} $extra {
        set above [$tech findLayer $layer]
        set step [expr {[$above getRoutingLevel] - $level}]
        set pitch [$above getPitch]
        if {$level > 0 && $step >= 0 && $step <= 1} {
          set keep_out [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
            [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
          clock_spacing_bin pins $bin [dict get $spacing $layer] $layer $keep_out {*}$keep_out
        }
      }
    }
  }

  # BANDS
  set obstructions {}
  set length 0
  set banded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $routed [$net getName]]} {
      continue
    }
    foreach shape [clock_spacing_shapes $net $extra] {
      lassign $shape layer x0 y0 x1 y1
      if {![clock_spacing_in $area $bin $x0 $y0 $x1 $y1]} {
        continue
      }
      set add [dict get $extra $layer]
      set layer_object [$tech findLayer $layer]
      foreach band [list \
          [list [expr {$x0 - $add}] $y0 $x0 $y1] \
          [list $x1 $y0 [expr {$x1 + $add}] $y1] \
          [list [expr {$x0 - $add}] [expr {$y0 - $add}] [expr {$x1 + $add}] $y0] \
          [list [expr {$x0 - $add}] $y1 [expr {$x1 + $add}] [expr {$y1 + $add}]]] {
        lassign $band bx0 by0 bx1 by1
        set along_x [expr {$bx1 - $bx0 >= $by1 - $by0}]
        lassign [clock_spacing_open $area $pins $bin $layer [dict get $spacing $layer] $along_x {*}$band] \
          in_area parts
        incr length $in_area
        foreach {low high} $parts {
          incr banded [expr {$high - $low}]
          set piece [expr {$along_x ? [list $low $by0 $high $by1] : [list $bx0 $low $bx1 $high]}]
          lappend obstructions [odb::dbObstruction_create $block $layer_object {*}$piece]
        }
      }
    }
  }
  puts [format "clock spacing: %d guard bands on %s, %.1f of %.1f um left open beside pins" \
    [llength $obstructions] [join [dict keys $extra] {, }] [expr {($length - $banded) / double($dbu)}] \
    [expr {$length / double($dbu)}]]
  return $obstructions
}

# The band's length in the area, and the parts of it there that keep the
# rule's distance from every pin keep-out, as low and high ends along it
proc clock_spacing_open {area pins bin layer rule along_x x0 y0 x1 y1} {
  if {$along_x} {
    lassign [list $x0 $x1 $y0 $y1] low high across_low across_high
  } else {
    lassign [list $y0 $y1 $x0 $x1] low high across_low across_high
  }

  # IN THE AREA
  set open {}
  set in_area 0
  for {set step [expr {$low / $bin}]} {$step * $bin < $high} {incr step} {
    set inside 0
    for {set across [expr {$across_low / $bin}]} {$across <= ($across_high - 1) / $bin} {incr across} {
      if {[dict exists $area [expr {$along_x ? "$step $across" : "$across $step"}]]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set from [expr {max($low, $step * $bin)}]
    set to [expr {min($high, ($step + 1) * $bin)}]
    incr in_area [expr {$to - $from}]
    if {[llength $open] > 0 && [lindex $open end] == $from} {
      lset open end $to
    } else {
      lappend open $from $to
    }
  }

  # CLEAR OF PINS
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {[llength $open] == 0 || ![dict exists $pins "$layer $bx $by"]} {
        continue
      }
      foreach box [dict get $pins "$layer $bx $by"] {
        lassign $box px0 py0 px1 py1
        if {$along_x} {
          lassign [list $px0 $px1 $py0 $py1] near_low near_high other_low other_high
        } else {
          lassign [list $py0 $py1 $px0 $px1] near_low near_high other_low other_high
        }
        set gap [expr {max(0, $other_low - $across_high, $across_low - $other_high)}]
        if {$gap >= $rule} {
          continue
        }
        set reach [expr {int(ceil(sqrt($rule * $rule - $gap * $gap)))}]
        set left {}
        foreach {from to} $open {
          if {$to <= $near_low - $reach || $from >= $near_high + $reach} {
            lappend left $from $to
            continue
          }
          if {$from < $near_low - $reach} {
            lappend left $from [expr {$near_low - $reach}]
          }
          if {$to > $near_high + $reach} {
            lappend left [expr {$near_high + $reach}] $to
          }
        }
        set open $left
      }
    }
  }
  return [list $in_area $open]
}

# CHECK
# Measures the new metal of the named nets against every clock net's wire on
# the same layer, writes the nearest pair of each layer and every pair closer
# than the rule to the report, and stops on any such pair. A net in kept (a
# dict of net name to the shape sources of its earlier wire) is measured by
# its shapes less the metal that it had before on the same layer, so that a
# neighbour that the router moved is judged by what moved. Distances run
# from edge to edge, or corner to corner, and an overlap is 0. The new metal
# is binned by position with a margin of the search reach, so each clock
# shape looks only in the bins that it covers; pairs further apart than the
# reach are not measured.
proc clock_spacing_check {block nets kept report {reach_nm 2000}} {
  set dbu [$block getDbUnitsPerMicron]
  set nm [expr {1000.0 / $dbu}]
  set rule [clock_rule $block]
  set spacing [clock_rule_spacing $rule]
  set reach [expr {int(ceil($reach_nm * $dbu / 1000.0))}]
  set bin [expr {$reach * 2}]

  # NEW METAL
  set bins [dict create]
  set net_count 0
  set count 0
  set unchanged 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock spacing: no net $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    incr net_count
    set before {}
    if {[dict exists $kept $name]} {
      foreach source [dict get $kept $name] {
        lappend before {*}[clock_spacing_source $block $spacing $source]
      }
    }
    foreach shape [clock_spacing_shapes $net $spacing] {
      lassign $shape layer x0 y0 x1 y1
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach old $before {
        if {[lindex $old 0] eq $layer} {
          set pieces [clock_spacing_subtract $pieces {*}[lrange $old 1 4]]
        }
      }
      if {[llength $pieces] == 0} {
        incr unchanged
      }
      foreach piece $pieces {
        set new($count) [list $name $layer {*}$piece]
        clock_spacing_bin bins $bin $reach $layer $count {*}$piece
        incr count
      }
    }
  }

  # CLOCK WIRES
  set nearest [dict create]
  set close [dict create]
  set clocks 0
  set pairs 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clocks
    set clock [$net getName]
    foreach shape [clock_spacing_shapes $net $spacing] {
      lassign $shape layer x0 y0 x1 y1
      set seen [dict create]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins "$layer $bx $by"]} {
            continue
          }
          foreach index [dict get $bins "$layer $bx $by"] {
            if {[dict exists $seen $index]} {
              continue
            }
            dict set seen $index 1
            lassign $new($index) name - nx0 ny0 nx1 ny1
            set dx [expr {max(0, $nx0 - $x1, $x0 - $nx1)}]
            set dy [expr {max(0, $ny0 - $y1, $y0 - $ny1)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance > $reach} {
              continue
            }
            incr pairs
            set pair [list $distance $name $clock $nx0 $ny0 $nx1 $ny1 $x0 $y0 $x1 $y1]
            if {![dict exists $nearest $layer] || $distance < [lindex [dict get $nearest $layer] 0]} {
              dict set nearest $layer $pair
            }
            if {$distance < [dict get $spacing $layer]} {
              dict set close "$layer $index $x0 $y0 $x1 $y1" [list $layer {*}$pair]
            }
          }
        }
      }
    }
  }

  # REPORT
  set file [open $report w]
  puts $file "New metal of $net_count changed nets against the wires of $clocks clock nets, clock rule [$rule getName]"
  puts $file "$count shapes of new metal, $unchanged shapes as before, $pairs pairs within [format %.0f $reach_nm] nm"
  puts $file ""
  puts $file [format "%-6s %8s %11s  %-40s %s" layer "rule nm" "nearest nm" "new net" "clock net"]
  dict for {layer layer_spacing} $spacing {
    if {[dict exists $nearest $layer]} {
      lassign [dict get $nearest $layer] distance name clock
      puts $file [format "%-6s %8.0f %11.1f  %-40s %s" $layer [expr {$layer_spacing * $nm}] \
        [expr {$distance * $nm}] $name $clock]
    } else {
      puts $file [format "%-6s %8.0f %11s  none within %.0f nm" $layer [expr {$layer_spacing * $nm}] - $reach_nm]
    }
  }
  puts $file ""
  puts $file "[dict size $close] shapes of new metal closer than the rule"
  foreach pair [dict values $close] {
    lassign $pair layer distance name clock nx0 ny0 nx1 ny1 x0 y0 x1 y1
    puts $file [format "%s %.1f nm: %s (%.3f %.3f %.3f %.3f) to %s (%.3f %.3f %.3f %.3f)" \
      $layer [expr {$distance * $nm}] $name [expr {$nx0 / double($dbu)}] [expr {$ny0 / double($dbu)}] \
      [expr {$nx1 / double($dbu)}] [expr {$ny1 / double($dbu)}] $clock [expr {$x0 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  close $file

  # VERDICT
  dict for {layer pair} $nearest {
    lassign $pair distance name clock
    puts [format "clock spacing: %s nearest %.1f nm (rule %.0f nm), %s to %s" $layer \
      [expr {$distance * $nm}] [expr {[dict get $spacing $layer] * $nm}] $name $clock]
  }
  if {$count == 0} {
    error "clock spacing: no new metal to measure"
  }
  if {[dict size $close] > 0} {
    error "clock spacing: [dict size $close] shapes of new metal closer to a clock wire than the rule ($report)"
  }
  puts "clock spacing: kept, $count shapes of new metal on $net_count nets, no pair closer than the rule"
}
