// ============================================================================
// activity_quiet.sv : instance without registers for the activity tests
// ============================================================================

module activity_quiet (
  input  logic clk
);

endmodule
