# ============================================================================
# place.tcl : start of the partition's global placement
# ============================================================================

# The search lanes' registers start between the buffers' pin rows and in
# the east column, and those of the front end, the FIFO, the writer and the
# channel control in the south band, as the floorplan plans them. From its
# own start the placer can put the writer and the control in the gap and
# the lanes in the south band, and the lanes' wires then crowd the column
# east of buffer 1 (run r46).
proc seed_registers {pattern left bottom right top} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" &&
        [regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  set count [llength $members]
  set columns [expr {int(ceil(sqrt($count * ($right - $left) / ($top - $bottom))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set index 0
  foreach inst $members {
    set x [expr {$left + ($index % $columns + 0.5) * ($right - $left) / $columns}]
    set y [expr {$bottom + ($index / $columns + 0.5) * ($top - $bottom) / $rows}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "place: %d registers of %s start in (%.1f %.1f) (%.1f %.1f)" $count $pattern $left $bottom $right $top]
}

set core_box   [[ord::get_db_block] getCoreArea]
set buffer0_box [[lindex [find_instances RM_IHPSG13_1P_256x64* *u_buffer0*] 0] getBBox]
set buffer1_box [[lindex [find_instances RM_IHPSG13_1P_256x64* *u_buffer1*] 0] getBBox]

seed_registers {^u_(front_end|record_fifo|hop_crossing|writer|control)\.} \
  [expr {[um [$core_box xMin]] + 10.0}] [expr {[um [$core_box yMin]] + 10.0}] \
  [expr {[um [$core_box xMax]] - 10.0}] [expr {[um [$buffer1_box yMin]] - 10.0}]
seed_registers {^u_search\.} \
  [expr {[um [$core_box xMin]] + 10.0}] [um [$buffer1_box yMin]] \
  [expr {[um [$core_box xMax]] - 10.0}] [expr {[um [$buffer0_box yMin]] - 10.0}]

# The placer starts from these places rather than from its own
set placement_start {-skip_initial_place -incremental}
