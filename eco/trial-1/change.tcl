# TRIAL ECO 1: STATUS bit 4 EVER_DROPPED
# A sticky copy of DROPPED that only a ring reset clears, read as STATUS bit 4,
# and the metal revision moved to 0x01. The ring node's response register
# takes bit 4 through an OR with the new bit whenever the message is a read or
# write for this node (kind bit 1 low, hop 0) to index 0x07. The flops give
# only QN, so the gates take the inverted bits.
set node u_control.u_ring_node
set ever [eco_spare SDFHx1_ASAP7_75t_L {*}[eco_where [eco_find "$node.u_regs.dropped"]] ring_clk]

proc qn {flop} {
  return [eco_net_of [eco_find $flop] QN]
}
proc gate {master inputs output} {

  set name [eco_spare $master {*}[eco_where [eco_find "$::node.ring_out_data\[4\]"]]]
  foreach pin {A B C} net $inputs {
    if {$net ne ""} {
      eco_connect $name $pin $net
    }
  }
  eco_connect $name Y [eco_new_net $output]
  return $output
}

set kind_n [qn "$node.in_data\[47\]"]
for {set k 0} {$k < 6} {incr k} {
  set hop_n($k) [qn "$node.in_data\[[expr {40 + $k}]\]"]
}
for {set k 0} {$k < 8} {incr k} {
  set index_n($k) [qn "$node.in_data\[[expr {32 + $k}]\]"]
}
set ever_n [eco_new_net eco1_ever_n]
eco_connect $ever QN $ever_n

# STICKY BIT: ever <= rst_n & (ever | dropped)
set reset [qn u_ring_reset_sync.released]
set dropped_n [qn "$node.u_regs.dropped"]
gate AND2x2_ASAP7_75t_L [list $ever_n $dropped_n] eco1_neither
gate NOR2xp33_ASAP7_75t_L [list $reset eco1_neither] eco1_ever_d
eco_connect $ever D eco1_ever_d

# SELECT: kind bit 1 low, hop 0, index 0x07
gate NAND3xp33_ASAP7_75t_L [list $kind_n $hop_n(0) $hop_n(1)] eco1_a1
gate NAND3xp33_ASAP7_75t_L [list $hop_n(2) $hop_n(3) $hop_n(4)] eco1_a2
gate NAND3xp33_ASAP7_75t_L [list $hop_n(5) $index_n(3) $index_n(4)] eco1_a3
gate NAND3xp33_ASAP7_75t_L [list $index_n(5) $index_n(6) $index_n(7)] eco1_a4
gate NOR2xp33_ASAP7_75t_L [list $index_n(0) $index_n(1)] eco1_low
gate NOR2xp33_ASAP7_75t_L [list eco1_a1 eco1_a2] eco1_n1
gate NOR2xp33_ASAP7_75t_L [list eco1_a3 eco1_a4] eco1_n2
gate NOR2xp33_ASAP7_75t_L [list $index_n(2) $ever_n] eco1_n3
gate NAND2xp5_ASAP7_75t_L [list eco1_n1 eco1_n2] eco1_m1
gate NAND2xp5_ASAP7_75t_L [list eco1_n3 eco1_low] eco1_m2
gate NOR2xp33_ASAP7_75t_L [list eco1_m1 eco1_m2] eco1_status4

# RESPONSE BIT 4
set out4 [eco_find "$node.ring_out_data\[4\]"]
set old [eco_net_of $out4 D]
gate OR2x2_ASAP7_75t_L [list $old eco1_status4] eco1_out4_d
eco_connect $out4 D eco1_out4_d

# METAL REVISION 0x01
eco_revision 0 1
