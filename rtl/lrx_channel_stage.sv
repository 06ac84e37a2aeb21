// ============================================================================
// lrx_channel_stage.sv : register stage between the top and one partition
// ============================================================================

module lrx_channel_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Hop command from the sequencer
  input  logic        hop_valid,
  input  logic [7:0]  hop_pixel,
  input  logic [2:0]  hop_index,
  input  logic [7:0]  hop_freq,
  input  logic [15:0] hop_step,
  input  logic [9:0]  hop_dwell,

  // Register bus, top side
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // Results and flags, top side
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        flag_valid,
  input  logic        flag_ready,
  output logic [7:0]  flag_freq,

  // Credits and blanking, top side
  output logic [1:0]  buf_free,
  input  logic        blank_req,
  output logic        blank_ack,

  // Partition side
  output logic        part_hop_valid,
  output logic [7:0]  part_hop_pixel,
  output logic [2:0]  part_hop_index,
  output logic [7:0]  part_hop_freq,
  output logic [15:0] part_hop_step,
  output logic [9:0]  part_hop_dwell,
  output logic        part_cfg_valid,
  input  logic        part_cfg_ready,
  output logic        part_cfg_write,
  output logic [3:0]  part_cfg_addr,
  output logic [31:0] part_cfg_wdata,
  input  logic        part_cfg_rvalid,
  input  logic [31:0] part_cfg_rdata,
  input  logic        part_res_valid,
  output logic        part_res_ready,
  input  logic [63:0] part_res_data,
  input  logic        part_flag_valid,
  output logic        part_flag_ready,
  input  logic [7:0]  part_flag_freq,
  input  logic [1:0]  part_buf_free,
  output logic        part_blank_req,
  input  logic        part_blank_ack
);

  // Hop command broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_hop_valid <= 1'b0;
    end else begin
      part_hop_valid <= hop_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_hop_pixel <= hop_pixel;
    part_hop_index <= hop_index;
    part_hop_freq  <= hop_freq;
    part_hop_step  <= hop_step;
    part_hop_dwell <= hop_dwell;
  end

  // Register requests
  lrx_skid #(
    .WIDTH (37)
  ) u_cfg_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cfg_valid),
    .in_ready  (cfg_ready),
    .in_data   ({cfg_write, cfg_addr, cfg_wdata}),
    .out_valid (part_cfg_valid),
    .out_ready (part_cfg_ready),
    .out_data  ({part_cfg_write, part_cfg_addr, part_cfg_wdata})
  );

  // Results
  lrx_skid #(
    .WIDTH (64)
  ) u_result_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (part_res_valid),
    .in_ready  (part_res_ready),
    .in_data   (part_res_data),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // Interference flags
  lrx_skid #(
    .WIDTH (8)
  ) u_flag_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (part_flag_valid),
    .in_ready  (part_flag_ready),
    .in_data   (part_flag_freq),
    .out_valid (flag_valid),
    .out_ready (flag_ready),
    .out_data  (flag_freq)
  );

  // Responses, credits and blanking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid     <= 1'b0;
      buf_free       <= '0;
      part_blank_req <= 1'b0;
      blank_ack      <= 1'b0;
    end else begin
      cfg_rvalid     <= part_cfg_rvalid;
      buf_free       <= part_buf_free;
      part_blank_req <= blank_req;
      blank_ack      <= part_blank_ack;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= part_cfg_rdata;
  end

endmodule
