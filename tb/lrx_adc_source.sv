// ============================================================================
// lrx_adc_source.sv : ADC clock, marker and tone of one channel
// ============================================================================

module lrx_adc_source (
  output logic        clk_rx,
  output logic [23:0] adc_data,
  output logic        adc_marker
);

  timeunit 1ns;
  timeprecision 1ps;

  import lrx_tb_pkg::*;

  // Settings
  real         period_ns = 8.0;
  real         start_ns  = 1.0;
  bit          running   = 1'b1;
  bit          stopped;
  int unsigned cycle     = 0;
  real         amplitude = TONE_AMPLITUDE;

  // Current tone, switched by the laser's hop code
  int unsigned tone_step  = 0;
  int unsigned tone_phase = 0;

  // Marker capture edges
  event        marker_edge;
  realtime     last_marker_ns = 0.0;

  function automatic logic [11:0] sample(int unsigned number);
    return tone_sample(number, tone_step, tone_phase, amplitude);
  endfunction

  task automatic set_tone(int unsigned step, int unsigned phase);
    tone_step  = step % 65536;
    tone_phase = phase % 65536;
  endtask

  task automatic stop_clock();
    running = 1'b0;
    wait (stopped);
  endtask

  task automatic start_clock();
    running = 1'b1;
    wait (!stopped);
  endtask

  // Edge index of the marker capture that follows k more edges after a restart
  function automatic int edges_to_marker(int minimum);
    int k;
    k = minimum;
    while (((cycle + 1 + k) % MARKER_CYCLES) != 1) begin
      k++;
    end
    return k;
  endfunction

  // Clock and data
  // Each word is driven 1 ns after the edge that launches it and captured on
  // the following edge, within the ADC's 0.8 to 3.6 ns window.
  initial begin
    clk_rx     = 1'b0;
    adc_data   = '0;
    adc_marker = 1'b0;
    stopped    = 1'b0;
    #(start_ns);
    forever begin
      if (!running) begin
        stopped = 1'b1;
        wait (running);
        stopped = 1'b0;
      end
      clk_rx = 1'b1;
      cycle++;
      if (adc_marker) begin
        last_marker_ns = $realtime;
        ->marker_edge;
      end
      #1.0;
      adc_data   = {sample(2 * cycle + 1), sample(2 * cycle)};
      adc_marker = (cycle % MARKER_CYCLES) == 0;
      #(period_ns / 2.0 - 1.0);
      clk_rx = 1'b0;
      #(period_ns / 2.0);
    end
  end

endmodule
