# ============================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ============================================================================

# Included from the Makefile after tools/tools.mk and flow/flow.mk
PYTHON          ?= python3
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CHECK   ?= $(BUILD)/handoff.check
HANDOFF_TEST    ?= $(BUILD)/handoff.test
HANDOFF_SCRIPTS := $(ROOT)/scripts/handoff

HANDOFF_LEVELS  := lrx_channel eldana_lrx
HANDOFF_BLOCKS  := lrx_channel
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, as the partition's are
define handoff_view_rules

.PHONY: views-eldana_lrx-$1
views-eldana_lrx-$1: final-eldana_lrx
	$$(call stage,eldana_lrx,7_views_$1,$(BUILD)/eldana_lrx/final.odb $(BUILD)/eldana_lrx/final_$1.spef \
	  $$(eldana_lrx_SDC) $(FLOW)/common.tcl $(FLOW)/views.tcl,$$(call level_libs,eldana_lrx,$1),\
	  $$(call flow_env,eldana_lrx) FLOW_LIBS="$$(call level_libs,eldana_lrx,$1)" \
	  FLOW_CORNER=$1 $$(PNR_RUN) $(FLOW)/views.tcl)

endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rules,$(corner))))

.PHONY: views views-eldana_lrx
views: views-eldana_lrx

views-eldana_lrx: views-eldana_lrx-slow
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-eldana_lrx-typ
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-eldana_lrx-fast

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# Session of one level at one corner on the delivered database
handoff_env  = $(call flow_env,$1) FLOW_LIBS="$(call level_libs,$1,$2)" \
               HANDOFF_DB=$(HANDOFF)/$1.odb HANDOFF_SPEF=$(HANDOFF)/$1_$2.spef HANDOFF_CORNER=$2

# $(call handoff_step,NAME,COMMAND) runs COMMAND with its output in NAME.log
# of the check folder, prints its last line, and notes NAME if it fails
handoff_step = { $2; } > $(HANDOFF_CHECK)/$1.log 2>&1 && tail -1 $(HANDOFF_CHECK)/$1.log \
               || { tail -8 $(HANDOFF_CHECK)/$1.log; failed="$$failed $1"; };
handoff_end  = test -z "$$failed" || { echo "$1: failed at$$failed"; exit 1; }

# Every view is built from a clean checkout, copied, read back and listed
.PHONY: handoff
handoff: final views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-copy
	@failed=""; \
	for step in handoff-sdc handoff-scan handoff-check; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	ls -l $(HANDOFF); \
	$(call handoff_end,handoff)

# Views that the flow writes, copied into an emptied folder
.PHONY: handoff-copy
handoff-copy:
	@rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(BUILD)/$$level/final.odb $(HANDOFF)/$$level.odb && \
	  cp $(BUILD)/$$level/final.def $(HANDOFF)/$$level.def && \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds && \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v && \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level.lef && \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/$$level/final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef && \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$${level}_$$corner.lib || exit 1; \
	  done || exit 1; \
	done

# Constraints of every level, mode and corner with clock arrivals as numbers
.PHONY: handoff-sdc
handoff-sdc:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_step,resolve.$(level).$(mode).$(corner),\
	  $(call handoff_env,$(level),$(corner)) HANDOFF_SOURCE_SDC=$(ROOT)/constraints/$(level).$(mode).sdc \
	  HANDOFF_OUT=$(HANDOFF)/$(level).$(mode).$(corner).sdc HANDOFF_WORK=$(HANDOFF_CHECK) \
	  $(PNR_RUN) $(HANDOFF_SCRIPTS)/resolve_sdc.tcl)))) \
	$(call handoff_end,handoff-sdc)

# Scan chains traced through each level's netlist, the partition's first
# since the top's chains run through it
.PHONY: handoff-scan $(addprefix handoff-scan-,$(HANDOFF_LEVELS))
handoff-scan: $(addprefix handoff-scan-,$(HANDOFF_LEVELS))

handoff-scan-eldana_lrx: handoff-scan-lrx_channel

$(addprefix handoff-scan-,$(HANDOFF_LEVELS)): handoff-scan-%:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	$(call handoff_step,scan.$*,\
	  $(call handoff_env,$*,slow) HANDOFF_NETLIST=$(HANDOFF)/$*.v HANDOFF_SOURCE_SDC=$(ROOT)/constraints/$*.func.sdc \
	  HANDOFF_BLOCK_CHAINS="$(foreach block,$(if $(filter $*,$(HANDOFF_BLOCKS)),,$(HANDOFF_BLOCKS)),$(block) $(HANDOFF)/$(block).scan_chains.txt)" \
	  HANDOFF_OUT=$(HANDOFF)/$*.scan_chains.txt $(PNR_RUN) $(HANDOFF_SCRIPTS)/scan_chains.tcl) \
	$(call handoff_end,handoff-scan-$*)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read back once; every check runs, and any failure fails
.PHONY: handoff-check
handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	for check in $(foreach level,$(HANDOFF_LEVELS),handoff-check-lef-$(level) handoff-check-gds-$(level) \
	  $(foreach corner,$(HANDOFF_CORNERS),handoff-check-liberty-$(level)-$(corner) \
	  $(foreach mode,$(HANDOFF_MODES),handoff-check-sdc-$(level)-$(mode)-$(corner)))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-readme || failed="$$failed handoff-readme"; \
	$(call handoff_end,handoff-check)

define handoff_check_rules

# Abstract: loads, every pin on its stated edge, supply pins and
# obstructions on the stated layers
.PHONY: handoff-check-lef-$1
handoff-check-lef-$1:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	$$(call handoff_step,lef.$1,\
	  $$(call flow_env,$1) HANDOFF_LEF=$(HANDOFF)/$1.lef HANDOFF_REPORT=$(HANDOFF_CHECK)/lef.$1.pins \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/lef_pins.tcl && \
	  $$(PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py $1 $(HANDOFF_CHECK)/lef.$1.pins) \
	$$(call handoff_end,handoff-check-lef-$1)

# Merged GDS: one top cell, the hardened blocks placed in it
.PHONY: handoff-check-gds-$1
handoff-check-gds-$1:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	$$(call handoff_step,gds.$1,\
	  $$(KLAYOUT) -zz -r $(HANDOFF_SCRIPTS)/gds_cells.py -rd gds=$(HANDOFF)/$1.gds -rd top=$1 \
	  -rd blocks="$$(filter-out $1,$$(HANDOFF_BLOCKS))" -rd report=$(HANDOFF_CHECK)/gds.$1.txt) \
	$$(call handoff_end,handoff-check-gds-$1)

endef

# Timing model: the routed design and the model timed alike at named ports
define handoff_liberty_rules

.PHONY: handoff-check-liberty-$1-$2
handoff-check-liberty-$1-$2:
	@mkdir -p $(HANDOFF_CHECK)/liberty.$1.$2
	@failed=""; \
	$$(call handoff_step,liberty.$1.$2,\
	  $$(call handoff_env,$1,$2) HANDOFF_WORK=$(HANDOFF_CHECK)/liberty.$1.$2 \
	  HANDOFF_VIEWS_SDC=$(BUILD)/$1/views/$1.views.sdc HANDOFF_BLOCKS="$$(HANDOFF_BLOCKS)" \
	  HANDOFF_LIBERTY=$(HANDOFF)/$1_$2.lib HANDOFF_REPORT=$(HANDOFF_CHECK)/liberty.$1.$2.txt \
	  HANDOFF_SIDE=design $$(PNR_RUN) $(HANDOFF_SCRIPTS)/liberty_ports.tcl && \
	  $$(call handoff_env,$1,$2) HANDOFF_WORK=$(HANDOFF_CHECK)/liberty.$1.$2 \
	  HANDOFF_LIBERTY=$(HANDOFF)/$1_$2.lib HANDOFF_REPORT=$(HANDOFF_CHECK)/liberty.$1.$2.txt \
	  HANDOFF_SIDE=model $$(PNR_RUN) $(HANDOFF_SCRIPTS)/liberty_ports.tcl) \
	$$(call handoff_end,handoff-check-liberty-$1-$2)

endef

# Resolved constraints: the source's slack in one session
define handoff_sdc_rules

.PHONY: handoff-check-sdc-$1-$2-$3
handoff-check-sdc-$1-$2-$3:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	$$(call handoff_step,sdc.$1.$2.$3,\
	  $$(call handoff_env,$1,$3) HANDOFF_SOURCE_SDC=$(ROOT)/constraints/$1.$2.sdc \
	  HANDOFF_RESOLVED_SDC=$(HANDOFF)/$1.$2.$3.sdc HANDOFF_REPORT=$(HANDOFF_CHECK)/sdc.$1.$2.$3.txt \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/check_sdc.tcl) \
	$$(call handoff_end,handoff-check-sdc-$1-$2-$3)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_liberty_rules,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# Listing of the folder with each file's source and notes, and the checks'
# results; a missing or empty view fails it
.PHONY: handoff-readme
handoff-readme:
	@$(PYTHON) $(HANDOFF_SCRIPTS)/readme.py --handoff $(HANDOFF) --check $(HANDOFF_CHECK) --build $(BUILD) \
	  --levels $(HANDOFF_LEVELS) --blocks $(HANDOFF_BLOCKS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# Each read-back check must fail on a damaged copy of a delivered view
.PHONY: handoff-test
handoff-test:
	@test -f $(HANDOFF)/README.txt || { echo "handoff-test: no hand-off in $(HANDOFF), run make handoff first"; exit 1; }
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_TEST_DIR=$(HANDOFF_TEST) MAKE="$(MAKE)" \
	  $(PYTHON) -m pytest -q $(ROOT)/tests/handoff

# Worst slack of each port group of the top against its budget, on the
# delivered views, for the integration notes: setup at the slow corner, hold
# at the fast one
port_slack_run = $(call handoff_env,eldana_lrx,$1) HANDOFF_SOURCE_SDC=$(ROOT)/constraints/eldana_lrx.func.sdc \
  PORT_SLACK_REPORT=$(HANDOFF_CHECK)/port_slack.$1.txt \
  $(PNR_RUN) $(HANDOFF_SCRIPTS)/port_slack.tcl > $(HANDOFF_CHECK)/port_slack.$1.log 2>&1 \
  || { tail -5 $(HANDOFF_CHECK)/port_slack.$1.log; exit 1; }; cat $(HANDOFF_CHECK)/port_slack.$1.txt;

.PHONY: port-slack
port-slack:
	@mkdir -p $(HANDOFF_CHECK)
	@$(call port_slack_run,slow) $(call port_slack_run,fast)
