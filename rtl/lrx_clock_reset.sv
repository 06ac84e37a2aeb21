// ============================================================================
// lrx_clock_reset.sv : configuration clock divider and top resets
// ============================================================================

module lrx_clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic clk_cfg,
  output logic cfg_phase,
  output logic rst_core_sync_n,
  output logic rst_cfg_n
);

  // Core reset synchronizer
  lrx_reset_sync #(
    .STAGES (2)
  ) u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  // Divide-by-two enable, high in the cycle that ends on a clk_cfg edge
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  // Shift mode holds the gate open
  lrx_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

  // Configuration reset, retimed on clk_cfg
  lrx_reset_retime u_cfg_reset (
    .clk           (clk_cfg),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .rst_retimed_n (rst_cfg_n)
  );

endmodule
