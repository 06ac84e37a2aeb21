// ============================================================================
// lrx_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module lrx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;
  logic              clear_n;

  // Scan holds the asynchronous clear inactive
  assign clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_sync_n = stage[STAGES-1] | test_mode;

endmodule
