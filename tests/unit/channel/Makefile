# ============================================================================
# Makefile : lint, simulation and cell count of the channel partition
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/channel
SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THREADS   := 4

# Sources in dependency order
RTL := $(addprefix $(ROOT)/rtl/, \
	lrx_pkg.sv lrx_sync.sv lrx_reset_sync.sv lrx_reset_retime.sv lrx_skid.sv \
	lrx_sram_256x32.sv lrx_sram_256x64.sv \
	lrx_sincos_table.sv lrx_adc_capture.sv lrx_nco.sv lrx_correlator.sv lrx_cordic.sv lrx_front_end.sv \
	lrx_hop_crossing.sv lrx_record_fifo.sv \
	lrx_search_lane.sv lrx_search_loader.sv lrx_search_reduce.sv lrx_flag_queue.sv lrx_search.sv \
	lrx_channel_control.sv lrx_record_writer.sv lrx_channel.sv)

MODELS := $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all lint sim writer cells clean

all: lint writer sim cells

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(addprefix -v ,$(MODELS)) +define+FUNCTIONAL --top-module lrx_channel

sim:
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) --threads 1 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module tb_channel --Mdir $(BUILD)/sim -o tb_channel \
	  $(RTL) $(MODELS) tb_channel.sv
	$(BUILD)/sim/tb_channel | tee $(BUILD)/sim/tb_channel.log
	grep -q '^PASS tb_channel' $(BUILD)/sim/tb_channel.log

writer:
	mkdir -p $(BUILD)/writer
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_writer --Mdir $(BUILD)/writer -o tb_writer \
	  $(ROOT)/rtl/lrx_pkg.sv $(ROOT)/rtl/lrx_record_writer.sv tb_writer.sv
	$(BUILD)/writer/tb_writer | tee $(BUILD)/writer/tb_writer.log
	grep -q '^PASS tb_writer' $(BUILD)/writer/tb_writer.log

LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Generic gates per unit, then the flat partition mapped to the slow corner
cells:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p 'read_slang --top lrx_channel $(RTL) sram_blackbox.sv' \
	  -p 'synth -top lrx_channel' -p 'tee -o $(BUILD)/synth/units.txt stat' -p flatten \
	  -p 'dfflibmap -liberty $(LIBERTY)' -p 'abc -D 8000 -liberty $(LIBERTY)' -p opt_clean \
	  -p 'tee -o $(BUILD)/synth/mapped.txt stat -liberty $(LIBERTY)' > /dev/null
	grep -E '^=== |^ +[0-9]+ cells$$' $(BUILD)/synth/units.txt
	grep -E '^ +[0-9]+ cells$$|Chip area' $(BUILD)/synth/mapped.txt

clean:
	rm -rf $(BUILD)/sim $(BUILD)/writer $(BUILD)/synth
