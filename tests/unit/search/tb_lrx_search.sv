// ============================================================================
// tb_lrx_search.sv : unit testbench of the range search engine
// ============================================================================

`timescale 1ns / 1ps

module tb_lrx_search #(
  parameter int READ_LATENCY = 1
);

  localparam int LANES  = lrx_pkg::SEARCH_LANES;
  localparam int CYCLES = lrx_pkg::PIXEL_CYCLES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] k0;
  logic [15:0] k1;
  logic [15:0] flag_threshold;
  logic [1:0]  half_full = '0;
  logic [1:0]  half_done;
  logic        buf_read;
  logic        buf_half;
  logic [7:0]  buf_addr;
  logic [63:0] buf_rdata;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        flag_valid;
  logic        flag_ready = 1'b0;
  logic [7:0]  flag_freq;
  logic        busy;

  always #4 clk = !clk;

  lrx_search #(
    .READ_LATENCY (READ_LATENCY)
  ) dut (.*);

  // ==========================================================================
  // Buffer halves
  // ==========================================================================

  logic [63:0] memory [2][256];

  // Data is scrambled in cycles without a read, to catch a wrong capture
  // cycle. Extra read latency stands for a capture flop in front.
  logic [63:0] read_data [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (buf_read) begin
      read_data[0] <= memory[buf_half][buf_addr];
      if (!half_full[buf_half]) begin
        $error("read of half %0d while it is not full", buf_half);
      end
    end else begin
      read_data[0] <= {$urandom, $urandom};
    end
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_data[stage] <= read_data[stage-1];
    end
  end

  assign buf_rdata = read_data[READ_LATENCY-1];

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    logic [63:0] result;
    logic [7:0]  flags [$];
  } expected_t;

  expected_t expected [$];
  int        errors;
  int        results_seen;
  int        flags_seen;

  function automatic expected_t reference(logic [63:0] records [8]);
    expected_t   outcome;
    int unsigned k [8];
    int unsigned a8 [8];
    int unsigned phase [8];
    bit          present [8];
    int unsigned best_cost;
    int unsigned best_range;
    int unsigned amplitude;
    logic [7:0]  missing;
    logic [7:0]  interference;

    amplitude = 0;
    for (int h = 0; h < 8; h++) begin
      int unsigned freq;
      freq       = records[h][52:45];
      k[h]       = (k0 + k1 * freq) % 65536;
      phase[h]   = records[h][44:29];
      a8[h]      = records[h][28:13] >> 8;
      present[h] = !records[h][12];
      missing[h] = records[h][12];
      if (present[h]) begin
        amplitude += a8[h];
      end
    end

    best_cost  = 32'hFFFF_FFFF;
    best_range = 0;
    for (int c = 0; c < 1024; c++) begin
      int unsigned cost;
      cost = 0;
      for (int h = 0; h < 8; h++) begin
        int unsigned predicted;
        int          residual;
        int unsigned e;
        int unsigned e8;
        predicted = (c * k[h]) % 65536;
        residual  = (phase[h] - predicted) & 16'hFFFF;
        if (residual >= 32768) begin
          residual -= 65536;
        end
        e  = (residual < 0) ? -residual : residual;
        e8 = (e >> 7) > 255 ? 255 : (e >> 7);
        if (present[h]) begin
          cost += a8[h] * e8;
        end
      end
      if (cost < best_cost) begin
        best_cost  = cost;
        best_range = c;
      end
    end

    interference = '0;
    for (int h = 0; h < 8; h++) begin
      int unsigned predicted;
      int          residual;
      int unsigned e;
      predicted = (best_range * k[h]) % 65536;
      residual  = (phase[h] - predicted) & 16'hFFFF;
      if (residual >= 32768) begin
        residual -= 65536;
      end
      e = (residual < 0) ? -residual : residual;
      if (present[h] && e > flag_threshold) begin
        interference[h] = 1'b1;
        outcome.flags.push_back(records[h][52:45]);
      end
    end

    outcome.result = {records[0][63:56], 10'(best_range), 19'(best_cost), interference, missing, 11'(amplitude)};
    return outcome;
  endfunction

  // ==========================================================================
  // Record writer
  // ==========================================================================

  int mode;
  int pixel_count;

  function automatic logic [63:0] make_record(int pixel, int hop, int target);
    logic [7:0]  freq;
    logic [15:0] phase;
    logic [15:0] amp;
    int unsigned k;

    freq = 8'(32 * hop + $urandom_range(0, 31));
    k    = (k0 + k1 * freq) % 65536;
    case (mode)
      1: amp = 16'($urandom_range(0, 255));
      2: amp = 16'hFFFF;
      default: amp = 16'($urandom);
    endcase
    if ($urandom_range(0, 3) == 0) begin
      phase = 16'($urandom);
    end else begin
      phase = 16'(target * k + $urandom_range(0, 4095) - 2048);
    end
    if (mode == 2) begin
      phase = 16'(target * k + 32768);
    end
    if (mode == 5) begin
      phase = 16'(target * k + $urandom_range(0, 127));
    end
    if (mode == 4) begin
      int deviation;
      deviation = int'(flag_threshold) + $urandom_range(0, 1);
      phase     = 16'(target * k + ($urandom_range(0, 1) ? deviation : -deviation));
    end
    if ($urandom_range(0, 7) == 0 || mode == 3) begin
      return {8'(pixel), 3'(hop), freq, 16'd0, 16'd0, 1'b1, 12'd0};
    end
    return {8'(pixel), 3'(hop), freq, phase, amp, 1'b0, 12'd0};
  endfunction

  task automatic fill_half(int half);
    for (int p = 0; p < 32; p++) begin
      logic [63:0] records [8];
      int          target;
      target = $urandom_range(0, 1023);
      for (int h = 0; h < 8; h++) begin
        records[h] = make_record(pixel_count, h, target);
        memory[half][{p[4:0], h[2:0]}] = records[h];
      end
      expected.push_back(reference(records));
      pixel_count++;
    end
  endtask

  // Halves are refilled as soon as the search releases them
  int halves_left;
  int next_half;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (half_done[b]) begin
        if (!half_full[b]) begin
          $error("half_done[%0d] for a half that is not full", b);
          errors++;
        end
        half_full[b] <= 1'b0;
      end
    end
  end

  task automatic writer();
    while (halves_left > 0) begin
      @(posedge clk);
      if (!half_full[next_half] && !half_done[next_half]) begin
        fill_half(next_half);
        half_full[next_half] <= 1'b1;
        next_half   = 1 - next_half;
        halves_left--;
      end
    end
  endtask

  // ==========================================================================
  // Result and flag checks
  // ==========================================================================

  int          pressure;
  expected_t   current;
  logic [7:0]  flags_due [$];
  longint      accept_time [$];
  longint      cycle;
  logic [63:0] held_data;
  logic        held;

  always @(posedge clk) begin
    cycle++;
    if (pressure != 0) begin
      res_ready  <= ($urandom_range(0, 99) < pressure);
      flag_ready <= ($urandom_range(0, 99) < pressure);
    end else begin
      res_ready  <= 1'b1;
      flag_ready <= 1'b1;
    end

    if (held && (!res_valid || res_data != held_data)) begin
      $error("result changed or withdrawn before it was accepted");
      errors++;
    end
    held      <= res_valid && !res_ready;
    held_data <= res_data;

    if (res_valid && res_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected result %h", res_data);
        errors++;
      end else begin
        current = expected.pop_front();
        if (res_data !== current.result) begin
          $error("result %0d: got %h, expected %h", results_seen, res_data, current.result);
          errors++;
        end
        foreach (current.flags[i]) begin
          flags_due.push_back(current.flags[i]);
        end
      end
      accept_time.push_back(cycle);
      results_seen++;
    end

    if (flag_valid && flag_ready) begin
      if (flags_due.size() == 0) begin
        $error("unexpected flag %h", flag_freq);
        errors++;
      end else begin
        logic [7:0] due;
        due = flags_due.pop_front();
        if (flag_freq !== due) begin
          $error("flag: got %h, expected %h", flag_freq, due);
          errors++;
        end
      end
      flags_seen++;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run(int halves, int run_mode, int run_pressure, logic [15:0] threshold, bit measure);
    longint start_time;
    int     first_result;
    int     intervals;
    int     wrong;

    mode           = run_mode;
    pressure       = run_pressure;
    k0             = 16'($urandom);
    k1             = 16'($urandom);
    if (mode == 5) begin
      // Small equal wavenumbers give runs of equal cost around the target
      k0 = 16'($urandom_range(16, 200));
      k1 = 16'd0;
    end
    flag_threshold = threshold;
    halves_left    = halves;
    first_result   = accept_time.size();
    start_time     = cycle;

    writer();
    while (expected.size() != 0 || flags_due.size() != 0 || busy) begin
      @(posedge clk);
      if (cycle - start_time > 200000) begin
        $error("run timed out with %0d results due", expected.size());
        errors++;
        break;
      end
    end

    if (measure) begin
      intervals = 0;
      wrong     = 0;
      for (int i = first_result + 1; i < accept_time.size(); i++) begin
        intervals++;
        if (accept_time[i] - accept_time[i-1] != CYCLES) begin
          wrong++;
        end
      end
      $display("FIGURE first_result_latency %0d", accept_time[first_result] - start_time);
      $display("FIGURE pixel_cycles %0.3f", real'(accept_time[accept_time.size()-1] - accept_time[first_result]) / intervals);
      $display("FIGURE search_lanes %0d", LANES);
      if (wrong != 0 || intervals == 0) begin
        $error("%0d of %0d result intervals differ from %0d cycles", wrong, intervals, CYCLES);
        errors++;
      end
    end
  endtask

  initial begin
    errors      = 0;
    next_half   = 0;
    pixel_count = 0;
    cycle       = 0;
    held        = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    run(3, 0, 0, 16'($urandom_range(0, 8191)), 1'b1);
    run(2, 0, 30, 16'($urandom_range(0, 4095)), 1'b0);
    run(1, 1, 60, 16'd0, 1'b0);
    run(1, 2, 0, 16'd32767, 1'b0);
    run(1, 3, 50, 16'd0, 1'b0);
    run(1, 4, 0, 16'($urandom_range(0, 126)), 1'b0);
    run(1, 5, 0, 16'($urandom_range(0, 255)), 1'b0);

    $display("results %0d, flags %0d, errors %0d", results_seen, flags_seen, errors);
    if (errors != 0 || results_seen != pixel_count) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
