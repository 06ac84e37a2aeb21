# ============================================================================
# picture.tcl : layout picture of a level, or its routing congestion
# ============================================================================

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

set level $::env(FLOW_LEVEL)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source $::env(FLOW_DIR)/$level/settings.tcl

set congestion [info exists ::env(FLOW_GCELLS)]

# ----------------------------------------------------------------------------
# What is drawn
# ----------------------------------------------------------------------------

# The supply nets, the supply pins of the level, its macros and partitions,
# the macros' obstructions, filler and the placement blockages would each
# cover the cells. The macros are left as outlines.
gui::set_display_controls "Nets/Power"               visible false
gui::set_display_controls "Nets/Ground"              visible false
gui::set_display_controls "Shape Types/Pins"         visible false
gui::set_display_controls "Shape Types/Pin Names"    visible false
gui::set_display_controls "Misc/Instances/*"         visible false
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Blockages/*"              visible false

# Signal wires would hide the cells as well. The congestion picture stands
# in for them.
gui::set_display_controls "Shape Types/Routing/*"    visible false

# The GUI leaves out a name wider than its macro, so each macro is named
# here, without the wrapper's instance of the SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    regsub {\.u_macro$} [$inst getName] {} name
    add_label -position [list $x $y] -anchor center -color white $name
  }
}

set die [$block getDieArea]
set left   [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right  [ord::dbu_to_microns [$die xMax]]
set top    [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# Only registers keep their module's name after synthesis, so each group is
# drawn by its registers, in the GUI's highlight colours and in this order.
# Their names stand in a row below the die.
set highlight_colors {green yellow cyan magenta red dark_green dark_magenta blue}
set register_groups {
  eldana_lrx  {u_stage0 u_stage1 u_stage2 u_stage3 u_frame_pipe u_assembler u_sequencer}
  lrx_channel {u_search u_writer u_front_end u_record_fifo u_control u_result_skid u_hop_crossing}
}

if {!$congestion} {
  set groups [dict get $register_groups $level]
  foreach group $groups {
    dict set count $group 0
  }
  foreach inst [$block getInsts] {
    set group [lindex [split [$inst getName] .] 0]
    if {[dict exists $count $group] && ![[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] [lsearch -exact $groups $group]
      dict incr count $group
    }
  }

  set band [expr {0.05 * ($top - $bottom)}]
  set bottom [expr {$bottom - $band}]
  set step [expr {($right - $left) / [llength $groups]}]
  set index 0
  foreach group $groups {
    if {[dict get $count $group] == 0} {
      error "picture: no registers of $group in $::env(FLOW_PICTURE_DEF)"
    }
    add_label -position [list [expr {$left + ($index + 0.5) * $step}] [expr {$bottom + $band / 2}]] \
      -anchor center -color [lindex $highlight_colors $index] $group
    incr index
  }
}

# ----------------------------------------------------------------------------
# Congestion of the global route
# ----------------------------------------------------------------------------

# The table holds the router's GCell grid and, for each routing layer and
# column, the capacity and usage of every GCell from south to north. The
# grid of the DEF, where it has one, must be the router's.
if {$congestion} {
  set grid [$block getGCellGrid]
  set in [open $::env(FLOW_GCELLS)]
  set columns_read {}
  while {[gets $in line] >= 0} {
    set name [lindex $line 0]
    if {$name eq "grid"} {
      set axis [string toupper [lindex $line 1]]
      set lines [lrange $line 2 end]
      set size_$axis [llength $lines]
      if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
      }
      if {[llength [$grid getGrid$axis]] == 0} {
        $grid addGridPattern$axis [lindex $lines 0] [llength $lines] [expr {[lindex $lines 1] - [lindex $lines 0]}]
      }
      if {[$grid getGrid$axis] ne $lines} {
        error "picture: the GCell grid in $axis of $::env(FLOW_PICTURE_DEF) is not the router's"
      }
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "picture: $name in $::env(FLOW_GCELLS) is no routing layer"
    }
    set column [lindex $line 1]
    set values [lrange $line 2 end]
    if {![info exists size_Y] || [llength $values] != 2 * $size_Y || $column < 0 || $column >= $size_X} {
      error "picture: malformed line for $name column $column in $::env(FLOW_GCELLS)"
    }
    set row 0
    foreach {capacity usage} $values {
      $grid setCapacity $layer $column $row $capacity
      $grid setUsage $layer $column $row $usage
      incr row
    }
    dict incr columns_read $name
  }
  close $in
  if {[dict size $columns_read] == 0} {
    error "picture: no GCells in $::env(FLOW_GCELLS)"
  }
  dict for {name columns} $columns_read {
    if {$columns != $size_X} {
      error "picture: $name has $columns of $size_X columns in $::env(FLOW_GCELLS)"
    }
  }

  # A GCell shows its usage over capacity in one direction. Obstructions,
  # and the supply grid's vias, count as used, so the macros show as full.
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Type Congestion

  # The GCells that the router reported over capacity are marked. A global
  # route without overflow writes no report, and then nothing is marked.
  set report $::env(FLOW_BUILD)/5_1_grt_congestion.rpt
  set overflow ""
  if {[file exists $report]} {
    set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route overflow" $report]
    foreach category [$overflow getMarkerCategories] {
      puts "picture: [$category getName], [$category getMarkerCount] GCells"
    }
    gui::select_marker_category $overflow
  } else {
    puts "picture: the global route reported no GCell over capacity"
  }

  # At the top only the strip above the partitions carries the top's cells,
  # and the picture keeps 20 um of the partitions below it
  set partition_top 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] >= 0} {
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
  }
  if {$partition_top > 0} {
    set bottom [expr {[ord::dbu_to_microns $partition_top] - 20.0}]
  }
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

# Qt's PNG keeps every shade of its antialiasing, which makes a picture of
# a placed level some megabytes. Each part of the image is taken as PPM,
# and the parts, one above the other, are written as a PNG of the 216
# web-safe colours, about a seventh of the size. Qt may make a part a pixel
# narrower than asked, so every part is cut to the narrowest.
proc write_palette_png {ppms png} {
  set parts {}
  foreach ppm $ppms {
    set in [open $ppm rb]
    set data [read $in]
    close $in
    if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
      error "picture: $ppm is not an 8-bit PPM image"
    }
    if {[string length $data] != [string length $header] + 3 * $width * $height} {
      error "picture: $ppm does not hold $width x $height pixels"
    }
    lappend parts [list $width $height [string range $data [string length $header] end]]
  }
  set image_width [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 0}]]

  set rows ""
  set image_height 0
  foreach part $parts {
    lassign $part width height pixels
    binary scan $pixels cu* values
    set indices [lmap {red green blue} $values {
      expr {(($red * 5 + 127) / 255 * 6 + ($green * 5 + 127) / 255) * 6 + ($blue * 5 + 127) / 255}
    }]
    for {set row 0} {$row < $height} {incr row} {
      set first [expr {$row * $width}]
      append rows \x00 [binary format cu* [lrange $indices $first [expr {$first + $image_width - 1}]]]
    }
    incr image_height $height
  }

  set palette ""
  foreach red {0 1 2 3 4 5} {
    foreach green {0 1 2 3 4 5} {
      foreach blue {0 1 2 3 4 5} {
        append palette [binary format cu3 [list [expr {$red * 51}] [expr {$green * 51}] [expr {$blue * 51}]]]
      }
    }
  }

  set out [open $png wb]
  puts -nonewline $out [binary format H* 89504e470d0a1a0a]
  foreach {type body} [list IHDR [binary format IIcucucucucu $image_width $image_height 8 3 0 0 0] \
                            PLTE $palette IDAT [zlib compress $rows 9] IEND ""] {
    puts -nonewline $out [binary format I [string length $body]]$type$body[binary format I [zlib crc32 $type$body]]
  }
  close $out
}

# A strip far wider than high is cut into parts from west to east, shown
# one above the other. The congestion picture shows each direction in its
# own parts and keeps room east of them for the legend.
set aspect [expr {($right - $left) / ($top - $bottom)}]
set parts  [expr {max(1, round($aspect / 6.0))}]
set span   [expr {($right - $left) / $parts}]
set views  [expr {$congestion ? {Horizontal Vertical} : {Layout}}]
set height [expr {min(1200, 1400 / ([llength $views] * $parts))}]
set legend [expr {$congestion ? 120 : 0}]
set margin [expr {$legend * ($top - $bottom) / $height}]
set width  [expr {round($height * ($span + $margin) / ($top - $bottom))}]
if {$width > 1600} {
  set width  1600
  set margin [expr {$legend * $span / (1600.0 - $legend)}]
}

file delete $::env(FLOW_IMAGE)
set ppms {}
foreach stale [glob -nocomplain [file rootname $::env(FLOW_IMAGE)]_*.ppm] {
  file delete $stale
}
foreach view $views {
  if {$congestion} {
    gui::set_heatmap Routing Direction $view
    gui::set_heatmap Routing rebuild
    foreach category [expr {$overflow eq "" ? {} : [$overflow getMarkerCategories]}] {
      foreach marker [$category getMarkers] {
        $marker setVisible [expr {[$category getName] eq "$view congestion"}]
      }
    }
  }
  for {set part 0} {$part < $parts} {incr part} {
    set west [expr {$left + $part * $span}]
    set east [expr {$west + $span + $margin}]
    if {$congestion} {
      gui::set_heatmap Routing ShowLegend [expr {$part == $parts - 1}]
      add_label -position [list [expr {$west + 0.01 * $span}] [expr {$bottom + 0.03 * ($top - $bottom)}]] \
        -anchor "bottom left" -color white -name view \
        [format "%s congestion, x %.0f to %.0f um" $view $west [expr {$west + $span}]]
    }
    set ppm [file rootname $::env(FLOW_IMAGE)]_[llength $ppms].ppm
    save_image -area [list $west $bottom $east $top] -width $width $ppm
    if {![file exists $ppm]} {
      error "picture: no image written to $ppm"
    }
    lappend ppms $ppm
    if {$congestion} {
      gui::delete_label view
    }
  }
}
try {
  write_palette_png $ppms $::env(FLOW_IMAGE)
} finally {
  file delete {*}$ppms
}
