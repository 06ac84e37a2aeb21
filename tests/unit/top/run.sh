#!/bin/sh
# Builds and runs the top's unit testbench on every file in rtl/. Arguments go
# to the simulation, for example +real_channel. CHANNEL names a stand-in for
# lrx_channel and its units when the partition is to be left out.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ -n "$CHANNEL" ]; then
  rtl="rtl/eldana_lrx.sv rtl/lrx_clock_reset.sv rtl/lrx_frame_pipe.sv rtl/lrx_axi_slave.sv rtl/lrx_register_file.sv
       rtl/lrx_bus_bridge.sv rtl/lrx_flag_table.sv rtl/lrx_sequencer.sv rtl/lrx_assembler.sv rtl/lrx_channel_stage.sv
       rtl/lrx_skid.sv rtl/lrx_sync.sv rtl/lrx_reset_sync.sv rtl/lrx_reset_retime.sv rtl/lrx_clock_gate.sv
       rtl/lrx_sram_256x32.sv rtl/lrx_sram_256x64.sv rtl/lrx_sram_512x64.sv $CHANNEL"
else
  rtl=$(ls rtl/*.sv | grep -v lrx_pkg.sv)
fi
out=build/top/${UNIT_OUT:-unit}
mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module eldana_lrx_unit_tb --Mdir $out/obj -o eldana_lrx_unit_tb \
  tb/models/sg13g2_slgcp_1.sv \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  rtl/lrx_pkg.sv $rtl \
  tests/unit/top/eldana_lrx_unit_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
$out/obj/eldana_lrx_unit_tb "$@" | tee $out/run.log
grep -v '^- ' $out/run.log | tail -1 | grep -q '^BENCH PASS$'
