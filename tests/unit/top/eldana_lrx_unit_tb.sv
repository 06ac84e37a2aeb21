// ============================================================================
// eldana_lrx_unit_tb.sv : unit testbench of the top's own logic
// ============================================================================

`timescale 1ns/1ps

module eldana_lrx_unit_tb;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_rx   = 1'b0;
  logic marker   = 1'b0;
  bit   real_channel;
  int   rx_count = 0;

  initial real_channel = $test$plusargs("real_channel");

  always #4.0 clk_core = !clk_core;
  always #4.1 clk_rx   = !clk_rx;

  // Sample-count marker for the partitions' front ends
  always @(posedge clk_rx) begin
    rx_count <= rx_count + 1;
    marker   <= rx_count % 4096 == 100;
  end

  logic         rst_core_n;
  logic [3:0]   rx_rst_n;
  logic [3:0]   blank_req;
  logic [3:0]   blank_ack;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         cfg_phase;
  logic         pt_valid;
  logic         pt_ready;
  logic [63:0]  pt_data;
  logic         hop_valid;
  logic [7:0]   hop_code;
  logic [127:0] fb_in_data;
  logic [15:0]  fb_in_side;
  logic [127:0] fb_out_data;
  logic [15:0]  fb_out_side;
  logic [19:0]  scan_out;

  eldana_lrx dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx0         (clk_rx),
    .rx0_adc_data    (24'd0),
    .rx0_adc_marker  (marker),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx0_blank_req   (blank_req[0]),
    .rx0_blank_ack   (blank_ack[0]),
    .clk_rx1         (clk_rx),
    .rx1_adc_data    (24'd0),
    .rx1_adc_marker  (marker),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx1_blank_req   (blank_req[1]),
    .rx1_blank_ack   (blank_ack[1]),
    .clk_rx2         (clk_rx),
    .rx2_adc_data    (24'd0),
    .rx2_adc_marker  (marker),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx2_blank_req   (blank_req[2]),
    .rx2_blank_ack   (blank_ack[2]),
    .clk_rx3         (clk_rx),
    .rx3_adc_data    (24'd0),
    .rx3_adc_marker  (marker),
    .rx3_rst_n       (rx_rst_n[3]),
    .rx3_blank_req   (blank_req[3]),
    .rx3_blank_ack   (blank_ack[3]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .cfg_phase       (cfg_phase),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_data         (pt_data),
    .hop_valid       (hop_valid),
    .hop_code        (hop_code),
    .fb_in_data      (fb_in_data),
    .fb_in_side      (fb_in_side),
    .fb_out_data     (fb_out_data),
    .fb_out_side     (fb_out_side),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int  errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      #800us;
      $display("progress: cycle %0d, %0d hops, %0d points", cycle, hops_seen, points_seen);
    end
  end

  int part_results [4] = '{0, 0, 0, 0};
  int last_pixel [4];
  always @(negedge clk_core) begin
    if (dut.u_channel0.res_valid && dut.u_channel0.res_ready) begin part_results[0]++; last_pixel[0] = dut.u_channel0.res_data[63:56]; end
    if (dut.u_channel1.res_valid && dut.u_channel1.res_ready) begin part_results[1]++; last_pixel[1] = dut.u_channel1.res_data[63:56]; end
    if (dut.u_channel2.res_valid && dut.u_channel2.res_ready) begin part_results[2]++; last_pixel[2] = dut.u_channel2.res_data[63:56]; end
    if (dut.u_channel3.res_valid && dut.u_channel3.res_ready) begin part_results[3]++; last_pixel[3] = dut.u_channel3.res_data[63:56]; end
  end

  initial begin
    #8ms;
    $display("partition results %0d %0d %0d %0d, last pixels %0d %0d %0d %0d", part_results[0], part_results[1],
             part_results[2], part_results[3], last_pixel[0], last_pixel[1], last_pixel[2], last_pixel[3]);
    $display("assembler: read pixel %0d channel %0d, present %b, pt_valid %b",
             dut.u_assembler.read_pixel, dut.u_assembler.read_channel,
             dut.u_assembler.present[{dut.u_assembler.read_pixel, 2'b00} +: 4], pt_valid);
    $display("partition res_valid %b%b%b%b buf_free %b %b %b %b stage res_valid %b",
             dut.u_channel3.res_valid, dut.u_channel2.res_valid, dut.u_channel1.res_valid, dut.u_channel0.res_valid,
             dut.u_channel0.buf_free, dut.u_channel1.buf_free, dut.u_channel2.buf_free, dut.u_channel3.buf_free,
             dut.res_valid);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Frame bus, two cycles in every state of the core reset
  // ==========================================================================

  logic [143:0] frame_history [2];
  int           frame_warm = 0;
  longint       frames_checked = 0;

  always @(posedge clk_core) begin
    #1;
    fb_in_data = {$urandom, $urandom, $urandom, $urandom};
    fb_in_side = 16'($urandom);
  end

  always @(negedge clk_core) begin
    if (frame_warm >= 2) begin
      frames_checked++;
      if ({fb_out_side, fb_out_data} !== frame_history[1]) begin
        fail($sformatf("frame bus out %h, expected %h", fb_out_data, frame_history[1][127:0]));
      end
    end
    frame_history[1] = frame_history[0];
    frame_history[0] = {fb_in_side, fb_in_data};
    if (frame_warm < 2) begin
      frame_warm++;
    end
  end

  // ==========================================================================
  // AXI4-Lite master on the clk_cfg phase
  // ==========================================================================

  logic phase_seen;

  always @(negedge clk_core) begin
    phase_seen = cfg_phase;
  end

  // Returns after a clk_core edge that is also a clk_cfg edge
  task automatic cfg_edge();
    do begin
      @(posedge clk_core);
    end while (!phase_seen);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    cfg_edge();
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    do begin
      cfg_edge();
    end while (!(axi_awready && axi_wready));
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    do begin
      cfg_edge();
    end while (!axi_bvalid);
    resp = axi_bresp;
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    cfg_edge();
    #1;
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    do begin
      cfg_edge();
    end while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do begin
      cfg_edge();
    end while (!axi_rvalid);
    data = axi_rdata;
    resp = axi_rresp;
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'b1111, resp);
    if (resp != 2'b00) begin
      fail($sformatf("write %h answered %0d", addr, resp));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== expected || resp !== expected_resp) begin
      fail($sformatf("read %h gave %h/%0d, expected %h/%0d", addr, data, resp, expected, expected_resp));
    end
  endtask

  // ==========================================================================
  // Reference model of the frequency choice and the table
  // ==========================================================================

  int     pointer [8];
  int     flag_count [256];
  int     use_count [256];
  bit     over [256];
  int     limit = 0;
  int     step_base = 0;
  int     step_delta = 0;
  int     dwell = 0;
  int     period = 64;
  int     flag_freq = -1;
  int     flag_channels = 0;
  bit     model_on = 0;

  function automatic int choose(input int band);
    int best;
    for (int i = 0; i < 32; i++) begin
      int j = (pointer[band] + i) % 32;
      if (!over[32 * band + j]) begin
        return j;
      end
    end
    best = pointer[band];
    for (int i = 0; i < 32; i++) begin
      int j = (pointer[band] + i) % 32;
      if (flag_count[32 * band + j] < flag_count[32 * band + best]) begin
        best = j;
      end
    end
    return best;
  endfunction

  task automatic table_write(input int f, input int flags, input int uses);
    write_check(16'(16'h0400 + 4 * f), {16'(flags), 16'(uses)});
    flag_count[f] = flags;
    use_count[f]  = uses;
    over[f]       = flags > limit;
  endtask

  // ==========================================================================
  // Hop monitor
  // ==========================================================================

  longint hops_seen = 0;
  longint last_hop_cycle = -1;
  longint stall_cycles = 0;
  int     fallback_hops = 0;
  logic [1:0] part_free_history [4][4];

  always @(negedge clk_core) begin
    for (int n = 3; n > 0; n--) begin
      part_free_history[n] = part_free_history[n - 1];
    end
    part_free_history[0][0] = dut.u_channel0.buf_free;
    part_free_history[0][1] = dut.u_channel1.buf_free;
    part_free_history[0][2] = dut.u_channel2.buf_free;
    part_free_history[0][3] = dut.u_channel3.buf_free;

    if (hop_valid && model_on) begin
      int index;
      int pixel;
      int j;
      int f;
      index = int'(hops_seen % 8);
      pixel = int'(hops_seen / 8);
      j     = choose(index);
      f     = 32 * index + j;
      begin
        bit all_over;
        all_over = 1'b1;
        for (int k = 0; k < 32; k++) all_over &= over[32 * index + k];
        if (all_over) fallback_hops++;
      end
      if (hop_code != 8'(f)) begin
        fail($sformatf("pixel %0d hop %0d chose %0d, expected %0d", pixel, index, hop_code, f));
      end
      if (last_hop_cycle >= 0) begin
        if (index != 0 && cycle - last_hop_cycle != period) begin
          fail($sformatf("hop spacing %0d", cycle - last_hop_cycle));
        end
        if (index == 0 && cycle - last_hop_cycle < period) begin
          fail($sformatf("pixel spacing %0d", cycle - last_hop_cycle));
        end
        if (index == 0 && cycle - last_hop_cycle > period) begin
          stall_cycles += cycle - last_hop_cycle - period;
        end
      end
      if (index == 0 && pixel % 32 == 0) begin
        for (int n = 0; n < 4; n++) begin
          if (!part_free_history[3][n][(pixel / 32) % 2]) begin
            fail($sformatf("pixel %0d started without buf_free of channel %0d", pixel, n));
          end
        end
      end
      pointer[index] = (j + 1) % 32;
      use_count[f]   = use_count[f] + 1;
      if (f == flag_freq) begin
        flag_count[f] = flag_count[f] + flag_channels;
        over[f]       = flag_count[f] > limit;
      end
      last_hop_cycle = cycle;
      hops_seen++;
    end
  end

  // Command as the partitions see it, one stage later
  logic [15:0] expected_step;
  logic        command_due;
  logic [7:0]  command_freq;
  logic [7:0]  command_pixel;
  logic [2:0]  command_index;

  always @(negedge clk_core) begin
    if (command_due) begin
      expected_step = 16'(step_base + int'(command_freq) * step_delta);
      if (!dut.u_channel2.hop_valid || dut.u_channel2.hop_freq != command_freq
          || dut.u_channel2.hop_step != expected_step || dut.u_channel2.hop_dwell != 10'(dwell)
          || dut.u_channel2.hop_pixel != command_pixel || dut.u_channel2.hop_index != command_index) begin
        fail($sformatf("partition command freq %0d step %h dwell %0d pixel %0d index %0d",
                       dut.u_channel2.hop_freq, dut.u_channel2.hop_step, dut.u_channel2.hop_dwell,
                       dut.u_channel2.hop_pixel, dut.u_channel2.hop_index));
      end
    end
    command_due   = hop_valid && model_on;
    command_freq  = hop_code;
    command_pixel = 8'(hops_seen / 8);
    command_index = 3'(hops_seen % 8);
  end

  // ==========================================================================
  // Point monitor
  // ==========================================================================

  longint points_seen = 0;
  int     ready_mode = 0;
  int     range_offset [4] = '{0, 100, 200, 300};
  logic [15:0] channel_fields [4] = '{16'h0000, 16'h0000, 16'h5A3C, 16'h0000};

  always @(posedge clk_core) begin
    #1;
    case (ready_mode)
      0:       pt_ready = 1'b1;
      1:       pt_ready = 1'($urandom % 3 != 0);
      default: pt_ready = 1'b0;
    endcase
  end

  always @(negedge clk_core) begin
    if (pt_valid && pt_ready && model_on) begin
      logic [7:0]  pixel;
      logic [1:0]  channel;
      logic [63:0] expected;
      pixel    = 8'(points_seen / 4);
      channel  = 2'(points_seen % 4);
      expected = {pixel, channel, 10'(int'(pixel) * 3 + range_offset[channel]),
                  pixel[0] ? 17'h1FFFF : {9'd0, pixel},
                  channel_fields[channel][7:0], 8'(pixel ^ channel_fields[channel][15:8]),
                  11'(int'(pixel) + 5)};
      if (real_channel) begin
        expected = {pixel, channel, pt_data[53:0]};
      end
      if (pt_data !== expected) begin
        fail($sformatf("point %0d: %h, expected %h", points_seen, pt_data, expected));
      end
      points_seen++;
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    longint      pixels;
    longint      points;

    rst_core_n  = 1'b0;
    rx_rst_n    = '0;
    blank_req   = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    pt_ready    = 1'b1;
    for (int b = 0; b < 8; b++) pointer[b] = 0;
    for (int f = 0; f < 256; f++) begin
      flag_count[f] = 0;
      use_count[f]  = 0;
      over[f]       = 1'b0;
    end

    wait_cycles(10);
    #2;
    rst_core_n = 1'b1;
    rx_rst_n   = '1;
    start      = cycle;

    // Table clear before any table access
    axi_read(16'h0460, data, resp);
    $display("first table read after %0d cycles", cycle - start);
    if (cycle - start < 256 || data != 0 || resp != 0) begin
      fail($sformatf("table read during clear: %0d cycles, %h/%0d", cycle - start, data, resp));
    end
    read_expect(16'h0020, 32'h1, 2'b00);

    // Register map and response rules
    read_expect(16'h0000, 32'h4C525803, 2'b00);
    write_check(16'h0008, 32'hFFFF_0050);
    read_expect(16'h0008, 32'h0000_0050, 2'b00);
    axi_write(16'h0008, 32'h0000_0077, 4'b0111, resp);
    if (resp != 2'b10) fail("partial strobe not SLVERR");
    read_expect(16'h0008, 32'h0000_0050, 2'b00);
    axi_write(16'h0000, 32'h1234_5678, 4'b1111, resp);
    if (resp != 2'b00) fail("read-only write not OKAY");
    read_expect(16'h0000, 32'h4C525803, 2'b00);
    read_expect(16'h0100, 32'h0, 2'b10);
    read_expect(16'h2000, 32'h0, 2'b10);
    read_expect(16'h1040, 32'h0, 2'b10);
    axi_write(16'h0030, 32'h1, 4'b1111, resp);
    if (resp != 2'b10) fail("unmapped write not SLVERR");
    axi_write(16'h1204, 32'h1, 4'b0011, resp);
    if (resp != 2'b10) fail("partial strobe to a channel not SLVERR");

    // Write and read presented together, the write is served first
    cfg_edge();
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr  = 16'h0010;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0000_BEEF;
    axi_wstrb   = 4'b1111;
    axi_arvalid = 1'b1;
    axi_araddr  = 16'h0010;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    begin
      bit write_done;
      bit read_done;
      write_done = 1'b0;
      read_done  = 1'b0;
      while (!read_done) begin
        cfg_edge();
        if (axi_awready) begin
          #1;
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
        end else if (axi_arready) begin
          #1;
          axi_arvalid = 1'b0;
        end else if (axi_bvalid) begin
          if (read_done) fail("read answered before the write");
          write_done = 1'b1;
        end else if (axi_rvalid) begin
          if (!write_done) fail("read served before the pending write");
          if (axi_rdata != 32'h0000_BEEF) fail($sformatf("read beside a write gave %h", axi_rdata));
          read_done = 1'b1;
        end
      end
    end
    #1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    // Channel registers through the bridge and the stages
    for (int n = 0; n < 4; n++) begin
      write_check(16'(16'h1000 + 16'h100 * n + 4 * 2), 32'(range_offset[n]));
      write_check(16'(16'h1000 + 16'h100 * n + 4 * 4), 32'(channel_fields[n]));
    end
    read_expect(16'h1308, 32'd300, 2'b00);
    read_expect(16'h103C, 32'h0, 2'b00);
    if (!real_channel) begin
      read_expect(16'h1210, 32'h5A3C, 2'b00);
      read_expect(16'h1118, 32'h9, 2'b00);
    end

    // Slow search on channel 2 to hold back buf_free
    write_check(16'h1204, 32'd600);

    // Sequencer settings and a prepared table
    period     = 64;
    step_base  = 16'h1234;
    step_delta = 16'h0321;
    dwell      = 300;
    limit      = 4;
    write_check(16'h0008, 32'(period));
    write_check(16'h000C, 32'(dwell));
    write_check(16'h0010, 32'(step_base));
    write_check(16'h0014, 32'(step_delta));
    write_check(16'h0018, 32'(limit));
    table_write(32, 10, 0);
    table_write(33, 10, 0);
    for (int j = 0; j < 32; j++) begin
      table_write(96 + j, (j == 7 || j == 20) ? 6 : 10 + j % 3, 0);
    end
    read_expect(16'h0400 + 4 * 103, {16'd6, 16'd0}, 2'b00);

    // Interference flags of frequency 5 from channels 1 and 3
    if (real_channel) begin
      // No search flags, so the model stays exact
      for (int n = 0; n < 4; n++) write_check(16'(16'h100C + 16'h100 * n), 32'hFFFF);
    end else begin
      flag_freq     = 5;
      flag_channels = 2;
      write_check(16'h110C, 32'h105);
      write_check(16'h130C, 32'h105);
    end

    // Run with random point back-pressure
    model_on   = 1'b1;
    ready_mode = 1;
    write_check(16'h0004, 32'h1);
    wait (hops_seen >= 8 * 100);
    $display("100 pixels: %0d cycles of start stall, %0d fallback hops, %0d points", stall_cycles,
             fallback_hops, points_seen);
    if (stall_cycles == 0) fail("buf_free never held a pixel back");
    if (fallback_hops == 0) fail("no all-over-threshold choice was made");

    // Assembler full: the sequencer stops 256 pixels ahead of the stream
    write_check(16'h1204, 32'd0);
    ready_mode = 2;
    do begin
      start = hops_seen;
      wait_cycles(25000);
    end while (hops_seen != start);
    axi_read(16'h0024, data, resp);
    pixels = data;
    axi_read(16'h0028, data, resp);
    points = data;
    $display("stream held: %0d pixels started, %0d points emitted", pixels, points);
    if (pixels != points / 4 + 256) fail("start rule on assembler room");
    read_expect(16'h0020, 32'h1, 2'b00);

    // Release, stop at the end of a half and drain
    // A half that is not complete is never searched, so run is cleared in its last pixel.
    ready_mode = 1;
    pixels     = (pixels + 20 + 31) / 32 * 32;
    wait (hops_seen >= 8 * (pixels - 1) + 1);
    write_check(16'h0004, 32'h0);
    wait_cycles(600);
    wait (points_seen == hops_seen / 2);
    wait_cycles(100);
    axi_read(16'h0024, data, resp);
    if (longint'(data) != hops_seen / 8) fail("PIXEL_COUNT");
    axi_read(16'h0028, data, resp);
    if (longint'(data) != points_seen) fail("POINT_COUNT");
    $display("drained: %0d hops, %0d points", hops_seen, points_seen);

    // Counts against the model
    foreach (use_count[f]) begin
      if (f % 13 == 0 || f == 5 || f == 32 || f == 34 || f == 103 || f == 116) begin
        read_expect(16'(16'h0400 + 4 * f), {16'(flag_count[f]), 16'(use_count[f])}, 2'b00);
      end
    end

    // Aging halves every entry
    model_on = 1'b0;
    write_check(16'h001C, 32'd1);
    write_check(16'h0004, 32'h1);
    wait (hop_valid);
    write_check(16'h0004, 32'h0);
    wait_cycles(2000);
    read_expect(16'h0400 + 4 * 32, {16'(flag_count[32] / 2), 16'(use_count[32] / 2)}, 2'b00);
    read_expect(16'h0400 + 4 * 5, {16'(flag_count[5] / 2), 16'(use_count[5] / 2)}, 2'b00);

    // Core reset in mid-traffic, frame bus still checked
    write_check(16'h001C, 32'd0);
    write_check(16'h0004, 32'h1);
    wait_cycles(3000);
    core_reset(6);
    wait_cycles(4);
    read_expect(16'h0000, 32'h4C525803, 2'b00);
    read_expect(16'h0004, 32'h0, 2'b00);
    read_expect(16'h0400 + 4 * 116, 32'h0, 2'b00);
    read_expect(16'h1308, 32'h0, 2'b00);
    if (pt_valid) fail("point stream valid after reset");

    $display("partition results %0d %0d %0d %0d", part_results[0], part_results[1], part_results[2], part_results[3]);
    $display("frames checked %0d, errors %0d", frames_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
