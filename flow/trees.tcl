# ============================================================================
# trees.tcl : planned buffer trees and repeater lines on chosen nets
# ============================================================================

# Sourced by the stages that build them. Cells and spacings come from the
# level's settings; see the specification's section on budgets for the plan.

# Input pins of a net, each with its instance's centre in microns
proc tree_sinks {net_name} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [um [expr {([$box yMin] + [$box yMax]) / 2}]] $pin]
  }
  return $sinks
}

# Splits sinks into groups of at most $size by halving along the longer
# side of their box, so that each group is compact and the groups are even
proc tree_split {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  # Halves in whole groups, so that no group is left small
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  if {$cut >= [llength $sorted]} {
    set cut [expr {[llength $sorted] / 2}]
  }
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [tree_split [lrange $sorted $cut end] $size]]
}

# A balanced buffer tree on a net of many loads: the loads are grouped by
# place into groups of at most $fanout, each group gets a buffer at its
# centre, and the buffers are grouped again, level by level, until the
# driver has at most $fanout loads. $cells gives the cell of each level from
# the leaves up; the last one serves every level above. Returns the number
# of buffers and the levels.
proc build_buffer_tree {net_name fanout cells stem} {
  set sinks [tree_sinks $net_name]
  if {[llength $sinks] == 0} {
    error "trees: net $net_name has no loads"
  }
  set level 0
  set count 0
  while {[llength $sinks] > $fanout} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set next {}
    set index 0
    foreach group [tree_split $sinks $fanout] {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${stem}_l${level}_$index
      set inst [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 2}] \
                  -location [list $x $y] -buffer_name $name -net_name $name]
      set input [get_pins -of_objects $inst -filter "direction == input"]
      lappend next [list $x $y $input]
      incr index
      incr count
    }
    puts [format "trees: %s level %d: %d buffers of %s" $net_name $level $index $cell]
    set sinks $next
    incr level
  }
  return [list $count $level]
}

# Puts an instance at the legal site nearest to {x y} in microns, in a row
# that holds it whole and at a site that no earlier call took, and fixes it
# there (FIRM) until the caller frees it. Rows are missing over macros: where
# the nearest free site lies farther than repeater_site_reach um, the
# instance stays at the wanted place, movable. Returns 1 when fixed.
proc place_at_site {inst x y} {
  global repeater_sites
  if {![info exists repeater_sites]} {
    set repeater_sites [dict create]
  }
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set want_x [dbu $x]
  set want_y [dbu $y]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box dx] < $width} {
      continue
    }
    set row_y [$box yMin]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    # Nearest free site of this row, searched outward from the wanted place
    set start [expr {min(max($want_x, $low), $high)}]
    set start [expr {$low + (($start - $low) / $site) * $site}]
    # Rows farther than the best place so far are skipped
    if {$best ne "" && abs($row_y - $want_y) >= [lindex $best 0]} {
      continue
    }
    set found 0
    for {set step 0} {$step < 40 && !$found} {incr step} {
      foreach candidate [list [expr {$start + $step * $width}] [expr {$start - $step * $width}]] {
        if {$candidate < $low || $candidate > $high} {
          continue
        }
        set key "[$row getName]:[expr {$candidate / $width}]"
        if {[dict exists $repeater_sites $key]} {
          continue
        }
        set cost [expr {abs($candidate - $want_x) + abs($row_y - $want_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $candidate $key]
        }
        set found 1
        break
      }
    }
  }
  if {$best eq ""} {
    error "trees: no free site near $x $y um"
  }
  lassign $best cost row site_x key
  # Over a macro, where no row lies near the line, the repeater is left to
  # the placer: fixed in the nearest row it would crowd the channels under
  # the macros
  if {$cost > [dbu $::repeater_site_reach]} {
    $inst setLocation $want_x $want_y
    $inst setPlacementStatus PLACED
    return 0
  }
  dict set repeater_sites $key 1
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return 1
}

# Repeaters on the branch of a net from its driver to its farthest load, at
# even spacing along the straight line between them, built from the load
# back to the driver, each fixed at the nearest free site to its place on the
# line (FIRM: the caller frees them after global placement). Nearer loads,
# such as a scan input beside the driver, stay on the driver's net. Returns
# the repeaters.
proc place_repeaters {net_name spacing cell stem} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "trees: no net $net_name"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "trees: $net_name has no driver or no load"
  }
  set from [[$driver getInst] getBBox]
  set x0 [um [expr {([$from xMin] + [$from xMax]) / 2}]]
  set y0 [um [expr {([$from yMin] + [$from yMax]) / 2}]]
  set far ""
  set length -1.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $length} {
      set length $distance
      set far [list $iterm $x $y]
    }
  }
  lassign $far iterm x1 y1
  set segments [expr {int(ceil($length / $spacing))}]
  set load_pin [sta::db_to_sta_pin $iterm]
  set repeaters {}
  for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
    set x [expr {$x0 + ($x1 - $x0) * $k / $segments}]
    set y [expr {$y0 + ($y1 - $y0) * $k / $segments}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $load_pin -location [list $x $y] \
                -buffer_name ${stem}_$k -net_name ${stem}_$k]
    set load_pin [get_pins -of_objects $inst -filter "direction == input"]
    place_at_site [sta::sta_to_db_inst $inst] $x $y
    lappend repeaters $inst
  }
  return $repeaters
}

# Buffers of the repair below a net, and the loads that they reach: returns
# {buffers loads}, buffers as instance names and loads as ITerms. Cells the
# level keeps untouched are taken as loads.
proc buffered_loads {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

# Reset nets of at least $min_loads clears behind the repair's buffers, each
# with the buffers that stand on it now
proc reset_roots {min_loads} {
  set roots {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # Only nets that reach a clear directly or through buffers
    set direct 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "RESET_B" || ($name eq "A" && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]])} {
        set direct 1
        break
      }
    }
    if {!$direct} {
      continue
    }
    lassign [buffered_loads $net] buffers loads
    set clears 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr clears
      }
    }
    if {$clears >= $min_loads} {
      lappend roots [list [$net getName] $buffers $clears]
    }
  }
  return $roots
}
