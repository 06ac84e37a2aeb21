# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

# One session times one mode at one corner, so that a generated clock never
# mixes the delays of two corners
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "flat_timing: $path is missing or empty"
    exit 1
  }
  return $path
}

set mode       [input FLAT_MODE]
set corner     [input FLAT_CORNER]
set top        [input FLAT_TOP]
set copies     [input FLAT_PARTITION_INSTANCES]
set report     [input FLAT_REPORT]
set libraries  [lmap path [input FLAT_LIBS] { need_file $path }]
set netlists   [lmap path [input FLAT_NETLISTS] { need_file $path }]
set top_spef   [need_file [input FLAT_TOP_SPEF]]
set block_spef [need_file [input FLAT_PARTITION_SPEF]]
set sdc        [need_file [input FLAT_SDC]]
set held       [expr {[info exists ::env(FLAT_RESETS_HELD)] && $::env(FLAT_RESETS_HELD)}]
file delete -force $report

# The router's timer takes a thread count, sta runs on one
if {[info commands set_thread_count] ne ""} {
  set_thread_count [input FLAT_THREADS]
}

# ============================================================================
# Design and parasitics
# ============================================================================

foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $block_spef
}

# Port budgets count from the mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set lines {}
set failed 0

proc record {key value} {
  global lines mode corner
  lappend lines [format "%-48s %s" "$mode.$corner.$key" $value]
}

# Drivers left without parasitics, such as a partition copy whose SPEF names
# did not match
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts stderr "flat_timing: the parasitic annotation report was not understood"
  exit 1
}
record unannotated_drivers [expr {$unannotated + $partial}]

# ============================================================================
# Slack by clock
# ============================================================================

# clk_cfg is divided from clk_core on the same tree, so paths between the two
# count as their capture clock's own
proc launch_clocks {clock} {
  set family {clk_core clk_cfg}
  if {$clock in $family} {
    return [get_clocks -quiet $family]
  }
  return [get_clocks $clock]
}

# Worst slack of one path group into one clock, or none when nothing is timed
proc worst_slack {group delay clock} {
  set ends [find_timing_paths -path_group $group -path_delay $delay \
              -from [launch_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set setup [worst_slack $clock max $clock]
  set hold  [worst_slack $clock min $clock]
  record setup_wns_ns.$clock $setup
  record hold_wns_ns.$clock $hold
  if {$setup eq "none" || $hold eq "none"} {
    puts stderr "flat_timing: $mode $corner has no path into $clock"
    set failed 1
  }

  # Each reset tree ends on registers of one clock. A mode that holds every
  # clear inactive by case analysis leaves nothing to time there.
  set recovery [worst_slack asynchronous max $clock]
  set removal  [worst_slack asynchronous min $clock]
  record recovery_wns_ns.$clock $recovery
  record removal_wns_ns.$clock $removal
  if {!$held && ($recovery eq "none" || $removal eq "none")} {
    puts stderr "flat_timing: $mode $corner has no reset tree on $clock"
    set failed 1
  }
}

# The core reset's tree, by level: the top's own registers and each partition
# behind its retiming flop
proc level_of {name} {
  foreach copy $::copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return top
}

if {"clk_core" in $clocks} {
  set clears {}
  foreach pin [all_registers -clock [get_clocks clk_core] -async_pins] {
    dict lappend clears [level_of [get_full_name $pin]] $pin
  }
  foreach level [lsort [dict keys $clears]] {
    foreach {kind delay} {recovery max removal min} {
      set ends [find_timing_paths -path_group asynchronous -path_delay $delay \
                  -from [launch_clocks clk_core] -to [dict get $clears $level] -group_path_count 1]
      set slack none
      if {[llength $ends] > 0} {
        set slack [format "%.3f" [get_property [lindex $ends 0] slack]]
      }
      record ${kind}_wns_ns.clk_core.$level $slack
    }
  }
}

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Arrival at a register's clock pin, midway between the early and the late
# arrival so that the derates cancel, from the clock's rising edge
proc clock_arrivals {clock} {
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge}]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Registers by level: each partition copy, and the top's own
proc by_level {arrivals} {
  set groups {}
  foreach {pin time} $arrivals {
    dict lappend groups [level_of $pin] $time
  }
  return $groups
}

foreach clock $clocks {
  set arrivals [clock_arrivals $clock]
  if {[llength $arrivals] == 0} {
    puts stderr "flat_timing: $mode $corner has no register on $clock"
    set failed 1
    continue
  }
  set groups [by_level $arrivals]
  set times [dict values $arrivals]
  record registers.$clock [expr {[llength $arrivals] / 2}]
  record insertion_ns.$clock [format "%.3f" [mean $times]]
  record skew_ns.$clock [format "%.3f" [spread $times]]

  # clk_core's targets count at each level, and its skew across the partitions
  if {$clock eq "clk_core"} {
    set partition_times {}
    set means {}
    foreach level [lsort [dict keys $groups]] {
      set level_times [dict get $groups $level]
      record insertion_ns.$clock.$level [format "%.3f" [mean $level_times]]
      if {$level ne "top"} {
        lappend partition_times {*}$level_times
        lappend means [mean $level_times]
      }
    }
    if {[llength $means] != [llength $copies]} {
      puts stderr "flat_timing: $mode $corner finds clk_core registers in [llength $means] of [llength $copies] partitions"
      set failed 1
    } else {
      record skew_ns.$clock.partitions [format "%.3f" [spread $partition_times]]
      record mean_spread_ns.$clock.partitions [format "%.3f" [spread $means]]
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$failed} {
  exit 1
}
