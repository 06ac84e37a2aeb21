# ============================================================================
# change_paths.tcl : slack of the paths through a metal-only change
# ============================================================================

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "change_paths: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "change_paths: $path is missing or empty"
    exit 1
  }
  return $path
}

set corner    [input CHANGE_CORNER]
set report    [input CHANGE_REPORT]
set database  [need_file [input CHANGE_DB]]
set libraries [lmap path [input CHANGE_LIBS] { need_file $path }]
set spef      [need_file [input CHANGE_SPEF]]
set sdc       [need_file [input CHANGE_SDC]]
file delete -force $report

# Setup at the slow corner, hold at the fast one
switch $corner {
  slow    { set delay max; set check setup }
  fast    { set delay min; set check hold }
  default { puts stderr "change_paths: corner $corner is neither slow nor fast"; exit 1 }
}

read_db $database
foreach library $libraries {
  read_liberty $library
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Nets that the change made: its gates' outputs and the new register
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match change_* $name] || $name eq "u_control.records_lost"} {
    lappend nets $name
  }
}
if {[llength $nets] == 0} {
  puts stderr "change_paths: the database has no net of the change"
  exit 1
}

set out [open $report w]
set failed 0
foreach name [lsort $nets] {
  set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts stderr "change_paths: no $check path through $name"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $out [format "%-28s %-5s %-5s %8.3f  %s -> %s" $name $corner $check $slack $from $to]
  if {$slack < 0} {
    set failed 1
  }
}
close $out
if {$failed} {
  puts stderr "change_paths: FAIL at $corner"
  exit 1
}
puts "change_paths: [llength $nets] nets met at $corner"
