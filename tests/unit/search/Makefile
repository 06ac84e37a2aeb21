# Unit test of the range search engine
# make LANES=16 runs it with a local copy of the package at another lane count,
# and READ_LATENCY=2 with a capture flop between the SRAM and the search.

REPO         := $(abspath ../../..)
LANES        ?= 12
READ_LATENCY ?= 2
BUILD        := $(REPO)/build/search/lanes$(LANES)_read$(READ_LATENCY)
RTL          := $(addprefix $(REPO)/rtl/,lrx_flag_queue.sv lrx_search_lane.sv lrx_search_loader.sv lrx_search_reduce.sv lrx_search.sv)
SEED         ?= 1

.PHONY: test lint

test: $(BUILD)/Vtb_lrx_search
	$(BUILD)/Vtb_lrx_search +verilator+seed+$(SEED)

$(BUILD)/lrx_pkg.sv: $(REPO)/rtl/lrx_pkg.sv
	mkdir -p $(BUILD)
	sed 's/SEARCH_LANES *= *[0-9]*;/SEARCH_LANES     = $(LANES);/' $< > $@
	grep -q 'SEARCH_LANES *= $(LANES);' $@

$(BUILD)/Vtb_lrx_search: $(BUILD)/lrx_pkg.sv $(RTL) tb_lrx_search.sv
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY --top-module tb_lrx_search -GREAD_LATENCY=$(READ_LATENCY) \
	  -Mdir $(BUILD) -o Vtb_lrx_search $(BUILD)/lrx_pkg.sv $(RTL) tb_lrx_search.sv

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lrx_search $(REPO)/rtl/lrx_pkg.sv $(RTL)
