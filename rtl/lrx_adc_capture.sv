// ============================================================================
// lrx_adc_capture.sv : ADC sample and marker registers at the pins
// ============================================================================

module lrx_adc_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [23:0]        adc_data,
  input  logic               adc_marker,
  output logic signed [11:0] sample_even,
  output logic signed [11:0] sample_odd,
  output logic               marker
);

  // The pins drive these flops directly, with no logic in front, to keep the
  // hold budget of the ADC's 0.8 ns output delay.
  always_ff @(posedge clk) begin
    sample_even <= adc_data[11:0];
    sample_odd  <= adc_data[23:12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= adc_marker;
    end
  end

endmodule
