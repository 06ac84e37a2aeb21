# ============================================================================
# floorplan.tcl : top outline, partitions, SRAMs and pins
# ============================================================================

# Outline from the partition's abstract: four partitions with their
# channels set the width, and the 3:1 aspect sets the height
set partitions [find_instances lrx_channel]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set partition_count  [llength $partitions]

set row_height 3.78
set site_width 0.48
set die_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_channel \
                     + 2 * $edge_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set rows [expr {int(round(($die_width / $die_aspect - 2 * $core_margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
puts [format "floorplan: partitions %.2f x %.2f um, die %.2f x %.2f um, aspect %.4f, strip %.2f um" \
  $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$die_height - $partition_gap - $partition_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site CoreSite
source $flow_dir/tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_top [um [$core yMax]]

# Partitions in a row on the south edge, u_channel0 in the west, each above
# its own ADC pins. A partition's north pins lie over its east side, so the
# eastern half of the row is mirrored, which brings every partition's pins
# towards the top's logic at the centre of the strip.
set index 0
foreach partition $partitions {
  set x [expr {$edge_margin + $index * ($partition_width + $partition_channel)}]
  set orientation [expr {$index < $partition_count / 2 ? "R0" : "MY"}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_gap] -orientation $orientation -exact
  $partition setPlacementStatus FIRM
  incr index
}
set strip_bottom [expr {$partition_gap + $partition_height}]

# Point buffers at the centre of the north edge, pins down towards the
# logic, with the north pins and clk_core between them
set centre [expr {$die_width / 2.0}]
set point_buffers [find_instances RM_IHPSG13_1P_512x64*]
set buffer_width  [um [[[lindex $point_buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $point_buffers 0] getMaster] getHeight]]
set buffer_y [expr {$core_top - $buffer_height}]
place_macro -macro_name [[lindex $point_buffers 0] getName] \
  -location [list [expr {$centre - $pin_window / 2.0 - $buffer_width}] $buffer_y] -orientation R0
place_macro -macro_name [[lindex $point_buffers 1] getName] \
  -location [list [expr {$centre + $pin_window / 2.0}] $buffer_y] -orientation R0

# Flag table west of the point buffers, beside the hop sequencer's logic
set flag_table [lindex [find_instances RM_IHPSG13_1P_256x32* *u_flag_table*] 0]
set flag_width  [um [[$flag_table getMaster] getWidth]]
set flag_height [um [[$flag_table getMaster] getHeight]]
place_macro -macro_name [$flag_table getName] \
  -location [list [expr {$centre - $pin_window / 2.0 - $buffer_width - 2 * $macro_halo - $flag_width}] \
                  [expr {$core_top - $flag_height}]] -orientation R0

foreach inst [find_instances RM_IHPSG13_*] {
  $inst setPlacementStatus FIRM
}

# Rows stop short of the SRAMs, and no cell sits in the partitions' row:
# the channels are left to the wires. The rows of the gap below hold the
# buffers of the ports under the partitions.
set block [ord::get_db_block]
set gap_top [dbu [expr {$partition_gap - $pin_side_halo}]]
set gap_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $gap_top} {
    lappend gap_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_side_halo

# The row cutter also drops the rows of the gap, which no macro covers, so
# they are made again
set row_names {}
foreach row [$block getRows] {
  lappend row_names [$row getName]
}
foreach row $gap_rows {
  lassign $row name site x y orient direction count spacing
  if {[lsearch -exact $row_names $name] < 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
  }
}
odb::dbBlockage_create $block 0 [dbu [expr {$partition_gap - $pin_side_halo}]] \
  [dbu $die_width] [dbu [expr {$strip_bottom + $pin_side_halo}]]

# Pins: the frame bus across the strip from west to east, each ADC under its
# partition, and all other ports at the centre of the north edge, every bus
# in bit order. The pin table records them, and every pin must stand where
# it says.
source $flow_dir/$level/pins.tcl
