# ============================================================================
# monitor.mk : the bench's runs with the design's monitors bound in
# ============================================================================

# Three monitors: the configuration bridge's responses and the flag table's
# arrival order after a reset, which stand in for the proofs of two
# mutants, and the point buffers' reads, which check the two-cycle path of
# the constraints. Each run must end with the bench's pass and each
# monitor's.
MONITOR_SIM     ?= poppy
MONITOR_WORK    ?= $(BUILD)/monitors
MONITOR_THREADS ?= 8
MONITOR_DESIGN  ?= $(ROOT)/designs/eldana_lrx.json
MONITOR_BENCH   ?= $(ROOT)/tests/monitors/lrx_bridge_response_monitor.sv \
                   $(ROOT)/tests/monitors/lrx_assembler_read_monitor.sv \
                   $(ROOT)/tests/monitors/lrx_flag_order_monitor.sv
MONITOR_NAMES   ?= bridge_monitor assembler_monitor order_monitor

# The bench's clock period, the design description's first clock, as
# sign-off gives it
MONITOR_PERIOD ?= $(shell $(PYTHON) -c "import json; print(json.load(open('$(MONITOR_DESIGN)'))['clocks'][0]['period_ns'])")

monitor_field = $(shell $(PYTHON) -c "import json; d = json.load(open('$(MONITOR_DESIGN)')); print(' '.join($1))")
monitor_sources = $(call monitor_field,d['files']) $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
  $(four_state_sram_models) $(call monitor_field,d['bench']['files']) $(MONITOR_BENCH)

# $(call monitor_run,NAME,PLUSARGS): from the project's root, as the bench
# runs; passes on the bench's verdict and every monitor's, and on a clean exit
define monitor_run
	cd $(ROOT) && $(MONITOR_SIM) sim --threads $(MONITOR_THREADS) --timescale 1ns/1ps -nospecify \
	  --top eldana_lrx_tb --seed 1 $(monitor_sources) $2 +period_ns=$(MONITOR_PERIOD) > $(MONITOR_WORK)/$1.log 2>&1; \
	  status=$$?; for name in $(MONITOR_NAMES); do grep "$$name:" $(MONITOR_WORK)/$1.log | tail -1; done; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(MONITOR_WORK)/$1.log && \
	  for name in $(MONITOR_NAMES); do grep -q "$$name: PASS" $(MONITOR_WORK)/$1.log || exit 1; done
endef

# Every run of the bench, one after another, and each monitor swapped, which
# must fail
.PHONY: monitors
monitors:
	@mkdir -p $(MONITOR_WORK)
	@cd $(ROOT) && $(PYTHON) -c "import json; d = json.load(open('$(MONITOR_DESIGN)')); \
	  print('\n'.join(d['bench']['plusargs']))" > $(MONITOR_WORK)/runs.txt
	@test -s $(MONITOR_WORK)/runs.txt || { echo "monitors: no runs in $(MONITOR_DESIGN)"; exit 1; }
	@failed=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  echo "monitors: run $$index: $$plusargs"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) monitor-run \
	    MONITOR_NAME=run$$index MONITOR_ARGS="$$plusargs" || failed=1; \
	done < $(MONITOR_WORK)/runs.txt; \
	test $$failed -eq 0 || { echo "monitors: a run failed"; exit 1; }
	@for name in assembler_monitor order_monitor; do \
	  reads=$$(sed -n "s/^$$name: PASS, \([0-9]*\) reads.*/\1/p" $(MONITOR_WORK)/run*.log | \
	    awk '{ total += $$1 } END { print total + 0 }'); \
	  echo "monitors: $$name checked $$reads reads in all runs"; \
	  test $$reads -gt 0 || { echo "monitors: $$name saw no read"; exit 1; }; \
	done
	@for swap in bridge_monitor_swap assembler_monitor_swap order_monitor_swap; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) monitor-run \
	       MONITOR_NAME=$$swap MONITOR_ARGS="+test=axi +seed=1 +$$swap" >/dev/null 2>&1; then \
	    echo "monitors: +$$swap passed"; exit 1; \
	  else \
	    echo "monitors: +$$swap failed, as it must"; \
	  fi; \
	done

.PHONY: monitor-run
monitor-run:
	@$(call monitor_run,$(MONITOR_NAME),$(MONITOR_ARGS))
