source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_spacing.tcl]
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [clock_rule_spacing [clock_rule $block]]
set layer [[$block getTech] findLayer M4]
set width [$layer getWidth]
set normal [$layer getSpacing]
set rule [dict get $spacing M4]
set normal_nm [format %.1f [expr {$normal * 1000.0 / $dbu}]]
set rule_nm [format %.1f [expr {$rule * 1000.0 / $dbu}]]
set folder $::env(SPACING_SELFTEST_DIR)
file mkdir $folder

# CLOCK WIRE
# The first clock wire on M4 of 2 um or more with no other clock shape within
# 200 nm above it, so that a wire at the rule's spacing has nothing else near
set clock_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach shape [clock_spacing_shapes $net $spacing] {
      if {[lindex $shape 0] eq "M4"} {
        lappend clock_shapes [list [$net getName] {*}[lrange $shape 1 4]]
      }
    }
  }
}
set margin [expr {$dbu / 5}]
set target {}
foreach candidate $clock_shapes {
  lassign $candidate clock x0 y0 x1 y1
  if {$x1 - $x0 < 2 * $dbu} {
    continue
  }
  set free 1
  foreach other $clock_shapes {
    lassign $other - ox0 oy0 ox1 oy1
    if {$ox1 > $x0 - $margin && $ox0 < $x1 + $margin && $oy1 > $y1 && $oy0 < $y1 + $margin} {
      set free 0
      break
    }
  }
  if {$free} {
    set target $candidate
    break
  }
}
if {$target eq ""} {
  error "clock spacing self-test: FAIL (no free clock wire on M4 to plant beside)"
}
lassign $target clock x0 y0 x1 y1
puts [format "clock spacing self-test: beside %s on M4, (%.3f %.3f) to (%.3f %.3f)" $clock \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# PLANTED WIRES
# One new net at the layer's normal spacing above the clock wire, as special
# wiring lets the router lay it, and one at the rule's spacing
proc plant {block layer name x0 x1 y} {
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
  return $name
}
set half [expr {$width / 2}]
set close [plant $block $layer clock_spacing_selftest_close [expr {$x0 + $dbu / 2}] [expr {$x1 - $dbu / 2}] \
  [expr {$y1 + $normal + $half}]]
set at_rule [plant $block $layer clock_spacing_selftest_rule [expr {$x0 + $dbu / 2}] [expr {$x1 - $dbu / 2}] \
  [expr {$y1 + $rule + $half}]]

# CHECKS
set close_failed [catch {clock_spacing_check $block [list $close] {} $folder/close.txt} close_message]
set file [open $folder/close.txt]
set close_report [read $file]
close $file
puts "clock spacing self-test: wire at $normal_nm nm: [expr {$close_failed ? $close_message : "passed"}]"
set rule_failed [catch {clock_spacing_check $block [list $at_rule] {} $folder/rule.txt} rule_message]
puts "clock spacing self-test: wire at $rule_nm nm: [expr {$rule_failed ? $rule_message : "passed"}]"

if {!$close_failed || ![string match "*closer to a clock wire*" $close_message]
    || ![string match "*M4 $normal_nm nm: $close *" $close_report]} {
  error "clock spacing self-test: FAIL (the wire at $normal_nm nm was not found)"
}
if {$rule_failed} {
  error "clock spacing self-test: FAIL (the wire at the rule's $rule_nm nm was stopped)"
}
puts "clock spacing self-test: PASS (a wire $normal_nm nm from $clock on M4 stops the check, one at $rule_nm nm passes)"
