// ============================================================================
// activity_case.sv : small design for the activity script's tests
// ============================================================================

module activity_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] data
);

  logic [3:0] count;
  logic [3:0] hold;
  logic [3:0] slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      hold <= data;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (count[0] == 1'(index)) begin
        slot[index] <= data;
      end
    end
  end

  activity_quiet u_quiet (
    .clk (clk)
  );

endmodule
