# ============================================================================
# floorplan.tcl : outline, macros, pins and keep-outs of one level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_design netlist

source $flow_dir/$level/floorplan.tcl

# Area at synthesis, before scan, tree and repair
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [level_utilization]
set die [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, %d cells of %.0f um2, blocks %.0f um2, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] $cell_count $cell_area $macro_area $utilization]
write_figures $build_dir/2_floorplan.figures [list \
  die_width_um [format %.2f [um [$die dx]]] die_height_um [format %.2f [um [$die dy]]] \
  cells $cell_count cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
  utilization_pct [format %.1f $utilization]]

write_db $build_dir/2_floorplan.odb
