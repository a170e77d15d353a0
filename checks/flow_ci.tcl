source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]

set failures 0
proc failure {text} {
  upvar #0 failures failures
  incr failures
  puts "FAILURE: $text"
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS THAT MATCH NOTHING
# The committed constraints are read by name on the placed netlist; every
# object that they name must exist and every exception must hold something.
utl::teeStringBegin
read_sdc $constraints
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {STA-0(36[3-9]|47[0-9])|not found|matches nothing|does nothing} $line]} {
    failure "constraints: [string trim $line]"
  }
}

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/flow_ci_check_setup.txt
check_setup -verbose > $setup_report
set report [open $setup_report]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  foreach line [lrange [split $text "\n"] 0 19] {
    failure "check_setup: $line"
  }
}

# MACROS
# Fixed, inside the core, on the manufacturing grid, in an orientation that
# keeps their supply pins horizontal, and apart from each other.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  failure "macros: expected 9, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "macro $name leaves the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    failure "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    failure "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        failure "macros $name and [$other getName] overlap"
      }
    }
  }
}

# SUPPLIES
# Every supply pin on its net, and each supply net's grid joined to its pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 5} {
        failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 5} {
  failure "[expr {$unconnected - 5}] more supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    failure "supply net $net is missing"
    continue
  }
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    failure "check_power_grid $net: $message"
  }
}

if {$failures > 0} {
  puts "flow check: FAIL, $failures failures"
  exit 1
}
puts "flow check: PASS"
