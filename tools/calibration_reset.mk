# ============================================================================
# calibration_reset.mk : core reset across a calibration write, simulated
# ============================================================================

CAL_RESET_SIM   ?= poppy
CAL_RESET_WORK  ?= $(BUILD)/calibration_reset
CAL_RESET_BENCH ?= $(ROOT)/tests/calibration_reset/lrx_calibration_reset_tb.sv
CAL_RESET_FAULT ?= $(ROOT)/tests/cases/memory_controls/held_request_async_clear.patch

cal_reset_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call cal_reset_run,FOLDER,CHANNEL CONTROL SOURCE): passes on the bench's
# verdict and a clean exit
define cal_reset_run
	mkdir -p $1 && cd $1 && $(CAL_RESET_SIM) sim --threads 1 --timescale 1ns/1ps -nospecify \
	  --top lrx_calibration_reset_tb --seed 1 $(ROOT)/rtl/lrx_pkg.sv $(ROOT)/rtl/lrx_sync.sv $2 \
	  $(ROOT)/rtl/lrx_sram_256x32.sv $(cal_reset_models) $(CAL_RESET_BENCH) > calibration_reset.log 2>&1 && \
	  grep -q "calibration_reset: PASS" calibration_reset.log
endef

# The channel control as it stands, then a copy whose held request takes
# the asynchronous core reset again, which must fail on its pins
.PHONY: calibration-reset
calibration-reset:
	@$(call cal_reset_run,$(CAL_RESET_WORK)/rtl,$(ROOT)/rtl/lrx_channel_control.sv); \
	status=$$?; grep "calibration_reset:" $(CAL_RESET_WORK)/rtl/calibration_reset.log | tail -15; \
	test $$status -eq 0 || exit 1
	@mkdir -p $(CAL_RESET_WORK)/fault
	@patch -s -o $(CAL_RESET_WORK)/fault/lrx_channel_control.sv $(ROOT)/rtl/lrx_channel_control.sv < $(CAL_RESET_FAULT)
	@if $(call cal_reset_run,$(CAL_RESET_WORK)/fault,$(CAL_RESET_WORK)/fault/lrx_channel_control.sv); then \
	  echo "calibration-reset: the held request with an asynchronous clear passed"; exit 1; \
	elif grep -q "pins changed between edges" $(CAL_RESET_WORK)/fault/calibration_reset.log; then \
	  echo "calibration-reset: the held request with an asynchronous clear failed, as it must:"; \
	  grep -m1 "pins changed between edges" $(CAL_RESET_WORK)/fault/calibration_reset.log; \
	else \
	  echo "calibration-reset: the held request with an asynchronous clear failed, but not on the pins"; \
	  tail -5 $(CAL_RESET_WORK)/fault/calibration_reset.log; exit 1; \
	fi
