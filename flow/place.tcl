# ============================================================================
# place.tcl : global and detailed placement, placed timing and congestion
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_design 2_pdn

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Timing as signed off: 5% on-chip variation on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Density from the cells' share of the free rows, with room for the tree
# and repair buffers still to come
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set density [expr {max($place_density, $cell_area / $row_area + 0.10)}]
puts [format "place: cells %.0f um2 in rows of %.0f um2, density %.2f" $cell_area $row_area $density]

# Registers that the level's settings pin to a column: each one stands in
# the row nearest the port on its data input or output (not the scan enable
# or another shared port), two to a row, and is held
# there while the other cells are placed round it
proc register_port_y {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [lsearch -exact {D Q} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

proc pin_register_column {pattern column_x} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set y [register_port_y $inst]
      if {$y eq ""} {
        error "place: [$inst getName] meets no port"
      }
      lappend registers [list $y $inst]
    }
  }
  if {[llength $registers] == 0} {
    error "place: no register matches $pattern"
  }
  set slot_width 0
  foreach entry $registers {
    set slot_width [expr {max($slot_width, [[[lindex $entry 1] getMaster] getWidth])}]
  }
  set left [dbu $column_x]
  set slots [list $left [expr {$left + $slot_width}]]
  set right [expr {$left + 2 * $slot_width}]
  # Rows that hold both slots, by the distance of their middle from a port
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    error "place: no row holds the column at $column_x um"
  }
  set taken [dict create]
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry y inst
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set used [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : 0}]
      if {$used >= 2} {
        continue
      }
      set distance [expr {abs($middle - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $used]
      }
    }
    if {$best eq ""} {
      error "place: the column at $column_x um is full"
    }
    lassign $best distance row used
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$origin_x + (([lindex $slots $used] - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set taken [$row getName] [expr {$used + 1}]
  }
  puts [format "place: %d registers of %s pinned at x = %.1f um" [llength $registers] $pattern $column_x]
  return [lmap entry $registers {lindex $entry 1}]
}

set pinned {}
if {[info exists pinned_columns]} {
  foreach column $pinned_columns {
    lappend pinned {*}[pin_register_column {*}$column]
  }
}

# Planned repeaters on the long lines that the level's settings name: each
# entry gives a pattern of registers, the spacing in um and the cell, and
# every register's output gets repeaters on the way to its farthest load.
# They go in before global placement, between the pinned registers, so that
# the placer's own buffering does not take the line first, and they and
# the nets they drive are kept from the repair's removal and resizing.
set line_repeaters {}
if {[info exists repeater_lines]} {
  source $flow_dir/trees.tcl
  set line_index 0
  foreach line $repeater_lines {
    lassign $line pattern spacing cell
    set nets 0
    set repeaters {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "place: [$inst getName] has no output net"
      }
      lappend repeaters {*}[place_repeaters [[$output getNet] getName] $spacing $cell line${line_index}_$nets]
      incr nets
    }
    if {$nets == 0} {
      error "place: no register matches $pattern"
    }
    lappend line_repeaters {*}$repeaters
    if {[llength $repeaters] > 0} {
      set_dont_touch $repeaters
      # The nets that the repeaters drive; each register's own output net
      # stays free, since scan stitching joins it later
      set_dont_touch [get_nets -of_objects [get_pins -of_objects $repeaters -filter "direction == output"]]
    }
    puts [format "place: %d repeaters of %s every %.0f um on %d lines from %s" \
      [llength $repeaters] $cell $spacing $nets $pattern]
    incr line_index
  }
}

# Constant inputs share tie cells, eight pins to each, placed by the pins
# and kept whole. The repair, also within timing-driven placement, gives
# each SRAM pin a tie of its own (about 500 in a partition) and feeds the
# clears of the flops without reset through trees of buffers and inverters.
proc constant_level {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_tielo  { return $inverted }
      sg13g2_tiehi  { return [expr {!$inverted}] }
      sg13g2_buf_*  { set net [[[$driver getInst] findITerm A] getNet] }
      sg13g2_inv_*  {
        set inverted [expr {!$inverted}]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      default       { return "" }
    }
  }
  return ""
}

proc share_ties {pins level stem} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set output [expr {$level ? "L_HI" : "L_LO"}]
  set count 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set name ${stem}_tie${level}_$count
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $output] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
  return $count
}

set tie_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set level [constant_level [$iterm getNet]]
      if {$level ne ""} {
        dict lappend tie_groups [list [$inst getName] $level] $iterm
      }
    }
  }
}
set shared 0
dict for {key pins} $tie_groups {
  lassign $key macro level
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]
  incr shared [share_ties $pins $level $macro]
}
remove_unloaded_buffers
global_connect
puts "place: SRAM constant inputs on $shared shared tie cells"

# Placement, from the level's own start where it gives one
set placement_start {}
if {[file exists $flow_dir/$::env(FLOW_LEVEL)/place.tcl]} {
  source $flow_dir/$::env(FLOW_LEVEL)/place.tcl
}
if {$routability} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_placement {*}$placement_start -timing_driven -routability_driven -density $density
} else {
  global_placement {*}$placement_start -timing_driven -density $density
}
estimate_parasitics -placement

# Spare clusters at the units' register groups, before the repair and
# legalization that follow
source $flow_dir/spares.tcl
puts "place: [create_spares] spare cells"

# Clears of the flops without reset, tied high, in groups of eight along
# bands 20 um high, which the placement now gives
set clears {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*dfr* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set iterm [$inst findITerm RESET_B]
    if {[constant_level [$iterm getNet]] eq "1"} {
      lassign [$inst getLocation] x y
      set band [expr {int([um $y] / 20.0)}]
      lappend clears [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
  }
}
set clears [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $clears]] {lindex $entry 2}]
puts "place: [llength $clears] clears tied high on [share_ties $clears 1 clear] shared tie cells"
remove_unloaded_buffers
global_connect

# The pinned registers and repeaters may move again, as little as
# legalization needs
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
foreach inst $line_repeaters {
  [sta::sta_to_db_inst $inst] setPlacementStatus PLACED
}

# A buffer at every switching port, so that no port meets logic or a
# partition directly. At the top, those of the ports under the partitions
# are legalized into the rows of the gap below them.
buffer_ports -inputs -outputs

# Timing repair removed port buffers and joined rebuilt logic to the pins,
# so the short nets between each port and its buffer are kept as they are
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "place: [llength $port_nets] port nets kept"

repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# Timing at placement, ideal clocks
estimate_parasitics -placement
set report $build_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set endpoints $build_dir/3_place_$name.end
  report_checks -path_delay max -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 > $endpoints
  set worst 1e9
  set total 0.0
  set count 0
  set in [open $endpoints]
  while {[gets $in line] >= 0} {
    regsub {\s*\((VIOLATED|MET)\)\s*$} $line {} line
    if {[llength $line] >= 4 && [string is double -strict [lindex $line end]]} {
      set slack [lindex $line end]
      incr count
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  close $in
  if {$count == 0} {
    set worst 0.0
  }
  puts [format "place: clock %-10s endpoints %6d  WNS %8.3f  TNS %10.3f" $name $count $worst $total]
  lappend figures wns_${name}_ns [format %.3f $worst] tns_${name}_ns [format %.3f $total]
}
lappend figures \
  wns_ns  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  tns_ns  [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Utilization once placed
set placed 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr placed
  }
}
lappend figures cells $placed cell_area_um2 [format %.0f $placed_area] \
  utilization_pct [format %.1f [level_utilization]]

# Congestion by a global route, judged and then dropped
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/3_place_congestion.rpt -verbose

write_figures $build_dir/3_place.figures $figures
