# ============================================================================
# Makefile : front-end unit testbenches in Verilator
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/front_end/tb
RTL     := $(ROOT)/rtl
SOURCES := $(RTL)/lrx_sync.sv $(RTL)/lrx_reset_sync.sv $(RTL)/lrx_sincos_table.sv \
           $(RTL)/lrx_adc_capture.sv $(RTL)/lrx_nco.sv $(RTL)/lrx_correlator.sv \
           $(RTL)/lrx_cordic.sv $(RTL)/lrx_front_end.sv $(RTL)/lrx_hop_crossing.sv \
           $(RTL)/lrx_record_fifo.sv
VFLAGS  := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME

.PHONY: all front_end record_fifo

all: front_end record_fifo

$(BUILD)/tb_front_end/Vtb_front_end: tb_front_end.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/tb_front_end --top-module tb_front_end $< $(SOURCES) > $(BUILD)/tb_front_end.build.log 2>&1

$(BUILD)/tb_record_fifo/Vtb_record_fifo: tb_record_fifo.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/tb_record_fifo --top-module tb_record_fifo $< $(SOURCES) > $(BUILD)/tb_record_fifo.build.log 2>&1

# clk_rx slower, then faster, than clk_core
front_end: $(BUILD)/tb_front_end/Vtb_front_end
	$< +rx_period=8300 | tee $(BUILD)/tb_front_end_slow.log | grep -q "^PASS"
	$< +rx_period=7700 | tee $(BUILD)/tb_front_end_fast.log | grep -q "^PASS"

record_fifo: $(BUILD)/tb_record_fifo/Vtb_record_fifo
	$< +seed=1 +rx_period=8300 | tee $(BUILD)/tb_record_fifo_slow.log | grep -q "^PASS"
	$< +seed=2 +rx_period=7100 | tee $(BUILD)/tb_record_fifo_fast.log | grep -q "^PASS"
