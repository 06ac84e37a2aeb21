// ============================================================================
// lrx_frame_pipe.sv : two-stage frame bus pass-through
// ============================================================================

module lrx_frame_pipe #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] west_stage;
  logic [WIDTH-1:0] east_stage;

  // No reset, so the latency holds through a core reset
  always_ff @(posedge clk) begin
    west_stage <= in_data;
    east_stage <= west_stage;
  end

  assign out_data = east_stage;

endmodule
