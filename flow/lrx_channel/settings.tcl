# ============================================================================
# settings.tcl : layout settings of the partition lrx_channel
# ============================================================================

# Outline: the largest that the top's 7 mm2 cap at 3:1 allows. Four
# partitions with their channels give a die 4,582.56 um wide and 1,527.12 um
# high. The partition takes 1,171.80 um of that height for 62% utilization,
# which leaves the top's strip 336 um, of which the point buffers take 191.
set die_width      1125.60
set die_height     1171.80
set core_margin_x  4.80
set core_margin_y  3.78

# Ping-pong buffers with the search lanes between their pin rows
set search_gap     400.0
set macro_halo     10.0
set pin_side_halo  6.0
set corner_band    100.0
set corner_density 40.0

# Routing
set signal_layers  Metal2-Metal5
set pin_layer_h    Metal3
set pin_layer_v    Metal4

# Placement
set place_density  0.70
set routability    1

# Spare clusters after global placement (runs r35 and r46): unit, clusters,
# registers, registers left out. Data arrays are left out so that the
# clusters follow the control registers.
set spare_units {
  {channel_control   5 {u_control.*} {}}
  {record_writer     6 {u_writer.*} {u_writer.product_* u_writer.placeholder_tag* u_writer.write_data* u_writer.sum_*
                                     u_writer.*_phase* u_writer.*_amp*}}
  {search_control    10 {u_search.*} {u_search.g_lane* u_search.u_reduce.* u_search.ring_* u_search.entry_*
                                     u_search.u_loader.phase* u_search.u_loader.k* u_search.u_loader.freq*
                                     u_search.u_loader.a8* u_search.u_flag_queue.storage*}}
  {front_end_control 3 {u_front_end.*} {u_front_end.u_nco.* u_front_end.u_correlator.* u_front_end.u_cordic.*
                                        u_front_end.u_capture.*}}
}

# Cells of one cluster
set spare_cluster {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    1
  sg13g2_a21oi_1   2
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_inv_1     1
  sg13g2_buf_2     1
}

# Spares that a metal-only change has taken into use
set spare_used {}

# Cells that repair may not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
                    sg13g2_ebufn_* sg13g2_einvn_*}

# Global route capacity, reduced on the crowded lower layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock trees, from every clock source
set cts_skip_clocks      {}
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60.0
set cts_max_skew         0.15
set reset_wire_length    400.0

# Repair. Hold into the SRAMs needs 0.1 ns beyond the library's figure.
set setup_margin         0.0
set hold_margin          0.1
set port_hold_extra      0.0

# Area recovery. The partition meets setup by over 1 ns, so cells are
# sized down after the tree wherever 0.5 ns of slack stays. Slew and load
# are repaired at their limits, since the ECO rounds mend any that the
# routed wires break.
set area_recovery        100
set recovery_margin      0.5
set design_margin        0

# Routing: Metal1 to Metal5, capacity as the kit's tracks allow
set route_top_layer      Metal5
set route_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Detailed routing starts while setup at global route misses by under
# 0.3 ns, which the repair rounds after routing can mend
set grt_wns_limit        -0.3

# Edge band closed to the partition's own wires but around its pins. An
# ADC input entered its pin along the edge, and the top's wire to that pin
# then broke spacing to it.
set edge_keepout         1.0
set edge_pin_gap         0.6
set edge_keepout_layers  {Metal2 Metal3 Metal4 Metal5}

# The strip between the west edge and the SRAMs holds ten vertical tracks a
# layer. Wires between the south band and the search lanes took it as the
# shortest way and overflowed it, so it is closed to signal wires.
set route_closed_regions {{0.0 0.0 4.8 1118.88 {Metal2 Metal3 Metal4}}}
set diode_cell           sg13g2_antennanp
set antenna_rounds       3
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hardened blocks, left out of the utilization
set partition_masters {}
