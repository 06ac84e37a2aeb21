// ============================================================================
// lrx_skid.sv : two-entry skid buffer with registered ready
// ============================================================================

module lrx_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_full;
  logic             spare_full;

  // Output register and overflow entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_full  <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (out_ready || !main_full) begin
        main_full  <= spare_full || in_valid && in_ready;
        spare_full <= 1'b0;
      end else if (in_valid && in_ready) begin
        spare_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready || !main_full) begin
      main_data <= spare_full ? spare_data : in_data;
    end
    if (in_valid && in_ready && main_full && !out_ready && !spare_full) begin
      spare_data <= in_data;
    end
  end

  assign in_ready  = !spare_full;
  assign out_valid = main_full;
  assign out_data  = main_data;

endmodule
