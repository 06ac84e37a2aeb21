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

# Worst setup and hold slack of each corner in the current mode, recovery
# and removal included, or none where nothing is timed
proc corner_slacks {mode} {
  set figures {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable ends {report_checks -path_delay $delay -corner $corner -group_path_count 1 \
        -format end -digits 3}
      set worst none
      foreach line [split $ends \n] {
        regsub {\s*\((VIOLATED|MET)\)\s*$} $line {} line
        if {[llength $line] >= 4 && [string is double -strict [lindex $line end]]} {
          set slack [lindex $line end]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend figures slack_${mode}_${corner}_${check}_ns $worst
    }
  }
  return $figures
}

set figures [concat [timing_figures] [cell_figures] [corner_slacks func]]

# Test modes, timed last because each mode's constraints replace the
# functional ones. The parasitics stay annotated across the change of mode.
if {[info exists ::env(FLOW_MODE_SDCS)]} {
  foreach sdc $::env(FLOW_MODE_SDCS) {
    set mode [lindex [split [file tail $sdc] .] end-1]
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay min_max -group_path_count 5 -digits 3 > $build_dir/6_final_timing_$mode.rpt
    set figures [concat $figures [corner_slacks $mode]]
  }
}

write_figures $build_dir/6_final.figures $figures
