# ============================================================================
# common.tcl : libraries, design and queries shared by the stages
# ============================================================================

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set flow_dir  $::env(FLOW_DIR)

# Libraries
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

source $flow_dir/$level/settings.tcl

# Design from the netlist or from the last stage's database
proc load_design {from} {
  global level build_dir
  if {$from eq "netlist"} {
    read_verilog $build_dir/synth/$level.v
    link_design $level
  } else {
    read_db $build_dir/$from.odb
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_RC_TCL)
}

# Instances of a master, by master and instance name patterns, in name order
proc find_instances {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell and SRAM area over the level's own core. At the top that is the
# strip above the partitions, whose row the partitions and channels fill.
proc level_utilization {} {
  global partition_masters
  set block [ord::get_db_block]
  set used 0.0
  set partition_top 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
      set partition_top [expr {max($partition_top, [um [[$inst getBBox] yMax]])}]
    } else {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set bottom [expr {max([um [$core yMin]], $partition_top)}]
  set area [expr {[um [$core dx]] * ([um [$core yMax]] - $bottom)}]
  return [expr {100.0 * $used / $area}]
}

# Design figures written as name value lines, for the run table
proc write_figures {file figures} {
  set out [open $file w]
  foreach {name value} $figures {
    puts $out [format "%-24s %s" $name $value]
  }
  close $out
}
