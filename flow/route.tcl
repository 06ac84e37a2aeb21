# ============================================================================
# route.tcl : detailed route and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_design 5_1_grt
read_constraints_after_tree

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

detailed_route_with_antennas $build_dir/5_2_route_drc.rpt
check_antennas -report_file $build_dir/5_2_route_antenna.rpt

write_db $build_dir/5_2_route.odb
