# ============================================================================
# activity.mk : register activity of the bench's workload run
# ============================================================================

ACTIVITY_SIM     ?= poppy
ACTIVITY_WORK    ?= $(BUILD)/activity
ACTIVITY_THREADS ?= 4
ACTIVITY_DESIGN  ?= $(ROOT)/designs/eldana_lrx.json
ACTIVITY_BLOCK   ?= $(ROOT)/designs/lrx_channel.json

activity_field = $(shell $(PYTHON) -c "import json; d = json.load(open('$1')); print($2)")

# The workload run is the first bench run of the design description, at its
# first clock's period
ACTIVITY_RUN    ?= $(call activity_field,$(ACTIVITY_DESIGN),d['bench']['plusargs'][0])
ACTIVITY_PERIOD ?= $(call activity_field,$(ACTIVITY_DESIGN),d['clocks'][0]['period_ns'])

# The partition's own runs watch one copy of it in the top's bench
ACTIVITY_COPY ?= $(call activity_field,$(ACTIVITY_BLOCK),d['bench']['instance'].split('.', 1)[1])

activity_rtl = $(call activity_field,$(ACTIVITY_DESIGN),' '.join(d['files']))
activity_sources = $(activity_rtl) $(ROOT)/tb/models/sg13g2_slgcp_1.sv $(four_state_sram_models) \
  $(call activity_field,$(ACTIVITY_DESIGN),' '.join(d['bench']['files']))

# The other copies of the partition are left out, and the search and the
# correlator's operands are judged against their own busy signals
ACTIVITY_ARGS ?= --top eldana_lrx --root eldana_lrx_tb.dut \
  --clock clk_core=clk_core --clock clk_cfg=u_clock_reset.clk_cfg --clock clk_rx=clk_rx0 \
  --exclude 'u_channel[0-9]' --include $(ACTIVITY_COPY) --level $(ACTIVITY_COPY) \
  --idle $(ACTIVITY_COPY).u_search=$(ACTIVITY_COPY).u_search.busy \
  --idle $(ACTIVITY_COPY).u_front_end.u_capture=$(ACTIVITY_COPY).u_front_end.integrate \
  --idle $(ACTIVITY_COPY).u_front_end.u_nco=$(ACTIVITY_COPY).u_front_end.integrate \
  --idle $(ACTIVITY_COPY).u_front_end.u_correlator=$(ACTIVITY_COPY).u_front_end.integrate \
  --memory 'lrx_sram_*'

# The VCD holds every array, which the script needs for the register files
.PHONY: activity
activity:
	@mkdir -p $(ACTIVITY_WORK)
	cd $(ROOT) && $(ACTIVITY_SIM) sim --threads $(ACTIVITY_THREADS) --timescale 1ns/1ps -nospecify \
	  --top eldana_lrx_tb --seed 1 $(activity_sources) $(ACTIVITY_RUN) +period_ns=$(ACTIVITY_PERIOD) \
	  -vcd $(ACTIVITY_WORK)/workload.vcd +vcd_arrays > $(ACTIVITY_WORK)/workload.log 2>&1; \
	  status=$$?; grep "core cycles" $(ACTIVITY_WORK)/workload.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(ACTIVITY_WORK)/workload.log
	cd $(ROOT) && $(PYTHON) scripts/activity.py $(ACTIVITY_WORK)/workload.vcd --rtl $(activity_rtl) \
	  $(ACTIVITY_ARGS) --out $(ACTIVITY_WORK)
