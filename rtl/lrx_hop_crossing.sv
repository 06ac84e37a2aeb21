// ============================================================================
// lrx_hop_crossing.sv : hop command transfer from clk_core to clk_rx
// ============================================================================

module lrx_hop_crossing (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        send,
  input  logic [7:0]  pixel,
  input  logic [2:0]  hop,
  input  logic [7:0]  freq,
  input  logic [15:0] step,
  input  logic [9:0]  dwell,
  input  logic [7:0]  settle,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  output logic        load,
  output logic [7:0]  rx_pixel,
  output logic [2:0]  rx_hop,
  output logic [7:0]  rx_freq,
  output logic [15:0] rx_step,
  output logic [9:0]  rx_dwell,
  output logic [7:0]  rx_settle
);

  logic        request;
  logic [7:0]  held_pixel;
  logic [2:0]  held_hop;
  logic [7:0]  held_freq;
  logic [15:0] held_step;
  logic [9:0]  held_dwell;
  logic [7:0]  held_settle;
  logic        request_sync;
  logic        reference;
  logic [2:0]  warm;
  logic        change;

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      held_pixel  <= pixel;
      held_hop    <= hop;
      held_freq   <= freq;
      held_step   <= step;
      held_dwell  <= dwell;
      held_settle <= settle;
    end
  end

  // ==========================================================================
  // clk_rx side
  // ==========================================================================

  lrx_sync u_request_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronizer shows its reset value for two cycles after a reset, so
  // the reference is taken from it only in the third cycle. A reset
  // therefore never looks like a command.
  assign change = warm[2] && request_sync != reference;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      warm      <= 3'd0;
      reference <= 1'b0;
      load      <= 1'b0;
    end else begin
      warm      <= {warm[1:0], 1'b1};
      reference <= request_sync;
      load      <= change;
    end
  end

  // The held fields change only on send and are stable for several clk_rx
  // cycles before the toggle is seen, so the front end takes them directly
  // with load.
  assign rx_pixel  = held_pixel;
  assign rx_hop    = held_hop;
  assign rx_freq   = held_freq;
  assign rx_step   = held_step;
  assign rx_dwell  = held_dwell;
  assign rx_settle = held_settle;

endmodule
