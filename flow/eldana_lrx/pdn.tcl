# ============================================================================
# pdn.tcl : top grid up to TopMetal2, joined to the partitions
# ============================================================================

# Rails, TopMetal1 straps, and TopMetal2 straps that are the top's supply
# pins and carry the SoC's power
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins only, so that the
# rest of Metal5 over them is left to the frame bus and the channels' wires
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0 \
  -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 straps are joined from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells {lrx_channel} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
