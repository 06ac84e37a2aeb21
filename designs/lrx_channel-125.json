{
  "top": "lrx_channel",
  "files": [
    "rtl/lrx_pkg.sv",
    "rtl/lrx_adc_capture.sv",
    "rtl/lrx_channel.sv",
    "rtl/lrx_channel_control.sv",
    "rtl/lrx_clock_gate.sv",
    "rtl/lrx_cordic.sv",
    "rtl/lrx_correlator.sv",
    "rtl/lrx_flag_queue.sv",
    "rtl/lrx_front_end.sv",
    "rtl/lrx_hop_crossing.sv",
    "rtl/lrx_nco.sv",
    "rtl/lrx_record_fifo.sv",
    "rtl/lrx_record_writer.sv",
    "rtl/lrx_reset_retime.sv",
    "rtl/lrx_reset_sync.sv",
    "rtl/lrx_search.sv",
    "rtl/lrx_search_lane.sv",
    "rtl/lrx_search_loader.sv",
    "rtl/lrx_search_reduce.sv",
    "rtl/lrx_sincos_table.sv",
    "rtl/lrx_skid.sv",
    "rtl/lrx_sram_256x32.sv",
    "rtl/lrx_sram_256x64.sv",
    "rtl/lrx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_rx",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eldana_lrx_tb",
    "files": [
      "rtl/eldana_lrx.sv",
      "rtl/lrx_assembler.sv",
      "rtl/lrx_axi_slave.sv",
      "rtl/lrx_bus_bridge.sv",
      "rtl/lrx_channel_stage.sv",
      "rtl/lrx_clock_reset.sv",
      "rtl/lrx_flag_table.sv",
      "rtl/lrx_frame_pipe.sv",
      "rtl/lrx_register_file.sv",
      "rtl/lrx_sequencer.sv",
      "rtl/lrx_sram_512x64.sv",
      "tb/lrx_tb_pkg.sv",
      "tb/lrx_adc_source.sv",
      "tb/lrx_axi_master.sv",
      "tb/lrx_frame_checker.sv",
      "tb/lrx_point_monitor.sv",
      "tb/eldana_lrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=blanking +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_channel +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=axi +seed=1",
      "+test=backpressure +seed=1",
      "+test=interference +seed=1",
      "+test=restart +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrx_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lrx_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
