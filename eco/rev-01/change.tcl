# METAL REVISION 0x01: STATUS bit 5 SPECIAL
# Made from spare cells on release 1.3's routed layout, tapping nets that the
# netlist already has. The flops give only QN, so the gates take inverted
# bits where a flop is the source. Three islands serve: the core's sticky bit
# sits between the coder and the core register file, its snapshot term in the
# island among the register file, the status channel's sender and the command
# logic, and the ring copy with its read term in the island beside the ring
# node.

# A spare flop must hang on its clock's free-running tree: no clock gate may
# lie between it and the clock port.
proc ungated {flop} {
  set iterm [[eco_inst $flop] findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $flop
    }
    set iterm NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set master [[$candidate getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
          error "eco: $flop is clocked through the clock gate [[$candidate getInst] getName]"
        }
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq "NULL"} {
      error "eco: no clock port behind $flop"
    }
  }
  error "eco: clock of $flop not traced"
}

proc qn {flop} {
  return [eco_net_of [eco_find $flop] QN]
}
proc out {cell} {
  return [eco_net_of [eco_find $cell] Y]
}

# A gate from the island nearest to a cell, with its inputs in pin order
proc gate {master near pins inputs output} {
  set name [eco_spare $master {*}[eco_where [eco_find $near]]]
  foreach pin $pins net $inputs {
    eco_connect $name $pin $net
  }
  eco_connect $name Y [eco_new_net $output]
  return $output
}

# NETS OF THE BASE
# Core
set core_anchor u_control.u_core_regs.cmd_clear
set summary_enable [eco_net_of [eco_find u_coder.u_summary_gate.u_icg] ENA]   ;# summary taken by the coder
set input_raw_n    [qn u_evaluator.entry_special\[6\]]                           ;# summary_input_raw, low
set cmd_done       [out u_control.u_core_regs._0925_]                           ;# metadata DONE and no freeze
set cmd_clear_n    [qn u_control.u_core_regs.cmd_clear]
set core_rst_n     [eco_net_of [eco_find rebuffer5851] Y]                       ;# a leaf of the core reset's buffers
set ack_or_push    [out u_control._531_]                                        ;# an acknowledge or a copy waits
set snapshot_not0  [out u_control.u_to_ring._172_]                              ;# snapshot pointer not at STATUS
set fetch_n        [qn u_control.u_core_regs.fetch]
set tx5_n          [out u_control.u_to_ring._221_]                              ;# bit 5 of the word to send, low
set held5_mux      [eco_find u_control.u_to_ring._222_]                         ;# held word bit 5: load ? tx : held
# Ring
set ring_anchor    u_control.u_ring_node.u_regs.framing
set rx_command_n   [out u_control.u_ring_node._0579_]                           ;# channel word is an acknowledge
set pending_clear  [out u_control.u_ring_node._0580_]                           ;# COMMAND pending bit 1
set not_refused    [qn u_control.u_to_ring.held_data\[2\]]                       ;# acknowledge bit 2 low
set rx_status      [out u_control.u_ring_node._0515_]                           ;# channel word is a STATUS snapshot
set rx_status_n    [out u_control.u_ring_node._0516_]
set rx_bit5_n      [qn u_control.u_to_ring.held_data\[5\]]
set ring_rst_n     [eco_net_of [eco_find rebuffer2621] Y]
set not_status     [out u_control.u_ring_node._0617_]                           ;# ring access index is not STATUS
set not_this_node  [out u_control.u_ring_node._0608_]                           ;# no access for this node
set out5           [eco_find u_control.u_ring_node.ring_out_data\[5\]]

# CORE: SPECIAL <= rst_n & !(cmd_done & cmd_clear) & (special | taken & input_raw)
# The sticky bit's set term comes from the coder and its clear, reset and
# snapshot terms from the core register file, about 60 um apart, so it takes
# the island nearest the midpoint. Beside the register file, the summary
# enable's wire to it was 66 um and its slew at the clock gate's enable broke
# the 320 ps limit at SS.
lassign [eco_where [eco_find u_coder.u_summary_gate.u_icg]] set_x set_y
lassign [eco_where [eco_find $core_anchor]] clear_x clear_y
set sticky_anchor [eco_spare SDFHx1_ASAP7_75t_L [expr {($set_x + $clear_x) / 2}] [expr {($set_y + $clear_y) / 2}] core_clk]
set special [ungated $sticky_anchor]
set special_n [eco_new_net eco_special_n]
eco_connect $special QN $special_n
gate INVx1_ASAP7_75t_L   $sticky_anchor {A}          [list $summary_enable] eco_taken_n
gate OAI21xp5_ASAP7_75t_L $sticky_anchor {A1 A2 B}   [list eco_taken_n $input_raw_n $special_n] eco_special_keep
gate NAND2xp5_ASAP7_75t_L $sticky_anchor {A B}       [list $core_rst_n eco_special_keep] eco_special_drop
gate INVx1_ASAP7_75t_L   $sticky_anchor {A}          [list $cmd_clear_n] eco_cmd_clear
gate AOI21xp5_ASAP7_75t_L $sticky_anchor {A1 A2 B}   [list $cmd_done eco_cmd_clear eco_special_drop] eco_special_d
eco_connect $special D eco_special_d

# CORE: STATUS snapshot bit 5 = SPECIAL, through the held word's load mux
gate NOR2xp33_ASAP7_75t_L $core_anchor {A B}       [list $ack_or_push $snapshot_not0] eco_snapshot_free
gate NAND2xp5_ASAP7_75t_L $core_anchor {A B}       [list eco_snapshot_free $fetch_n] eco_status_sel_n
gate OR2x2_ASAP7_75t_L   $core_anchor {A B}        [list eco_status_sel_n $special_n] eco_status5_n
gate AND2x2_ASAP7_75t_L  $core_anchor {A B}        [list $tx5_n eco_status5_n] eco_tx5_n
eco_connect $held5_mux A1 eco_tx5_n

# RING: copy <= rst_n & (snapshot ? bit 5 : copy & !(acknowledge & pending clear & not refused))
set copy [ungated [eco_spare SDFHx1_ASAP7_75t_L {*}[eco_where [eco_find $ring_anchor]] ring_clk]]
set copy_n [eco_new_net eco_ring_special_n]
eco_connect $copy QN $copy_n
gate NAND2xp5_ASAP7_75t_L $ring_anchor {A B}       [list $pending_clear $not_refused] eco_ack_keeps
gate NOR2xp33_ASAP7_75t_L $ring_anchor {A B}       [list $rx_command_n eco_ack_keeps] eco_ack_clears
gate OR2x2_ASAP7_75t_L   $ring_anchor {A B}        [list $copy_n eco_ack_clears] eco_copy_drop
gate OAI22xp5_ASAP7_75t_L $ring_anchor {A1 A2 B1 B2} [list $rx_status eco_copy_drop $rx_status_n $rx_bit5_n] eco_copy_next
gate AND2x2_ASAP7_75t_L  $ring_anchor {A B}        [list eco_copy_next $ring_rst_n] eco_copy_d
eco_connect $copy D eco_copy_d

# RING: read data bit 5 = STATUS access ? next copy : as before
gate NOR2xp33_ASAP7_75t_L $ring_anchor {A B}       [list $not_status $not_this_node] eco_read_status
gate AOI21xp5_ASAP7_75t_L $ring_anchor {A1 A2 B}   [list eco_read_status eco_copy_next [eco_net_of $out5 D]] eco_out5_d_n
gate INVx1_ASAP7_75t_L   $ring_anchor {A}          [list eco_out5_d_n] eco_out5_d
eco_connect $out5 D eco_out5_d

# REGISTER NAMES
# The spare flops keep their names in the layout. Equivalence pairs them with
# the patched RTL's registers by this list.
file mkdir $::env(ECO_REPORTS_DIR)
set file [open $::env(ECO_REPORTS_DIR)/eco_registers.txt w]
puts $file "$special u_control.u_core_regs.special"
puts $file "$copy u_control.u_ring_node.u_regs.special"
close $file

# METAL REVISION 0x01
eco_revision 0 1
