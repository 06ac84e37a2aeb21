# ============================================================================
# checks.mk : flat timing, targets and equivalence of both levels
# ============================================================================

# Included from the Makefile after tools/tools.mk and flow/flow.mk
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_TOP   ?= eldana_lrx
CHECKS_BLOCK ?= lrx_channel

include $(ROOT)/tools/equiv.mk

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Inputs written by sign-off. The flow's own netlists and extracted SPEF
# files can stand in, for example FLAT_TOP_NETLIST=build/eldana_lrx/final.v.
FLAT_SIGNOFF             ?= $(BUILD)/signoff
FLAT_TOP_NETLIST         ?= $(FLAT_SIGNOFF)/$(CHECKS_TOP)/layout/final.v
FLAT_PARTITION_NETLIST   ?= $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)/layout/final.v
FLAT_TOP_SPEF_slow       ?= $(FLAT_SIGNOFF)/$(CHECKS_TOP)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast       ?= $(FLAT_SIGNOFF)/$(CHECKS_TOP)/parasitics/fast_1p32V_m40C.spef
FLAT_PARTITION_SPEF_slow ?= $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)/parasitics/slow_1p08V_125C.spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)/parasitics/fast_1p32V_m40C.spef

FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= slow fast
FLAT_COPIES      ?= u_channel0 u_channel1 u_channel2 u_channel3
FLAT_SDC_func    ?= $(ROOT)/constraints/$(CHECKS_TOP).func.sdc
FLAT_SDC_shift   ?= $(ROOT)/constraints/$(CHECKS_TOP).shift.sdc
FLAT_MACROS      ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                    RM_IHPSG13_1P_512x64_c2_bm_bist

# Scan shift holds every asynchronous clear inactive
FLAT_RESETS_HELD_func  := 0
FLAT_RESETS_HELD_shift := 1

flat_libs = $(call cell_lib,$1) $(foreach m,$(FLAT_MACROS),$(call sram_lib,$m,$1))

# One session for each mode and corner; every one runs, and any failure
# fails the target
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@rm -f $(CHECKS_BUILD)/flat_timing.txt $(CHECKS_BUILD)/flat_timing/*.txt
	@failed=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_TOP=$(CHECKS_TOP) \
	FLAT_PARTITION_INSTANCES="$(FLAT_COPIES)" FLAT_THREADS=$(TOOL_THREADS) \
	FLAT_LIBS="$(call flat_libs,$(corner))" \
	FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)" \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(corner)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(corner)) \
	FLAT_SDC=$(FLAT_SDC_$(mode)) FLAT_RESETS_HELD=$(FLAT_RESETS_HELD_$(mode)) \
	FLAT_REPORT=$(CHECKS_BUILD)/flat_timing/$(mode).$(corner).txt \
	$(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/$(mode).$(corner).log 2>&1 \
	  && test -s $(CHECKS_BUILD)/flat_timing/$(mode).$(corner).txt \
	  || { tail -5 $(CHECKS_BUILD)/flat_timing/$(mode).$(corner).log; failed="$$failed $(mode).$(corner)"; }; \
	))\
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(CHECKS_BUILD)/flat_timing/$(mode).$(corner).txt)) > $(CHECKS_BUILD)/flat_timing.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then \
	  rm -f $(CHECKS_BUILD)/flat_timing.txt; echo "flat-timing: failed in$$failed"; exit 1; \
	fi; \
	echo "flat-timing: $(CHECKS_BUILD)/flat_timing.txt"

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

# The routed DEF when there is one, else the placed one
targets_def = $(firstword $(wildcard $(BUILD)/$1/final.def) $(BUILD)/$1/3_place.def)

.PHONY: check-targets
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) $(ROOT)/scripts/check_targets.py \
	  --top-def $(call targets_def,$(CHECKS_TOP)) \
	  --partition-def $(call targets_def,$(CHECKS_BLOCK)) \
	  --top-report $(FLAT_SIGNOFF)/$(CHECKS_TOP)/report.json \
	  --partition-report $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)/report.json \
	  --flat-timing $(CHECKS_BUILD)/flat_timing.txt \
	  > $(CHECKS_BUILD)/check_targets.txt; \
	status=$$?; cat $(CHECKS_BUILD)/check_targets.txt; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of each level's last netlist with its RTL
# ----------------------------------------------------------------------------

# The stages that guide the proof come first, where synthesis left none, then
# the proof. A netlist with one gate changed must then fail.
.PHONY: equiv
equiv:
	@failed=""; \
	for level in $(EQUIV_LEVELS); do \
	  { test -f $(BUILD)/$$level/1_synth/stages/ladder.txt || \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-stages-$$level; } && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-fault || failed="$$failed fault"; \
	if [ -n "$$failed" ]; then echo "equiv: failed at$$failed"; exit 1; fi
