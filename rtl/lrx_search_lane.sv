// ============================================================================
// lrx_search_lane.sv : one search lane, residual to weighted term
// ============================================================================

module lrx_search_lane #(
  parameter bit SECOND = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] residual,
  input  logic [15:0] k,
  input  logic [7:0]  a8,
  input  logic        present,
  input  logic [15:0] flag_threshold,
  output logic [15:0] term,
  output logic        flag
);

  // Residual of the second candidate in the window
  logic [15:0] r_q;
  logic [7:0]  a8_a;
  logic        present_a;

  always_ff @(posedge clk) begin
    if (SECOND) begin
      r_q <= residual - k;
    end else begin
      r_q <= residual;
    end
    a8_a      <= a8;
    present_a <= present;
  end

  // Magnitude, scaled error and threshold test
  // x is |r| for r >= 0 and |r| - 1 for r < 0, so no negation carry is needed.
  logic [14:0] x;
  logic [7:0]  e_high;
  logic        round_up;
  logic [7:0]  e8;
  logic        over;

  assign x        = r_q[15] ? ~r_q[14:0] : r_q[14:0];
  assign e_high   = x[14:7];
  assign round_up = r_q[15] && (x[6:0] == 7'h7F) && (e_high != 8'hFF);
  assign e8       = e_high + {7'd0, round_up};
  assign over     = {1'b0, x, r_q[15]} > {flag_threshold, 1'b0};

  logic [7:0] e8_b;
  logic [7:0] a8_b;
  logic       flag_b;

  always_ff @(posedge clk) begin
    e8_b   <= e8;
    a8_b   <= a8_a;
    flag_b <= present_a && over;
  end

  // Product in two halves of the error, added in the next stage
  logic [11:0] low_c;
  logic [11:0] high_c;
  logic        flag_c;

  always_ff @(posedge clk) begin
    low_c  <= a8_b * e8_b[3:0];
    high_c <= a8_b * e8_b[7:4];
    flag_c <= flag_b;
  end

  always_ff @(posedge clk) begin
    term <= {4'd0, low_c} + {high_c, 4'd0};
    flag <= flag_c;
  end

endmodule
