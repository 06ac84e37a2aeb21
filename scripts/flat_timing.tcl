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

set mode         [input FLAT_MODE]
set corner       [input FLAT_CORNER]
set top          [input FLAT_TOP]
set copies       [input FLAT_PARTITION_INSTANCES]
set report       [input FLAT_REPORT]
set reset_report [input FLAT_RESET_REPORT]
set path_report  [input FLAT_PATH_REPORT]
set libraries    [lmap path [input FLAT_LIBS] { need_file $path }]
set netlists     [lmap path [input FLAT_NETLISTS] { need_file $path }]
set top_spef     [need_file [input FLAT_TOP_SPEF]]
set block_spef   [need_file [input FLAT_PARTITION_SPEF]]
set sdc          [need_file [input FLAT_SDC]]
set extra_sdc    {}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra_sdc [need_file $::env(FLAT_EXTRA_SDC)]
}
file delete -force $report $reset_report $path_report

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

# Channel resets in shift
# The top's shift constraints bound each channel reset only as a wire to its
# partition's pin, where the partition's own shift constraints take over with
# an input delay against clk_rx. Flat timing has no such boundary, so each
# port gets an input delay against its channel's clock and the partition's
# clk_rx tree is timed from the port. The tester drives the channel resets as
# it drives rst_core_n, so the delay is the one the top gives rst_core_n.
if {$mode eq "shift"} {
  foreach port [get_ports -quiet rx*_rst_n] {
    set name [get_full_name $port]
    if {![regexp {^rx(\d+)_rst_n$} $name -> channel]} {
      continue
    }
    set rx_clock [at_mean_arrival clk_rx$channel]
    set_input_delay {*}$rx_clock -max 8.0 $port
    set_input_delay {*}$rx_clock -min 0.0 $port
  }
}

if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

set lines {}
set failed 0

proc record {key value} {
  global lines mode corner
  lappend lines [format "%-48s %s" "$mode.$corner.$key" $value]
}

proc complain {message} {
  global mode corner failed
  puts stderr "flat_timing: $mode $corner: $message"
  set failed 1
}

set paths [open $path_report w]

# ============================================================================
# Parasitics
# ============================================================================

# A driver whose net has no load has no wire, so the extraction writes no
# parasitics for it and the timer counts it as unannotated. Such drivers are
# listed and left out of the count. Every driver with a load must be
# annotated, or a name of one level's SPEF did not match the flat netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts stderr "flat_timing: the parasitic annotation report was not understood"
  exit 1
}

# The report lists the unannotated drivers, then the partially annotated ones
set unloaded {}
set loaded {}
set partly {}
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    puts stderr "flat_timing: unannotated driver $name not found in the netlist"
    exit 1
  }
  if {$section eq "partial"} {
    lappend partly $name
  } elseif {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $loaded] + [llength $unloaded] != $unannotated || [llength $partly] != $partial} {
  puts stderr "flat_timing: the parasitic annotation report lists other drivers than it counts"
  exit 1
}

set missing [concat $loaded $partly]
record unannotated_drivers [llength $missing]
record unloaded_drivers [llength $unloaded]
puts $paths "Drivers with a load and no parasitics: [llength $loaded]"
foreach name $loaded {
  puts $paths "  $name"
}
puts $paths "Drivers with partial parasitics: [llength $partly]"
foreach name $partly {
  puts $paths "  $name"
}
puts $paths "Drivers without a load, so without parasitics: [llength $unloaded]"
foreach name $unloaded {
  puts $paths "  $name"
}
if {[llength $missing] > 0} {
  complain "[llength $missing] drivers with a load lack parasitics, for example [lindex $missing 0]"
}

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

# Worst path of one clock's own path group, or none when nothing is timed
proc worst_path {delay clock} {
  set ends [find_timing_paths -path_group $clock -path_delay $delay \
              -from [launch_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

# The worst path of each clock in full, from the same search as its slack,
# and one summary line of it. The table's readers skip lines that start
# with a hash, so the summary stays out of their figures.
set summaries {}

proc report_worst_path {kind delay clock path} {
  global paths summaries mode corner
  set slack [format "%.3f" [get_property $path slack]]
  with_output_to_variable text {
    report_checks -path_group $clock -path_delay $delay -from [launch_clocks $clock] \
      -to [get_clocks $clock] -group_path_count 1 -format full_clock_expanded -digits 3
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> printed] ||
      abs($printed - $slack) > 0.0015} {
    complain "the report of the worst $kind path into $clock does not give its slack $slack ns"
  }
  puts $paths "\n$clock, worst $kind path"
  puts $paths $text
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  set from_clock [get_property $path startpoint_clock]
  lappend summaries [format "# %-46s %8s  %s (%s) -> %s (%s)" "$mode.$corner.${kind}_path.$clock" $slack \
    [get_full_name $from] [expr {$from_clock eq "" ? "none" : [get_name $from_clock]}] \
    [get_full_name $to] $clock]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set untimed 0
  foreach {kind delay} {setup max hold min} {
    set path [worst_path $delay $clock]
    if {$path eq ""} {
      record ${kind}_wns_ns.$clock none
      set untimed 1
      continue
    }
    record ${kind}_wns_ns.$clock [format "%.3f" [get_property $path slack]]
    report_worst_path $kind $delay $clock $path
  }
  if {$untimed} {
    complain "no path into $clock"
  }
}

# Paths between the levels on clk_core: from the top's own registers into
# the partitions and back, which the levels' clock insertions set apart.
# Figures for the integration notes; the clock's own figures above judge.
if {$mode eq "func"} {
  set top_registers {}
  set partition_registers {}
  foreach register [all_registers -edge_triggered] {
    if {[regexp {^u_channel[0-9]+/} [get_full_name $register]]} {
      lappend partition_registers $register
    } else {
      lappend top_registers $register
    }
  }
  foreach {name from to} [list top_to_partitions $top_registers $partition_registers \
                               partitions_to_top $partition_registers $top_registers] {
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
      if {[llength $ends] == 0} {
        record level_${kind}_ns.$name none
      } else {
        record level_${kind}_ns.$name [format "%.3f" [get_property [lindex $ends 0] slack]]
        puts "flat_timing: $name $kind [get_full_name [get_property [lindex $ends 0] startpoint]] -> [get_full_name [get_property [lindex $ends 0] endpoint]]"
      }
    }
  }
}

# ============================================================================
# Reset trees
# ============================================================================

proc level_of {name} {
  foreach copy $::copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return top
}

# A tree is named by its level and the clock of the flops it clears. The
# top's flops behind the clk_cfg gate form clk_cfg's tree in both modes, since
# shift has no clk_cfg and the gate passes clk_core there.
set gated {}
foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *u_cfg_gate*] {
  foreach cell [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -only_cells] {
    dict set gated [get_full_name $cell] 1
  }
}

set trees {}
set tree_clock {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -async_pins] {
    set full [get_full_name $pin]
    set level [level_of $full]
    set tree_name $name
    if {$level eq "top" && [dict exists $gated [get_full_name [get_cells -of_objects $pin]]]} {
      set tree_name clk_cfg
    } elseif {$level ne "top"} {
      regsub {^clk_rx\d+$} $name clk_rx tree_name
    }
    dict lappend trees $level.$tree_name $pin
    dict set tree_clock $level.$tree_name $name
  }
}

# Every level has its core tree and the partitions their clk_rx tree. The
# top's clk_cfg tree is expected once a clock gate is found.
set expected [list top.clk_core]
if {[dict size $gated] > 0} {
  lappend expected top.clk_cfg
} else {
  complain "no clock gate at the top, so clk_cfg's tree is not found"
}
foreach copy $copies {
  lappend expected $copy.clk_core $copy.clk_rx
}
foreach tree $expected {
  if {![dict exists $trees $tree]} {
    dict set trees $tree {}
  }
}

# Each tree is timed from its own clock: a synchronizer's last stage in func,
# the reset port in shift. A clear launched by another clock is the
# asynchronous assertion into a synchronizer, which is not timed.
set rows {}
foreach tree [lsort [dict keys $trees]] {
  set pins [dict get $trees $tree]
  set row [list $tree]
  set endpoints 0
  foreach {kind delay} {recovery max removal min} {
    set slack none
    if {[llength $pins] > 0} {
      set found [find_timing_paths -path_group asynchronous -path_delay $delay \
                   -from [launch_clocks [dict get $tree_clock $tree]] -to $pins \
                   -endpoint_path_count 1 -group_path_count [llength $pins]]
      set worst {}
      foreach path $found {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst ne ""} {
        set slack [format "%.3f" [get_property $worst slack]]
        set endpoints [expr {max($endpoints, [llength $found])}]
        puts $paths "\n$tree, worst $kind"
        with_output_to_variable text {
          report_checks -path_delay $delay -from [launch_clocks [dict get $tree_clock $tree]] \
            -to [get_property $worst endpoint] -format full_clock_expanded -digits 3
        }
        puts $paths $text
      }
    }
    lappend row $slack
    if {$slack eq "none"} {
      complain "$tree has no timed $kind check"
    } elseif {$slack < 0} {
      complain "$tree has $kind slack $slack ns"
    }
  }
  lappend rows [linsert $row 1 $endpoints]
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

# Register clock pins behind any clock gate, found by walking each gate's
# output net through the tree's buffers
proc gated_clock_pins {} {
  set found {}
  set nets {}
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      lappend nets [get_nets -of_objects $output]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_property $cell liberty_cell] name]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  return $found
}
set gated_pins [gated_clock_pins]

foreach clock $clocks {
  set arrivals [clock_arrivals $clock]
  if {[llength $arrivals] == 0} {
    complain "no register on $clock"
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
      complain "clk_core registers found in [llength $means] of [llength $copies] partitions"
    } else {
      record skew_ns.$clock.partitions [format "%.3f" [spread $partition_times]]
      record mean_spread_ns.$clock.partitions [format "%.3f" [spread $means]]
    }
  }

  # Leaves behind a clock gate and free ones, each with its earliest and
  # latest arrival, so that a late gated branch does not vanish in the mean
  foreach kind {gated free} {
    set kind_times {}
    foreach {pin time} $arrivals {
      if {[dict exists $gated_pins $pin] == ($kind eq "gated")} {
        lappend kind_times $time
      }
    }
    if {[llength $kind_times] > 0} {
      record leaves.$kind.$clock [llength $kind_times]
      record arrival_min_ns.$kind.$clock [format "%.3f" [tcl::mathfunc::min {*}$kind_times]]
      record arrival_max_ns.$kind.$clock [format "%.3f" [tcl::mathfunc::max {*}$kind_times]]
    }
  }
}

# ============================================================================
# Reports
# ============================================================================

close $paths

set handle [open $report w]
puts $handle [join [concat $lines $summaries] \n]
close $handle
puts [join [concat $lines $summaries] \n]

set table {}
foreach row $rows {
  lassign $row tree endpoints recovery removal
  lappend table [format "%-6s %-6s %-20s %9s %12s %12s" $mode $corner $tree $endpoints $recovery $removal]
}
set handle [open $reset_report w]
puts $handle [join $table \n]
close $handle
puts [join $table \n]

if {$failed} {
  exit 1
}
