# ============================================================================
# change_wires.tcl : wire length of each net that a change rerouted
# ============================================================================

# Reads the change record's list of routed nets, then each net's routed
# length in the base and in the changed database, one database a session
proc need {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts stderr "change_wires: $name is not set or not a file"
    exit 1
  }
  return $::env($name)
}

set record [need CHANGE_RECORD]
set database [need CHANGE_DB]
set in [open $record]
set nets {}
while {[gets $in line] >= 0} {
  if {[regexp {^nets routed: (.*)$} $line -> names]} {
    set nets $names
  }
}
close $in
if {[llength $nets] == 0} {
  puts stderr "change_wires: $record lists no routed net"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set total 0.0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts [format "%-40s %10s" $name absent]
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set total [expr {$total + $length}]
  puts [format "%-40s %10.1f" $name $length]
}
puts [format "change_wires: %d nets, %.1f um" [llength $nets] $total]
