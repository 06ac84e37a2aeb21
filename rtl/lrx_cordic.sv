// ============================================================================
// lrx_cordic.sv : iterative vectoring CORDIC for phase and amplitude
// ============================================================================

module lrx_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               cancel,
  input  logic signed [19:0] in_phase,
  input  logic signed [19:0] quadrature,
  output logic               done,
  output logic [15:0]        phase,
  output logic [15:0]        amplitude
);

  logic signed [21:0] x_start;
  logic signed [21:0] y_start;
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic [15:0]        z;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic [15:0]        angle;
  logic [3:0]         iteration;
  logic               running;

  assign x_start = 22'(in_phase);
  assign y_start = 22'(quadrature);

  // Arctangent table, atan(2^-i) in units of 2^-16 turn
  always_comb begin
    case (iteration)
      4'd0    : angle = 16'd8192;
      4'd1    : angle = 16'd4836;
      4'd2    : angle = 16'd2555;
      4'd3    : angle = 16'd1297;
      4'd4    : angle = 16'd651;
      4'd5    : angle = 16'd326;
      4'd6    : angle = 16'd163;
      4'd7    : angle = 16'd81;
      4'd8    : angle = 16'd41;
      4'd9    : angle = 16'd20;
      4'd10   : angle = 16'd10;
      4'd11   : angle = 16'd5;
      4'd12   : angle = 16'd3;
      4'd13   : angle = 16'd1;
      default : angle = 16'd0;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else if (cancel) begin
      running   <= 1'b0;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      running   <= 1'b1;
      done      <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= running && iteration == 4'd13;
      if (running) begin
        running   <= iteration != 4'd13;
        iteration <= iteration + 4'd1;
      end
    end
  end

  // Pre-rotation into the right half-plane, then one micro-rotation a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_start < 0) begin
        x <= -x_start;
        y <= -y_start;
        z <= 16'h8000;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= 16'h0000;
      end
    end else if (running) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

  // x stays below 2^21 (at most 1.65 * sqrt(2) * 2^19), so x >> 5 never
  // exceeds 65535 and needs no clamp.
  assign phase     = z;
  assign amplitude = x[20:5];

endmodule
