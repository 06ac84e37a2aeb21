# ============================================================================
# lrx_channel.func.sdc : partition constraints, functional mode
# ============================================================================

# ============================================================================
# Speed grade
# ============================================================================

# The grade is the clk_core frequency in MHz: 150 for release 1.2, the
# default, and 125 for release 1.1. The flow takes it from the environment
# and sign-off from its mode's variables. Periods, the crossing bounds and
# the budgets between the levels follow it; the port budgets of the
# specification stay in ns at both grades. Setup uncertainty stays at the
# 125 MHz figures, 3% of that period, which are the locked floor and 3.6% of
# the 150 MHz period.
if {[info exists LRX_GRADE]} {
  set grade $LRX_GRADE
} elseif {[info exists ::env(LRX_GRADE)]} {
  set grade $::env(LRX_GRADE)
} else {
  set grade 150
}
switch -- $grade {
  125     { set period 8.000; set half_period 4.000 }
  150     { set period 6.667; set half_period 3.333 }
  default { error "speed grade $grade MHz is not defined: 125 or 150" }
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_rx   -period $period [get_ports clk_rx]

set_clock_uncertainty -setup 0.24 [get_clocks {clk_core clk_rx}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_rx}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan chains off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every asynchronous clear live
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# ADC interface, clk_rx
# ============================================================================

# Sample window counts from the forwarded clock at the pin
set adc_inputs [get_ports {adc_data[*] adc_marker}]
set_input_delay -clock clk_rx -max 3.6 $adc_inputs
set_input_delay -clock clk_rx -min 0.8 $adc_inputs

# ============================================================================
# Top interfaces, clk_core
# ============================================================================

# Hop command, register requests, results, flags, credits and blanking. Each
# side of the boundary is registered, so half the period is given to the top.
set core_inputs [get_ports {hop_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] res_ready flag_ready blank_req}]
set core_outputs [get_ports {cfg_ready cfg_rdata[*] cfg_rvalid res_valid res_data[*] flag_valid flag_freq[*] buf_free[*] blank_ack}]
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max $half_period $core_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Test mode is held by case analysis in every timing mode. Synthesis keeps
# an enable multiplexer on every register whose clear an untimed input
# reaches, and test mode selects every clear. For synthesis alone it is
# therefore given a clk_core budget, so that the enables behind the clears
# become clock gates.
if {[info exists ::env(LRX_SYNTHESIS)]} {
  set_input_delay {*}$core_clock -max 0.0 [get_ports test_mode]
  set_input_delay {*}$core_clock -min 0.0 [get_ports test_mode]
}

# Scan ports stay timed in this mode, because the stitched chains share their
# flops. Chains 0 to 2 hold the clk_core flops and chain 3 the clk_rx flops.
set rx_clock [at_mean_arrival clk_rx]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core_clock -max $half_period $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $half_period $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$rx_clock -max $half_period [get_ports {scan_in[3]}]
set_input_delay  {*}$rx_clock -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_clock -max $half_period [get_ports {scan_out[3]}]
set_output_delay {*}$rx_clock -min 0.0 [get_ports {scan_out[3]}]

# ============================================================================
# Resets
# ============================================================================

# The core reset leaves the top's synchronizer on clk_core, so its recovery
# and removal at the retiming flop are timed like any other input.
set_input_delay {*}$core_clock -max $half_period [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]

# The channel reset is asynchronous and reaches only the two synchronizers.
# It gets half a core cycle here and the top's wiring the other half.
set_max_delay $half_period -ignore_clock_latency -from [get_ports rx_rst_n]
# Asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rx_rst_n]

# ============================================================================
# Crossings between clk_rx and clk_core
# ============================================================================

# The ADC clock is forwarded and asynchronous to clk_core. Every crossing
# passes a two-flop synchronizer or is held data qualified by one, so its
# delay is bounded to one period instead of being timed between edges.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Same bound for the hop command and the read pointer into clk_rx
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
