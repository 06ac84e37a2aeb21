# ============================================================================
# lrx_channel.tcl : records-lost bit of STATUS, wired from spares
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(CHANGE_DIR)/change.tcl
read_db $::env(CHANGE_BASE)
read_sdc $::env(FLOW_SDC)
source $::env(CHANGE_NETS)

foreach {variable name} [array get change_nets] {
  set net($variable) [change_net $name]
}

# Read data register of STATUS bit 4
set read_flop [register_named {u_control.cfg_rdata[4]}]
set target [inst_center $read_flop]
set read_old [[$read_flop findITerm D] getNet]

# Records-lost register, clocked and reset as the read data register is
set flop [take_spare sg13g2_sdfrbpq_1 $target]
set lost [new_net u_control.records_lost]
rewire $flop Q $lost
rewire $flop CLK [leaf_with_room [[$read_flop findITerm CLK] getNet] CLK [inst_center $flop] 8]
rewire $flop RESET_B [leaf_with_room [[$read_flop findITerm RESET_B] getNet] RESET_B [inst_center $flop] 8]

# Read-out: a STATUS read answers with the register in bit 4. The valid
# and write-enable nets equal the held request's only at address 6, where
# the gates use them.
set read_request [spare_gate sg13g2_nor2_1 $target change_status_request \
  [list A $net(valid_n) B $net(held_write)]]
set read_ready [spare_gate sg13g2_nor2_1 $target change_status_ready \
  [list A $net(read_wait) B $net(status_address_n)]]
set status_read_n [spare_gate sg13g2_nand2_1 $target change_status_read_n \
  [list A $read_request B $read_ready]]
set read_new [spare_gate sg13g2_mux2_1 $target change_status_bit4 \
  [list A0 $lost A1 $read_old S $status_read_n]]
rewire $read_flop D $read_new

# Write one to clear, and a set in the same cycle wins
set clear_bit_n [spare_gate sg13g2_nand2_1 $target change_clear_bit_n \
  [list A $net(status_address) B $net(held_wdata_4)]]
set keep_n [spare_gate sg13g2_o21ai_1 $target change_keep_n \
  [list A1 $clear_bit_n A2 $net(write_enable_n) B1 $lost]]

# The events come from the record writer, so their gate stands near it,
# and the last gate is an AOI with its third input left on its tie
set writer [register_named u_writer.placeholder_written]
set event_n [spare_gate sg13g2_nor2_1 [inst_center $writer] change_event_n \
  [list A $net(placeholder_written) B $net(record_late)]]
set next [spare_gate sg13g2_a21oi_1 $target change_records_lost_next \
  [list A1 $event_n A2 $keep_n]]
rewire $flop D $next

route_change
write_change_record $build_dir/8_change.txt
write_db $build_dir/8_change.odb
