# ============================================================================
# eldana_lrx.func.sdc : top constraints, functional mode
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
foreach channel {0 1 2 3} {
  create_clock -name clk_rx$channel -period $period [get_ports clk_rx$channel]
}

# Configuration gate output, flat in the layout and still in its modules
# during synthesis
set cfg_gate [get_pins -quiet {u_clock_reset.u_cfg_gate.u_gate/GCLK}]
if {[llength $cfg_gate] == 0} {
  set cfg_gate [get_pins {u_clock_reset/u_cfg_gate/u_gate/GCLK}]
}

# The gate opens on alternate clk_core cycles, so its output carries every
# other clk_core pulse. The gate has no timing arc from its enable, so the
# generated clock follows clk_core's own tree.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $cfg_gate

set_clock_uncertainty -setup 0.24 [get_clocks {clk_core clk_rx*}]
set_clock_uncertainty -setup 0.48 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
# Functional mode: every asynchronous clear live and the configuration
# clock gate following its enable
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# ADC interfaces, clk_rx0 to clk_rx3
# ============================================================================

# Sample window counts from the forwarded clock at the pin
foreach channel {0 1 2 3} {
  set adc_inputs [get_ports "rx${channel}_adc_data[*] rx${channel}_adc_marker"]
  set_input_delay -clock clk_rx$channel -max 3.6 $adc_inputs
  set_input_delay -clock clk_rx$channel -min 0.8 $adc_inputs
}

# ============================================================================
# SoC interfaces, clk_core
# ============================================================================

set core_clock [at_mean_arrival clk_core]

# Frame bus pass-through
set_input_delay  {*}$core_clock -max 4.4 [get_ports {fb_in_data[*] fb_in_side[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {fb_in_data[*] fb_in_side[*]}]
set_output_delay {*}$core_clock -max 4.4 [get_ports {fb_out_data[*] fb_out_side[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {fb_out_data[*] fb_out_side[*]}]

# Point stream and hop code
set_input_delay  {*}$core_clock -max 3.2 [get_ports pt_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports pt_ready]
set_output_delay {*}$core_clock -max 3.6 [get_ports {pt_valid pt_data[*] hop_valid hop_code[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {pt_valid pt_data[*] hop_valid hop_code[*]}]

# Test mode is held by case analysis in every timing mode. Synthesis keeps
# an enable multiplexer on every register whose clear an untimed input
# reaches, and test mode selects every clear. For synthesis alone it is
# therefore given a clk_core budget, so that the enables behind the clears
# become clock gates.
if {[info exists ::env(LRX_SYNTHESIS)]} {
  set_input_delay {*}$core_clock -max 0.0 [get_ports test_mode]
  set_input_delay {*}$core_clock -min 0.0 [get_ports test_mode]
}

# Blanking handshake and configuration phase
set_input_delay  {*}$core_clock -max 3.2 [get_ports {rx*_blank_req}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {rx*_blank_req}]
set_output_delay {*}$core_clock -max 3.6 [get_ports {rx*_blank_ack cfg_phase}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rx*_blank_ack cfg_phase}]

# Scan ports stay timed in this mode, because the stitched chains share their
# flops. Chain 4 N + 3 of partition N holds its clk_rx flops and every other
# chain is on clk_core. The test controller drives and samples them at the
# block's edge, so they keep 1.0 ns outside and the wire across the strip
# has the rest of the cycle.
set core_clock [at_mean_arrival clk_core]
foreach index {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18 19} {
  set_input_delay  {*}$core_clock -max 1.0 [get_ports "scan_in\[$index\]"]
  set_input_delay  {*}$core_clock -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$core_clock -max 1.0 [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$core_clock -min 0.0 [get_ports "scan_out\[$index\]"]
}
foreach channel {0 1 2 3} {
  set rx_clock [at_mean_arrival clk_rx$channel]
  set index [expr {4 * $channel + 3}]
  set_input_delay  {*}$rx_clock -max 1.0 [get_ports "scan_in\[$index\]"]
  set_input_delay  {*}$rx_clock -min 0.0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$rx_clock -max 1.0 [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$rx_clock -min 0.0 [get_ports "scan_out\[$index\]"]
}

# ============================================================================
# AXI4-Lite, clk_cfg
# ============================================================================

set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay  {*}$cfg_clock -max 6.4 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay  {*}$cfg_clock -min 0.0 [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_output_delay {*}$cfg_clock -max 6.4 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# ============================================================================
# Point buffer reads
# ============================================================================

# The 512x64 point buffers give their data up to 6.74 ns after the clock at
# the slow corner with the late derate, more than a 150 MHz cycle. The
# assembler captures it at the second edge after the read, and no access to
# the buffer comes at the edge between, so that the output holds; the
# monitor bound into the assembler checks this in every bench run.
set point_buffers [get_cells -quiet {u_assembler.u_buffer0.u_macro u_assembler.u_buffer1.u_macro}]
if {[llength $point_buffers] == 0} {
  set point_buffers [get_cells {u_assembler/u_buffer0/u_macro u_assembler/u_buffer1/u_macro}]
}
# Two cycles from each point buffer's read to its capture flops, as above
set_multicycle_path 2 -setup -from $point_buffers
# Hold stays at the read's own edge: the capture flops hold their data until
# the second edge
set_multicycle_path 1 -hold -from $point_buffers

# ============================================================================
# Resets
# ============================================================================

# The core reset is asynchronous at the pin and enters a two-flop
# synchronizer, so only its wire is bounded. Synthesis keeps an enable
# multiplexer on every register whose clear an exception reaches, and the
# test-mode bypass joins the pin to every clear. For synthesis alone the pin
# is therefore given half a cycle from clk_core. In functional mode every
# clear comes from the synchronizer, whose release is timed to clk_core, and
# in test mode the tester drives the pin as a synchronous input.
if {[info exists ::env(LRX_SYNTHESIS)]} {
  set_input_delay {*}$core_clock -max $half_period [get_ports rst_core_n]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
} else {
  set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
  # Asynchronous assertion has no hold requirement
  set_false_path -hold -from [get_ports rst_core_n]
}

# Each partition synchronizes its channel reset on its own clocks. The top's
# wiring to the partition gets half a core cycle, the partition the other half.
set_max_delay $half_period -ignore_clock_latency -to [get_pins {u_channel*/rx_rst_n}]
# The channel resets are asynchronous all the way, so no hold requirement
set_false_path -hold -to [get_pins {u_channel*/rx_rst_n}]
