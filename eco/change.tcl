# ============================================================================
# change.tcl : metal-only change from spare cells
# ============================================================================

# Sourced by each level's change script after common.tcl. The level's script
# names the new gates, and this file finds the spares, wires them and routes
# the touched nets. No cell is added, removed, moved or resized.

set block [ord::get_db_block]
set spare_taken {}
set touched_nets [dict create]
set change_log {}

# The database keeps the netlist's bus brackets escaped in names
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc change_net {name} {
  set net [[ord::get_db_block] findNet [database_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    error "change: no net $name"
  }
  return $net
}

# A register by its RTL name, which synthesis extends with the cell kind
proc register_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [string match *df* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "change: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc change_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its cluster's tie net and its
# outputs drive nothing
proc spare_is_free {inst} {
  if {[lsearch -exact $::spare_taken [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Nearest free spare of a master to a point, in Manhattan distance
proc take_spare {master point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]} {
      continue
    }
    if {![spare_is_free $inst]} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no free spare $master"
  }
  lappend ::spare_taken [$best getName]
  puts [format "change: spare %s (%s) taken, %.1f um from the target" [$best getName] $master [um $best_distance]]
  return $best
}

# Moves one pin to another net. A tie net that loses a pin is held again
# afterwards; the spare itself keeps dont_touch once wired.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
    touch $old
  }
  set held_new [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_new
  $inst setDoNotTouch $held_inst
  touch $net
  lappend ::change_log [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A new net for a spare's output
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "change: net $name exists"
  }
  touch $net
  return $net
}

# One gate: a spare of the master nearest the point, its pins on the nets
# given, its output on a new net
proc spare_gate {master point output connections} {
  set inst [take_spare $master $point]
  set net [new_net $output]
  foreach {pin pin_net} $connections {
    rewire $inst $pin $pin_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

# Source of a clock or reset net through buffers and inverters, and whether
# a clock gate stands on the way
proc net_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gated 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] $gated]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list none $gated]
    }
    set net $input
  }
  error "change: [$net getName] has no source within 64 stages"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The reference net itself where it has room under the fanout limit, else
# the nearest net that comes from the same source, as gated or ungated, and
# whose every sink is that pin of a register
proc leaf_with_room {reference pin point limit} {
  lassign [net_source $reference] source gated
  if {[sink_count $reference] < $limit} {
    puts "change: [$reference getName] from $source, [sink_count $reference] sinks, the reference's own"
    return $reference
  }
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[sink_count $net] >= $limit} {
      continue
    }
    set leaf 1
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne $pin || ![string match *df* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [inst_center [$iterm getInst]] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr sinks
    }
    if {!$leaf || $sinks == 0} {
      continue
    }
    if {[net_source $net] ne [list $source $gated]} {
      continue
    }
    set distance [expr {abs($x / $sinks - [lindex $point 0]) + abs($y / $sinks - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no net from $source with room for one more $pin"
  }
  puts [format "change: %s from %s, %d sinks, %.1f um away" [$best getName] $source [sink_count $best] [um $best_distance]]
  return $best
}

# Incremental route of the touched nets only, with antenna cures by metal
# bridges, which add no cells
proc route_change {} {
  global route_top_layer build_dir
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  dict for {name net} $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/8_change_drc.rpt -top_routing_layer $route_top_layer \
    -bridge_antennas -verbose 1
  set markers 0
  if {[file exists $build_dir/8_change_drc.rpt]} {
    set in [open $build_dir/8_change_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $in]]
    close $in
  }
  set violations [check_antennas]
  puts "change: $markers routing violations, $violations nets over the antenna ratios"
  if {$markers > 0 || $violations > 0} {
    error "change: the route of the change is not clean"
  }
}

# Record of the change
proc write_change_record {file} {
  set out [open $file w]
  foreach entry $::change_log {
    puts $out [join $entry "  "]
  }
  puts $out "nets routed: [join [dict keys $::touched_nets] { }]"
  close $out
}
