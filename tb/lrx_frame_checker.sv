// ============================================================================
// lrx_frame_checker.sv : frame bus driver and two-cycle latency check
// ============================================================================

module lrx_frame_checker (
  input  logic         clk_core,
  output logic [127:0] fb_in_data,
  output logic [15:0]  fb_in_side,
  input  logic [127:0] fb_out_data,
  input  logic [15:0]  fb_out_side
);

  timeunit 1ns;
  timeprecision 1ps;

  import lrx_tb_pkg::*;

  logic [143:0] history [3];
  int           driven = 0;
  int           checked = 0;
  int           failures = 0;
  logic [31:0]  side_word;

  initial begin
    fb_in_data = '0;
    fb_in_side = '0;
  end

  // A new word 1 ns after every edge
  always @(posedge clk_core) begin
    #1.0;
    side_word = rng32();
    history[2] = history[1];
    history[1] = history[0];
    history[0] = {side_word[15:0], rng32(), rng32(), rng32(), rng32()};
    {fb_in_side, fb_in_data} = history[0];
    driven++;
  end

  // The word seen now was driven two edges ago
  always @(negedge clk_core) begin
    if (driven >= 3) begin
      checked++;
      if ({fb_out_side, fb_out_data} !== history[2]) begin
        failures++;
        if (failures <= 5) begin
          tb_error($sformatf("frame bus: expected 0x%036h two cycles after input, seen 0x%036h",
                             history[2], {fb_out_side, fb_out_data}));
        end else begin
          error_count++;
        end
      end
    end
  end

endmodule
