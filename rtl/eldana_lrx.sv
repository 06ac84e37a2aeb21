// ============================================================================
// eldana_lrx.sv : Eldana-LRX top, sequencer, assembler and channel ports
// ============================================================================

module eldana_lrx (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Channel 0
  input  logic         clk_rx0,
  input  logic [23:0]  rx0_adc_data,
  input  logic         rx0_adc_marker,
  input  logic         rx0_rst_n,
  input  logic         rx0_blank_req,
  output logic         rx0_blank_ack,

  // Channel 1
  input  logic         clk_rx1,
  input  logic [23:0]  rx1_adc_data,
  input  logic         rx1_adc_marker,
  input  logic         rx1_rst_n,
  input  logic         rx1_blank_req,
  output logic         rx1_blank_ack,

  // Channel 2
  input  logic         clk_rx2,
  input  logic [23:0]  rx2_adc_data,
  input  logic         rx2_adc_marker,
  input  logic         rx2_rst_n,
  input  logic         rx2_blank_req,
  output logic         rx2_blank_ack,

  // Channel 3
  input  logic         clk_rx3,
  input  logic [23:0]  rx3_adc_data,
  input  logic         rx3_adc_marker,
  input  logic         rx3_rst_n,
  input  logic         rx3_blank_req,
  output logic         rx3_blank_ack,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         cfg_phase,

  // Point stream
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic [63:0]  pt_data,

  // Hop code
  output logic         hop_valid,
  output logic [7:0]   hop_code,

  // Frame bus
  input  logic [127:0] fb_in_data,
  input  logic [15:0]  fb_in_side,
  output logic [127:0] fb_out_data,
  output logic [15:0]  fb_out_side,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_cfg;
  logic rst_sync_n;
  logic rst_cfg_n;

  lrx_clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .clk_cfg         (clk_cfg),
    .cfg_phase       (cfg_phase),
    .rst_core_sync_n (rst_sync_n),
    .rst_cfg_n       (rst_cfg_n)
  );

  // ==========================================================================
  // AXI4-Lite slave and registers
  // ==========================================================================

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_whole_word;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;

  lrx_axi_slave u_axi_slave (
    .clk            (clk_cfg),
    .rst_n          (rst_cfg_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_whole_word (req_whole_word),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error)
  );

  logic        run;
  logic [15:0] hop_period;
  logic [9:0]  hop_dwell_setting;
  logic [15:0] step_base;
  logic [15:0] step_delta;
  logic [15:0] flag_limit;
  logic [15:0] age_interval;
  logic        table_cleared;
  logic        pixel_active;
  logic [15:0] pixel_count;
  logic [15:0] point_count;
  logic [15:0] pixels_emitted;
  logic [3:0]  blank_ack;
  logic        bridge_valid;
  logic        bridge_write;
  logic        bridge_table;
  logic [1:0]  bridge_channel;
  logic        bridge_broadcast;
  logic [7:0]  bridge_index;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic [31:0] bridge_rdata;

  lrx_register_file u_register_file (
    .clk            (clk_cfg),
    .rst_n          (rst_cfg_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_whole_word (req_whole_word),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error),
    .run            (run),
    .hop_period     (hop_period),
    .hop_dwell      (hop_dwell_setting),
    .step_base      (step_base),
    .step_delta     (step_delta),
    .flag_limit     (flag_limit),
    .age_interval   (age_interval),
    .table_ready    (table_cleared),
    .pixel_active   (pixel_active),
    .blank_ack      (blank_ack),
    .pixel_count    (pixel_count),
    .point_count    (point_count),
    .bridge_valid   (bridge_valid),
    .bridge_write   (bridge_write),
    .bridge_table   (bridge_table),
    .bridge_channel (bridge_channel),
    .bridge_broadcast (bridge_broadcast),
    .bridge_index   (bridge_index),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (bridge_rdata)
  );

  // ==========================================================================
  // Core register bus
  // ==========================================================================

  logic        table_valid;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_ready;
  logic        table_done;
  logic [31:0] table_rdata;
  logic [3:0]  cfg_valid;
  logic [3:0]  cfg_ready;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_rvalid;
  logic [31:0] cfg_rdata [4];

  lrx_bus_bridge u_bridge (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .cfg_phase      (cfg_phase),
    .bridge_valid   (bridge_valid),
    .bridge_write   (bridge_write),
    .bridge_table   (bridge_table),
    .bridge_channel (bridge_channel),
    .bridge_broadcast (bridge_broadcast),
    .bridge_index   (bridge_index),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (bridge_rdata),
    .table_valid    (table_valid),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_ready    (table_ready),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // ==========================================================================
  // Hop sequencer
  // ==========================================================================

  logic        seq_hop_valid;
  logic [7:0]  seq_hop_pixel;
  logic [2:0]  seq_hop_index;
  logic [7:0]  seq_hop_freq;
  logic [15:0] seq_hop_step;
  logic [9:0]  seq_hop_dwell;
  logic [1:0]  buf_free [4];
  logic [3:0]  flag_valid;
  logic [7:0]  flag_freq [4];
  logic [3:0]  flag_ready;

  lrx_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .run               (run),
    .hop_period        (hop_period),
    .hop_dwell_setting (hop_dwell_setting),
    .step_base         (step_base),
    .step_delta        (step_delta),
    .flag_limit        (flag_limit),
    .age_interval      (age_interval),
    .buf_free          (buf_free),
    .pixels_emitted    (pixels_emitted),
    .flag_valid        (flag_valid),
    .flag_freq         (flag_freq),
    .flag_ready        (flag_ready),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_ready       (table_ready),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .hop_valid         (seq_hop_valid),
    .hop_pixel         (seq_hop_pixel),
    .hop_index         (seq_hop_index),
    .hop_freq          (seq_hop_freq),
    .hop_step          (seq_hop_step),
    .hop_dwell         (seq_hop_dwell),
    .table_cleared     (table_cleared),
    .pixel_active      (pixel_active),
    .pixel_count       (pixel_count)
  );

  assign hop_valid = seq_hop_valid;
  assign hop_code  = seq_hop_freq;

  // ==========================================================================
  // Point assembler
  // ==========================================================================

  logic [3:0]  res_valid;
  logic [63:0] res_data [4];
  logic [3:0]  res_ready;

  lrx_assembler u_assembler (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_data        (pt_data),
    .pixels_emitted (pixels_emitted),
    .point_count    (point_count)
  );

  // ==========================================================================
  // Frame bus pass-through
  // ==========================================================================

  lrx_frame_pipe #(
    .WIDTH (144)
  ) u_frame_pipe (
    .clk      (clk_core),
    .in_data  ({fb_in_side, fb_in_data}),
    .out_data ({fb_out_side, fb_out_data})
  );

  // ==========================================================================
  // Channel stages and partitions
  // ==========================================================================

  logic unused_scan;

  // Top chains are stitched after placement
  assign scan_out[19:16] = '0;
  assign unused_scan     = ^scan_in[19:16];

  // Channel 0
  logic        part0_hop_valid;
  logic [7:0]  part0_hop_pixel;
  logic [2:0]  part0_hop_index;
  logic [7:0]  part0_hop_freq;
  logic [15:0] part0_hop_step;
  logic [9:0]  part0_hop_dwell;
  logic        part0_cfg_valid;
  logic        part0_cfg_ready;
  logic        part0_cfg_write;
  logic [3:0]  part0_cfg_addr;
  logic [31:0] part0_cfg_wdata;
  logic        part0_cfg_rvalid;
  logic [31:0] part0_cfg_rdata;
  logic        part0_res_valid;
  logic        part0_res_ready;
  logic [63:0] part0_res_data;
  logic        part0_flag_valid;
  logic        part0_flag_ready;
  logic [7:0]  part0_flag_freq;
  logic [1:0]  part0_buf_free;
  logic        part0_blank_req;
  logic        part0_blank_ack;

  lrx_channel_stage u_stage0 (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .hop_valid       (seq_hop_valid),
    .hop_pixel       (seq_hop_pixel),
    .hop_index       (seq_hop_index),
    .hop_freq        (seq_hop_freq),
    .hop_step        (seq_hop_step),
    .hop_dwell       (seq_hop_dwell),
    .cfg_valid       (cfg_valid[0]),
    .cfg_ready       (cfg_ready[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .res_valid       (res_valid[0]),
    .res_ready       (res_ready[0]),
    .res_data        (res_data[0]),
    .flag_valid      (flag_valid[0]),
    .flag_ready      (flag_ready[0]),
    .flag_freq       (flag_freq[0]),
    .buf_free        (buf_free[0]),
    .blank_req       (rx0_blank_req),
    .blank_ack       (blank_ack[0]),
    .part_hop_valid  (part0_hop_valid),
    .part_hop_pixel  (part0_hop_pixel),
    .part_hop_index  (part0_hop_index),
    .part_hop_freq   (part0_hop_freq),
    .part_hop_step   (part0_hop_step),
    .part_hop_dwell  (part0_hop_dwell),
    .part_cfg_valid  (part0_cfg_valid),
    .part_cfg_ready  (part0_cfg_ready),
    .part_cfg_write  (part0_cfg_write),
    .part_cfg_addr   (part0_cfg_addr),
    .part_cfg_wdata  (part0_cfg_wdata),
    .part_cfg_rvalid (part0_cfg_rvalid),
    .part_cfg_rdata  (part0_cfg_rdata),
    .part_res_valid  (part0_res_valid),
    .part_res_ready  (part0_res_ready),
    .part_res_data   (part0_res_data),
    .part_flag_valid (part0_flag_valid),
    .part_flag_ready (part0_flag_ready),
    .part_flag_freq  (part0_flag_freq),
    .part_buf_free   (part0_buf_free),
    .part_blank_req  (part0_blank_req),
    .part_blank_ack  (part0_blank_ack)
  );

  assign rx0_blank_ack = blank_ack[0];

  lrx_channel u_channel0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_sync_n),
    .clk_rx     (clk_rx0),
    .rx_rst_n   (rx0_rst_n),
    .adc_data   (rx0_adc_data),
    .adc_marker (rx0_adc_marker),
    .hop_valid  (part0_hop_valid),
    .hop_pixel  (part0_hop_pixel),
    .hop_index  (part0_hop_index),
    .hop_freq   (part0_hop_freq),
    .hop_step   (part0_hop_step),
    .hop_dwell  (part0_hop_dwell),
    .cfg_valid  (part0_cfg_valid),
    .cfg_write  (part0_cfg_write),
    .cfg_addr   (part0_cfg_addr),
    .cfg_wdata  (part0_cfg_wdata),
    .cfg_ready  (part0_cfg_ready),
    .cfg_rdata  (part0_cfg_rdata),
    .cfg_rvalid (part0_cfg_rvalid),
    .res_valid  (part0_res_valid),
    .res_data   (part0_res_data),
    .res_ready  (part0_res_ready),
    .flag_valid (part0_flag_valid),
    .flag_freq  (part0_flag_freq),
    .flag_ready (part0_flag_ready),
    .buf_free   (part0_buf_free),
    .blank_req  (part0_blank_req),
    .blank_ack  (part0_blank_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  // Channel 1
  logic        part1_hop_valid;
  logic [7:0]  part1_hop_pixel;
  logic [2:0]  part1_hop_index;
  logic [7:0]  part1_hop_freq;
  logic [15:0] part1_hop_step;
  logic [9:0]  part1_hop_dwell;
  logic        part1_cfg_valid;
  logic        part1_cfg_ready;
  logic        part1_cfg_write;
  logic [3:0]  part1_cfg_addr;
  logic [31:0] part1_cfg_wdata;
  logic        part1_cfg_rvalid;
  logic [31:0] part1_cfg_rdata;
  logic        part1_res_valid;
  logic        part1_res_ready;
  logic [63:0] part1_res_data;
  logic        part1_flag_valid;
  logic        part1_flag_ready;
  logic [7:0]  part1_flag_freq;
  logic [1:0]  part1_buf_free;
  logic        part1_blank_req;
  logic        part1_blank_ack;

  lrx_channel_stage u_stage1 (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .hop_valid       (seq_hop_valid),
    .hop_pixel       (seq_hop_pixel),
    .hop_index       (seq_hop_index),
    .hop_freq        (seq_hop_freq),
    .hop_step        (seq_hop_step),
    .hop_dwell       (seq_hop_dwell),
    .cfg_valid       (cfg_valid[1]),
    .cfg_ready       (cfg_ready[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .res_valid       (res_valid[1]),
    .res_ready       (res_ready[1]),
    .res_data        (res_data[1]),
    .flag_valid      (flag_valid[1]),
    .flag_ready      (flag_ready[1]),
    .flag_freq       (flag_freq[1]),
    .buf_free        (buf_free[1]),
    .blank_req       (rx1_blank_req),
    .blank_ack       (blank_ack[1]),
    .part_hop_valid  (part1_hop_valid),
    .part_hop_pixel  (part1_hop_pixel),
    .part_hop_index  (part1_hop_index),
    .part_hop_freq   (part1_hop_freq),
    .part_hop_step   (part1_hop_step),
    .part_hop_dwell  (part1_hop_dwell),
    .part_cfg_valid  (part1_cfg_valid),
    .part_cfg_ready  (part1_cfg_ready),
    .part_cfg_write  (part1_cfg_write),
    .part_cfg_addr   (part1_cfg_addr),
    .part_cfg_wdata  (part1_cfg_wdata),
    .part_cfg_rvalid (part1_cfg_rvalid),
    .part_cfg_rdata  (part1_cfg_rdata),
    .part_res_valid  (part1_res_valid),
    .part_res_ready  (part1_res_ready),
    .part_res_data   (part1_res_data),
    .part_flag_valid (part1_flag_valid),
    .part_flag_ready (part1_flag_ready),
    .part_flag_freq  (part1_flag_freq),
    .part_buf_free   (part1_buf_free),
    .part_blank_req  (part1_blank_req),
    .part_blank_ack  (part1_blank_ack)
  );

  assign rx1_blank_ack = blank_ack[1];

  lrx_channel u_channel1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_sync_n),
    .clk_rx     (clk_rx1),
    .rx_rst_n   (rx1_rst_n),
    .adc_data   (rx1_adc_data),
    .adc_marker (rx1_adc_marker),
    .hop_valid  (part1_hop_valid),
    .hop_pixel  (part1_hop_pixel),
    .hop_index  (part1_hop_index),
    .hop_freq   (part1_hop_freq),
    .hop_step   (part1_hop_step),
    .hop_dwell  (part1_hop_dwell),
    .cfg_valid  (part1_cfg_valid),
    .cfg_write  (part1_cfg_write),
    .cfg_addr   (part1_cfg_addr),
    .cfg_wdata  (part1_cfg_wdata),
    .cfg_ready  (part1_cfg_ready),
    .cfg_rdata  (part1_cfg_rdata),
    .cfg_rvalid (part1_cfg_rvalid),
    .res_valid  (part1_res_valid),
    .res_data   (part1_res_data),
    .res_ready  (part1_res_ready),
    .flag_valid (part1_flag_valid),
    .flag_freq  (part1_flag_freq),
    .flag_ready (part1_flag_ready),
    .buf_free   (part1_buf_free),
    .blank_req  (part1_blank_req),
    .blank_ack  (part1_blank_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  // Channel 2
  logic        part2_hop_valid;
  logic [7:0]  part2_hop_pixel;
  logic [2:0]  part2_hop_index;
  logic [7:0]  part2_hop_freq;
  logic [15:0] part2_hop_step;
  logic [9:0]  part2_hop_dwell;
  logic        part2_cfg_valid;
  logic        part2_cfg_ready;
  logic        part2_cfg_write;
  logic [3:0]  part2_cfg_addr;
  logic [31:0] part2_cfg_wdata;
  logic        part2_cfg_rvalid;
  logic [31:0] part2_cfg_rdata;
  logic        part2_res_valid;
  logic        part2_res_ready;
  logic [63:0] part2_res_data;
  logic        part2_flag_valid;
  logic        part2_flag_ready;
  logic [7:0]  part2_flag_freq;
  logic [1:0]  part2_buf_free;
  logic        part2_blank_req;
  logic        part2_blank_ack;

  lrx_channel_stage u_stage2 (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .hop_valid       (seq_hop_valid),
    .hop_pixel       (seq_hop_pixel),
    .hop_index       (seq_hop_index),
    .hop_freq        (seq_hop_freq),
    .hop_step        (seq_hop_step),
    .hop_dwell       (seq_hop_dwell),
    .cfg_valid       (cfg_valid[2]),
    .cfg_ready       (cfg_ready[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .res_valid       (res_valid[2]),
    .res_ready       (res_ready[2]),
    .res_data        (res_data[2]),
    .flag_valid      (flag_valid[2]),
    .flag_ready      (flag_ready[2]),
    .flag_freq       (flag_freq[2]),
    .buf_free        (buf_free[2]),
    .blank_req       (rx2_blank_req),
    .blank_ack       (blank_ack[2]),
    .part_hop_valid  (part2_hop_valid),
    .part_hop_pixel  (part2_hop_pixel),
    .part_hop_index  (part2_hop_index),
    .part_hop_freq   (part2_hop_freq),
    .part_hop_step   (part2_hop_step),
    .part_hop_dwell  (part2_hop_dwell),
    .part_cfg_valid  (part2_cfg_valid),
    .part_cfg_ready  (part2_cfg_ready),
    .part_cfg_write  (part2_cfg_write),
    .part_cfg_addr   (part2_cfg_addr),
    .part_cfg_wdata  (part2_cfg_wdata),
    .part_cfg_rvalid (part2_cfg_rvalid),
    .part_cfg_rdata  (part2_cfg_rdata),
    .part_res_valid  (part2_res_valid),
    .part_res_ready  (part2_res_ready),
    .part_res_data   (part2_res_data),
    .part_flag_valid (part2_flag_valid),
    .part_flag_ready (part2_flag_ready),
    .part_flag_freq  (part2_flag_freq),
    .part_buf_free   (part2_buf_free),
    .part_blank_req  (part2_blank_req),
    .part_blank_ack  (part2_blank_ack)
  );

  assign rx2_blank_ack = blank_ack[2];

  lrx_channel u_channel2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_sync_n),
    .clk_rx     (clk_rx2),
    .rx_rst_n   (rx2_rst_n),
    .adc_data   (rx2_adc_data),
    .adc_marker (rx2_adc_marker),
    .hop_valid  (part2_hop_valid),
    .hop_pixel  (part2_hop_pixel),
    .hop_index  (part2_hop_index),
    .hop_freq   (part2_hop_freq),
    .hop_step   (part2_hop_step),
    .hop_dwell  (part2_hop_dwell),
    .cfg_valid  (part2_cfg_valid),
    .cfg_write  (part2_cfg_write),
    .cfg_addr   (part2_cfg_addr),
    .cfg_wdata  (part2_cfg_wdata),
    .cfg_ready  (part2_cfg_ready),
    .cfg_rdata  (part2_cfg_rdata),
    .cfg_rvalid (part2_cfg_rvalid),
    .res_valid  (part2_res_valid),
    .res_data   (part2_res_data),
    .res_ready  (part2_res_ready),
    .flag_valid (part2_flag_valid),
    .flag_freq  (part2_flag_freq),
    .flag_ready (part2_flag_ready),
    .buf_free   (part2_buf_free),
    .blank_req  (part2_blank_req),
    .blank_ack  (part2_blank_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  // Channel 3
  logic        part3_hop_valid;
  logic [7:0]  part3_hop_pixel;
  logic [2:0]  part3_hop_index;
  logic [7:0]  part3_hop_freq;
  logic [15:0] part3_hop_step;
  logic [9:0]  part3_hop_dwell;
  logic        part3_cfg_valid;
  logic        part3_cfg_ready;
  logic        part3_cfg_write;
  logic [3:0]  part3_cfg_addr;
  logic [31:0] part3_cfg_wdata;
  logic        part3_cfg_rvalid;
  logic [31:0] part3_cfg_rdata;
  logic        part3_res_valid;
  logic        part3_res_ready;
  logic [63:0] part3_res_data;
  logic        part3_flag_valid;
  logic        part3_flag_ready;
  logic [7:0]  part3_flag_freq;
  logic [1:0]  part3_buf_free;
  logic        part3_blank_req;
  logic        part3_blank_ack;

  lrx_channel_stage u_stage3 (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .hop_valid       (seq_hop_valid),
    .hop_pixel       (seq_hop_pixel),
    .hop_index       (seq_hop_index),
    .hop_freq        (seq_hop_freq),
    .hop_step        (seq_hop_step),
    .hop_dwell       (seq_hop_dwell),
    .cfg_valid       (cfg_valid[3]),
    .cfg_ready       (cfg_ready[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .res_valid       (res_valid[3]),
    .res_ready       (res_ready[3]),
    .res_data        (res_data[3]),
    .flag_valid      (flag_valid[3]),
    .flag_ready      (flag_ready[3]),
    .flag_freq       (flag_freq[3]),
    .buf_free        (buf_free[3]),
    .blank_req       (rx3_blank_req),
    .blank_ack       (blank_ack[3]),
    .part_hop_valid  (part3_hop_valid),
    .part_hop_pixel  (part3_hop_pixel),
    .part_hop_index  (part3_hop_index),
    .part_hop_freq   (part3_hop_freq),
    .part_hop_step   (part3_hop_step),
    .part_hop_dwell  (part3_hop_dwell),
    .part_cfg_valid  (part3_cfg_valid),
    .part_cfg_ready  (part3_cfg_ready),
    .part_cfg_write  (part3_cfg_write),
    .part_cfg_addr   (part3_cfg_addr),
    .part_cfg_wdata  (part3_cfg_wdata),
    .part_cfg_rvalid (part3_cfg_rvalid),
    .part_cfg_rdata  (part3_cfg_rdata),
    .part_res_valid  (part3_res_valid),
    .part_res_ready  (part3_res_ready),
    .part_res_data   (part3_res_data),
    .part_flag_valid (part3_flag_valid),
    .part_flag_ready (part3_flag_ready),
    .part_flag_freq  (part3_flag_freq),
    .part_buf_free   (part3_buf_free),
    .part_blank_req  (part3_blank_req),
    .part_blank_ack  (part3_blank_ack)
  );

  assign rx3_blank_ack = blank_ack[3];

  lrx_channel u_channel3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_sync_n),
    .clk_rx     (clk_rx3),
    .rx_rst_n   (rx3_rst_n),
    .adc_data   (rx3_adc_data),
    .adc_marker (rx3_adc_marker),
    .hop_valid  (part3_hop_valid),
    .hop_pixel  (part3_hop_pixel),
    .hop_index  (part3_hop_index),
    .hop_freq   (part3_hop_freq),
    .hop_step   (part3_hop_step),
    .hop_dwell  (part3_hop_dwell),
    .cfg_valid  (part3_cfg_valid),
    .cfg_write  (part3_cfg_write),
    .cfg_addr   (part3_cfg_addr),
    .cfg_wdata  (part3_cfg_wdata),
    .cfg_ready  (part3_cfg_ready),
    .cfg_rdata  (part3_cfg_rdata),
    .cfg_rvalid (part3_cfg_rvalid),
    .res_valid  (part3_res_valid),
    .res_data   (part3_res_data),
    .res_ready  (part3_res_ready),
    .flag_valid (part3_flag_valid),
    .flag_freq  (part3_flag_freq),
    .flag_ready (part3_flag_ready),
    .buf_free   (part3_buf_free),
    .blank_req  (part3_blank_req),
    .blank_ack  (part3_blank_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

endmodule
