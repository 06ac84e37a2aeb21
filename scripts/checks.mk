# ============================================================================
# checks.mk : flat timing, gate enables, targets, equivalence, memory pins
# ============================================================================

# Included from the Makefile after tools/tools.mk and flow/flow.mk
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_TOP   ?= eldana_lrx
CHECKS_BLOCK ?= lrx_channel

include $(ROOT)/tools/equiv.mk

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Inputs written by sign-off. With FLAT_FROM=flow the flow's own final
# netlists and corner SPEF files stand in, before sign-off has run.
FLAT_SIGNOFF             ?= $(BUILD)/signoff
FLAT_FROM                ?= signoff

# The sign-off variant whose reports the checks read, empty for the grade of
# LRX_GRADE's default and -125 for the 125 MHz grade. Each variant writes its
# own folders.
SIGNOFF_VARIANT          ?=
ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST         ?= $(BUILD)/$(CHECKS_TOP)/final.v
FLAT_PARTITION_NETLIST   ?= $(BUILD)/$(CHECKS_BLOCK)/final.v
FLAT_TOP_SPEF_slow       ?= $(BUILD)/$(CHECKS_TOP)/final_slow.spef
FLAT_TOP_SPEF_fast       ?= $(BUILD)/$(CHECKS_TOP)/final_fast.spef
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/$(CHECKS_BLOCK)/final_slow.spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/$(CHECKS_BLOCK)/final_fast.spef
else
FLAT_TOP_NETLIST         ?= $(FLAT_SIGNOFF)/$(CHECKS_TOP)$(SIGNOFF_VARIANT)/layout/final.v
FLAT_PARTITION_NETLIST   ?= $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)$(SIGNOFF_VARIANT)/layout/final.v
FLAT_TOP_SPEF_slow       ?= $(FLAT_SIGNOFF)/$(CHECKS_TOP)$(SIGNOFF_VARIANT)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast       ?= $(FLAT_SIGNOFF)/$(CHECKS_TOP)$(SIGNOFF_VARIANT)/parasitics/fast_1p32V_m40C.spef
FLAT_PARTITION_SPEF_slow ?= $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)$(SIGNOFF_VARIANT)/parasitics/slow_1p08V_125C.spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)$(SIGNOFF_VARIANT)/parasitics/fast_1p32V_m40C.spef
endif

FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= slow fast
FLAT_COPIES      ?= u_channel0 u_channel1 u_channel2 u_channel3
FLAT_SDC_func    ?= $(ROOT)/constraints/$(CHECKS_TOP).func.sdc
FLAT_SDC_shift   ?= $(ROOT)/constraints/$(CHECKS_TOP).shift.sdc
FLAT_MACROS      ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                    RM_IHPSG13_1P_512x64_c2_bm_bist
FLAT_BUILD       ?= $(BUILD)/flat$(SIGNOFF_VARIANT)
FLAT_SESSIONS    := $(FLAT_BUILD)/flat_timing

flat_libs = $(call cell_lib,$1) $(foreach m,$(FLAT_MACROS),$(call sram_lib,$m,$1))

# One session of mode $1 at corner $2, into the files named $3. The settings
# in $4 replace the ones before them, for the cases that must fail.
flat_session = FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_TOP=$(CHECKS_TOP) \
  FLAT_PARTITION_INSTANCES="$(FLAT_COPIES)" FLAT_THREADS=$(TOOL_THREADS) \
  FLAT_LIBS="$(call flat_libs,$2)" \
  FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)" \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$2) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$2) \
  FLAT_SDC=$(FLAT_SDC_$1) \
  FLAT_REPORT=$3.txt FLAT_RESET_REPORT=$3.resets FLAT_PATH_REPORT=$3.paths \
  env $4 $(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $3.log 2>&1

# One session for each mode and corner; every one runs. A session that could
# not finish leaves no report, and then nothing is combined. A session that
# finished with a miss (an unannotated driver, an untimed reset tree or a
# negative recovery or removal slack) keeps its report for check-targets,
# and the target fails. The path report holds each session's worst setup and
# hold path of every clock and the worst path into each reset tree.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_SESSIONS)
	@rm -f $(FLAT_BUILD)/flat_timing.txt $(FLAT_BUILD)/reset_trees.txt $(FLAT_BUILD)/flat_paths.txt \
	  $(FLAT_SESSIONS)/*
	@failed=""; missing=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(call flat_session,$(mode),$(corner),$(FLAT_SESSIONS)/$(mode).$(corner)) \
	  || { grep "^flat_timing:" $(FLAT_SESSIONS)/$(mode).$(corner).log | head -20; failed="$$failed $(mode).$(corner)"; }; \
	test -s $(FLAT_SESSIONS)/$(mode).$(corner).txt -a -s $(FLAT_SESSIONS)/$(mode).$(corner).resets \
	  -a -s $(FLAT_SESSIONS)/$(mode).$(corner).paths \
	  || { tail -5 $(FLAT_SESSIONS)/$(mode).$(corner).log; missing="$$missing $(mode).$(corner)"; }; \
	))\
	if [ -n "$$missing" ]; then \
	  echo "flat-timing: no report from$$missing"; exit 1; \
	fi; \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(FLAT_SESSIONS)/$(mode).$(corner).txt)) > $(FLAT_BUILD)/flat_timing.txt; \
	{ printf "%-6s %-6s %-20s %9s %12s %12s\n" "# mode" corner tree endpoints recovery_ns removal_ns; \
	  cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(FLAT_SESSIONS)/$(mode).$(corner).resets)); } > $(FLAT_BUILD)/reset_trees.txt; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  { echo "===== $(mode) $(corner)"; cat $(FLAT_SESSIONS)/$(mode).$(corner).paths; } >> $(FLAT_BUILD)/flat_paths.txt;))\
	cat $(FLAT_BUILD)/reset_trees.txt; \
	grep -h "^# [a-z]*\.[a-z]*\.[a-z]*_path\." $(FLAT_BUILD)/flat_timing.txt; \
	echo "flat-timing: $(FLAT_BUILD)/flat_timing.txt $(FLAT_BUILD)/reset_trees.txt $(FLAT_BUILD)/flat_paths.txt"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-faults || failed="$$failed faults"; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed in$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Flat timing on bad inputs
# ----------------------------------------------------------------------------

# Each case must fail with its own message: the partition's SPEF without the
# core reset retiming flop's output net, every clear of one partition cut
# from its reset, and a hold uncertainty that takes the removal margin of one
# clk_rx tree.
FLAT_FAULTS       := $(FLAT_BUILD)/faults
FLAT_FAULT_NET    ?= u_core_reset\\.stage
FLAT_FAULT_MODE   ?= func
FLAT_FAULT_CORNER ?= fast

.PHONY: flat-timing-faults
flat-timing-faults:
	@mkdir -p $(FLAT_FAULTS)
	@rm -f $(FLAT_FAULTS)/*
	@awk -v net='$(FLAT_FAULT_NET)' ' \
	  $$1 == "*NAME_MAP" { names = 1 } \
	  names && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" && $$2 == id { skip = 1; dropped = 1 } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (!dropped) { print "no net " net > "/dev/stderr"; exit 1 } }' \
	  $(FLAT_PARTITION_SPEF_$(FLAT_FAULT_CORNER)) > $(FLAT_FAULTS)/partition.spef
	@printf '%s\n' 'set_false_path -to [get_pins u_channel2/*/RESET_B]' > $(FLAT_FAULTS)/cut_tree.sdc
	@printf '%s\n' 'set_clock_uncertainty -hold 2.0 [get_clocks clk_rx1]' > $(FLAT_FAULTS)/removal.sdc
	@failed=""; \
	for fault in "spef:lack parasitics" "cut_tree:u_channel2.clk_core has no timed recovery" \
	             "removal:u_channel1.clk_rx has removal slack -"; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  if [ $$name = spef ]; then setting=FLAT_PARTITION_SPEF=$(FLAT_FAULTS)/partition.spef; \
	  else setting=FLAT_EXTRA_SDC=$(FLAT_FAULTS)/$$name.sdc; fi; \
	  if $(call flat_session,$(FLAT_FAULT_MODE),$(FLAT_FAULT_CORNER),$(FLAT_FAULTS)/$$name,$$setting); then \
	    echo "flat-timing-faults: the $$name case passed"; failed="$$failed $$name"; \
	  elif grep -q "^flat_timing: .*$$message" $(FLAT_FAULTS)/$$name.log; then \
	    echo "flat-timing-faults: the $$name case failed, as it must: $$(grep -m1 "$$message" $(FLAT_FAULTS)/$$name.log)"; \
	  else \
	    echo "flat-timing-faults: the $$name case failed without \"$$message\""; tail -5 $(FLAT_FAULTS)/$$name.log; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing-faults: wrong outcome in$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# Worst enable check of each level's clock gates in functional mode, setup at
# the slow corner and hold at the fast one, on the routed database with the
# parasitics that flat timing reads
GATING_FROM   ?= $(FLAT_FROM)
GATING_CELL   ?= sg13g2_slgcp_1
GATING_BUILD  ?= $(BUILD)/gating$(SIGNOFF_VARIANT)
GATING_LEVELS := $(CHECKS_BLOCK) $(CHECKS_TOP)

gating_corner_slow := slow_1p08V_125C
gating_corner_fast := fast_1p32V_m40C
ifeq ($(GATING_FROM),flow)
gating_spef = $(BUILD)/$1/final_$2.spef
else
gating_spef = $(FLAT_SIGNOFF)/$1$(SIGNOFF_VARIANT)/parasitics/$(gating_corner_$2).spef
endif

# One session of level $1 at corner $2, into the files named $3. The settings
# in $4 replace the ones before them, for the cases that must fail.
gating_session = GATING_LEVEL=$1 GATING_CORNER=$2 GATING_CELL=$(GATING_CELL) \
  GATING_DB=$(BUILD)/$1/final.odb GATING_LIBS="$(call level_libs,$1,$2)" \
  GATING_SPEF=$(call gating_spef,$1,$2) GATING_SDC=$($1_SDC) GATING_THREADS=$(TOOL_THREADS) \
  GATING_REPORT=$3.txt GATING_PATH_REPORT=$3.paths \
  env $4 $(PNR_RUN) $(ROOT)/scripts/gating_slack.tcl > $3.log 2>&1

.PHONY: gating-slack
gating-slack:
	@mkdir -p $(GATING_BUILD)/sessions
	@rm -f $(GATING_BUILD)/gating_slack.txt $(GATING_BUILD)/gating_paths.txt $(GATING_BUILD)/sessions/*
	@failed=""; \
	$(foreach level,$(GATING_LEVELS),$(foreach corner,slow fast,\
	$(call gating_session,$(level),$(corner),$(GATING_BUILD)/sessions/$(level).$(corner)) \
	  && test -s $(GATING_BUILD)/sessions/$(level).$(corner).txt \
	  || { grep "^gating_slack:" $(GATING_BUILD)/sessions/$(level).$(corner).log || \
	       tail -5 $(GATING_BUILD)/sessions/$(level).$(corner).log; failed="$$failed $(level).$(corner)"; }; \
	))\
	if [ -n "$$failed" ]; then echo "gating-slack: no figure from$$failed"; exit 1; fi; \
	{ printf "%-12s %-5s %-6s %6s %8s %10s %9s  %s\n" "# level" corner check gates wrapper synthesis slack_ns endpoint; \
	  cat $(foreach level,$(GATING_LEVELS),$(foreach corner,slow fast,$(GATING_BUILD)/sessions/$(level).$(corner).txt)); \
	} > $(GATING_BUILD)/gating_slack.txt; \
	cat $(foreach level,$(GATING_LEVELS),$(foreach corner,slow fast,$(GATING_BUILD)/sessions/$(level).$(corner).paths)) \
	  > $(GATING_BUILD)/gating_paths.txt; \
	cat $(GATING_BUILD)/gating_slack.txt; \
	echo "gating-slack: $(GATING_BUILD)/gating_slack.txt $(GATING_BUILD)/gating_paths.txt"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-slack-faults

# Each case must fail with its own message: the partition's SPEF without the
# core reset retiming flop's output net, a gate cell that the partition does
# not hold, and one enable of the correlator's RTL gate cut by a false path,
# so that its slack cannot be read
GATING_FAULTS      := $(GATING_BUILD)/faults
GATING_FAULT_NET   ?= $(FLAT_FAULT_NET)
GATING_FAULT_CELL  ?= sg13g2_lgcp_1
GATING_FAULT_PIN   ?= u_front_end.u_correlator.u_product_gate.u_gate/GATE

.PHONY: gating-slack-faults
gating-slack-faults:
	@mkdir -p $(GATING_FAULTS)
	@rm -f $(GATING_FAULTS)/*
	@awk -v net='$(GATING_FAULT_NET)' ' \
	  $$1 == "*NAME_MAP" { names = 1 } \
	  names && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" && $$2 == id { skip = 1; dropped = 1 } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (!dropped) { print "no net " net > "/dev/stderr"; exit 1 } }' \
	  $(call gating_spef,$(CHECKS_BLOCK),slow) > $(GATING_FAULTS)/partition.spef
	@printf '%s\n' 'set_false_path -to [get_pins {$(GATING_FAULT_PIN)}]' > $(GATING_FAULTS)/cut_enable.sdc
	@failed=""; \
	for fault in "spef:drivers with a load lack parasitics" "no_gate:no $(GATING_FAULT_CELL) in" \
	             "cut_enable:1 of [0-9]* gates have no timed setup check"; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  case $$name in \
	    spef)    setting=GATING_SPEF=$(GATING_FAULTS)/partition.spef ;; \
	    no_gate) setting=GATING_CELL=$(GATING_FAULT_CELL) ;; \
	    *)       setting=GATING_EXTRA_SDC=$(GATING_FAULTS)/$$name.sdc ;; \
	  esac; \
	  if $(call gating_session,$(CHECKS_BLOCK),slow,$(GATING_FAULTS)/$$name,$$setting); then \
	    echo "gating-slack-faults: the $$name case passed"; failed="$$failed $$name"; \
	  elif grep -q "^gating_slack: .*$$message" $(GATING_FAULTS)/$$name.log; then \
	    echo "gating-slack-faults: the $$name case failed, as it must: $$(grep -m1 "^gating_slack: " $(GATING_FAULTS)/$$name.log)"; \
	  else \
	    echo "gating-slack-faults: the $$name case failed without \"$$message\""; tail -5 $(GATING_FAULTS)/$$name.log; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gating-slack-faults: wrong outcome in$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Router violations and final slack
# ----------------------------------------------------------------------------

# The router's last DRC report of each level and the final worst setup and
# hold slack of every mode and corner. Rows of signoff/pending keyed
# route/LEVEL/ITEM are listed misses, and a listed item that passes fails.
# The bad case, with router violations and negative slack in both modes,
# must fail on each of them.
ROUTE_FAULT := $(ROOT)/tests/cases/route/lrx_channel

.PHONY: route-check
route-check:
	@mkdir -p $(CHECKS_BUILD)
	@failed=""; \
	$(PYTHON) $(ROOT)/scripts/check_route.py $(foreach level,$(LEVELS),$(BUILD)/$(level)) \
	  > $(CHECKS_BUILD)/check_route.txt || failed="$$failed layout"; \
	cat $(CHECKS_BUILD)/check_route.txt; \
	if $(PYTHON) $(ROOT)/scripts/check_route.py $(ROUTE_FAULT) --pending /dev/null \
	     > $(CHECKS_BUILD)/check_route_fault.txt; then \
	  echo "route-check: the bad case passed"; failed="$$failed fault"; \
	elif grep -q "^route/lrx_channel/drc  *FAIL  *3 violations" $(CHECKS_BUILD)/check_route_fault.txt && \
	     grep -q "^route/lrx_channel/func/slow/setup  *FAIL  *-0.214 ns" $(CHECKS_BUILD)/check_route_fault.txt && \
	     grep -q "^route/lrx_channel/shift/fast/hold  *FAIL  *-0.023 ns" $(CHECKS_BUILD)/check_route_fault.txt; then \
	  echo "route-check: the bad case failed, as it must:"; grep "FAIL" $(CHECKS_BUILD)/check_route_fault.txt; \
	else \
	  echo "route-check: the bad case failed, but not on its violations and slack"; \
	  cat $(CHECKS_BUILD)/check_route_fault.txt; failed="$$failed fault"; \
	fi; \
	if [ -n "$$failed" ]; then echo "route-check: failed in$$failed"; exit 1; fi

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
	  --top-report $(FLAT_SIGNOFF)/$(CHECKS_TOP)$(SIGNOFF_VARIANT)/report.json \
	  --partition-report $(FLAT_SIGNOFF)/$(CHECKS_BLOCK)$(SIGNOFF_VARIANT)/report.json \
	  --flat-timing $(FLAT_BUILD)/flat_timing.txt \
	  --reset-trees $(FLAT_BUILD)/reset_trees.txt \
	  > $(CHECKS_BUILD)/check_targets$(SIGNOFF_VARIANT).txt; \
	status=$$?; cat $(CHECKS_BUILD)/check_targets$(SIGNOFF_VARIANT).txt; exit $$status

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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every planned spare cluster of each level's final database, the spares
# put to use, and the distance from each unit to its unused clusters. Two
# bad layouts must fail: one with a cluster taken out, and one with a spare
# output loaded while its input stays tied, which must not count as a use.
# So must a pending row on an item that passes.
SPARES_FAULT_LEVEL   ?= lrx_channel
SPARES_FAULT_CLUSTER ?= spare_record_writer_3
SPARES_FAULT_TIED    ?= spare_record_writer_2_inv_1_0
SPARES_FAULT_STALE   ?= spares/eldana_lrx/reach/axi_slave

# Listed misses of the report, with keys spares/LEVEL/ITEM. Each must still
# fail when the report runs without the list.
SPARES_PENDING ?= $(ROOT)/signoff/pending

.PHONY: spares
spares:
	@mkdir -p $(CHECKS_BUILD)
	@failed=""; \
	$(foreach level,$(LEVELS),\
	$(call flow_env,$(level)) SPARES_PENDING=$(SPARES_PENDING) $(PNR_RUN) $(ROOT)/scripts/spares.tcl \
	  > $(CHECKS_BUILD)/spares_$(level).log 2>&1; \
	status=$$?; grep -v '^\[\|^generated-by' $(CHECKS_BUILD)/spares_$(level).log; \
	grep -q "^spares: $(level) passed" $(CHECKS_BUILD)/spares_$(level).log && [ $$status = 0 ] || failed="$$failed $(level)"; \
	) \
	$(call flow_env,$(SPARES_FAULT_LEVEL)) SPARES_DROP=$(SPARES_FAULT_CLUSTER) $(PNR_RUN) $(ROOT)/scripts/spares.tcl \
	  > $(CHECKS_BUILD)/spares_fault.log 2>&1; \
	if [ $$? = 0 ]; then \
	  echo "spares: the layout without $(SPARES_FAULT_CLUSTER) passed"; failed="$$failed fault"; \
	elif grep -q "FAIL cluster $(SPARES_FAULT_CLUSTER) is missing" $(CHECKS_BUILD)/spares_fault.log; then \
	  echo "spares: the layout without $(SPARES_FAULT_CLUSTER) failed, as it must"; \
	else \
	  echo "spares: the layout without $(SPARES_FAULT_CLUSTER) failed, but not on the missing cluster"; \
	  tail -5 $(CHECKS_BUILD)/spares_fault.log; failed="$$failed fault"; \
	fi; \
	$(call flow_env,$(SPARES_FAULT_LEVEL)) SPARES_LOAD_TIED=$(SPARES_FAULT_TIED) $(PNR_RUN) $(ROOT)/scripts/spares.tcl \
	  > $(CHECKS_BUILD)/spares_fault_tied.log 2>&1; \
	if [ $$? = 0 ]; then \
	  echo "spares: the layout with $(SPARES_FAULT_TIED) loaded and tied passed"; failed="$$failed fault_tied"; \
	elif grep -q "^used: .* $(SPARES_FAULT_TIED) " $(CHECKS_BUILD)/spares_fault_tied.log; then \
	  echo "spares: the layout with $(SPARES_FAULT_TIED) loaded and tied listed it as used"; failed="$$failed fault_tied"; \
	elif grep -q "FAIL $(SPARES_FAULT_TIED) drives a load with every input on its tie net" \
	     $(CHECKS_BUILD)/spares_fault_tied.log; then \
	  echo "spares: the layout with $(SPARES_FAULT_TIED) loaded and tied failed, as it must"; \
	else \
	  echo "spares: the layout with $(SPARES_FAULT_TIED) loaded and tied failed, but not on that spare"; \
	  tail -5 $(CHECKS_BUILD)/spares_fault_tied.log; failed="$$failed fault_tied"; \
	fi; \
	$(foreach level,$(LEVELS),\
	listed=$$(grep -o '^spares/$(level)/[^ ]*' $(SPARES_PENDING)); \
	if [ -n "$$listed" ]; then \
	  $(call flow_env,$(level)) SPARES_PENDING=/dev/null $(PNR_RUN) $(ROOT)/scripts/spares.tcl \
	    > $(CHECKS_BUILD)/spares_$(level)_unlisted.log 2>&1; \
	  for key in $$listed; do \
	    if grep -q "FAIL $$key: " $(CHECKS_BUILD)/spares_$(level)_unlisted.log; then \
	      echo "spares: $$key fails without the pending list, as listed"; \
	      grep "FAIL $$key: " $(CHECKS_BUILD)/spares_$(level)_unlisted.log; \
	    else \
	      echo "spares: $$key does not fail without the pending list"; failed="$$failed $$key"; \
	    fi; \
	  done; \
	fi; \
	) \
	echo "$(SPARES_FAULT_STALE)   a listed item that passes" > $(CHECKS_BUILD)/spares_stale.pending; \
	$(call flow_env,eldana_lrx) SPARES_PENDING=$(CHECKS_BUILD)/spares_stale.pending $(PNR_RUN) $(ROOT)/scripts/spares.tcl \
	  > $(CHECKS_BUILD)/spares_fault_stale.log 2>&1; \
	if [ $$? = 0 ]; then \
	  echo "spares: the pending row $(SPARES_FAULT_STALE) on a passing item passed"; failed="$$failed fault_stale"; \
	elif grep -q "FAIL $(SPARES_FAULT_STALE) is on the pending list but passes" $(CHECKS_BUILD)/spares_fault_stale.log; then \
	  echo "spares: the pending row $(SPARES_FAULT_STALE) on a passing item failed, as it must"; \
	else \
	  echo "spares: the pending row $(SPARES_FAULT_STALE) on a passing item failed, but not on that row"; \
	  tail -5 $(CHECKS_BUILD)/spares_fault_stale.log; failed="$$failed fault_stale"; \
	fi; \
	if [ -n "$$failed" ]; then echo "spares: failed in$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Pins of the retained memories
# ----------------------------------------------------------------------------

# The calibration SRAMs are the only memories whose contents must survive a
# core reset (integration notes, section 4.1). The flag table is rewritten
# after every core reset, and the record and point buffers restart empty.
# Every input pin of a retained macro but its clocks must follow registers
# without an asynchronous clear or set, so that a reset asserted at any time
# changes the pins only after a clk_core edge (interface specification,
# section 5.4). A register listed in signoff/pending under
# memory-controls/LEVEL/REGISTER is printed and not counted.
MEMORY_CONTROLS_BUILD  := $(CHECKS_BUILD)/memory_controls
MEMORY_CONTROLS_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                          RM_IHPSG13_1P_512x64_c2_bm_bist
MEMORY_CONTROLS_PENDING ?= $(ROOT)/signoff/pending

memory_controls_lrx_channel := u_calibration.u_macro
memory_controls_eldana_lrx  := u_channel*.u_calibration.u_macro

# Level $1 into folder $2, with the options in $3
memory_controls_run = $(PYTHON) $(ROOT)/scripts/check_memory_controls.py $1 \
  --design $(ROOT)/designs/$1.json --memory '$(memory_controls_$1)' \
  --clock-pin A_CLK --clock-pin A_BIST_CLK --liberty $(call cell_lib,typ) \
  $(foreach m,$(MEMORY_CONTROLS_MACROS),--liberty $(call sram_lib,$m,typ)) --work $2 $3

.PHONY: memory-controls
memory-controls:
	@mkdir -p $(MEMORY_CONTROLS_BUILD)
	@failed=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) memory-controls-$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) memory-controls-faults || failed="$$failed faults"; \
	if [ -n "$$failed" ]; then echo "memory-controls: failed at$$failed"; exit 1; fi

.PHONY: $(addprefix memory-controls-,$(LEVELS))
$(addprefix memory-controls-,$(LEVELS)): memory-controls-%:
	@mkdir -p $(MEMORY_CONTROLS_BUILD)
	@$(call memory_controls_run,$*,$(MEMORY_CONTROLS_BUILD),--pending $(MEMORY_CONTROLS_PENDING)) \
	  > $(MEMORY_CONTROLS_BUILD)/$*.txt; \
	status=$$?; cat $(MEMORY_CONTROLS_BUILD)/$*.txt; exit $$status

# Each bad input must fail with its own message: a copy of the channel
# control whose held request takes the asynchronous core reset again, one
# whose SRAM enable is gated with the core reset, and a pending row on a
# register that passes
MEMORY_CONTROLS_FAULTS := $(MEMORY_CONTROLS_BUILD)/faults
MEMORY_CONTROLS_STALE  := memory-controls/lrx_channel/u_control.held_valid

.PHONY: memory-controls-faults
memory-controls-faults:
	@rm -rf $(MEMORY_CONTROLS_FAULTS) && mkdir -p $(MEMORY_CONTROLS_FAULTS)
	@echo "$(MEMORY_CONTROLS_STALE)   a listed item that passes" > $(MEMORY_CONTROLS_FAULTS)/stale.pending
	@failed=""; \
	for fault in "held_request_async_clear:FAIL u_control.held_valid (asynchronous clear" \
	             "enable_reset_gated:FAIL input rst_core_n reaches" \
	             "stale:FAIL $(MEMORY_CONTROLS_STALE) is on the pending list but passes"; do \
	  name=$${fault%%:*}; message=$${fault#*:}; \
	  if [ $$name = stale ]; then \
	    options="--pending $(MEMORY_CONTROLS_FAULTS)/stale.pending"; \
	  elif patch -s -o $(MEMORY_CONTROLS_FAULTS)/$$name.sv $(ROOT)/rtl/lrx_channel_control.sv \
	         < $(ROOT)/tests/cases/memory_controls/$$name.patch; then \
	    options="--substitute rtl/lrx_channel_control.sv=$(MEMORY_CONTROLS_FAULTS)/$$name.sv"; \
	  else \
	    echo "memory-controls-faults: $$name.patch does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  if $(call memory_controls_run,lrx_channel,$(MEMORY_CONTROLS_FAULTS)/$$name,$$options) \
	       > $(MEMORY_CONTROLS_FAULTS)/$$name.txt; then \
	    echo "memory-controls-faults: the $$name case passed"; failed="$$failed $$name"; \
	  elif grep -q "^$$message" $(MEMORY_CONTROLS_FAULTS)/$$name.txt; then \
	    echo "memory-controls-faults: the $$name case failed, as it must: $$(grep -m1 "^$$message" $(MEMORY_CONTROLS_FAULTS)/$$name.txt)"; \
	  else \
	    echo "memory-controls-faults: the $$name case failed without \"$$message\""; \
	    tail -5 $(MEMORY_CONTROLS_FAULTS)/$$name.txt; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "memory-controls-faults: wrong outcome in$$failed"; exit 1; fi
