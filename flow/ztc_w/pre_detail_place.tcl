source [file join [file dirname [info script]] .. pre_detail_place.tcl]

# CORE RESET SYNCHRONIZER
# Its cells move to the rows beside core_rst_n's pin before legalization, so
# that the reset reaches them along a few microns of wire rather than through
# a chain of buffers round the SRAMs.
set block [ord::get_db_block]
set pin [$block findBTerm core_rst_n]
set pin_box [$pin getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set x [expr {[$core xMax] - round(3.0 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_core_reset_sync.* [$inst getName]]} {
    continue
  }
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
  incr moved
}
if {$moved == 0} {
  error "no cells under u_core_reset_sync"
}
puts "core reset synchronizer: $moved cells moved beside core_rst_n"
