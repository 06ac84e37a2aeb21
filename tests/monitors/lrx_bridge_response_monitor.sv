// ============================================================================
// lrx_bridge_response_monitor.sv : partition responses against the bridge's
// request state
// ============================================================================

// Bound into the configuration bridge. It counts the partition responses
// that the bridge still awaits, by the state in which they arrive: in
// CHANNEL_RESPONSE, as every access has them, and in CHANNEL_REQUEST, while
// some partition has not yet taken the request, which no run may show. The
// run fails on any response of the second kind, and when it saw none of the
// first, so that a monitor that watches nothing cannot pass.
// +bridge_monitor_swap exchanges the two states, a bad input that must fail.

module lrx_bridge_response_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] state,
  input logic [3:0] awaiting,
  input logic [3:0] cfg_rvalid
);

  localparam logic [1:0] CHANNEL_REQUEST  = 2'd2;
  localparam logic [1:0] CHANNEL_RESPONSE = 2'd3;

  logic [1:0] forbidden;
  logic [1:0] expected;
  int         early    = 0;
  int         answered = 0;

  initial begin
    if ($test$plusargs("bridge_monitor_swap")) begin
      forbidden = CHANNEL_RESPONSE;
      expected  = CHANNEL_REQUEST;
    end else begin
      forbidden = CHANNEL_REQUEST;
      expected  = CHANNEL_RESPONSE;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (awaiting & cfg_rvalid) != 4'b0000) begin
      if (state == forbidden) begin
        early++;
        if (early <= 5) begin
          $error("bridge_monitor: response %b in state %0d while requests are still open", cfg_rvalid, state);
        end
      end else if (state == expected) begin
        answered++;
      end
    end
  end

  final begin
    if (early == 0 && answered > 0) begin
      $display("bridge_monitor: PASS, %0d awaited responses, none before every partition took its request",
               answered);
    end else begin
      $display("bridge_monitor: FAIL, %0d awaited responses, %0d before every partition took its request",
               answered, early);
    end
  end

endmodule

bind lrx_bus_bridge lrx_bridge_response_monitor u_response_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .state      (state),
  .awaiting   (awaiting),
  .cfg_rvalid (cfg_rvalid)
);
