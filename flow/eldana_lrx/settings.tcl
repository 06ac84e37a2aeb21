# ============================================================================
# settings.tcl : layout settings of the top eldana_lrx
# ============================================================================

# Outline: partitions in a row on the south edge, the top's strip above
set partition_channel 20.0
set partition_gap     10.0
set edge_margin       10.0
set die_aspect        3.0
set core_margin       3.78

# SRAMs against the north edge, the north pins between the point buffers
set pin_window        300.0
set macro_halo        20.0
set pin_side_halo     6.0

# Routing
set signal_layers     Metal2-TopMetal1
set pin_layer_h       Metal3
set pin_layer_v       Metal4

# Placement
set place_density     0.60
set routability       1

# Cells that repair may not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*
                    sg13g2_ebufn_* sg13g2_einvn_*}

# Global route capacity. The strip's wires run east to west on Metal3 and
# Metal5 alone, so those keep most of their tracks.
set layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0.1}

# Hardened blocks, left out of the top's own utilization
set partition_masters {lrx_channel}
