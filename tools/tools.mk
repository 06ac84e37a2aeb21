# ============================================================================
# tools.mk : tool commands and options for the layout flow
# ============================================================================

# Threads of every run
TOOL_THREADS      ?= 8

# Synthesis
SYNTH             ?= gatesyn
SYNTH_SCRIPT      ?= $(ROOT)/tools/synth.tcl
SYNTH_RUN          = $(SYNTH) $(SYNTH_SCRIPT)

# Scan flops and latches come from the layout steps, and sg13g2_dfrbp_* and
# sg13g2_dfrbpq_2 are barred so that every register maps to sg13g2_dfrbpq_1,
# the twin of the scan flop sg13g2_sdfrbpq_1
SYNTH_DONT_USE    ?= sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* \
                     sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* \
                     sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

# Clock gates from the registers' own enables: the gate with a test enable,
# from four bits up, and at most eight flops behind one gate, the fanout
# limit of the library. The layout builds a small tree behind each gate,
# since the placer spreads a bank over the lanes that read it.
SYNTH_CLOCK_GATE  ?= sg13g2_slgcp_1
SYNTH_GATE_BITS   ?= 4 8

# Place and route: takes OpenROAD's command line and Tcl
PNR               ?= laypnr
PNR_RUN            = $(PNR) -threads $(TOOL_THREADS) -exit -no_init -no_splash

# Pictures are drawn by OpenROAD itself, which reads the DEF
IMAGE             ?= openroad
IMAGE_RUN          = QT_QPA_PLATFORM=offscreen $(IMAGE) -gui -threads $(TOOL_THREADS) -exit -no_init -no_splash

# Simulation and equivalence
SIM               ?= poppy
EQUIV             ?= eqcheck

# Cells of each unit, from the synthesis report of kept modules
UNIT_COUNTS       ?= python3 $(ROOT)/tools/unit_counts.py

# Commands that CI checks for before it starts
.PHONY: print-tools
print-tools:
	@echo $(SYNTH) $(PNR) $(SIM) $(EQUIV)
