foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false

# LANES AND UNITS
# Lanes alternate between two highlight colours; the other units and the spares take one each.
set group 0
for {set lane 0} {$lane < 8} {incr lane} {
  set pattern "*g_lane?"
  append pattern {\[} $lane {?\]*}
  select -type Inst -name $pattern -highlight [expr {$lane % 2}]
}
foreach pattern {*u_input* *u_fitter* *u_packer* *u_formatter* *u_control* spare_*} group {2 3 4 5 6 7} {
  select -type Inst -name $pattern -highlight $group
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 640 $::env(FLOW_PICTURE)
