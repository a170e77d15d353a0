set sources [lassign $argv top out sdc]
file mkdir $out
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
# The make include names them: LVT and SLVT at the slow corner, macros last
# because the first file sets the units.
set libs $::env(SYNTH_LIBS)
set macros {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}

# DFFHQx4 has no scan twin, and scan flops are swapped in by the flow.
# The xp sizes are allowed, because the flops have only QN and most inverting
# gates come only in these sizes: with them the inversion is absorbed in the
# logic. Their inverters and half adders stay out with the x1p sizes.
set barred {DFFHQx4_* SDF* *x1p*_ASAP7* INVxp* HAxp*}
read_liberty -dont_use $barred {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep their names, polarity and number, so the sign-off's register
# compare and the freeze copies survive; instantiated clock gates stay as placed.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# Units keep their borders only for the cell count, and logic is still optimised across them.
set_keep_hierarchy -all -across

read_rtl -top $top -ignore_assertions {*}$sources

# METAL REVISION
# Both tie cells of each ID revision bit stay, the unused one unloaded, so a
# metal-only change can flip the bit. The revision nets are kept as well, so the
# ID read takes its low byte from the cells and never from a folded constant.
set revision_cells [get_cells {u_control/u_ring_node/u_regs/u_metal_rev/g_bit*.u_*}]
set revision_nets [get_nets {u_control/u_ring_node/u_regs/revision[*]}]
if {[llength $revision_cells] != 16 || [llength $revision_nets] != 8} {
  error "metal revision: [llength $revision_cells] tie cells and [llength $revision_nets] nets, not 16 and 8"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

# CONSTRAINTS
# The layout's derates come from the constraints. A further 5% derate and an aim
# at 95% of the period leave the layout about 50 ps on the lanes' adders for
# placement and scan, for almost no area.
set_layout_estimate -figures {derate 0.05 aim 0.95}
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/electrical.txt

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
