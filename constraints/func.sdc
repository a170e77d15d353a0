# GRADE
# The speed grade sets core_clk's period in ps: 833 (1.2 GHz) unless
# CORE_PERIOD_PS says otherwise, as a Tcl or environment variable. The locked
# 1.0 GHz configuration sets 1000. The crossing and reset bounds follow it;
# nothing else changes between grades.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 833
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk runs at 100 MHz. Its period is the whole number of core periods
# nearest below 10 ns (12 x 833 = 9,996 ps at 1.2 GHz, 10 x 1,000 at 1.0 GHz),
# so that the two clocks keep a common period and the timer relates their edges.
set ring_period [expr {$core_period * int(10000 / $core_period)}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays carry twice the margin.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ROP LINK
set rop_in [get_ports {rop_valid rop_row* rop_tile* rop_data*}]
set_input_delay {*}$core -max 450 $rop_in
set_input_delay {*}$core -min 0 $rop_in
set_output_delay {*}$core -max 500 [get_ports rop_ready]
set_output_delay {*}$core -min 0 [get_ports rop_ready]

# L2 LINK
set l2_out [get_ports {l2_valid l2_addr* l2_count* l2_data*}]
set_output_delay {*}$core -max 500 $l2_out
set_output_delay {*}$core -min 0 $l2_out
set_input_delay {*}$core -max 500 [get_ports l2_credit]
set_input_delay {*}$core -min 0 [get_ports l2_credit]

# RING
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN
# Chains 0 to 15 shift on core_clk and chain 16 on ring_clk; the enable reaches both domains.
set scan_in_ring [get_ports {scan_in[16]}]
set scan_in_core [delete_from_list [get_ports scan_in*] $scan_in_ring]
set scan_out_ring [get_ports {scan_out[16]}]
set scan_out_core [delete_from_list [get_ports scan_out*] $scan_out_ring]
set_input_delay {*}$core -max 400 $scan_in_core
set_input_delay {*}$core -min 0 $scan_in_core
set_input_delay {*}$ring -max 4000 $scan_in_ring
set_input_delay {*}$ring -min 0 $scan_in_ring
set_output_delay {*}$core -max 400 $scan_out_core
set_output_delay {*}$core -min 0 $scan_out_core
set_output_delay {*}$ring -max 4000 $scan_out_ring
set_output_delay {*}$ring -min 0 $scan_out_ring
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# RESETS
# Each reset is given its own clock so that nothing is left without an input delay; the bound below replaces the budget.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set resets [get_ports {core_rst_n ring_rst_n}]
# The resets are asynchronous and reach only their reset synchronizers, so they are bounded within one core cycle of the grade.
set_max_delay $core_period -ignore_clock_latency -from $resets
# The synchronizers release the reset on their own clock, so the raw input has no hold check.
set_false_path -hold -from $resets

# CROSSINGS
# Between the clocks, paths end only on synchronizer first stages and on the
# registers that capture a channel's held data word after its synchronized
# toggle. They are found as the fanout of the launching clock's registers.
proc crossing_ends {from to} {
    set captures {}
    foreach pin [all_registers -clock $to -data_pins] {
        dict set captures [get_full_name $pin] $pin
    }
    set ends {}
    foreach pin [get_fanout -from [all_registers -clock $from -output_pins] -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $captures $name]} {
            lappend ends [dict get $captures $name]
        }
    }
    return $ends
}

set ring_to_core [crossing_ends ring_clk core_clk]
set core_to_ring [crossing_ends core_clk ring_clk]

# Ring to core: toggles, the ring reset level and the configuration channel's held word, bounded within one core cycle of the grade.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# Synchronized or held stable until captured, so no hold check across the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Core to ring: toggles, the core reset level and the status channel's held word, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
# Synchronized or held stable until captured, so no hold check across the clocks.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
