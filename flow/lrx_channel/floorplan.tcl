# ============================================================================
# floorplan.tcl : partition outline, buffers, calibration table and pins
# ============================================================================

# Outline
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site CoreSite
source $flow_dir/tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# Ping-pong buffers against the west edge. Buffer 0 sits at the north edge
# with its pins down, buffer 1 is mirrored so that its pins face up, and the
# search lanes fill the gap between the two pin rows.
set buffer0 [lindex [find_instances RM_IHPSG13_1P_256x64* *u_buffer0*] 0]
set buffer1 [lindex [find_instances RM_IHPSG13_1P_256x64* *u_buffer1*] 0]
set buffer_height [um [[$buffer0 getMaster] getHeight]]
set buffer_width  [um [[$buffer0 getMaster] getWidth]]

set buffer0_y [expr {$core_top - $buffer_height}]
set buffer1_y [expr {$buffer0_y - $search_gap - $buffer_height}]
place_macro -macro_name [$buffer0 getName] -location [list $core_left $buffer0_y] -orientation R0
place_macro -macro_name [$buffer1 getName] -location [list $core_left $buffer1_y] -orientation MX

# Calibration table below buffer 1, back to back with it, pins down towards
# the record writer and the FIFO in the south band
set calibration [lindex [find_instances RM_IHPSG13_1P_256x32* *u_calibration*] 0]
set calibration_height [um [[$calibration getMaster] getHeight]]
set calibration_y [expr {$buffer1_y - 2 * $macro_halo - $calibration_height}]
place_macro -macro_name [$calibration getName] -location [list $core_left $calibration_y] -orientation R0

foreach inst [find_instances RM_IHPSG13_*] {
  $inst setPlacementStatus FIRM
}

# Rows stop short of the macros; the pin rows keep a narrower halo so that
# the capture flops sit close to them
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_side_halo

# Wires between the south band and the search lanes pass east of buffer 1
# and crowd its north-east corner, so the cells beside it are thinned out
set buffer_right [expr {$core_left + $buffer_width}]
set thinned [odb::dbBlockage_create [ord::get_db_block] [dbu $buffer_right] [dbu [expr {$buffer1_y - $macro_halo}]] \
  [dbu [expr {$buffer_right + $corner_band}]] [dbu [expr {$buffer1_y + $buffer_height + $macro_halo}]]]
$thinned setMaxDensity $corner_density

# Pins: the ADC and its clock enter at the south edge beside the front end,
# all else at the north edge over the east column, clear of buffer 0
set south_ports {}
set north_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk_rx|adc_data|adc_marker)} $name]} {
    lappend south_ports $name
  } else {
    lappend north_ports $name
  }
}
set column_left [expr {$core_left + $buffer_width + 2 * $macro_halo}]
set south_centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $north_ports \
  -region top:[format %.2f $column_left]-[format %.2f [expr {$die_width - 10.0}]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[format %.2f [expr {$south_centre - 150.0}]]-[format %.2f [expr {$south_centre + 150.0}]]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks
