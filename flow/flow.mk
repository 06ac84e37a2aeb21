# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

ROOT   ?= $(CURDIR)
BUILD  ?= $(ROOT)/build
FLOW   := $(ROOT)/flow

# Speed grade, the clk_core frequency in MHz, which the constraints read from
# the environment: 150 (release 1.2) or 125 (release 1.1)
LRX_GRADE ?= 150
export LRX_GRADE

include $(ROOT)/tools/tools.mk

# ----------------------------------------------------------------------------
# Process kit
# ----------------------------------------------------------------------------

# The technology and cell LEFs are the flow platform's, which sign-off reads
# the layout with: the kit's own name their via rules differently
KIT          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM     ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     ?= $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF     ?= $(PLATFORM)/lef/sg13g2_stdcell.lef
RC_TCL       ?= $(PLATFORM)/setRC.tcl
RCX_RULES    ?= $(PLATFORM)/IHP_rcx_patterns.rules
KLAYOUT_TECH ?= $(PLATFORM)/sg13g2.lyt
LAYER_MAP    ?= $(PLATFORM)/sg13g2.map
KLAYOUT      ?= klayout

cell_lib   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(cell_corner_$1).lib
sram_lib   = $(KIT)/sg13g2_sram/lib/$1_$(sram_corner_$2).lib
sram_lef   = $(KIT)/sg13g2_sram/lef/$1.lef
sram_gds   = $(KIT)/sg13g2_sram/gds/$1.gds
CELL_GDS  ?= $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

cell_corner_slow := slow_1p08V_125C
cell_corner_typ  := typ_1p20V_25C
cell_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ  := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVELS := lrx_channel eldana_lrx

RTL_SOURCES ?= $(ROOT)/rtl/lrx_pkg.sv $(filter-out %/lrx_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# Every stage runs from the current RTL into build/LEVEL. Release 1.5's
# metal-only change on release 1.4's layout (eco/, rtl/release_1_4) is not
# built any more; its rules last ran at commit d48c3f6 (release 1.5.1).

lrx_channel_SOURCES  ?= $(RTL_SOURCES)
lrx_channel_SDC      ?= $(ROOT)/constraints/lrx_channel.func.sdc
lrx_channel_MODE_SDCS ?= $(ROOT)/constraints/lrx_channel.shift.sdc
lrx_channel_MACROS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
lrx_channel_BLACKBOX :=
lrx_channel_RESETS   := rst_core_n rx_rst_n

eldana_lrx_SOURCES   ?= $(RTL_SOURCES)
eldana_lrx_SDC       ?= $(ROOT)/constraints/eldana_lrx.func.sdc
eldana_lrx_MODE_SDCS ?= $(ROOT)/constraints/eldana_lrx.shift.sdc
eldana_lrx_MACROS    := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
eldana_lrx_BLACKBOX  := lrx_channel
eldana_lrx_RESETS    := rst_core_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n

# The partition enters the top through its routed abstract, timing views and GDS
PARTITION_VIEWS      := $(BUILD)/lrx_channel/views
eldana_lrx_BLOCK_LEFS = $(PARTITION_VIEWS)/lrx_channel.lef
eldana_lrx_BLOCK_LIBS = $(PARTITION_VIEWS)/lrx_channel_$1.lib
eldana_lrx_BLOCK_GDS  = $(BUILD)/lrx_channel/final.gds

# Global route overflow, in tracks over the derated capacity, that the judge
# before detailed routing accepts. The partition's lanes meet the writer's
# buffer wires above the east end of buffer 1, where Metal2 and Metal3 are
# derated to 35% and 50%. There 146 tracks over the derated capacity, every
# edge with real tracks free, routed without a violation (run r46). The
# top's global route takes the real tracks of each layer and fits them.
lrx_channel_OVERFLOW_LIMIT := 200
eldana_lrx_OVERFLOW_LIMIT  := 15

block_libs = $(if $(value $1_BLOCK_LIBS),$(call $1_BLOCK_LIBS,$2))
level_libs = $(call cell_lib,$2) $(foreach m,$($1_MACROS),$(call sram_lib,$m,$2)) $(call block_libs,$1,$2)
level_lefs = $(foreach m,$($1_MACROS),$(call sram_lef,$m)) $($1_BLOCK_LEFS)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or settings has
# changed; dates are ignored, so a fresh checkout or a touched file reruns
# nothing. $(call stage,LEVEL,NAME,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$1/stamps $(BUILD)/$1/logs
	@sum=$$( { cat $3; echo '$4'; echo 'grade $(LRX_GRADE)'; } | sha256sum | cut -c1-40 ); \
	stamp=$(BUILD)/$1/stamps/$2; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$1 $2: inputs unchanged"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); echo "$1 $2: running"; \
	  if ( $5 ) > $(BUILD)/$1/logs/$2.log 2>&1; then \
	    echo "$1 $2: done in $$(( $$(date +%s) - start )) s"; echo $$sum > $$stamp; \
	  else \
	    tail -20 $(BUILD)/$1/logs/$2.log; echo "$1 $2: failed, see $(BUILD)/$1/logs/$2.log"; exit 1; \
	  fi; \
	fi
endef

# Environment of the synthesis runs
synth_env = LRX_SYNTHESIS=1 SYNTH_TOP=$1 SYNTH_OUT_DIR=$(BUILD)/$1/1_synth SYNTH_SOURCES="$($1_SOURCES)" \
            SYNTH_LIBS="$(call cell_lib,slow) $(foreach m,$($1_MACROS),$(call sram_lib,$m,slow))" \
            SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_SDC=$($1_SDC) SYNTH_BLACKBOX="$($1_BLACKBOX)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_RESETS="$($1_RESETS)" \
            SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_GATE_BITS="$(SYNTH_GATE_BITS)"

# Environment of the layout sessions
flow_env = FLOW_LEVEL=$1 FLOW_BUILD=$(BUILD)/$1 FLOW_DIR=$(FLOW) \
           FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) \
           FLOW_LEFS="$(call level_lefs,$1)" FLOW_LIBS="$(call level_libs,$1,slow)" \
           FLOW_SDC=$($1_SDC) FLOW_RC_TCL=$(RC_TCL) FLOW_RCX_RULES=$(RCX_RULES)

# From the clock tree on, the slow and fast corners are timed together
flow_env_corners = $(call flow_env,$1) FLOW_FAST_LIBS="$(call level_libs,$1,fast)"

# GDS merge of the routed DEF with the layouts of cells, SRAMs and partitions
gds_env = -rd def_file=$(BUILD)/$1/final.def -rd top=$1 -rd tech=$(KLAYOUT_TECH) -rd layer_map=$(LAYER_MAP) \
          -rd lefs="$(TECH_LEF) $(CELL_LEF) $(call level_lefs,$1)" \
          -rd cells="$(CELL_GDS) $(foreach m,$($1_MACROS),$(call sram_gds,$m))" \
          -rd blocks="$($1_BLOCK_GDS)" -rd out=$(BUILD)/$1/final.gds

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define synth_rules

.PHONY: synth-$1

synth-$1:
	$$(call stage,$1,1_synth,$$($1_SOURCES) $$($1_SDC) $$(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk \
	  $(ROOT)/tools/unit_counts.py,\
	  $$(SYNTH_DONT_USE) $$($1_BLACKBOX) $$($1_RESETS) $$(SYNTH_CLOCK_GATE) $$(SYNTH_GATE_BITS) \
	  $$(call level_libs,$1,slow),\
	  mkdir -p $(BUILD)/$1/1_synth $(BUILD)/$1/synth && \
	  $$(call synth_env,$1) $$(SYNTH_RUN) && \
	  cp $(BUILD)/$1/1_synth/$1.v $(BUILD)/$1/synth/$1.v && \
	  $$(call synth_env,$1) SYNTH_UNITS=1 $$(SYNTH_RUN) && \
	  $$(UNIT_COUNTS) $(BUILD)/$1/1_synth/cells_by_unit.rpt $1 > $(BUILD)/$1/1_synth/units.txt)

endef

define level_rules

.PHONY: floorplan-$1 scan-$1 pdn-$1 place-$1 picture-$1 stitch-$1 cts-$1 grt-$1 route-$1 \
        eco-$1 final-$1 picture-final-$1 congestion-$1 modes-$1

floorplan-$1: synth-$1 $(if $($1_BLOCK_LEFS),views-lrx_channel)
	$$(call stage,$1,2_floorplan,$(BUILD)/$1/synth/$1.v $$($1_SDC) $(FLOW)/common.tcl $(FLOW)/tracks.tcl \
	  $(FLOW)/floorplan.tcl $(FLOW)/$1/floorplan.tcl $(FLOW)/$1/settings.tcl $$($1_BLOCK_LEFS) \
	  $(wildcard $(FLOW)/$1/pins.tcl $(FLOW)/$1/pins.txt),\
	  $(TECH_LEF) $(CELL_LEF) $$(call level_lefs,$1) $$(call level_libs,$1,slow),\
	  $$(call flow_env,$1) $$(PNR_RUN) $(FLOW)/floorplan.tcl)

scan-$1: floorplan-$1
	$$(call stage,$1,2_scan,$(BUILD)/$1/2_floorplan.odb $(FLOW)/common.tcl $(FLOW)/scan.tcl,,\
	  $$(call flow_env,$1) $$(PNR_RUN) $(FLOW)/scan.tcl)

pdn-$1: scan-$1
	$$(call stage,$1,2_pdn,$(BUILD)/$1/2_scan.odb $(FLOW)/common.tcl $(FLOW)/pdn.tcl $(FLOW)/$1/pdn.tcl,,\
	  $$(call flow_env,$1) $$(PNR_RUN) $(FLOW)/pdn.tcl)

place-$1: pdn-$1
	$$(call stage,$1,3_place,$(BUILD)/$1/2_pdn.odb $$($1_SDC) $(FLOW)/common.tcl $(FLOW)/place.tcl $(FLOW)/trees.tcl $(FLOW)/spares.tcl \
	  $(FLOW)/$1/settings.tcl $(wildcard $(FLOW)/$1/place.tcl) $$(call block_libs,$1,slow),,\
	  $$(call flow_env,$1) $$(PNR_RUN) $(FLOW)/place.tcl && \
	  awk '/^Total /{overflow = $$$$NF} END {print "overflow                 " overflow}' \
	    $(BUILD)/$1/logs/3_place.log >> $(BUILD)/$1/3_place.figures)

picture-$1: place-$1
	$$(call stage,$1,3_picture,$(BUILD)/$1/3_place.def $(FLOW)/picture.tcl $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env,$1) FLOW_PICTURE_DEF=$(BUILD)/$1/3_place.def FLOW_IMAGE=$(BUILD)/$1/$1_place.png \
	  $$(IMAGE_RUN) $(FLOW)/picture.tcl)

picture-final-$1: final-$1
	$$(call stage,$1,6_picture,$(BUILD)/$1/final.def $(FLOW)/picture.tcl $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env,$1) FLOW_PICTURE_DEF=$(BUILD)/$1/final.def FLOW_IMAGE=$(BUILD)/$1/$1_final.png \
	  $$(IMAGE_RUN) $(FLOW)/picture.tcl)

# The router's GCell usage is carried to the picture session in a table,
# since that session cannot read the router's database
congestion-$1: grt-$1
	$$(call stage,$1,5_1_congestion,$(BUILD)/$1/5_1_grt.odb $(BUILD)/$1/5_1_grt_congestion.rpt \
	  $(BUILD)/$1/4_cts.def $(FLOW)/congestion.tcl $(FLOW)/picture.tcl $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env,$1) FLOW_GCELLS=$(BUILD)/$1/5_1_grt_gcells.txt $$(PNR_RUN) $(FLOW)/congestion.tcl && \
	  $$(call flow_env,$1) FLOW_PICTURE_DEF=$(BUILD)/$1/4_cts.def FLOW_GCELLS=$(BUILD)/$1/5_1_grt_gcells.txt \
	  FLOW_IMAGE=$(BUILD)/$1/$1_congestion.png $$(IMAGE_RUN) $(FLOW)/picture.tcl)

stitch-$1: place-$1
	$$(call stage,$1,3_stitch,$(BUILD)/$1/3_place.odb $(FLOW)/common.tcl $(FLOW)/stitch.tcl \
	  $(wildcard $(FLOW)/scan_stitch.tcl) $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env,$1) $$(PNR_RUN) $(FLOW)/stitch.tcl)

cts-$1: stitch-$1
	$$(call stage,$1,4_cts,$(BUILD)/$1/3_stitch.odb $$($1_SDC) $(FLOW)/common.tcl $(FLOW)/cts.tcl $(FLOW)/trees.tcl \
	  $(FLOW)/$1/settings.tcl $$(call block_libs,$1,slow) $$(call block_libs,$1,fast),,\
	  $$(call flow_env_corners,$1) $$(PNR_RUN) $(FLOW)/cts.tcl)

modes-$1: cts-$1
	$$(call stage,$1,4_modes,$(BUILD)/$1/4_cts.odb $$($1_MODE_SDCS) $(FLOW)/common.tcl $(FLOW)/modes.tcl \
	  $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env_corners,$1) FLOW_MODE_SDCS="$$($1_MODE_SDCS)" $$(PNR_RUN) $(FLOW)/modes.tcl)

grt-$1: modes-$1
	$$(call stage,$1,5_1_grt,$(BUILD)/$1/4_modes.odb $$($1_SDC) $(FLOW)/common.tcl $(FLOW)/grt.tcl \
	  $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env_corners,$1) $$(PNR_RUN) $(FLOW)/grt.tcl && \
	  awk '/^Total /{overflow = $$$$NF} /GRT-9010/{overflow = $$$$(NF-5)} \
	    END {print "overflow                 " overflow; exit (overflow > $$($1_OVERFLOW_LIMIT))}' \
	    $(BUILD)/$1/logs/5_1_grt.log >> $(BUILD)/$1/5_1_grt.figures)

route-$1: grt-$1
	$$(call stage,$1,5_2_route,$(BUILD)/$1/5_1_grt.odb $(FLOW)/common.tcl $(FLOW)/route.tcl \
	  $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env_corners,$1) $$(PNR_RUN) $(FLOW)/route.tcl)

eco-$1: route-$1
	$$(call stage,$1,5_3_eco,$(BUILD)/$1/5_2_route.odb $$($1_SDC) $(FLOW)/common.tcl $(FLOW)/eco.tcl \
	  $(FLOW)/$1/settings.tcl,,\
	  $$(call flow_env_corners,$1) $$(PNR_RUN) $(FLOW)/eco.tcl)

final-$1: eco-$1
	$$(call stage,$1,6_final,$(BUILD)/$1/5_3_eco.odb $$($1_SDC) $$($1_MODE_SDCS) $(FLOW)/common.tcl $(FLOW)/final.tcl \
	  $(FLOW)/gds_merge.py $(FLOW)/$1/settings.tcl $$($1_BLOCK_GDS),$(call gds_env,$1),\
	  $$(call flow_env_corners,$1) FLOW_MODE_SDCS="$$($1_MODE_SDCS)" $$(PNR_RUN) $(FLOW)/final.tcl && \
	  $(KLAYOUT) -zz -r $(FLOW)/gds_merge.py $$(call gds_env,$1))

endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The partition's floorplan with its search ring's gate put back on
# test_mode must fail the scan step's gate check
SCAN_FAULT      := $(BUILD)/checks/scan_fault
SCAN_FAULT_GATE ?= *u_search*u_ring_gate*

.PHONY: scan-gate-fault
scan-gate-fault: floorplan-lrx_channel
	@rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	@$(call flow_env,lrx_channel) FLOW_BUILD=$(SCAN_FAULT) SCAN_CASE_FROM=$(BUILD)/lrx_channel/2_floorplan.odb \
	  SCAN_CASE_GATE='$(SCAN_FAULT_GATE)' $(PNR_RUN) $(ROOT)/tests/cases/scan/gate_on_test_mode.tcl \
	  > $(SCAN_FAULT)/case.log 2>&1 || { tail -5 $(SCAN_FAULT)/case.log; exit 1; }
	@grep "^scan case:" $(SCAN_FAULT)/case.log
	@if $(call flow_env,lrx_channel) FLOW_BUILD=$(SCAN_FAULT) $(PNR_RUN) $(FLOW)/scan.tcl > $(SCAN_FAULT)/scan.log 2>&1; then \
	  echo "scan-gate-fault: the scan step passed a gate on test_mode"; exit 1; \
	elif grep -q "scan: 1 clock gates would be held open in capture by test_mode" $(SCAN_FAULT)/scan.log; then \
	  grep "^scan: .*test_mode" $(SCAN_FAULT)/scan.log; \
	  echo "scan-gate-fault: the scan step failed on the gate, as it must"; \
	else \
	  echo "scan-gate-fault: the scan step failed, but not on the gate"; tail -5 $(SCAN_FAULT)/scan.log; exit 1; \
	fi

# Delay of the frame bus's middle line at global route, each bit from its
# first stage register to its second, with the flow's estimate at the slow
# corner (scripts/line_delay.tcl)
LINE_REGISTERS := LINE_FROM='u_frame_pipe.west_stage\[%d\]$$_DFF_P_' \
                  LINE_TO='u_frame_pipe.east_stage\[%d\]$$_DFF_P_' LINE_BITS=144

.PHONY: line-delay
line-delay: grt-eldana_lrx
	@$(call flow_env_corners,eldana_lrx) FLOW_BUILD=$(BUILD)/eldana_lrx LINE_STAGE=5_1_grt $(LINE_REGISTERS) \
	  $(PNR_RUN) $(ROOT)/scripts/line_delay.tcl > $(BUILD)/eldana_lrx/5_1_line_delay.txt 2>&1 || \
	  { tail -5 $(BUILD)/eldana_lrx/5_1_line_delay.txt; exit 1; }
	@grep "^line_delay: [0-9]* bits" $(BUILD)/eldana_lrx/5_1_line_delay.txt

# The top's pin table, the record of its pins, written anew by its pin plan
# (flow/eldana_lrx/pins.tcl) in a floorplan session that stops there. The
# floorplan stage then fails wherever a pin stands elsewhere than the table
# says.
.PHONY: pin-table
pin-table: synth-eldana_lrx views-lrx_channel
	$(call flow_env,eldana_lrx) FLOW_PIN_TABLE_WRITE=1 $(PNR_RUN) $(FLOW)/floorplan.tcl

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, so that no view takes
# another corner's delays
define view_rules

.PHONY: views-lrx_channel-$1
views-lrx_channel-$1: final-lrx_channel
	$$(call stage,lrx_channel,7_views_$1,$(BUILD)/lrx_channel/final.odb $$(lrx_channel_SDC) \
	  $(FLOW)/common.tcl $(FLOW)/views.tcl,$$(call level_libs,lrx_channel,$1),\
	  $$(call flow_env,lrx_channel) FLOW_LIBS="$$(call level_libs,lrx_channel,$1)" \
	  FLOW_CORNER=$1 $$(PNR_RUN) $(FLOW)/views.tcl)

endef

$(foreach corner,slow typ fast,$(eval $(call view_rules,$(corner))))

# The corners run one after another, never in one session
.PHONY: views-lrx_channel
views-lrx_channel: views-lrx_channel-slow
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-lrx_channel-typ
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-lrx_channel-fast

.PHONY: synth place cts route final pictures
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS)) $(addprefix picture-final-,$(LEVELS)) $(addprefix congestion-,$(LEVELS))
