# ============================================================================
# final.tcl : routed database, netlist, parasitics and final timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_design 5_3_eco
read_constraints_after_tree

# Written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

extract_for_timing $build_dir/final.spef

set report $build_dir/6_final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_checks -path_group asynchronous -path_delay min_max -group_path_count 5 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_clock_skew -corner $corner -include_internal_latency -digits 3 >> $report
  report_clock_latency -corner $corner -include_internal_latency -digits 3 >> $report
}

check_antennas -report_file $build_dir/6_final_antenna.rpt
write_figures $build_dir/6_final.figures [concat [timing_figures] [cell_figures]]
