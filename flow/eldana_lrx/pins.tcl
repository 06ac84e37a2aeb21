# ============================================================================
# pins.tcl : top pins, every bus in bit order
# ============================================================================

# Sourced by the top's floorplan once the partitions and SRAMs stand. Bit 0
# of every bus is at the west end of a north or south edge and at the south
# end of the west and east edges. Positions are counted in routing tracks
# of the pin's layer, so that every pin stands on a track.

set pin_length 0.72

# Frame bus: bit k of the input and of the output at one y, centred in
# the strip's height less a margin at either end
set frame_pitch_tracks 4
set frame_margin       20.0
set frame_west {fb_in_data fb_in_side}
set frame_east {fb_out_data fb_out_side}

# North edge: clk_core at the centre between the point buffers, the
# interfaces west and east of it in the order of the strip's logic below
set north_pitch_tracks 2
set north_group_tracks 6
set north_clock_tracks 8
set north_margin       10.0
set north_clock clk_core
set north_west {
  {rx0_blank_req rx0_blank_ack rx0_rst_n}
  {rx1_blank_req rx1_blank_ack rx1_rst_n}
  {cfg_phase}
  {axi_awaddr axi_awvalid axi_awready}
  {axi_wdata axi_wstrb axi_wvalid axi_wready}
  {axi_bresp axi_bvalid axi_bready}
  {axi_araddr axi_arvalid axi_arready}
  {axi_rdata axi_rresp axi_rvalid axi_rready}
  {rst_core_n}
}
set north_east {
  {hop_code hop_valid}
  {pt_data pt_valid pt_ready}
  {test_mode scan_en}
  {scan_in}
  {scan_out}
  {rx2_blank_req rx2_blank_ack rx2_rst_n}
  {rx3_blank_req rx3_blank_ack rx3_rst_n}
}

# South edge: each ADC's clock under its partition's clock pin, and its
# data and marker centred under the partition's own ADC pins, within this
# distance of the partition's centre. The partition places its ADC pins
# within 150 um of its centre, and the top's wider pitch spreads the bus by
# up to 35 um beyond them on each side.
set south_pitch_tracks 6
set south_reach        200.0
set south_groups {}
for {set channel 0} {$channel < $partition_count} {incr channel} {
  lappend south_groups [list clk_rx$channel] [list rx${channel}_adc_data rx${channel}_adc_marker]
}

# ----------------------------------------------------------------------------
# Ports by bus
# ----------------------------------------------------------------------------

# Signal ports grouped by bus name, each bus in bit order. A port without an
# index is a bus of one.
set block [ord::get_db_block]
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
dict for {bus bits} $buses {
  dict set buses $bus [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Ports of a list of buses, in list and bit order; each bus is taken once
set placed_buses [dict create]
proc bus_ports {names} {
  global buses placed_buses
  set ports {}
  foreach bus $names {
    if {![dict exists $buses $bus]} {
      error "pins: the pin plan names $bus, which is no port or bus"
    }
    if {[dict exists $placed_buses $bus]} {
      error "pins: the pin plan names $bus twice"
    }
    dict set placed_buses $bus 1
    lappend ports {*}[dict get $buses $bus]
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Pitch and the track nearest a coordinate (um), along x for a vertical
# pin layer and along y for a horizontal one
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $count $step]
}

proc track_pitch {layer_name tracks} {
  lassign [track_grid $layer_name] origin count step
  return [um [expr {$tracks * $step}]]
}

proc nearest_track {layer_name position} {
  lassign [track_grid $layer_name] origin count step
  set index [expr {round(([dbu $position] - $origin) / double($step))}]
  set index [expr {min(max($index, 0), $count - 1)}]
  return [um [expr {$origin + $index * $step}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set pin_places [dict create]
proc put_pin {name layer x y} {
  global pin_places pin_length
  set x [um [dbu $x]]
  set y [um [dbu $y]]
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set size [list $width $pin_length]
  } else {
    set size [list $pin_length $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  dict set pin_places $name [list $layer $x $y]
}

# Positions along an edge from the first pin: one pitch between the bits of
# a group and a wider step between groups. Returns {ports offsets}.
proc edge_offsets {groups pitch group_step} {
  set ports {}
  set offsets {}
  set offset 0.0
  foreach group $groups {
    if {[llength $ports] > 0} {
      set offset [expr {$offset + $group_step - $pitch}]
    }
    foreach port [bus_ports $group] {
      lappend ports $port
      lappend offsets $offset
      set offset [expr {$offset + $pitch}]
    }
  }
  return [list $ports $offsets]
}

set die_right [um [[$block getDieArea] xMax]]
set die_top   [um [[$block getDieArea] yMax]]
set pin_inset [expr {$pin_length / 2.0}]

# Frame bus, centred on the strip's edge band
set frame_pitch [track_pitch $pin_layer_h $frame_pitch_tracks]
set west_ports [bus_ports $frame_west]
set east_ports [bus_ports $frame_east]
if {[llength $west_ports] != [llength $east_ports]} {
  error "pins: [llength $west_ports] frame bus inputs against [llength $east_ports] outputs"
}
set frame_low  [expr {$strip_bottom + $frame_margin}]
set frame_high [expr {$die_top - $frame_margin}]
set frame_first [nearest_track $pin_layer_h \
  [expr {($frame_low + $frame_high) / 2.0 - ([llength $west_ports] - 1) * $frame_pitch / 2.0}]]
set frame_last [expr {$frame_first + ([llength $west_ports] - 1) * $frame_pitch}]
if {$frame_first < $frame_low || $frame_last > $frame_high} {
  error [format "pins: the frame bus spans y = %.2f to %.2f um, outside %.2f to %.2f um" \
    $frame_first $frame_last $frame_low $frame_high]
}
foreach west $west_ports east $east_ports {
  put_pin $west $pin_layer_h $pin_inset $frame_first
  put_pin $east $pin_layer_h [expr {$die_right - $pin_inset}] $frame_first
  set frame_first [expr {$frame_first + $frame_pitch}]
}
puts [format "pins: frame bus, %d bits a side at %.2f um pitch, y = %.2f to %.2f um" \
  [llength $west_ports] $frame_pitch [lindex [dict get $pin_places [lindex $west_ports 0]] 2] $frame_last]

# North edge, out from clk_core at the centre
set north_pitch [track_pitch $pin_layer_v $north_pitch_tracks]
set north_group [track_pitch $pin_layer_v $north_group_tracks]
set north_guard [track_pitch $pin_layer_v $north_clock_tracks]
set north_low  [expr {$centre - $pin_window / 2.0 + $north_margin}]
set north_high [expr {$centre + $pin_window / 2.0 - $north_margin}]
set north_y [expr {$die_top - $pin_inset}]
set clock_x [nearest_track $pin_layer_v $centre]
put_pin [lindex [bus_ports [list $north_clock]] 0] $pin_layer_v $clock_x $north_y
lassign [edge_offsets $north_west $north_pitch $north_group] ports offsets
set first [expr {$clock_x - $north_guard - [lindex $offsets end]}]
foreach port $ports offset $offsets {
  put_pin $port $pin_layer_v [expr {$first + $offset}] $north_y
}
set north_first $first
lassign [edge_offsets $north_east $north_pitch $north_group] ports offsets
set first [expr {$clock_x + $north_guard}]
foreach port $ports offset $offsets {
  put_pin $port $pin_layer_v [expr {$first + $offset}] $north_y
}
set north_last [expr {$first + [lindex $offsets end]}]
if {$north_first < $north_low || $north_last > $north_high} {
  error [format "pins: the north pins span x = %.2f to %.2f um, outside %.2f to %.2f um" \
    $north_first $north_last $north_low $north_high]
}
puts [format "pins: north edge, clk_core at x = %.2f um, pins at %.2f um pitch from %.2f to %.2f um" \
  $clock_x $north_pitch $north_first $north_last]

# South edge: each group under the partition pins that its ports feed
set south_pitch [track_pitch $pin_layer_v $south_pitch_tracks]
foreach group $south_groups {
  set ports [bus_ports $group]
  set low ""
  set high ""
  set partition ""
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] < 0} {
        continue
      }
      set box [$iterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
      set partition $inst
    }
  }
  if {$partition eq ""} {
    error "pins: [lindex $ports 0] feeds no partition pin"
  }
  set first [nearest_track $pin_layer_v [expr {($low + $high) / 2.0 - ([llength $ports] - 1) * $south_pitch / 2.0}]]
  set box [$partition getBBox]
  set window_centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set last [expr {$first + ([llength $ports] - 1) * $south_pitch}]
  if {$first < $window_centre - $south_reach || $last > $window_centre + $south_reach} {
    error [format "pins: %s spans x = %.2f to %.2f um, outside %s's pin window" \
      [lindex $group 0] $first $last [$partition getName]]
  }
  foreach port $ports {
    put_pin $port $pin_layer_v $first $pin_inset
    set first [expr {$first + $south_pitch}]
  }
}

# The ADC clock and its data must not share a track
set south_x [lsort -real [lmap {name place} $pin_places {
  if {[lindex $place 2] > $pin_inset} { continue }
  lindex $place 1
}]]
foreach left [lrange $south_x 0 end-1] right [lrange $south_x 1 end] {
  if {$right - $left < [track_pitch $pin_layer_v $north_pitch_tracks] - 0.001} {
    error [format "pins: south pins at x = %.2f and %.2f um are closer than the least pitch" $left $right]
  }
}
puts [format "pins: south edge, %d pins at %.2f um pitch under the partitions" [llength $south_x] $south_pitch]

# Every signal port has a place in the plan
set missing [lsort [lmap bus [dict keys $buses] {
  if {[dict exists $placed_buses $bus]} { continue }
  set bus
}]]
if {[llength $missing] > 0} {
  error "pins: [llength $missing] buses have no place in the pin plan: [lrange $missing 0 9]"
}
puts "pins: [dict size $pin_places] pins of [dict size $buses] buses placed"

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The placed pins as read back from the database, by edge and along it
proc pin_table_rows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "pins: [$bterm getName] has no single pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[$box yMax] >= [$die yMax]} {
      set key [list 0 $x]
    } elseif {[$box xMax] >= [$die xMax]} {
      set key [list 1 $y]
    } elseif {[$box yMin] <= [$die yMin]} {
      set key [list 2 $x]
    } else {
      set key [list 3 $y]
    }
    lappend rows [list {*}$key [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] \
      [[$box getTechLayer] getName] $x $y [um [$box getDX]] [um [$box getDY]]]]
  }
  return [lmap row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {lindex $row 2}]
}

set rows [pin_table_rows]
set header [list \
  "# Generated by flow/eldana_lrx/pins.tcl in the top's floorplan (make pin-table); do not edit." \
  "# pin layer x_um y_um width_um height_um (centre of the pin's shape), north, east, south, west"]
set out [open $build_dir/2_floorplan_pins.txt w]
puts $out [join [concat $header $rows] \n]
close $out

# With FLOW_PIN_TABLE_WRITE set the table is written anew and the session
# ends; otherwise every pin must stand where the table says
set table_file $flow_dir/$level/$pin_table
if {[info exists ::env(FLOW_PIN_TABLE_WRITE)] && $::env(FLOW_PIN_TABLE_WRITE) ne ""} {
  file copy -force $build_dir/2_floorplan_pins.txt $table_file
  puts "pins: [llength $rows] pins written to $table_file"
  exit 0
}
if {![file exists $table_file]} {
  error "pins: no pin table $table_file (make pin-table writes it)"
}
set expected [dict create]
set table [open $table_file]
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "pins: pin table line not understood: $line"
  }
  dict set expected [lindex $line 0] [join $line " "]
}
close $table
set differ {}
foreach row $rows {
  set name [lindex $row 0]
  if {![dict exists $expected $name]} {
    lappend differ "$name is not in the table"
  } elseif {[dict get $expected $name] ne $row} {
    lappend differ "$name stands at {[lrange $row 1 end]}, the table says {[lrange [dict get $expected $name] 1 end]}"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend differ "the table names $name, which is no port"
}
if {[llength $differ] > 0} {
  error "pins: [llength $differ] pins differ from $table_file: [join [lrange $differ 0 4] {; }]"
}
puts "pins: all [llength $rows] pins stand where $pin_table says"
