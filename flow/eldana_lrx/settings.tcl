# ============================================================================
# settings.tcl : layout settings of the top eldana_lrx
# ============================================================================

# Outline: partitions in a row on the south edge, the top's strip above.
# The gap under the partitions holds two rows for the buffers of the ADC
# ports, and two more rows' height, cut by the halo, for their wires up.
set partition_channel 20.0
set partition_gap     18.90
set edge_margin       10.0
set die_aspect        3.0
set core_margin       3.78

# SRAMs against the north edge, the north pins between the point buffers
set pin_window        300.0
set macro_halo        20.0
set pin_side_halo     6.0

# Pin table, the record of the pins that the pin plan (pins.tcl) places:
# the floorplan fails wherever a pin stands elsewhere
set pin_table         pins.txt

# Routing
set signal_layers     Metal2-TopMetal1
set pin_layer_h       Metal3
set pin_layer_v       Metal4

# Placement
set place_density     0.60
set routability       1

# The frame bus's two stages stand in columns, as the floorplan of the
# architecture plans them: the first about 1 mm from the west edge and left
# of the flag table's halo, the second 1 mm from the east edge. The ports'
# 4.4 ns budgets leave about 3.4 ns inside for each end's wire, and the
# middle one has the whole cycle, which splits the 4.58 mm into about
# 1 + 2.6 + 1 mm. Left to the placer, whose wire length is the same wherever
# a register stands on the line, the stages spread over 3 mm of the strip.
# The sequencer's port registers (hop_freq, which drives hop_code, and
# hop_valid) stand beside their pins at the north centre, since the outputs
# keep only 3.6 ns of the cycle. Left to the placer, they stood with the
# sequencer 1.6 mm west, and the wire to the pins took 1.9 ns (runs/r34).
set pinned_columns {
  {u_frame_pipe.west_stage* 846.0}
  {u_frame_pipe.east_stage* 3582.0}
  {u_sequencer.hop_[fv]*    2270.0}
}

# Repeaters planned on the frame bus's 2.7 mm middle line, from each first
# stage register to its second stage register: sg13g2_buf_4 every 500 um
# (the specification's budgets give the derivation)
set repeater_lines {
  {u_frame_pipe.west_stage* 500.0 sg13g2_buf_4}
}
# Repeaters stand fixed on the line during global placement where a row lies
# within this distance (um); over the SRAMs, where none does, the placer
# places them. Fixed in the rows under the SRAMs, they overflowed the
# channel there (runs/r23).
set repeater_site_reach 10.0

# Spare clusters after global placement (run r35): unit, clusters,
# registers, registers left out. Data arrays are left out so that the
# clusters follow the control registers.
set spare_units {
  {axi_slave         4 {u_axi_slave.*} {}}
  {bridge            7 {u_bridge.*} {}}
  {register_file     5 {u_register_file.*} {}}
  {sequencer         6 {u_sequencer.*} {u_sequencer.u_table_control.over_threshold*}}
  {assembler_control 3 {u_assembler.*} {u_assembler.present* u_assembler.capture* u_assembler.port_wdata*
                                        u_assembler.u_point_skid.*data*}}
  {clock_reset       3 {u_clock_reset.*} {}}
}

# Cells of one cluster. The top's units use AOI about five times as often
# as OAI, so a cluster has a third AOI.
set spare_cluster {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    1
  sg13g2_a21oi_1   3
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_inv_1     1
  sg13g2_buf_2     1
}

# Spares that a metal-only change has taken into use
set spare_used {}

# Cells that repair may not use. The strip's wires are long, and the
# repair's smallest buffers strung them in series: sg13g2_buf_1 drove 100 fF
# segments at 0.6 to 0.7 ns slew, 0.75 ns a stage (runs/r24, channel 3's
# read data to its stage), and with those barred, sg13g2_inv_1 drove 210 fF
# at 1.3 ns slew, 1.4 to 1.7 ns a stage (runs/r25, the hop broadcast to
# stage 3). The repair buffers with sg13g2_buf_4 and sg13g2_inv_4 and larger.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
                    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# Slew target of the repair, under the library's limits: a long wire's
# driver is sized or repeated until its slew is at most this (ns)
set repair_max_slew 0.5

# Global route capacity. The strip's wires run east to west on Metal3 and
# Metal5 alone, so those keep most of their tracks.
set layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0.1}

# Clock trees. The clk_core trunk runs from the north centre to the four
# partitions' clock pins, whose own trees the tree builder reads from their
# timing views. Each clk_rx port sits under its partition's clock pin and
# feeds nothing else, so its only tree is the partition's own.
set cts_skip_clocks      {clk_rx0 clk_rx1 clk_rx2 clk_rx3}
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size     8
set cts_cluster_diameter 60.0
set cts_max_skew         0.2
set reset_wire_length    400.0
# Reset nets of at least this many clears get a balanced tree, eight loads
# to a buffer, with these cells from the leaves up
set reset_tree_min_loads 200
set reset_tree_cells     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Repair. Hold into the SRAMs needs 0.1 ns beyond the library's figure.
# Setup needs no margin beyond the clock uncertainty: the flow extracts as
# sign-off does, and its own timer reads the same paths slower.
set setup_margin         0.0
set hold_margin          0.1
# Shift hold and removal from the ports count from the mean clock arrival of
# the top's own registers here, but from that of every register in flat
# timing, which the partitions' shorter trees bring up to 0.14 ns earlier.
# The shift repair gives the ports' clk_core edge 0.2 ns earlier still.
set port_hold_extra      0.2

# No area recovery in the strip, whose paths cross it
set area_recovery        0
set recovery_margin      0.0

# Slew and load are repaired 10% inside their limits, for the routed wires
set design_margin        10

# Edge band closed to the level's own wires but around its pins
set edge_keepout         0.0
set edge_pin_gap         0.6
set edge_keepout_layers  {Metal2 Metal3 Metal4 Metal5}

# Routing: up to TopMetal1, TopMetal2 being the SoC's supply
set route_top_layer      TopMetal1
# The global route takes every track of the strip. With the placement's
# derating it overflowed the 336 um strip by 7,681 tracks, while the real
# tracks leave one edge over, and the detailed route closes from either.
set route_adjustments    {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
# Detailed routing starts while setup at global route misses by under
# 0.3 ns, which the repair rounds after routing can mend. The frame bus's
# inputs to its first stage are the closest paths there, and the scan
# ports, with 1.0 ns outside, keep about 1 ns.
set grt_wns_limit        -0.3
set route_closed_regions {}
set diode_cell           sg13g2_antennanp
set antenna_rounds       3
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hardened blocks, left out of the top's own utilization
set partition_masters {lrx_channel}
