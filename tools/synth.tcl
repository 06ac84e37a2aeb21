# ============================================================================
# synth.tcl : gatesyn script for one level of the layout flow
# ============================================================================

# Inputs from the make include
set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT_DIR)
set sources    $env(SYNTH_SOURCES)
set libraries  $env(SYNTH_LIBS)
set tech_lef   $env(SYNTH_TECH_LEF)
set sdc_file   $env(SYNTH_SDC)
set boxes      [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set dont_use   $env(SYNTH_DONT_USE)
set resets     $env(SYNTH_RESETS)
set clock_gate $env(SYNTH_CLOCK_GATE)
lassign $env(SYNTH_GATE_BITS) gate_min_bits gate_max_bits

set_thread_count $env(SYNTH_THREADS)

# Libraries, standard cells first since they set the units
foreach lib $libraries {
  read_liberty $lib
}
read_lef -tech $tech_lef
set_dont_use $dont_use

# Registers keep their RTL names and stay, so that the checks against the RTL
# can pair them and scan sees the flops that simulation sees
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist is built flat. A second run keeps every module apart, with
# logic still optimised across them, only to count cells by unit.
set units_only [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]
if {$units_only} {
  set_keep_hierarchy -all -across
}

foreach box $boxes {
  read_rtl -blackbox $box
}
# Named resets, so that enables behind the synchronized clears count as timed
set_reset_inputs $resets
read_rtl -top $top {*}$sources
# Constraints may source the sign-off helper for port delays
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates in place of the enable multiplexers
set_clock_gating -cells $clock_gate -min_bits $gate_min_bits -max_bits $gate_max_bits

synthesize -effort high
report_results

if {$units_only} {
  report_cell_usage > $out_dir/cells_by_unit.rpt
  exit
}

# Reports
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns -max > $out_dir/wns.rpt
report_tns -max >> $out_dir/wns.rpt

write_netlist $out_dir/$top.v
