# ============================================================================
# four_state.mk : four-state reset simulation of the RTL top
# ============================================================================

FOUR_STATE_SIM     ?= poppy
FOUR_STATE_WORK    ?= $(BUILD)/four_state
FOUR_STATE_SEED    ?= 1
FOUR_STATE_THREADS ?= 8
FOUR_STATE_BENCH   ?= $(ROOT)/tests/four_state/eldana_lrx_four_state_tb.sv
FOUR_STATE_SOURCES ?= $(ROOT)/rtl/lrx_pkg.sv $(filter-out %/lrx_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

four_state_sram_models := $(foreach size,256x32 256x64 512x64,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The run passes only when the simulator exits cleanly and the bench has
# printed its verdict
.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_WORK)
	cd $(FOUR_STATE_WORK) && $(FOUR_STATE_SIM) sim --threads $(FOUR_STATE_THREADS) \
	  --timescale 1ns/1ps -nospecify --top eldana_lrx_four_state_tb --seed $(FOUR_STATE_SEED) \
	  $(FOUR_STATE_SOURCES) $(ROOT)/tb/models/sg13g2_slgcp_1.sv $(four_state_sram_models) \
	  $(FOUR_STATE_BENCH) > four_state.log 2>&1; \
	  status=$$?; tail -25 four_state.log; \
	  test $$status -eq 0 && grep -q "four_state: PASS" four_state.log
