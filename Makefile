# ============================================================================
# Makefile : tests, layout flow and sign-off of Eldana-LRX
# ============================================================================

ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

include $(ROOT)/flow/flow.mk
include $(ROOT)/scripts/checks.mk
include $(ROOT)/tools/four_state.mk
include $(ROOT)/tools/calibration_reset.mk
include $(ROOT)/tools/monitor.mk
include $(ROOT)/tools/activity.mk
include $(ROOT)/scripts/handoff.mk

SIGNOFF      ?= signoff
PYTHON       ?= python3
SIGNOFF_WORK := $(BUILD)/signoff_work

# The partition comes first: the top reads its views
SIGNOFF_LEVELS := lrx_channel eldana_lrx

.DEFAULT_GOAL := test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the target fails if any of them failed
CI_STEPS := model-test script-test memory-controls calibration-reset bench mutants monitors coverage four-state flow route-check scan-gate-fault four-state-final early check-floorplan spares equiv

.PHONY: test
test: prereqs
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "=== failed:$$failed"; exit 1; fi; \
	echo "=== all steps passed"

# ----------------------------------------------------------------------------
# Prerequisites
# ----------------------------------------------------------------------------

# Everything that make test and make signoff call, checked before their first
# step, so that a missing tool or module is named at once rather than at the
# step that needs it
PREREQ_COMMANDS := $(SIGNOFF) $(PYTHON) openroad verilator yosys klayout $(SYNTH) $(PNR) $(SIM) $(EQUIV)
PREREQ_MODULES  := pytest numpy
PREREQ_FOLDERS  := KIT=$(PDK_ROOT)/ihp-sg13g2 FLOW_PLATFORM=$(PLATFORM)

.PHONY: prereqs
prereqs:
	@$(PYTHON) scripts/check_prereqs.py --target "make $(or $(MAKECMDGOALS),test)" \
	  $(addprefix --command ,$(PREREQ_COMMANDS)) $(addprefix --module ,$(PREREQ_MODULES)) \
	  $(addprefix --folder ,$(PREREQ_FOLDERS))

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q model/tests

# The project's own checks, each against cases that must fail
.PHONY: script-test
script-test:
	$(PYTHON) -m pytest -q tests/test_check_targets.py tests/test_check_prereqs.py tests/test_check_pins.py \
	  tests/test_activity.py tests/test_release_figures.py tests/test_check_route.py

# ----------------------------------------------------------------------------
# Testbench and mutants
# ----------------------------------------------------------------------------

# Each run of the command gets its own folder, which it empties first
.PHONY: bench $(addprefix bench-,$(SIGNOFF_LEVELS))
bench: $(addprefix bench-,$(SIGNOFF_LEVELS))

$(addprefix bench-,$(SIGNOFF_LEVELS)): bench-%:
	@mkdir -p $(SIGNOFF_WORK)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_WORK)/$*.bench

.PHONY: coverage $(addprefix coverage-,$(SIGNOFF_LEVELS))
coverage: $(addprefix coverage-,$(SIGNOFF_LEVELS))

$(addprefix coverage-,$(SIGNOFF_LEVELS)): coverage-%:
	@mkdir -p $(SIGNOFF_WORK)
	$(SIGNOFF) run signoff/$*.toml --only coverage --out $(SIGNOFF_WORK)/$*.coverage

.PHONY: mutants $(addprefix mutants-,$(SIGNOFF_LEVELS))
mutants: $(addprefix mutants-,$(SIGNOFF_LEVELS))

$(addprefix mutants-,$(SIGNOFF_LEVELS)): mutants-%:
	@mkdir -p $(SIGNOFF_WORK)
	$(SIGNOFF) run signoff/$*.toml --only mutants --out $(SIGNOFF_WORK)/$*.mutants

# ----------------------------------------------------------------------------
# Layout, as far as the flow goes
# ----------------------------------------------------------------------------

.PHONY: flow
flow: final

# Constraints and taps of each placed level
.PHONY: early $(addprefix early-,$(SIGNOFF_LEVELS))
early: $(addprefix early-,$(SIGNOFF_LEVELS))

$(addprefix early-,$(SIGNOFF_LEVELS)): early-%:
	@mkdir -p $(SIGNOFF_WORK)
	@test -f $(BUILD)/$*/3_place.def || { echo "early: $(BUILD)/$*/3_place.def is missing"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(SIGNOFF_WORK)/$*.early

# The top's pin table against its bit order: every bus on one edge, bit 0
# at the west or south end, at one pitch, and each frame-bus bit's input
# and output at one y. Release 1.2's table, in the pin placer's order, must
# fail on the frame bus.
PIN_ORDER := --pair fb_in_data=fb_out_data --pair fb_in_side=fb_out_side \
             --chain fb_in_data,fb_in_side --chain fb_out_data,fb_out_side

.PHONY: check-pins
check-pins:
	$(PYTHON) scripts/check_pins.py flow/eldana_lrx/pins.txt $(PIN_ORDER)
	@mkdir -p $(CHECKS_BUILD)
	@if $(PYTHON) scripts/check_pins.py tests/cases/pins/eldana_lrx_release_1_2.txt $(PIN_ORDER) \
	     > $(CHECKS_BUILD)/check_pins_release_1_2.txt; then \
	  echo "check-pins: release 1.2's table passed"; exit 1; \
	elif grep -q "FAIL fb_in_data: .* do not go north" $(CHECKS_BUILD)/check_pins_release_1_2.txt && \
	     grep -q "FAIL fb_in_data=fb_out_data: .* stand at two y" $(CHECKS_BUILD)/check_pins_release_1_2.txt; then \
	  echo "check-pins: release 1.2's table failed, as it must:"; \
	  grep "FAIL fb_in_data" $(CHECKS_BUILD)/check_pins_release_1_2.txt; \
	else \
	  echo "check-pins: release 1.2's table failed, but not on the frame bus's order"; \
	  cat $(CHECKS_BUILD)/check_pins_release_1_2.txt; exit 1; \
	fi

# Routed levels against the floorplan and scan targets. The misplaced case
# must fail, which shows that the check can.
.PHONY: check-floorplan
check-floorplan: check-pins
	$(PYTHON) scripts/check_floorplan.py lrx_channel --def $(BUILD)/lrx_channel/final.def
	$(PYTHON) scripts/check_floorplan.py eldana_lrx --def $(BUILD)/eldana_lrx/final.def
	@if $(PYTHON) scripts/check_floorplan.py lrx_channel \
	     --def tests/cases/floorplan/lrx_channel_misplaced.def \
	     --figures tests/cases/floorplan/lrx_channel_scan.figures --pending /dev/null; then \
	  echo "check-floorplan: the misplaced case passed"; exit 1; \
	else \
	  echo "check-floorplan: the misplaced case failed, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

.PHONY: views
views: views-lrx_channel

# Sign-off of both levels, then the project's own checks: flat timing, the
# worst enable slack of each level's clock gates, the targets that the
# command does not measure, a shift through every chain, the four-state
# reset simulation of the final netlists, the bridge monitor that stands in
# for the proof of one mutant, and the spare cells
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: prereqs flow
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-$$level || failed="$$failed $$level"; \
	done; \
	for step in flat-timing gating-slack check-targets scan-shift four-state-final monitors spares; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# SIGNOFF_FLAGS=--record writes a release run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -D grade=$(LRX_GRADE) $(SIGNOFF_FLAGS)

# The same layout signed off at the requirements' 125 MHz grade, as a
# variant of each level with its own design description and record rows,
# then flat timing, the clock gates' enable slack and the target check at
# that grade, each into folders of its own. It reads the layout that make
# signoff built and builds nothing.
.PHONY: signoff-125
signoff-125:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -D grade=125 -D variant=-125 $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for step in flat-timing gating-slack check-targets; do \
	  $(MAKE) --no-print-directory $$step LRX_GRADE=125 SIGNOFF_VARIANT=-125 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-125 failed:$$failed"; exit 1; fi

# Tables of the README and the integration notes from one release run's
# reports, this build's unless RELEASE_RUN names another. RELEASE_NAME and
# RELEASE_COMMIT, the run's name and the commit that it was built from, make
# the tables' source lines. RELEASE_FLAT and RELEASE_GATING name the flat
# timing and gating slack folders where they are not the run's own.
RELEASE_RUN    ?= $(BUILD)
RELEASE_NAME   ?=
RELEASE_COMMIT ?=
RELEASE_FLAT   ?=
RELEASE_GATING ?=
# A second grade of the same run beside the first, as MHZ:VARIANT (125:-125)
RELEASE_ALSO   ?=

.PHONY: release-figures
release-figures:
	@test -n "$(RELEASE_NAME)" || { echo "release-figures: RELEASE_NAME is not set, for example r34"; exit 1; }
	@test -n "$(RELEASE_COMMIT)" || { echo "release-figures: RELEASE_COMMIT is not set, for example 2b3290b"; exit 1; }
	@rm -rf $(BUILD)/release_figures
	$(PYTHON) scripts/release_figures.py $(RELEASE_RUN) --name "$(RELEASE_NAME)" --commit "$(RELEASE_COMMIT)" \
	  --out $(BUILD)/release_figures \
	  $(if $(RELEASE_FLAT),--flat $(RELEASE_FLAT)) $(if $(RELEASE_GATING),--gating $(RELEASE_GATING)) \
	  $(if $(RELEASE_ALSO),--also $(RELEASE_ALSO))

# Shift through every chain of the final netlists, and a cut chain that must
# fail
.PHONY: scan-shift
scan-shift:
	SCAN_BUILD=$(BUILD) $(PYTHON) -m pytest -q tests/scan
