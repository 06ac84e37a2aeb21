# ============================================================================
# equiv.mk : eqcheck of each level's last netlist against its RTL
# ============================================================================

ifndef EQUIV_MK_INCLUDED
EQUIV_MK_INCLUDED := 1

# Included after tools.mk and flow.mk, which give the levels, their sources,
# libraries and the synthesis environment.

# eqcheck refuses a path through a symbolic link, and build is one, so every
# job runs in the real folder with its inputs one folder below
EQUIV_BUILD  := $(shell mkdir -p $(BUILD)/checks && cd $(BUILD)/checks && pwd -P)/equiv
EQUIV_TOOLS  := $(ROOT)/tools/equiv
EQUIV_LEVELS ?= lrx_channel eldana_lrx

# The last netlist of the flow: the routed one where the level has been
# routed, else the synthesized one
equiv_netlist = $(firstword $(wildcard $(BUILD)/$1/final.v) $(BUILD)/$1/synth/$1.v)
EQUIV_NETLIST_lrx_channel ?= $(call equiv_netlist,lrx_channel)
EQUIV_NETLIST_eldana_lrx  ?= $(call equiv_netlist,eldana_lrx)

# Inner stages of a synthesis run, which guide the search and are believed in
# nothing: the flow's own where its synthesis writes them (synthesize
# -stages), else those of a copy of its script, which writes the same netlist
equiv_flow_stages = $(BUILD)/$1/1_synth/stages
equiv_stages      = $(if $(wildcard $(call equiv_flow_stages,$1)/ladder.txt),$(call equiv_flow_stages,$1),$(EQUIV_BUILD)/synth/$1/stages)
EQUIV_STAGES_lrx_channel  ?= $(call equiv_stages,lrx_channel)
EQUIV_STAGES_eldana_lrx   ?= $(call equiv_stages,eldana_lrx)

# Outputs that the RTL lacks: the scan chains' ends, stitched in layout
EQUIV_REMOVED_PORTS ?= scan_out

equiv_libs = $(call cell_lib,slow) $(foreach m,$($1_MACROS),$(call sram_lib,$m,slow))

# ----------------------------------------------------------------------------
# Stages from a copy of the synthesis script
# ----------------------------------------------------------------------------

define equiv_stage_rules

.PHONY: equiv-stages-$1
equiv-stages-$1:
	@rm -rf $(EQUIV_BUILD)/synth/$1 && mkdir -p $(EQUIV_BUILD)/synth/$1
	sed 's|^synthesize -effort high$$$$|& -stages $$$$env(SYNTH_STAGES_DIR)|' $(SYNTH_SCRIPT) \
	  > $(EQUIV_BUILD)/synth/$1/synth.tcl
	@grep -q -- '-stages' $(EQUIV_BUILD)/synth/$1/synth.tcl \
	  || { echo "equiv: the synthesis script has no line to add -stages to"; exit 1; }
	$$(call synth_env,$1) SYNTH_OUT_DIR=$(EQUIV_BUILD)/synth/$1 SYNTH_STAGES_DIR=$(EQUIV_BUILD)/synth/$1/stages \
	  $(SYNTH) $(EQUIV_BUILD)/synth/$1/synth.tcl > $(EQUIV_BUILD)/synth/$1/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/synth/$1/synth.log; exit 1; }
	@if cmp -s $(EQUIV_BUILD)/synth/$1/$1.v $(EQUIV_NETLIST_$1); then \
	  echo "equiv: $1 stages come from a netlist equal to the one proved"; \
	else \
	  echo "equiv: $1 stages come from another netlist than the one proved"; \
	fi

endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_stage_rules,$(level))))

# ----------------------------------------------------------------------------
# Reference, inputs and the job of each level
# ----------------------------------------------------------------------------

# A verdict other than equivalent (exit 0) fails the target
define equiv_rules

.PHONY: equiv-$1
equiv-$1:
	@test -f $(EQUIV_NETLIST_$1) || { echo "equiv: $(EQUIV_NETLIST_$1) is missing"; exit 1; }
	@test -d $(EQUIV_STAGES_$1) || { echo "equiv: $(EQUIV_STAGES_$1) is missing (make equiv-stages-$1)"; exit 1; }
	@rm -rf $(EQUIV_BUILD)/$1 && mkdir -p $(EQUIV_BUILD)/$1/inputs
	cd $(EQUIV_BUILD)/$1 && $(SYNTH) ref --top $1 \
	  $$(foreach lib,$$(call equiv_libs,$1),--lib $$(lib)) \
	  $$(foreach box,$($1_BLACKBOX),--blackbox $$(box)) \
	  $$(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $$(port)) \
	  --findings inputs/reference.findings -o inputs/reference.v $($1_SOURCES) > reference.log 2>&1 \
	  || { tail -20 reference.log; exit 1; }
	python3 $(EQUIV_TOOLS)/remove_ports.py $(EQUIV_NETLIST_$1) $(EQUIV_BUILD)/$1/inputs/netlist.v --top $1 \
	  $$(foreach port,$(EQUIV_REMOVED_PORTS),--port $$(port))
	cp $$(call equiv_libs,$1) $(EQUIV_BUILD)/$1/inputs/
	cp -r $(EQUIV_STAGES_$1) $(EQUIV_BUILD)/$1/inputs/stages
	cp $(EQUIV_TOOLS)/$1.yaml $(EQUIV_BUILD)/$1/job.yaml
	@cd $(EQUIV_BUILD)/$1 && start=$$$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "level $1 exit $$$$status seconds $$$$seconds" > result.txt; \
	tail -5 run.log; echo "equiv: $1 ended with exit $$$$status after $$$$seconds s"; \
	test $$$$status -eq 0

endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv-stages
equiv-stages: $(addprefix equiv-stages-,$(EQUIV_LEVELS))

# ----------------------------------------------------------------------------
# A netlist with one gate changed must fail
# ----------------------------------------------------------------------------

# The first two-input AND of the partition becomes an OR
EQUIV_FAULT_NETLIST = $(BUILD)/checks/equiv_fault/lrx_channel.v

.PHONY: equiv-fault
equiv-fault:
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@awk '!done && /^ *sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 } { print }' \
	  $(EQUIV_NETLIST_lrx_channel) > $(EQUIV_FAULT_NETLIST)
	@! cmp -s $(EQUIV_NETLIST_lrx_channel) $(EQUIV_FAULT_NETLIST) || { echo "equiv-fault: no gate was changed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-lrx_channel \
	     EQUIV_NETLIST_lrx_channel=$(EQUIV_FAULT_NETLIST) EQUIV_STAGES_lrx_channel=$(EQUIV_STAGES_lrx_channel) \
	     EQUIV_BUILD=$(EQUIV_BUILD)_fault; then \
	  echo "equiv-fault: the changed netlist passed"; exit 1; \
	else \
	  echo "equiv-fault: the changed netlist failed, as it must"; \
	fi

endif
