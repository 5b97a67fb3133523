# Release 1.1 on the spare cells of release 1.0

# Every register of the layout drives its complement (QN), so the nets of a register below hold the
# inverted value unless their comment says otherwise. A spare flop takes the next value on D and
# gives its complement on QN in the same way. The spare AO32 ties A1 to A3 high and B1 and B2 low,
# so an AND of three, or an OR with one input high, needs only the pins named.
set anchor_registers [list {u_registers.u_core.irq_status\[3\]$_DFF_P_} {u_registers.u_core.irq_enable\[0\]$_DFF_P_}]
set anchor_level [list {u_copy.u_control.dest_level\[0\]$_DFF_P_} {u_copy.u_control.dest_level\[4\]$_DFF_P_}]

# existing signals of the core registers
set not_reset [eco_net net4711 rebuffer4727 INVx5_ASAP7_75t_L]
set reset [eco_net _014511_ {u_core_reset_sync.stage2$_DFF_P_} SDFHx4_ASAP7_75t_L]
set write_byte0 [eco_net _042977_ _106126_ AND2x2_ASAP7_75t_L]
set status_write [eco_net _043405_ _106554_ AND2x2_ASAP7_75t_L]
set enable_write [eco_net _043415_ _106564_ INVx1_ASAP7_75t_L]
set enable_hold [eco_net _043414_ _106563_ OR2x2_ASAP7_75t_L]
set address9 [eco_net _043262_ _106411_ AND4x1_ASAP7_75t_L]
set not_address10 [eco_net _043264_ _106413_ OR3x1_ASAP7_75t_L]
set old_irq_level [eco_net _043603_ _106752_ AO222x2_ASAP7_75t_L]
set address {}
foreach bit {0 1 2 3 4 5} {
  lappend address [[[eco_inst "u_registers.u_apb.held_address\\\[$bit\\\]\$_DFFE_PP_"] findITerm QN] getNet]
}
set write_data {}
foreach bit {0 1 2 3 4} {
  lappend write_data [[[eco_inst "u_registers.u_apb.held_write_data\\\[$bit\\\]\$_DFFE_PP_"] findITerm QN] getNet]
}

# existing signals of the destination FIFO: level, pop (true) and no write (true)
set level {}
foreach bit {0 1 2 3 4} {
  lappend level [[[eco_inst "u_copy.u_control.dest_level\\\[$bit\\\]\$_DFF_P_"] findITerm QN] getNet]
}
set pop [eco_net net3799 rebuffer3815 INVx2_ASAP7_75t_L]
set no_write [eco_net _043298_ _106447_ OR2x2_ASAP7_75t_L]

# decode word 24 (DEST_LOW) of the held address, and its write with byte 0
set gate [eco_spare NOR2x1 $anchor_registers]
set address_43 [eco_gate $gate [list A [lindex $address 4] B [lindex $address 3]] [eco_new_net eco_address_43]]
set gate [eco_spare NAND2x1 $anchor_registers]
set address_21 [eco_gate $gate [list A [lindex $address 2] B [lindex $address 1]] [eco_new_net eco_address_21_set]]
set gate [eco_spare NAND2x1 $anchor_registers]
set address_50 [eco_gate $gate [list A [lindex $address 0] B [lindex $address 5]] [eco_new_net eco_address_50_set]]
set gate [eco_spare NOR2x1 $anchor_registers]
set address_low [eco_gate $gate [list A $address_21 B $address_50] [eco_new_net eco_address_5210_clear]]
set gate [eco_spare NAND2x1 $anchor_registers]
set not_dest_low_word [eco_gate $gate [list A $address_43 B $address_low] [eco_new_net eco_not_dest_low_word]]
set gate [eco_spare AO32x1 $anchor_registers]
set low_write [eco_gate $gate [list A1 $address_43 A2 $address_low A3 $write_byte0] [eco_new_net eco_dest_low_write]]
set gate [eco_spare INVx1 $anchor_registers]
set low_hold [eco_gate $gate [list A $low_write] [eco_new_net eco_dest_low_hold]]

# DEST_LOW, reset to 4: hold or load, inverted, then cleared or set by the reset
set mark {}
set mark_next {}
foreach bit {0 1 2 3} {
  set flop [eco_spare SDFHx1 $anchor_registers clk]
  eco_register $flop "u_registers.u_core.dest_low\\\[$bit\\\]"
  set mark_net [[$flop findITerm QN] getNet]
  lappend mark $mark_net
  set gate [eco_spare AO32x1 $anchor_registers]
  set load_inverted [eco_gate $gate [list A1 $low_write A2 [lindex $write_data $bit] B1 $low_hold B2 $mark_net] \
    [eco_new_net eco_dest_low_${bit}_inverted]]
  if {$bit == 2} {
    set gate [eco_spare NAND2x1 $anchor_registers]
    set next [eco_gate $gate [list A $not_reset B $load_inverted] [eco_new_net eco_dest_low_${bit}_next]]
  } else {
    set gate [eco_spare NOR2x1 $anchor_registers]
    set next [eco_gate $gate [list A $reset B $load_inverted] [eco_new_net eco_dest_low_${bit}_next]]
  }
  eco_connect $flop D $next
  lappend mark_next $next
}

# IRQ_ENABLE bit 4
set enable_flop [eco_spare SDFHx1 $anchor_registers clk]
eco_register $enable_flop {u_registers.u_core.irq_enable\[4\]}
set enable4 [[$enable_flop findITerm QN] getNet]
set gate [eco_spare AO32x1 $anchor_registers]
set load_inverted [eco_gate $gate [list A1 $enable_write A2 [lindex $write_data 4] B1 $enable_hold B2 $enable4] \
  [eco_new_net eco_irq_enable_4_inverted]]
set gate [eco_spare NOR2x1 $anchor_registers]
set enable4_next [eco_gate $gate [list A $reset B $load_inverted] [eco_new_net eco_irq_enable_4_next]]
eco_connect $enable_flop D $enable4_next

# a pop without a push, seen a cycle later beside the new level
set fell_flop [eco_spare SDFHx1 $anchor_level clk]
eco_register $fell_flop u_registers.u_core.dest_fell
set fell [[$fell_flop findITerm QN] getNet]
set gate [eco_spare AO32x1 $anchor_level]
set fell_next [eco_gate $gate [list A1 $not_reset A2 $pop A3 $no_write] [eco_new_net eco_dest_fell_next]]
eco_connect $fell_flop D $fell_next

# level equal to the mark: bits 3:0 match and bit 4 is 0 (true)
set differ {}
foreach bit {0 1 2 3} {
  set gate [eco_spare XOR2x2 $anchor_level]
  lappend differ [eco_gate $gate [list A [lindex $level $bit] B [lindex $mark $bit]] [eco_new_net eco_level_differs_$bit]]
}
set gate [eco_spare NOR2x1 $anchor_level]
set equal_10 [eco_gate $gate [list A [lindex $differ 0] B [lindex $differ 1]] [eco_new_net eco_level_equal_10]]
set gate [eco_spare NOR2x1 $anchor_level]
set equal_32 [eco_gate $gate [list A [lindex $differ 2] B [lindex $differ 3]] [eco_new_net eco_level_equal_32]]
set gate [eco_spare AO32x1 $anchor_level]
set at_mark [eco_gate $gate [list A1 $equal_10 A2 $equal_32 A3 [lindex $level 4]] [eco_new_net eco_level_at_mark]]

# IRQ_STATUS bit 4: kept unless cleared by a write of 1, set at the mark after a pop
set status_flop [eco_spare SDFHx1 $anchor_registers clk]
eco_register $status_flop {u_registers.u_core.irq_status\[4\]}
set status4 [[$status_flop findITerm QN] getNet]
set gate [eco_spare INVx1 $anchor_registers]
set write_data4 [eco_gate $gate [list A [lindex $write_data 4]] [eco_new_net eco_write_data_4]]
set gate [eco_spare AOI21x1 $anchor_registers]
set status4_kept [eco_gate $gate [list A1 $status_write A2 $write_data4 B $status4] [eco_new_net eco_irq_status_4_kept]]
set gate [eco_spare INVx1 $anchor_level]
set fell_true [eco_gate $gate [list A $fell] [eco_new_net eco_dest_fell]]
set gate [eco_spare AO32x1 $anchor_registers]
set status4_next [eco_gate $gate [list A1 $not_reset A2 $fell_true A3 $at_mark B1 $not_reset B2 $status4_kept] \
  [eco_new_net eco_irq_status_4_next]]
eco_connect $status_flop D $status4_next

# interrupt level with bit 4
set irq_flop [eco_inst {u_registers.u_core.irq_level$_DFF_P_}]
set gate [eco_spare AOI21x1 [list {u_registers.u_core.irq_level$_DFF_P_}]]
set irq_inverted [eco_gate $gate [list A1 $status4_next A2 $enable4_next B $old_irq_level] [eco_new_net eco_irq_level_inverted]]
set gate [eco_spare INVx1 [list {u_registers.u_core.irq_level$_DFF_P_}]]
set irq_next [eco_gate $gate [list A $irq_inverted] [eco_new_net eco_irq_level_next]]
eco_connect $irq_flop D $irq_next

# read data bits 3:0 with DEST_LOW: the snapshot mux takes the new read data on A1
set read_mux {_139953_ _136491_ _138679_ _138660_}
set read_inverted {_076044_ _073340_ _075616_ _075597_}
set read_inverted_driver {_139105_ _136404_ _138677_ _138658_}
set read_inverted_master {AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_L AND4x1_ASAP7_75t_L}
foreach bit {0 1 2 3} {
  set mux [eco_inst [lindex $read_mux $bit]]
  set gate [eco_spare OAI21x1 [list [lindex $read_mux $bit]]]
  set old [eco_net [lindex $read_inverted $bit] [lindex $read_inverted_driver $bit] [lindex $read_inverted_master $bit]]
  set read_data [eco_gate $gate [list A1 $not_dest_low_word A2 [lindex $mark $bit] B $old] [eco_new_net eco_read_data_$bit]]
  eco_connect $mux A1 $read_data
}

# read data bit 4 with IRQ_STATUS and IRQ_ENABLE bit 4
set mux [eco_inst _136403_]
set old [eco_net _073263_ _136327_ AND5x1_ASAP7_75t_L]
set gate [eco_spare OAI21x1 [list _136403_]]
set with_enable [eco_gate $gate [list A1 $not_address10 A2 $enable4 B $old] [eco_new_net eco_read_data_4_enable]]
set gate [eco_spare INVx1 [list _136403_]]
set with_enable_inverted [eco_gate $gate [list A $with_enable] [eco_new_net eco_read_data_4_enable_inverted]]
set gate [eco_spare INVx1 [list _136403_]]
set not_address9 [eco_gate $gate [list A $address9] [eco_new_net eco_not_address_9]]
set gate [eco_spare OAI21x1 [list _136403_]]
set read_data [eco_gate $gate [list A1 $not_address9 A2 $status4 B $with_enable_inverted] [eco_new_net eco_read_data_4]]
eco_connect $mux A1 $read_data

# register domain: word 24 joins the core range (paddr[5] and paddr[6] set need paddr[4:2] clear)
set range_gate [eco_inst _106075_]
set paddr2_inverted [eco_net _026809_ _089513_ INVx1_ASAP7_75t_L]
set gate [eco_spare NOR2x1 [list _106075_]]
set paddr43_clear [eco_gate $gate [list A [eco_port_net apb_paddr\[4\]] B [eco_port_net apb_paddr\[3\]]] [eco_new_net eco_paddr_43_clear]]
set gate [eco_spare NAND2x1 [list _106075_]]
set paddr432_set [eco_gate $gate [list A $paddr43_clear B $paddr2_inverted] [eco_new_net eco_paddr_432_set]]
set gate [eco_spare AO32x1 [list _106075_]]
set above_core [eco_gate $gate [list A1 [eco_port_net apb_paddr\[5\]] A2 $paddr432_set] [eco_new_net eco_paddr_5_beyond_24]]
eco_connect $range_gate A1 $above_core

# ID bit 4, the first metal stepping: the identifier term of the other set bits joins bit 4
set local_mux [eco_inst _106090_]
set identifier [eco_net _026834_ _089538_ AND3x1_ASAP7_75t_L]
set old [eco_net _026827_ _089531_ AO32x1_ASAP7_75t_SL]
set gate [eco_spare AO32x1 [list _106090_]]
eco_connect $gate B2 [eco_high $gate]
set read_data [eco_gate $gate [list A1 $identifier B1 $old] [eco_new_net eco_local_read_data_4]]
eco_connect $local_mux A1 $read_data
