# ============================================================================
# views.tcl : abstract and timing view of the placed partition
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The top drives the partition's inputs from its own cells, so the model is
# written from the constraints without their driving cells, which name the
# slow library and would be wrong at the other corners
set sdc_in [open $::env(FLOW_SDC)]
set sdc_out [open $view_dir/$level.views.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

read_db $build_dir/3_place.odb
read_sdc $view_dir/$level.views.sdc
source $::env(FLOW_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$level.lef
}
