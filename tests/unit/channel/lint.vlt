// ============================================================================
// lint.vlt : lint waivers for the channel partition
// ============================================================================

`verilator_config
// Package constants serve every unit, so each unit leaves some unused
lint_off -rule UNUSEDPARAM -file "*/lrx_pkg.sv"
// A record's low bits and the low product bits carry nothing the writer needs
lint_off -rule UNUSEDSIGNAL -file "*/lrx_record_writer.sv" -match "*rec_data*"
lint_off -rule UNUSEDSIGNAL -file "*/lrx_record_writer.sv" -match "*product*"
// Scan ports are connected when the chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/lrx_channel.sv" -match "*scan_*"
lint_off -rule UNUSEDSIGNAL -file "*/lrx_channel.sv" -match "*search_busy*"
// Kit SRAM models
lint_off -file "*/sg13g2_sram/verilog/*"
