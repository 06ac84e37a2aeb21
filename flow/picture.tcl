# ============================================================================
# picture.tcl : picture of a placed or routed level from its DEF
# ============================================================================

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

# The grid's straps would hide the cells, so the picture is drawn from a
# copy of the DEF without its special nets
set def [file rootname $::env(FLOW_PICTURE_DEF)]
set def_in [open $def.def]
set def_out [open ${def}_picture.def w]
set in_special 0
while {[gets $def_in line] >= 0} {
  if {[regexp {^SPECIALNETS} $line]} {
    set in_special 1
  }
  if {!$in_special} {
    puts $def_out $line
  }
  if {[regexp {^END SPECIALNETS} $line]} {
    set in_special 0
  }
}
close $def_in
close $def_out
read_def ${def}_picture.def

save_image -width 1000 $::env(FLOW_IMAGE)
