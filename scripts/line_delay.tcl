# ============================================================================
# line_delay.tcl : delay per mm of the frame bus's middle line
# ============================================================================

# Reads a level's stage database with the flow's parasitics estimate of that
# stage (global route), and for each bit of the frame bus times the line from
# the first stage register's output to the second stage register's data
# input at the slow corner. Prints each bit's delay and length, and the mean
# and worst delay per mm. Fails when no bit is found or a bit has no path.
#   LINE_STAGE   stage database name, such as 5_1_grt
#   LINE_FROM    first register pattern, LINE_TO second, LINE_BITS count

source $::env(FLOW_DIR)/common.tcl
load_design $::env(LINE_STAGE)
read_constraints_after_tree
estimate_parasitics -global_routing

set block [ord::get_db_block]
set bits $::env(LINE_BITS)
set rows {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set from [$block findInst [format $::env(LINE_FROM) $bit]]
  set to [$block findInst [format $::env(LINE_TO) $bit]]
  if {$from eq "NULL" || $to eq "NULL"} {
    error "line_delay: bit $bit has no register pair"
  }
  set q [sta::db_to_sta_pin [$from findITerm Q]]
  set d [sta::db_to_sta_pin [$to findITerm D]]
  set path [find_timing_paths -from $q -to $d -path_delay max -corner slow]
  if {[llength $path] == 0} {
    error "line_delay: bit $bit has no timed path"
  }
  # Arrival at the first register's output and at the second's input
  set q_time ""
  set d_time ""
  foreach point [get_property [lindex $path 0] points] {
    set pin [get_property $point pin]
    if {$pin eq $q} {
      set q_time [get_property $point arrival]
    }
    if {$pin eq $d} {
      set d_time [get_property $point arrival]
    }
  }
  if {$q_time eq "" || $d_time eq ""} {
    error "line_delay: bit $bit: the path misses its register pins"
  }
  set length [um [expr {abs([lindex [$to getLocation] 0] - [lindex [$from getLocation] 0]) +
                        abs([lindex [$to getLocation] 1] - [lindex [$from getLocation] 1])}]]
  set delay [expr {$d_time - $q_time}]
  lappend rows [list $bit $delay $length [expr {$delay / ($length / 1000.0)}]]
  puts [format "line_delay: bit %3d  delay %.3f ns  length %.0f um  %.3f ns/mm" $bit $delay $length \
    [expr {$delay / ($length / 1000.0)}]]
}
set per_mm [lmap row $rows {lindex $row 3}]
set delays [lmap row $rows {lindex $row 1}]
puts [format "line_delay: %d bits, delay mean %.3f worst %.3f ns, per mm mean %.3f worst %.3f ns/mm" \
  [llength $rows] [expr {[tcl::mathop::+ {*}$delays] / [llength $rows]}] [tcl::mathfunc::max {*}$delays] \
  [expr {[tcl::mathop::+ {*}$per_mm] / [llength $rows]}] [tcl::mathfunc::max {*}$per_mm]]
