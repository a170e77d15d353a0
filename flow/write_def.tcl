read_db $::env(FLOW_RESULTS)/3_place.odb
write_def $::env(FLOW_WORK)/ztc_placed.def

# Taps have no function, so the netlist for equivalence leaves them out
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(FLOW_WORK)/ztc_placed.v
