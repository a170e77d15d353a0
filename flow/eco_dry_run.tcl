# DRY RUN OF A METAL-ONLY CHANGE
# Sourced by metal_eco.tcl when ECO_DRY_RUN names this file: the change
# script runs on the routed base as usual, and each existing net that gets a
# new load is noted as tapped, with its pin count before the tap. After the
# change, the spares it took are listed by type and island against what each
# island holds, the tapped nets are written for eco_tap_slack.tcl, and the
# stage stops before routing.
set ::eco_tapped [dict create]
set ::eco_dry_file [open $::env(ECO_REPORTS_DIR)/eco_dry_run.txt w]

rename eco_connect eco_connect_base
proc eco_connect {name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL" && ![dict exists $::eco_touched $net_name] && ![dict exists $::eco_tapped $net_name]
      && ![string match spare_*_tie $net_name]} {
    dict set ::eco_tapped $net_name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  eco_connect_base $name $pin $net_name
}

proc eco_island {name} {
  regsub {_\d+$} $name "" island
  return $island
}

proc eco_dry_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # What each island holds, and what the change took from it
  set holds [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_x* $name]} {
      dict incr holds "[eco_island $name] [[$inst getMaster] getName]"
    }
  }
  set took [dict create]
  dict for {name master} $::eco_used {
    dict incr took "[eco_island $name] $master"
  }
  puts $::eco_dry_file ""
  puts $::eco_dry_file "spares taken, by island and type (taken of held)"
  foreach key [lsort [dict keys $took]] {
    lassign $key island master
    set inst [$block findInst "${island}_00"]
    set box [$inst getBBox]
    puts $::eco_dry_file [format "  %-12s (%6.1f, %6.1f) um  %-24s %d of %d" $island \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $master [dict get $took $key] [dict get $holds $key]]
    if {[dict get $took $key] > [dict get $holds $key]} {
      error "eco dry run: $island holds [dict get $holds $key] $master"
    }
  }
  puts $::eco_dry_file ""
  puts $::eco_dry_file "cells of the change"
  dict for {name master} $::eco_used {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match spare_*_tie [$net getName]] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $::eco_dry_file "  $name $master [join $pins { }]"
  }
  puts $::eco_dry_file ""
  puts $::eco_dry_file "[dict size $::eco_used] spares, [dict size $::eco_tapped] nets tapped"
  set taps [open $::env(ECO_REPORTS_DIR)/eco_taps.txt w]
  dict for {net pins} $::eco_tapped {
    puts $taps "$net $pins"
  }
  close $taps
  close $::eco_dry_file
  puts "eco dry run: [dict size $::eco_used] spares, [dict size $::eco_tapped] nets tapped"
}
