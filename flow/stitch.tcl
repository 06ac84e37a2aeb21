# ============================================================================
# stitch.tcl : scan chains stitched on the placed design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_design 3_place

set_dont_use $dont_use_cells

# The chains follow the placement, so they are stitched once the flops have
# their places. Without the stitching script the placed design goes on as it is.
set stitch_script $flow_dir/scan_stitch.tcl
if {[file exists $stitch_script]} {
  source $stitch_script
  detailed_placement
  check_placement -verbose
} else {
  puts "stitch: $stitch_script not found, chains left open"
}

write_db $build_dir/3_stitch.odb
