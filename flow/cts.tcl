# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so it is estimated as M5 (19 ohm/um) to keep the buffers from
# being sized for wires that will not exist.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the nine macros would get a tree of their own that
# is balanced apart from the registers and clocks them well before the flops.
# Their clock pins are taken off here and hung on the register tree's leaves
# once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [sta::is_clock $pin]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off their nets"
if {[llength $::macro_clock_pins] != 13} {
  error "expected 13 macro clock pins (five single-port clk, four two-port wclk and rclk)"
}
