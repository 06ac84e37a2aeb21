# ============================================================================
# settings.tcl : layout settings of the partition lrx_channel
# ============================================================================

# Outline: (26,824 cells x 20 um2 + 235,850 um2 of SRAMs) / 0.62 = 1.25 mm2.
# The partition is made a little wider than tall, so that the 3:1 outline
# leaves the top's strip about 380 um, of which the point buffers take 191.
set die_width      1116.00
set die_height     1118.88
set core_margin_x  4.80
set core_margin_y  3.78

# Ping-pong buffers with the search lanes between their pin rows
set search_gap     400.0
set macro_halo     10.0
set pin_side_halo  6.0

# Routing
set signal_layers  Metal2-Metal5
set pin_layer_h    Metal3
set pin_layer_v    Metal4

# Placement
set place_density  0.70
set routability    0

# Cells that repair may not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*
                    sg13g2_ebufn_* sg13g2_einvn_*}

# Global route capacity, reduced on the crowded lower layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Hardened blocks, left out of the utilization
set partition_masters {}
