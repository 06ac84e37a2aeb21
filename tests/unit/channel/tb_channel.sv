// ============================================================================
// tb_channel.sv : unit testbench of the channel partition
// ============================================================================

`timescale 1ps / 1ps

module tb_channel;

  // ==========================================================================
  // Test settings
  // ==========================================================================

  localparam int    PIXELS       = 96;
  localparam int    HOP_PERIOD   = 128;
  localparam int    DWELL        = 64;
  localparam int    SETTLE       = 8;
  localparam int    K0           = 16'h0100;
  localparam int    K1           = 16'h0023;
  localparam int    THRESHOLD    = 2500;
  localparam int    AMPLITUDE    = 1900;
  localparam int    MARKER_CYCLES = 512;
  localparam int    BLANK_PIXEL  = 10;
  localparam int    STOP_PIXEL   = 41;
  localparam int    LATE_PIXEL   = 70;
  localparam int    PULSE_PIXEL  = 80;
  localparam real   PI           = 3.14159265358979;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_rx   = 1'b0;
  logic        rx_run   = 1'b1;
  logic        rst_core_n = 1'b0;
  logic        rx_rst_n   = 1'b0;

  logic [23:0] adc_data   = '0;
  logic        adc_marker = 1'b0;

  logic        hop_valid = 1'b0;
  logic [7:0]  hop_pixel = '0;
  logic [2:0]  hop_index = '0;
  logic [7:0]  hop_freq  = '0;
  logic [15:0] hop_step  = '0;
  logic [9:0]  hop_dwell = '0;

  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;

  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        flag_valid;
  logic [7:0]  flag_freq;
  logic        flag_ready = 1'b0;
  logic [1:0]  buf_free;
  logic        blank_req = 1'b0;
  logic        blank_ack;
  logic [3:0]  scan_out;

  always #4000 clk_core = !clk_core;

  // clk_rx runs 1.3% slow with an odd start phase, and stops when rx_run is low
  initial begin
    #1733;
    forever begin
      #4052;
      if (rx_run) begin
        clk_rx = !clk_rx;
      end
    end
  end

  lrx_channel u_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_rx     (clk_rx),
    .rx_rst_n   (rx_rst_n),
    .adc_data   (adc_data),
    .adc_marker (adc_marker),
    .hop_valid  (hop_valid),
    .hop_pixel  (hop_pixel),
    .hop_index  (hop_index),
    .hop_freq   (hop_freq),
    .hop_step   (hop_step),
    .hop_dwell  (hop_dwell),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .cfg_rdata  (cfg_rdata),
    .cfg_rvalid (cfg_rvalid),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .flag_valid (flag_valid),
    .flag_freq  (flag_freq),
    .flag_ready (flag_ready),
    .buf_free   (buf_free),
    .blank_req  (blank_req),
    .blank_ack  (blank_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  logic [31:0] cal_table [256];

  function automatic logic [7:0] hop_frequency(input int pixel, input int hop);
    return 8'(32 * hop + (pixel * 7 + hop * 3) % 32);
  endfunction

  function automatic logic [15:0] hop_step_of(input int freq);
    return 16'(512 * (1 + freq % 61));
  endfunction

  function automatic int true_range(input int pixel);
    return (pixel * 37 + 11) % 1024;
  endfunction

  function automatic logic [15:0] wavenumber(input int freq);
    return 16'(K0 + K1 * freq);
  endfunction

  // Interference on hop 3 of every fifth pixel
  function automatic logic [15:0] measured_phase(input int pixel, input int hop);
    int freq;
    logic [15:0] phase;
    freq  = hop_frequency(pixel, hop);
    phase = 16'(true_range(pixel) * wavenumber(freq)) + cal_table[freq][31:16];
    if (pixel % 5 == 0 && hop == 3) begin
      phase = phase + 16'h3000;
    end
    return phase;
  endfunction

  // ==========================================================================
  // ADC tone
  // ==========================================================================

  // The tone follows the last live command. The marker marks every 1024th
  // sample and every step is a multiple of 512, so the phase origin survives
  // a channel restart.
  int          sample_base = 0;
  logic [15:0] tone_step   = 16'd64;
  logic [15:0] tone_phase  = 16'd0;

  always @(posedge clk_rx) begin
    int   s;
    real  x0;
    real  x1;
    s  = sample_base;
    x0 = AMPLITUDE * $cos(2.0 * PI * ((real'(16'(s * tone_step)) + real'(tone_phase)) / 65536.0));
    x1 = AMPLITUDE * $cos(2.0 * PI * ((real'(16'((s + 1) * tone_step)) + real'(tone_phase)) / 65536.0));
    adc_data    <= #500 {12'($rtoi(x1 + (x1 >= 0 ? 0.5 : -0.5))), 12'($rtoi(x0 + (x0 >= 0 ? 0.5 : -0.5)))};
    adc_marker  <= #500 (s % (2 * MARKER_CYCLES)) == 0;
    sample_base <= (s + 2) % 65536;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic cfg_access(input logic write, input logic [3:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int timeout;
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    do begin
      @(posedge clk_core);
    end while (!cfg_ready);
    @(negedge clk_core);
    cfg_valid = 1'b0;
    timeout   = 0;
    while (!cfg_rvalid) begin
      @(posedge clk_core);
      timeout++;
      if (timeout > 50) begin
        fail($sformatf("no response to register %0d", addr));
        break;
      end
    end
    rdata = cfg_rdata;
    if (write && rdata != 0) begin
      fail("write response data not zero");
    end
    @(posedge clk_core);
    if (cfg_rvalid) begin
      fail("response longer than one cycle");
    end
  endtask

  task automatic cfg_write_reg(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_check(input logic [3:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_access(1'b0, addr, 32'd0, value);
    if (value != expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  // Every response belongs to exactly one request
  int requests  = 0;
  int responses = 0;

  always @(posedge clk_core) begin
    if (cfg_valid && cfg_ready) requests++;
    if (cfg_rvalid) responses++;
  end

  // ==========================================================================
  // Hop issue
  // ==========================================================================

  typedef struct {
    int  pixel;
    int  hop;
    int  freq;
    bit  expect_missing;
    bit  expect_present;
    int  issue_cycle;
  } hop_entry_t;

  hop_entry_t issued [$];
  int         rx_low_cycles = 0;

  always @(posedge clk_core) begin
    rx_low_cycles <= rx_rst_n ? 0 : rx_low_cycles + 1;
  end
  int         hops_issued = 0;
  bit         hold_present = 1'b1;

  task automatic issue_hop(input int pixel, input int hop);
    int          freq;
    hop_entry_t  entry;
    freq = hop_frequency(pixel, hop);
    @(negedge clk_core);
    hop_valid = 1'b1;
    hop_pixel = 8'(pixel);
    hop_index = 3'(hop);
    hop_freq  = freq[7:0];
    hop_step  = hop_step_of(freq);
    hop_dwell = 10'(DWELL);
    #1;
    entry.pixel          = pixel;
    entry.hop            = hop;
    entry.freq           = freq;
    entry.expect_missing = blank_req || rx_low_cycles > 3;
    entry.expect_present = hold_present && !blank_req && rx_rst_n;
    entry.issue_cycle    = cycle;
    issued.push_back(entry);
    hops_issued++;
    @(negedge clk_core);
    hop_valid = 1'b0;
  endtask

  // The partition decides liveness two edges after the port, so the tone
  // switches once that decision is made.
  always @(posedge clk_core) begin
    if (u_dut.hop_live) begin
      tone_step  <= u_dut.hop_step_q;
      tone_phase <= measured_phase(int'(u_dut.hop_pixel_q), int'(u_dut.hop_index_q));
    end
  end

  // ==========================================================================
  // Writer monitor
  // ==========================================================================

  logic [63:0] buffer_model [2][256];
  int          half_writes  [2];
  bit          written      [2][256];
  logic [63:0] raw_record   [int];
  int          records_written      = 0;
  int          placeholders_written = 0;
  int          phase_far            = 0;
  int          last_live_record_cycle = 0;

  always @(posedge clk_core) begin
    if (u_dut.u_writer.record_match) begin
      raw_record[int'({u_dut.u_writer.intake_pixel, u_dut.u_writer.intake_hop})] =
        {u_dut.u_writer.intake_pixel, u_dut.u_writer.intake_hop, u_dut.u_writer.intake_freq,
         u_dut.u_writer.intake_phase, u_dut.u_writer.intake_amp, 13'd0};
    end
  end

  always @(posedge clk_core) begin
    logic [63:0] data;
    int          half;
    int          addr;
    int          key;
    logic [63:0] raw;
    logic [31:0] cal;
    logic [31:0] product;
    logic [15:0] expected_amp;
    logic [15:0] expected_phase;
    int          index;
    int          distance;
    if (u_dut.u_writer.write_valid && !u_dut.half_full[u_dut.u_writer.write_half]) begin
      data = u_dut.u_writer.write_data;
      half = int'(data[61]);
      addr = int'({data[60:56], data[55:53]});
      if (written[half][addr]) begin
        fail($sformatf("second write to half %0d address %0d", half, addr));
      end
      written[half][addr] = 1'b1;
      buffer_model[half][addr] = data;
      half_writes[half]++;

      // Match with the issued list
      index = -1;
      foreach (issued[i]) begin
        if (issued[i].pixel % 256 == int'(data[63:56]) && issued[i].hop == int'(data[55:53])) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("write for pixel %0d hop %0d never issued", data[63:56], data[55:53]));
      end else begin
        if (issued[index].freq != int'(data[52:45])) begin
          fail("written frequency differs from the command");
        end
        if (issued[index].expect_missing && !data[12]) begin
          fail($sformatf("pixel %0d hop %0d issued blanked but written as a record", issued[index].pixel, issued[index].hop));
        end
        if (issued[index].expect_present && data[12]) begin
          fail($sformatf("pixel %0d hop %0d issued live but written as missing", issued[index].pixel, issued[index].hop));
        end
        issued.delete(index);
      end

      if (data[12]) begin
        placeholders_written++;
        if (data[44:13] != 0 || data[11:0] != 0) begin
          fail("placeholder with phase or amplitude");
        end
      end else begin
        records_written++;
        last_live_record_cycle = cycle;
        key = int'(data[63:53]);
        if (!raw_record.exists(key)) begin
          fail("corrected record without a raw record");
        end else begin
          raw = raw_record[key];
          cal = cal_table[raw[52:45]];
          expected_phase = raw[44:29] - cal[31:16];
          product        = raw[28:13] * cal[15:0];
          expected_amp   = (product >> 14) > 65535 ? 16'hffff : 16'(product >> 14);
          if (data[44:29] != expected_phase || data[28:13] != expected_amp || data[11:0] != 0) begin
            fail($sformatf("correction: raw %h cal %h wrote %h", raw, cal, data));
          end
          distance = int'($signed(16'(data[44:29] - 16'(true_range(int'(data[63:56])) * wavenumber(int'(data[52:45]))))));
          if (!(data[63:56] % 5 == 0 && data[55:53] == 3) && (distance > 300 || distance < -300)) begin
            phase_far++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Result reference
  // ==========================================================================

  logic [63:0] expected_results [$];
  logic [7:0]  expected_flags   [$];
  int          results_seen = 0;
  int          flags_seen   = 0;
  int          range_hits   = 0;
  int          blanked_results = 0;

  function automatic logic [63:0] reference_result(input int half, input int pixel_index, output logic [7:0] flag_mask, output logic [7:0] flag_freqs [8]);
    logic [63:0] rec;
    logic [15:0] phase [8];
    logic [15:0] k     [8];
    logic [7:0]  a8    [8];
    logic [7:0]  missing;
    logic [10:0] amplitude;
    logic [18:0] best_cost;
    int          best_c;
    logic [18:0] cost;
    logic [15:0] predicted;
    logic [15:0] residual;
    int          e;
    int          e8;
    logic [7:0]  pixel;
    missing   = '0;
    amplitude = '0;
    for (int h = 0; h < 8; h++) begin
      rec           = buffer_model[half][pixel_index * 8 + h];
      pixel         = rec[63:56];
      phase[h]      = rec[44:29];
      k[h]          = 16'(K0 + K1 * int'(rec[52:45]));
      a8[h]         = rec[28:21];
      missing[h]    = rec[12];
      flag_freqs[h] = rec[52:45];
      if (!rec[12]) amplitude = amplitude + 11'(a8[h]);
    end
    best_cost = '1;
    best_c    = 0;
    for (int c = 0; c < 1024; c++) begin
      cost = '0;
      for (int h = 0; h < 8; h++) begin
        predicted = 16'(c * int'(k[h]));
        residual  = phase[h] - predicted;
        e         = residual[15] ? 65536 - int'(residual) : int'(residual);
        e8        = (e >> 7) > 255 ? 255 : e >> 7;
        if (!missing[h]) cost = cost + 19'(int'(a8[h]) * e8);
      end
      if (c == 0 || cost < best_cost) begin
        best_cost = cost;
        best_c    = c;
      end
    end
    flag_mask = '0;
    for (int h = 0; h < 8; h++) begin
      predicted = 16'(best_c * int'(k[h]));
      residual  = phase[h] - predicted;
      e         = residual[15] ? 65536 - int'(residual) : int'(residual);
      if (!missing[h] && e > THRESHOLD) flag_mask[h] = 1'b1;
    end
    return {pixel, 10'(best_c), best_cost, flag_mask, missing, amplitude};
  endfunction

  // A half is modelled when it fills, before the search can read it
  int half_order = 0;

  always @(posedge clk_core) begin
    logic [7:0]  mask;
    logic [7:0]  freqs [8];
    logic [63:0] result;
    for (int b = 0; b < 2; b++) begin
      if (half_writes[b] == 256) begin
        if (b != half_order % 2) fail("halves filled out of order");
        half_order++;
        for (int p = 0; p < 32; p++) begin
          result = reference_result(b, p, mask, freqs);
          expected_results.push_back(result);
          for (int h = 0; h < 8; h++) begin
            if (mask[h]) expected_flags.push_back(freqs[h]);
          end
        end
        half_writes[b] = 0;
        for (int a = 0; a < 256; a++) written[b][a] = 1'b0;
      end
    end
  end

  // Results and flags leave under random back-pressure
  always @(negedge clk_core) begin
    res_ready  <= ($urandom % 4) != 0;
    flag_ready <= ($urandom % 3) != 0;
  end

  always @(posedge clk_core) begin
    logic [63:0] expected;
    if (res_valid && res_ready) begin
      results_seen++;
      if (expected_results.size() == 0) begin
        fail($sformatf("unexpected result %h", res_data));
      end else begin
        expected = expected_results.pop_front();
        if (res_data != expected) begin
          fail($sformatf("result %h, expected %h", res_data, expected));
        end
        if (int'(res_data[55:46]) == true_range(int'(res_data[63:56]))) range_hits++;
        if (res_data[18:11] != 0) blanked_results++;
      end
    end
    if (flag_valid && flag_ready) begin
      flags_seen++;
      if (expected_flags.size() == 0) begin
        fail($sformatf("unexpected flag %h", flag_freq));
      end else if (flag_freq != expected_flags.pop_front()) begin
        fail("flag frequency differs");
      end
    end
  end

  // ==========================================================================
  // Channel events
  // ==========================================================================

  int ready_return_cycle = 0;
  int late_expected      = 0;
  int restart_cycle      = -1;
  int blank_drop_cycle   = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Blank request, acknowledge, clock stop, channel reset and restart
  task automatic blank_channel();
    int start;
    wait_cycles(30);
    $display("[%0d] blank request", cycle);
    @(negedge clk_core);
    blank_req = 1'b1;
    start = cycle;
    while (!blank_ack) begin
      @(posedge clk_core);
      if (cycle - start > 400) begin
        fail("no blank_ack");
        break;
      end
    end
    $display("[%0d] blank_ack after %0d cycles", cycle, cycle - start);
    if (cycle - start < 10) fail("blank_ack before the live hop completed");

    // Calibration write while the channel is blanked
    cal_table[200] = 32'h7f00_6000;
    cfg_write_reg(4'd4, 32'd200);
    cfg_write_reg(4'd5, cal_table[200]);
    cfg_check(4'd4, 32'd201, "CAL_ADDR after a write in a blank");
    cfg_write_reg(4'd4, 32'd200);
    cfg_check(4'd5, cal_table[200], "CAL_DATA written in a blank");
    wait_cycles(20);
    rx_run = 1'b0;
    wait_cycles(10);
    rx_rst_n = 1'b0;
    wait_cycles(700);
    rx_run = 1'b1;
    wait_cycles(6);
    rx_rst_n = 1'b1;
    wait_cycles(100);
    hold_present = 1'b0;
    @(negedge clk_core);
    blank_req = 1'b0;
    blank_drop_cycle = cycle;
    $display("[%0d] blank request dropped", cycle);
    while (!(u_dut.u_control.ready_core && !u_dut.u_control.rx_reset_core)) @(posedge clk_core);
    restart_cycle = blank_drop_cycle > cycle ? blank_drop_cycle : cycle;
  endtask

  // Clock stop in the middle of a FIFO write, then a channel reset alone
  task automatic stop_channel();
    wait (u_dut.rx_rec_valid === 1'b1);
    #1000;
    rx_run = 1'b0;
    $display("[%0d] clk_rx stopped during a FIFO write", cycle);
    foreach (issued[i]) issued[i].expect_present = 1'b0;
    wait_cycles(5);
    rx_rst_n = 1'b0;
    hold_present = 1'b0;
    wait_cycles(300);
    rx_run = 1'b1;
    wait_cycles(5);
    rx_rst_n = 1'b1;
    $display("[%0d] channel reset released", cycle);
    while (!(u_dut.u_control.ready_core && !u_dut.u_control.rx_reset_core)) @(posedge clk_core);
    restart_cycle = cycle;
  endtask

  // clk_rx pauses near the end of a dwell, so the record misses its deadline
  task automatic late_record();
    wait_cycles(60);
    foreach (issued[i]) issued[i].expect_present = 1'b0;
    rx_run = 1'b0;
    $display("[%0d] clk_rx paused", cycle);
    wait_cycles(100);
    rx_run = 1'b1;
    late_expected = 1;
  endtask

  // Channel reset of minimum length in the middle of a dwell
  task automatic short_reset();
    wait_cycles(40);
    foreach (issued[i]) issued[i].expect_present = 1'b0;
    hold_present = 1'b0;
    @(negedge clk_core);
    rx_rst_n = 1'b0;
    $display("[%0d] channel reset of three cycles", cycle);
    wait_cycles(3);
    @(negedge clk_core);
    rx_rst_n = 1'b1;
    while (u_dut.u_control.ready_core) @(posedge clk_core);
    while (!(u_dut.u_control.ready_core && !u_dut.u_control.rx_reset_core)) @(posedge clk_core);
    restart_cycle = cycle;
  endtask

  // blank_ack never shows while a live hop is outstanding
  logic outstanding_before = 1'b0;

  always @(posedge clk_core) begin
    outstanding_before <= u_dut.outstanding;
    if (blank_ack && outstanding_before) fail("blank_ack with a live hop outstanding");
  end

  // Live again after the front end's ready returns
  logic ready_before = 1'b0;

  always @(posedge clk_core) begin
    ready_before <= u_dut.u_control.ready_core;
    if (u_dut.u_control.ready_core && !ready_before) begin
      ready_return_cycle = cycle;
      $display("[%0d] ready returned", cycle);
    end
  end

  // First valid record after a restart is due within two hops

  always @(posedge clk_core) begin
    if (restart_cycle >= 0 && u_dut.u_writer.write_valid && !u_dut.u_writer.write_data[12]) begin
      if (cycle - restart_cycle > 2 * HOP_PERIOD + SETTLE + DWELL + 48 + 8) begin
        fail($sformatf("first record %0d cycles after restart", cycle - restart_cycle));
      end else begin
        $display("[%0d] first record %0d cycles after restart", cycle, cycle - restart_cycle);
      end
      restart_cycle = -1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          expected_status;

    for (int f = 0; f < 256; f++) begin
      cal_table[f] = {16'($urandom), 16'(16'h4000 + $urandom % 16'hbfff)};
    end
    cal_table[7] = {16'h1234, 16'hffff};

    // Reset
    wait_cycles(5);
    rx_rst_n = 1'b1;
    wait_cycles(5);
    if (cfg_ready) fail("cfg_ready during reset");
    if (buf_free != 2'b00 && buf_free != 2'b11) fail("buf_free undefined in reset");
    rst_core_n = 1'b1;

    // Access in the first cycle after reset
    cfg_check(4'd6, 32'd0, "STATUS right after reset");

    // Registers
    cfg_write_reg(4'd0, SETTLE);
    cfg_write_reg(4'd1, K0);
    cfg_write_reg(4'd2, K1);
    cfg_write_reg(4'd3, THRESHOLD);
    cfg_check(4'd0, SETTLE, "SETTLE");
    cfg_check(4'd1, K0, "SEARCH_K0");
    cfg_check(4'd2, K1, "SEARCH_K1");
    cfg_check(4'd3, THRESHOLD, "FLAG_THRESHOLD");
    cfg_check(4'd12, 32'd0, "reserved");
    if (buf_free != 2'b11) fail("buf_free not high after reset");

    // Calibration table with auto-increment
    cfg_write_reg(4'd4, 32'd0);
    for (int f = 0; f < 256; f++) begin
      cfg_write_reg(4'd5, cal_table[f]);
    end
    cfg_check(4'd4, 32'd0, "CAL_ADDR after 256 writes");
    cfg_write_reg(4'd4, 32'd5);
    cfg_check(4'd5, cal_table[5], "CAL_DATA 5");
    cfg_check(4'd5, cal_table[6], "CAL_DATA 6");
    cfg_check(4'd4, 32'd7, "CAL_ADDR after reads");

    // Front end ready after the first marker
    while (!u_dut.u_control.ready_core) @(posedge clk_core);
    cfg_check(4'd6, 32'h9, "STATUS running");

    fork
      begin
        for (int p = 0; p < PIXELS; p++) begin
          if (p % 32 == 0) begin
            while (!buf_free[(p / 32) % 2]) @(posedge clk_core);
          end
          for (int h = 0; h < 8; h++) begin
            issue_hop(p, h);
            if (p == BLANK_PIXEL && h == 3) begin
              fork
                blank_channel();
              join_none
            end
            if (p == STOP_PIXEL && h == 5) begin
              fork
                stop_channel();
              join_none
            end
            if (p == LATE_PIXEL && h == 2) begin
              fork
                late_record();
              join_none
            end
            if (p == PULSE_PIXEL && h == 6) begin
              fork
                short_reset();
              join_none
            end
            wait_cycles(HOP_PERIOD - 2);
            if (p == LATE_PIXEL && h == 2) begin
              wait_cycles(200);
            end
            if (p == BLANK_PIXEL + 3 && h == 4 || p == STOP_PIXEL + 2 && h == 2 || p == PULSE_PIXEL + 2 && h == 2) begin
              hold_present = 1'b1;
            end
          end
        end
      end
      begin
        // Calibration reads in traffic meet record lookups
        wait_cycles(3000);
        repeat (40) begin
          cfg_write_reg(4'd4, 32'd7);
          cfg_check(4'd5, cal_table[7], "CAL_DATA in traffic");
          wait_cycles($urandom % 37);
        end
      end
    join

    // Drain
    begin
      int timeout;
      timeout = 0;
      while ((expected_results.size() != 0 || expected_flags.size() != 0 || results_seen < PIXELS) && timeout < 60000) begin
        @(posedge clk_core);
        timeout++;
      end
    end
    wait_cycles(100);

    // Counters
    cfg_check(4'd7, 32'(records_written), "RECORD_COUNT");
    cfg_check(4'd8, 32'(placeholders_written), "MISSING_COUNT");
    cfg_check(4'd9, 32'(late_expected), "LATE_COUNT");
    cfg_check(4'd10, 32'(results_seen), "RESULT_COUNT");
    if (records_written + placeholders_written != hops_issued) begin
      fail($sformatf("%0d hops issued, %0d written", hops_issued, records_written + placeholders_written));
    end
    if (issued.size() != 0) fail($sformatf("%0d hops never written", issued.size()));
    if (results_seen != PIXELS) fail($sformatf("%0d results, expected %0d", results_seen, PIXELS));
    if (expected_results.size() != 0) fail("results missing");
    if (expected_flags.size() != 0) fail("flags missing");
    if (requests != responses) fail($sformatf("%0d requests, %0d responses", requests, responses));
    if (buf_free != 2'b11) fail("buf_free not restored");
    if (scan_out != 0) fail("scan_out not low");

    $display("hops %0d records %0d placeholders %0d results %0d flags %0d", hops_issued, records_written, placeholders_written, results_seen, flags_seen);
    $display("ranges found %0d of %0d, blanked results %0d, records far from the tone %0d", range_hits, results_seen, blanked_results, phase_far);
    if (errors == 0) begin
      $display("PASS tb_channel");
    end else begin
      $display("FAIL tb_channel: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL tb_channel: timeout");
    $finish;
  end

endmodule
