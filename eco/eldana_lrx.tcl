# ============================================================================
# eldana_lrx.tcl : layout revision 0x02 in ID, wired from spares
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(CHANGE_DIR)/change.tcl
read_db $::env(CHANGE_BASE)
read_sdc $::env(FLOW_SDC)
source $::env(CHANGE_NETS)

set id_read_n [change_net $change_nets(id_read_n)]

proc read_register {bit} {
  return [register_named "u_register_file.resp_rdata\[$bit\]"]
}

# Bit 0 of ID reads 0: the mux keeps its tied input for an ID read
set flop [read_register 0]
set bit0 [spare_gate sg13g2_mux2_1 [inst_center $flop] change_id_bit0 \
  [list A1 [[$flop findITerm D] getNet] S $id_read_n]]
rewire $flop D $bit0

# Bit 1 of ID reads 1
set flop [read_register 1]
set old_n [spare_gate sg13g2_inv_1 [inst_center $flop] change_id_bit1_n \
  [list A [[$flop findITerm D] getNet]]]
set bit1 [spare_gate sg13g2_nand2_1 [inst_center $flop] change_id_bit1 \
  [list A $old_n B $id_read_n]]
rewire $flop D $bit1

route_change
write_change_record $build_dir/8_change.txt
write_db $build_dir/8_change.odb
