// ============================================================================
// lrx_register_file.sv : top configuration and status registers
// ============================================================================

module lrx_register_file (
  input  logic        clk,
  input  logic        rst_n,

  // Request from the AXI slave
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_whole_word,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  // Configuration
  output logic        run,
  output logic [15:0] hop_period,
  output logic [9:0]  hop_dwell,
  output logic [15:0] step_base,
  output logic [15:0] step_delta,
  output logic [15:0] flag_limit,
  output logic [15:0] age_interval,

  // Status, clk_core flops sampled on clk_cfg
  input  logic        table_ready,
  input  logic        pixel_active,
  input  logic [3:0]  blank_ack,
  input  logic [15:0] pixel_count,
  input  logic [15:0] point_count,

  // Flag table and partition registers behind the bridge
  output logic        bridge_valid,
  output logic        bridge_write,
  output logic        bridge_table,
  output logic [1:0]  bridge_channel,
  output logic        bridge_broadcast,
  output logic [7:0]  bridge_index,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  // The low byte is the layout's revision, raised by every metal fix
  localparam logic [31:0] ID_VALUE = 32'h4C52_5803;

  // Address decode
  logic        local_hit;
  logic        table_hit;
  logic        channel_hit;
  logic        broadcast_hit;
  logic [5:0]  word;
  logic [31:0] local_rdata;
  logic        waiting;
  logic        unused_byte_offset;

  // Registers are word addressed
  assign unused_byte_offset = ^req_addr[1:0];

  assign word        = req_addr[7:2];
  assign local_hit   = req_addr[15:8] == 8'h00 && word <= 6'd10;
  assign table_hit   = req_addr[15:10] == 6'b000001;
  assign channel_hit = req_addr[15:10] == 6'b000100 && req_addr[7:6] == 2'b00;

  // Write-only copy of the partition registers that reaches all four
  assign broadcast_hit = req_addr[15:6] == 10'b0001_0100_00 && req_write;

  // Local read data
  always_comb begin
    local_rdata = '0;
    case (word)
      6'd0:    local_rdata = ID_VALUE;
      6'd1:    local_rdata = {31'd0, run};
      6'd2:    local_rdata = {16'd0, hop_period};
      6'd3:    local_rdata = {22'd0, hop_dwell};
      6'd4:    local_rdata = {16'd0, step_base};
      6'd5:    local_rdata = {16'd0, step_delta};
      6'd6:    local_rdata = {16'd0, flag_limit};
      6'd7:    local_rdata = {16'd0, age_interval};
      6'd8:    local_rdata = {24'd0, blank_ack, 2'd0, pixel_active, table_ready};
      6'd9:    local_rdata = {16'd0, pixel_count};
      6'd10:   local_rdata = {16'd0, point_count};
      default: local_rdata = '0;
    endcase
  end

  // Local writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      hop_period   <= '0;
      hop_dwell    <= '0;
      step_base    <= '0;
      step_delta   <= '0;
      flag_limit   <= '0;
      age_interval <= '0;
    end else if (req_valid && req_write && req_whole_word && local_hit) begin
      case (word)
        6'd1:    run          <= req_wdata[0];
        6'd2:    hop_period   <= req_wdata[15:0];
        6'd3:    hop_dwell    <= req_wdata[9:0];
        6'd4:    step_base    <= req_wdata[15:0];
        6'd5:    step_delta   <= req_wdata[15:0];
        6'd6:    flag_limit   <= req_wdata[15:0];
        6'd7:    age_interval <= req_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid     <= 1'b0;
      resp_rdata     <= '0;
      resp_error     <= 1'b0;
      waiting        <= 1'b0;
      bridge_valid   <= 1'b0;
      bridge_write   <= 1'b0;
      bridge_table   <= 1'b0;
      bridge_channel <= '0;
      bridge_broadcast <= 1'b0;
      bridge_index   <= '0;
      bridge_wdata   <= '0;
    end else begin
      resp_valid   <= 1'b0;
      bridge_valid <= 1'b0;
      if (req_valid) begin
        if ((table_hit || channel_hit || broadcast_hit) && req_whole_word) begin
          bridge_valid   <= 1'b1;
          bridge_write   <= req_write;
          bridge_table   <= table_hit;
          bridge_channel <= req_addr[9:8];
          bridge_broadcast <= broadcast_hit;
          bridge_index   <= table_hit ? req_addr[9:2] : {4'd0, req_addr[5:2]};
          bridge_wdata   <= req_wdata;
          waiting        <= 1'b1;
        end else begin
          resp_valid <= 1'b1;
          resp_rdata <= local_hit && !req_write ? local_rdata : '0;
          resp_error <= !(local_hit || table_hit || channel_hit || broadcast_hit) || !req_whole_word;
        end
      end
      if (waiting && bridge_done) begin
        waiting    <= 1'b0;
        resp_valid <= 1'b1;
        resp_rdata <= bridge_write ? '0 : bridge_rdata;
        resp_error <= 1'b0;
      end
    end
  end

endmodule
