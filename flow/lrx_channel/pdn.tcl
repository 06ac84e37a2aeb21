# ============================================================================
# pdn.tcl : partition grid on Metal5 and TopMetal1
# ============================================================================

# Rails, and TopMetal1 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4 along the pin edge, so
# Metal5 straps cross them there and reach up to TopMetal1, and the rest of
# Metal5 over the SRAM is left to the wires
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0 \
  -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
