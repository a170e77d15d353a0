# METAL-ONLY ECO
# A change made of spare cells and the metal revision's ties, on a released
# routed database. The change script (ECO_CHANGE) takes spares with
# eco_spare, rewires with eco_connect and eco_disconnect and moves revision
# bits with eco_revision. No cell is added, removed, resized or moved; the
# nets that the change touches lose their wires and are routed again around
# every other wire, which is held, and at the clock rule's spacing from the
# clock wires.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_spacing.tcl]
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE LAYERS BEFORE
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set eco_before [eco_cells $block]

# WIRES BEFORE
proc eco_wires {block} {
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      odb::dbWireShapeItr_begin $itr $wire
      while {[odb::dbWireShapeItr_next $itr $shape]} {
        set box [odb::dbShape_getBox $shape]
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          set kind [expr {$via eq "NULL" ? [[odb::dbShape_getVia $shape] getName] : [$via getName]}]
        } else {
          set kind [[odb::dbShape_getTechLayer $shape] getName]
        }
        lappend shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set wires [$net getName] [lsort $shapes]
  }
  odb::delete_dbWireShapeItr $itr
  odb::delete_dbShape $shape
  return $wires
}
set eco_wires_before [eco_wires $block]

# EDITS
set ::eco_touched [dict create]
set ::eco_used [dict create]

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

# A cell by its plain name: no escapes, no suffix of synthesis on registers
proc eco_plain {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" plain
  return $plain
}

proc eco_find {plain} {
  if {![info exists ::eco_names]} {
    set ::eco_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict lappend ::eco_names [eco_plain [$inst getName]] [$inst getName]
    }
  }
  if {![dict exists $::eco_names $plain] || [llength [dict get $::eco_names $plain]] != 1} {
    error "eco: no single cell named $plain"
  }
  return [lindex [dict get $::eco_names $plain] 0]
}

# The net on a pin, by cell and pin, for a change script that names no net
proc eco_net_of {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is on no net"
  }
  return [$net getName]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $block $name]
  dict set ::eco_touched $name $net
  return $name
}

# Spare and revision cells and their tie nets are dont_touch until a change takes them
proc eco_release {iterm} {
  [$iterm getInst] setDoNotTouch 0
  set net [$iterm getNet]
  if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 0
  }
}

proc eco_disconnect {name pin} {
  set iterm [eco_iterm $name $pin]
  eco_release $iterm
  eco_touch [$iterm getNet]
  $iterm disconnect
}

proc eco_connect {name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [eco_iterm $name $pin]
  eco_release $iterm
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# A spare is free while its inputs sit on spare tie nets and its output is open
proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# The clock port behind a register's clock pin
proc eco_clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          if {[[$candidate getInst] findITerm $pin] ne "NULL"} {
            set iterm [[$candidate getInst] findITerm $pin]
            break
          }
        }
      }
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The nearest free spare of a master to a point in um; a flop on the given clock
proc eco_spare {master x y {clock ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master
        || [dict exists $::eco_used $name] || ![eco_free $inst]
        || ($clock ne "" && [eco_clock_of $inst] ne $clock)} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xCenter] / double($dbu)) - $x, ([$box yCenter] / double($dbu)) - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $master"
  }
  set name [$best getName]
  $best setDoNotTouch 0
  dict set ::eco_used $name $master
  puts [format "eco: %s %s at %.1f um from (%.1f, %.1f)" $name $master $best_distance $x $y]
  return $name
}

# The centre of a cell in um, to look for spares near it
proc eco_where {name} {
  set box [[eco_inst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Revision bit to 0 or 1: the two ties of the pair swap their nets
proc eco_revision {bit value} {
  set block [ord::get_db_block]
  set pair [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_metal_rev\.g_bit\\?\[(\d+)\\?\]\.u_(hi|lo)$} $name -> index kind] && $index == $bit} {
      dict set pair $kind $inst
    }
  }
  if {[dict size $pair] != 2} {
    error "eco: no tie pair for revision bit $bit"
  }
  set hi [[dict get $pair hi] findITerm H]
  set lo [[dict get $pair lo] findITerm L]
  eco_release $hi
  eco_release $lo
  set from [expr {$value ? $lo : $hi}]
  set to [expr {$value ? $hi : $lo}]
  set net [$from getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    error "eco: revision bit $bit is not driven by the other tie"
  }
  $from disconnect
  set open [$to getNet]
  if {$open ne "NULL"} {
    $to disconnect
  } else {
    set open [$block findNet [eco_new_net "eco_rev${bit}_open"]]
  }
  $to connect $net
  eco_touch $net

  # The freed tie keeps an open net, as the idle tie of every pair has. Left
  # with no net at all, it was counted as a removed cell by the netlist
  # comparison of the sign-off's frozen check.
  $from connect $open
  eco_touch $open
  puts "eco: revision bit $bit set to $value"
}

# A dry run lists the change's spares and the slack through each net that it
# taps, and stops before the route.
if {[info exists ::env(ECO_DRY_RUN)]} {
  file mkdir $::env(ECO_REPORTS_DIR)
  source $::env(ECO_DRY_RUN)
}
global_route -start_incremental
source $::env(ECO_CHANGE)
if {[info exists ::env(ECO_DRY_RUN)]} {
  eco_dry_report
  exit
}

# WIRES
set rerouted 0
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [dict size $::eco_used] spares used, $rerouted nets to route again"
file mkdir $::env(ECO_REPORTS_DIR)
set file [open $::env(ECO_REPORTS_DIR)/eco_nets.txt w]
puts $file [join [lsort [dict keys $::eco_touched]] "\n"]
close $file
set file [open $::env(ECO_REPORTS_DIR)/eco_spares.txt w]
dict for {name master} $::eco_used {
  puts $file "$name $master"
}
close $file

# HOLD WIRES
# The router moves sound wires of other nets to make way, clock nets too, and
# neither dont_touch nor FIXED wires stop it. While the change routes, each
# net that it does not touch is made special, with its wire copied as special
# wiring that the routers only route around, and its own wire set aside. Both
# are swapped back after the route. Other nets are held as well as the clock
# nets: a neighbour that made way was routed again from end to end, often far
# from the change and from the guard bands below, and came to lie beside
# clock wires at the normal spacing (run eco-spacing-1).
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set eco_held [dict create]
set eco_held_clocks 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $::eco_touched [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr eco_held_clocks
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [odb::dbShape_getBox $shape]
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set eco_held [$net getName] [list $net $wire]
}
odb::delete_dbWireShapeItr $itr
odb::delete_dbShape $shape
puts "eco: [dict size $eco_held] nets held as special wiring, $eco_held_clocks of them clock nets"

# ROUTE
# Held as special wiring, a clock wire keeps only the normal spacing from the
# router's wires, and the clock rule asks for twice that. While the detailed
# route runs, guard bands as wide as the difference line the clock wires on
# the signal layers within 5 um of the guides of the change's nets. Giving
# those nets the clock rule instead kept twice the spacing to every wire and
# pushed neighbours aside (run eco-spacing-1). The route's closing count
# takes each band against the wire it lines; the layout is counted again
# once the bands are gone.
global_route -end_incremental
set tech [$block getTech]
set eco_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"
      && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend eco_layers [$layer getName]
  }
}
set eco_bands [clock_spacing_guard $block [dict keys $::eco_touched] $eco_layers 5000]
detailed_route -bridge_antennas -verbose 1
foreach obstruction $eco_bands {
  odb::dbObstruction_destroy $obstruction
}

# WIRES BACK
dict for {name held} $eco_held {
  lassign $held net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    puts "eco: $name got a wire of the router"
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

# VIOLATIONS
# With every other wire held, a change that finds no room leaves violations
# rather than moving a neighbour, so the stage stops on them.
detailed_route -check_only -output_drc $::env(ECO_REPORTS_DIR)/eco_drc.rpt -verbose 1
set file [open $::env(ECO_REPORTS_DIR)/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "eco: the route left $violations violations ($::env(ECO_REPORTS_DIR)/eco_drc.rpt)"
}
puts "eco: no violations after the route"

# WIRES AFTER
# Every net whose wire differs from the start is listed; a clock net among
# them that the change did not touch stops the stage.
set eco_wires_after [eco_wires $block]
set moved {}
set eco_kept [dict create]
set neighbours 0
set clocks_moved 0
dict for {name shapes} $eco_wires_after {
  if {![dict exists $eco_wires_before $name] || [dict get $eco_wires_before $name] ne $shapes} {
    lappend moved $name
    if {![dict exists $::eco_touched $name]} {
      dict set eco_kept $name [dict get $eco_wires_before $name]
      incr neighbours
      set net [$block findNet $name]
      set kind [$net getSigType]
      puts "eco: $name ($kind) moved by the router"
      if {$kind eq "CLOCK"} {
        incr clocks_moved
      }
    }
  }
}
set file [open $::env(ECO_REPORTS_DIR)/eco_rerouted.txt w]
puts $file [join [lsort $moved] "\n"]
close $file
puts "eco: [llength $moved] nets with new wires, $neighbours besides the change's, $clocks_moved of them clock nets"
if {$clocks_moved > 0} {
  error "eco: $clocks_moved clock nets moved"
}

# CLOCK SPACING
# A neighbour that the router moved is measured by its new metal alone, the
# change's own nets by all of theirs.
clock_spacing_check $block $moved $eco_kept $::env(ECO_REPORTS_DIR)/eco_clock_spacing.txt

# BASE LAYERS AFTER
set eco_after [eco_cells $block]
set changed 0
dict for {name state} $eco_before {
  if {![dict exists $eco_after $name]} {
    puts "eco: $name removed"
    incr changed
  } elseif {[dict get $eco_after $name] ne $state} {
    puts "eco: $name changed from $state to [dict get $eco_after $name]"
    incr changed
  }
}
dict for {name state} $eco_after {
  if {![dict exists $eco_before $name]} {
    puts "eco: $name added"
    incr changed
  }
}
if {$changed > 0} {
  error "eco: $changed cells of the base layers changed"
}
puts "eco: base layers unchanged ([dict size $eco_after] cells)"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The final report and the GDS of the ECO's variant start from this database.
file mkdir $::env(ECO_RESULTS_DIR)
orfs_write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
