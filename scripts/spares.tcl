# ============================================================================
# spares.tcl : spare clusters of a final database, against the plan
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/spares.tcl

set database $build_dir/final.odb
if {[info exists ::env(SPARES_DB)] && $::env(SPARES_DB) ne ""} {
  set database $::env(SPARES_DB)
}
if {![file isfile $database]} {
  puts "spares: FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set spare_reach 100.0
set spare_share 80.0
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "spares: FAIL $message"
}

# Listed misses, rows of the sign-off pending list whose key is
# spares/LEVEL/ITEM. A listed item that passes fails too, so that no row
# outlives its miss.
set pending_file [file join [file dirname $::env(FLOW_DIR)] signoff pending]
if {[info exists ::env(SPARES_PENDING)]} {
  set pending_file $::env(SPARES_PENDING)
}
if {![file exists $pending_file]} {
  puts "spares: FAIL pending list $pending_file is missing"
  exit 1
}
set pending_keys {}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
  if {[string match spares/${level}/* $key]} {
    lappend pending_keys $key
  }
}
close $handle
set pending_seen {}

proc judge {item ok message} {
  global level pending_keys pending_seen
  set key spares/$level/$item
  if {[lsearch -exact $pending_keys $key] >= 0} {
    lappend pending_seen $key
    if {$ok} {
      fail "$key is on the pending list but passes: $message"
    } else {
      puts "spares: OPEN $key (pending): $message"
    }
  } elseif {!$ok} {
    fail "$key: $message"
  }
}

# A bad layout for the check's own test: one planned cluster taken out
if {[info exists ::env(SPARES_DROP)] && $::env(SPARES_DROP) ne ""} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARES_DROP)_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "spares: $dropped cells of $::env(SPARES_DROP) taken out for the test"
}

# A second bad layout: one spare's output given a load, a new port, while
# its inputs stay on the tie net. That spare must not count as used.
if {[info exists ::env(SPARES_LOAD_TIED)] && $::env(SPARES_LOAD_TIED) ne ""} {
  set inst [$block findInst $::env(SPARES_LOAD_TIED)]
  if {$inst eq "NULL"} {
    puts "spares: FAIL no instance $::env(SPARES_LOAD_TIED) for the test"
    exit 1
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block spares_test_load]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set port [odb::dbBTerm_create $net spares_test_load]
  $port setIoType OUTPUT
  puts "spares: output of $::env(SPARES_LOAD_TIED) loaded by port spares_test_load for the test"
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# ----------------------------------------------------------------------------
# Spares by query
# ----------------------------------------------------------------------------

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}

# The cluster's own tie net: driven by one of the cluster's tie cells
proc own_tie {net stem} {
  global spare_tie_cell
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[[$inst getMaster] getName] eq $spare_tie_cell && [string match ${stem}_tie_* [$inst getName]]}]
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return "port [$bterm getName]"
    }
  }
  return "no driver"
}

# Pins and ports on a net, but for the given pin
proc net_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip} {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  return $loads
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set spare_area 0.0
set used_area 0.0
set places {}
set planned_clusters 0
set complete_clusters {}
set placed_clusters {}
set used_spares {}
set loose_ties {}
puts [format "%-28s %-14s %6s %5s %9s %9s %8s %9s" cluster cells count used x_um y_um spread complete]
foreach unit $spare_units {
  lassign $unit name count included excluded
  for {set index 0} {$index < $count} {incr index} {
    set stem ${spare_prefix}${name}_$index
    incr planned_clusters
    set failures_before [llength $failures]
    set members {}
    dict for {inst_name inst} $spares {
      if {[string match ${stem}_* $inst_name]} {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      fail "cluster $stem is missing"
      continue
    }

    # Cells against the plan
    set inputs 0
    foreach {cell planned} $spare_cluster {
      set short [regsub {^sg13g2_} $cell ""]
      set found 0
      foreach inst $members {
        if {[string match ${stem}_${short}_* [$inst getName]]} {
          if {[[$inst getMaster] getName] ne $cell} {
            fail "[$inst getName] is [[$inst getMaster] getName], planned $cell"
          }
          incr found
        }
      }
      if {$found != $planned} {
        fail "cluster $stem has $found of $planned $cell"
      }
      set pins 0
      foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      incr inputs [expr {$planned * $pins}]
    }

    # Use of each cell. A spare is used when an input has left the
    # cluster's tie net or an output drives a load. One whose output drives
    # a load while every input is still tied gives a constant, so it is a
    # fault and not a use.
    set xs {}
    set ys {}
    set members_used 0
    foreach inst $members {
      set master_name [[$inst getMaster] getName]
      set is_tie [expr {$master_name eq $spare_tie_cell}]
      set is_flop [string match *dfr* $master_name]
      if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
      }
      set box [$inst getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      set spare_area [expr {$spare_area + $area}]

      set inputs_off {}
      set inputs_tied {}
      set outputs_loaded {}
      set outputs_open {}
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net eq "NULL"} {
            fail "[$inst getName]/[$mterm getName] is unconnected"
          } elseif {[own_tie $net $stem]} {
            lappend inputs_tied [$mterm getName]
          } else {
            lappend inputs_off "[$mterm getName] <- [$net getName] ([net_driver $net])"
          }
          continue
        }
        set loads {}
        if {$net ne "NULL"} {
          set loads [net_loads $net $iterm]
        }
        if {$is_tie} {
          set loads [lsearch -all -inline -not -glob $loads ${stem}_*]
        }
        if {[llength $loads] > 0} {
          lappend outputs_loaded "[$mterm getName] -> [$net getName] ([join $loads {, }])"
        } elseif {$net ne "NULL"} {
          lappend outputs_open "[$mterm getName] -> [$net getName] (no load)"
        } else {
          lappend outputs_open "[$mterm getName] open"
        }
      }
      if {!$is_tie && [llength $inputs_off] == 0 && [llength $outputs_loaded] > 0} {
        fail "[$inst getName] drives a load with every input on its tie net: [join $outputs_loaded {; }]"
        continue
      }
      if {[llength $inputs_off] > 0 || [llength $outputs_loaded] > 0} {
        incr members_used
        set used_area [expr {$used_area + $area}]
        foreach pin $inputs_tied {
          lappend inputs_off "$pin on its tie net"
        }
        lappend used_spares [list $stem [$inst getName] $master_name $inputs_off [concat $outputs_loaded $outputs_open]]
        continue
      }

      # Unused cell: held, tied low and open
      if {!$is_flop && ![$inst isDoNotTouch]} {
        fail "[$inst getName] is not under dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal] && ![$net isDoNotTouch] && [$net getName] ni $loose_ties} {
          lappend loose_ties [$net getName]
          fail "tie net [$net getName] is not under dont_touch"
        } elseif {$is_tie && [$iterm isOutputSignal] && [llength [$net getITerms]] - 1 > $spare_tie_loads} {
          fail "[$inst getName] holds [expr {[llength [$net getITerms]] - 1}] inputs"
        }
      }
      if {!$is_tie} {
        dict lappend places $master_name [list [lindex $xs end] [lindex $ys end]]
      }
    }
    set complete [expr {[llength $failures] == $failures_before}]
    set ties [llength [lsearch -all [lmap inst $members {[$inst getMaster] getName}] $spare_tie_cell]]
    set needed [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
    if {$ties != $needed} {
      fail "cluster $stem has $ties tie cells for $inputs inputs, planned $needed"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spread 0.0
    foreach cx $xs cy $ys {
      set spread [expr {max($spread, hypot($cx - $x, $cy - $y))}]
    }
    if {$ties != $needed} {
      set complete 0
    }
    if {$complete} {
      lappend placed_clusters [list $x $y]
    }
    if {$members_used > 0} {
      set complete 0
    }
    if {$complete} {
      lappend complete_clusters [list $x $y]
    }
    puts [format "%-28s %-14s %6d %5d %9.1f %9.1f %8.1f %9s" $stem "$ties ties" [llength $members] $members_used \
      $x $y $spread [expr {$complete ? "yes" : "no"}]]
  }
}

# Spares in use, found by their connections
puts ""
puts "spares: [llength $used_spares] spare cells in use"
foreach spare $used_spares {
  lassign $spare stem name master inputs outputs
  puts "used: $stem $name $master"
  foreach line $inputs {
    puts "    in   $line"
  }
  foreach line $outputs {
    puts "    out  $line"
  }
}

# Spares that no planned cluster owns
dict for {inst_name inst} $spares {
  set owned 0
  foreach unit $spare_units {
    lassign $unit name count
    if {[regexp "^${spare_prefix}${name}_(\\d+)_" $inst_name -> index] && $index < $count} {
      set owned 1
    }
  }
  if {!$owned} {
    fail "$inst_name belongs to no planned cluster"
  }
}

# ----------------------------------------------------------------------------
# Distance from each unit's registers to the nearest spare of each type
# ----------------------------------------------------------------------------


puts ""
# The reach bar counts complete unused clusters only, since a used cluster
# cannot serve the next fix. The share within reach of any cluster as placed
# is printed beside it as a figure.
puts "Manhattan distance in um from the unit's registers to the nearest cluster as placed and to the"
puts "nearest spare of each type, median / 90th percentile, the share of registers within $spare_reach um"
puts "of a complete unused cluster (the bar, $spare_share%), and of a cluster as placed"
set header [format "%-20s %9s %13s %7s %7s" unit registers cluster unused placed]
foreach {cell planned} $spare_cluster {
  append header [format " %13s" [regsub {^sg13g2_} $cell ""]]
}
puts $header
foreach unit $spare_units {
  lassign $unit name count included excluded
  set registers [spare_unit_registers $included $excluded]
  if {[llength $registers] == 0} {
    fail "unit $name has no register"
    continue
  }
  set centres {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set distances {}
  set unused_inside 0
  foreach centre $centres {
    set nearest 1e30
    foreach place $placed_clusters {
      set nearest [expr {min($nearest, abs([lindex $centre 0] - [lindex $place 0]) +
                                       abs([lindex $centre 1] - [lindex $place 1]))}]
    }
    lappend distances $nearest
    set nearest_unused 1e30
    foreach place $complete_clusters {
      set nearest_unused [expr {min($nearest_unused, abs([lindex $centre 0] - [lindex $place 0]) +
                                                     abs([lindex $centre 1] - [lindex $place 1]))}]
    }
    if {$nearest_unused <= $spare_reach} {
      incr unused_inside
    }
  }
  set inside 0
  foreach distance $distances {
    if {$distance <= $spare_reach} {
      incr inside
    }
  }
  set within [expr {100.0 * $inside / [llength $distances]}]
  set within_unused [expr {100.0 * $unused_inside / [llength $distances]}]
  set row [format "%-20s %9d %6.0f / %4.0f %6.0f%% %6.0f%%" $name [llength $registers] \
    [percentile $distances 0.5] [percentile $distances 0.9] $within_unused $within]
  judge reach/$name [expr {$within_unused >= $spare_share}] \
    "unit $name: [format %.0f $within_unused]% of its registers have a complete unused cluster within $spare_reach um, bar $spare_share%"
  foreach {cell planned} $spare_cluster {
    if {![dict exists $places $cell]} {
      fail "no spare $cell for unit $name"
      append row [format " %13s" -]
      continue
    }
    set type_distances {}
    foreach centre $centres {
      set nearest 1e30
      foreach place [dict get $places $cell] {
        set nearest [expr {min($nearest, abs([lindex $centre 0] - [lindex $place 0]) +
                                         abs([lindex $centre 1] - [lindex $place 1]))}]
      }
      lappend type_distances $nearest
    }
    append row [format " %6.0f / %4.0f" [percentile $type_distances 0.5] [percentile $type_distances 0.9]]
  }
  puts $row
}

# ----------------------------------------------------------------------------
# Amount
# ----------------------------------------------------------------------------

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts ""
puts [format "spares: %d clusters planned, %d spare cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
  $planned_clusters [dict size $spares] $spare_area $share $cell_area]
puts [format "spares: %d clusters complete and unused, %d spare cells in use, %.1f um2" \
  [llength $complete_clusters] [llength $used_spares] $used_area]
puts [format "spares: utilization %.2f%%" [level_utilization]]
if {$share < 1.0} {
  fail "spares take [format %.2f $share]% of the standard-cell area, under 1%"
}

foreach key $pending_keys {
  if {[lsearch -exact $pending_seen $key] < 0} {
    fail "$key is on the pending list but names no item of this report"
  }
}

if {[llength $failures] > 0} {
  puts "spares: $level FAILED, [llength $failures] faults"
  exit 1
}
if {[llength $pending_seen] > 0} {
  puts "spares: $level passed, listed misses open: [llength $pending_seen]"
} else {
  puts "spares: $level passed"
}
