// ============================================================================
// eldana_lrx_tb.sv : self-checking top-level testbench of Eldana-LRX
// ============================================================================

module eldana_lrx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lrx_pkg::*;
  import lrx_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          core_period = 8.0;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic [3:0]   rx_rst_n = 4'b1111;
  logic [3:0]   blank_req = 4'b0000;
  logic [3:0]   blank_ack;

  logic         clk_rx0, clk_rx1, clk_rx2, clk_rx3;
  logic [23:0]  rx0_adc_data, rx1_adc_data, rx2_adc_data, rx3_adc_data;
  logic         rx0_adc_marker, rx1_adc_marker, rx2_adc_marker, rx3_adc_marker;

  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready;
  logic [15:0]  axi_awaddr, axi_araddr;
  logic [31:0]  axi_wdata, axi_rdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [1:0]   axi_bresp, axi_rresp;
  logic         cfg_phase;

  logic         pt_valid, pt_ready;
  logic [63:0]  pt_data;
  logic         hop_valid;
  logic [7:0]   hop_code;

  logic [127:0] fb_in_data, fb_out_data;
  logic [15:0]  fb_in_side, fb_out_side;

  logic [19:0]  scan_out;
  logic         test_mode = 1'b0;

  // Never raised: in the scanned netlist it shifts every flop, so no check
  // at the ports would hold
  logic         scan_en = 1'b0;

  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Design and bench agents
  // ==========================================================================

  eldana_lrx dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx0         (clk_rx0),
    .rx0_adc_data    (rx0_adc_data),
    .rx0_adc_marker  (rx0_adc_marker),
    .rx0_rst_n       (rx_rst_n[0]),
    .rx0_blank_req   (blank_req[0]),
    .rx0_blank_ack   (blank_ack[0]),
    .clk_rx1         (clk_rx1),
    .rx1_adc_data    (rx1_adc_data),
    .rx1_adc_marker  (rx1_adc_marker),
    .rx1_rst_n       (rx_rst_n[1]),
    .rx1_blank_req   (blank_req[1]),
    .rx1_blank_ack   (blank_ack[1]),
    .clk_rx2         (clk_rx2),
    .rx2_adc_data    (rx2_adc_data),
    .rx2_adc_marker  (rx2_adc_marker),
    .rx2_rst_n       (rx_rst_n[2]),
    .rx2_blank_req   (blank_req[2]),
    .rx2_blank_ack   (blank_ack[2]),
    .clk_rx3         (clk_rx3),
    .rx3_adc_data    (rx3_adc_data),
    .rx3_adc_marker  (rx3_adc_marker),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  lrx_adc_source u_source0 (.clk_rx(clk_rx0), .adc_data(rx0_adc_data), .adc_marker(rx0_adc_marker));
  lrx_adc_source u_source1 (.clk_rx(clk_rx1), .adc_data(rx1_adc_data), .adc_marker(rx1_adc_marker));
  lrx_adc_source u_source2 (.clk_rx(clk_rx2), .adc_data(rx2_adc_data), .adc_marker(rx2_adc_marker));
  lrx_adc_source u_source3 (.clk_rx(clk_rx3), .adc_data(rx3_adc_data), .adc_marker(rx3_adc_marker));

  lrx_axi_master u_axi (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .cfg_phase   (cfg_phase),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  lrx_point_monitor u_points (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data)
  );

  lrx_frame_checker u_frame (
    .clk_core    (clk_core),
    .fb_in_data  (fb_in_data),
    .fb_in_side  (fb_in_side),
    .fb_out_data (fb_out_data),
    .fb_out_side (fb_out_side)
  );

  // ==========================================================================
  // Source access by channel number
  // ==========================================================================

  function automatic real source_period(int ch);
    case (ch)
      0: return u_source0.period_ns;
      1: return u_source1.period_ns;
      2: return u_source2.period_ns;
      default: return u_source3.period_ns;
    endcase
  endfunction

  task automatic source_setup(int ch, real period, real start);
    case (ch)
      0: begin u_source0.period_ns = period; u_source0.start_ns = start; end
      1: begin u_source1.period_ns = period; u_source1.start_ns = start; end
      2: begin u_source2.period_ns = period; u_source2.start_ns = start; end
      default: begin u_source3.period_ns = period; u_source3.start_ns = start; end
    endcase
  endtask

  task automatic source_tone(int ch, int unsigned step, int unsigned phase);
    case (ch)
      0: u_source0.set_tone(step, phase);
      1: u_source1.set_tone(step, phase);
      2: u_source2.set_tone(step, phase);
      default: u_source3.set_tone(step, phase);
    endcase
  endtask

  task automatic source_stop(int ch);
    case (ch)
      0: u_source0.stop_clock();
      1: u_source1.stop_clock();
      2: u_source2.stop_clock();
      default: u_source3.stop_clock();
    endcase
  endtask

  task automatic source_start(int ch);
    case (ch)
      0: u_source0.start_clock();
      1: u_source1.start_clock();
      2: u_source2.start_clock();
      default: u_source3.start_clock();
    endcase
  endtask

  function automatic int source_edges_to_marker(int ch, int minimum);
    case (ch)
      0: return u_source0.edges_to_marker(minimum);
      1: return u_source1.edges_to_marker(minimum);
      2: return u_source2.edges_to_marker(minimum);
      default: return u_source3.edges_to_marker(minimum);
    endcase
  endfunction

  task automatic source_wait_edges(int ch, int count);
    repeat (count) begin
      case (ch)
        0: @(posedge clk_rx0);
        1: @(posedge clk_rx1);
        2: @(posedge clk_rx2);
        default: @(posedge clk_rx3);
      endcase
    end
  endtask

  task automatic source_wait_marker(int ch, output realtime edge_time);
    case (ch)
      0: begin @(u_source0.marker_edge); edge_time = u_source0.last_marker_ns; end
      1: begin @(u_source1.marker_edge); edge_time = u_source1.last_marker_ns; end
      2: begin @(u_source2.marker_edge); edge_time = u_source2.last_marker_ns; end
      default: begin @(u_source3.marker_edge); edge_time = u_source3.last_marker_ns; end
    endcase
  endtask

  // ==========================================================================
  // Test settings and scene
  // ==========================================================================

  string        test_name = "workload";
  int unsigned  seed = 1;

  int           hop_period = (PIXEL_CYCLES + 7) / 8;
  int           hop_dwell = 32;
  int           settle = 8;
  int unsigned  step_base = 16'h0C00;
  int unsigned  step_delta = 16'h0800;
  int           flag_limit = 16'hFFFF;
  int           a8_expected = 5;
  int           epoch = 0;

  int unsigned  cal_offset [4][256];
  int unsigned  cal_gain [4][256];
  bit           cal_ready [4][256];

  // Interference: a jammed frequency puts every channel's tone half a turn off
  bit           jam_freq [256];
  bit           jam_enable = 1'b0;

  function automatic int truth_range(int ch, int pixel);
    return int'(hash3(seed, ch + 8 * epoch, pixel) % 1024);
  endfunction

  // Phase of each hop's tone off the true range, so that the cost and the
  // interference flags of the winning candidate depend on every phase bit.
  // Only hops whose records are known to the bit carry it.
  int           dither_span = 4096;

  function automatic int unsigned dither_of(int ch, int pixel, int h);
    return (hash3(seed + 32'h5A5A, ch + 8 * h + 64 * epoch, pixel) % dither_span + 65536 - dither_span / 2) % 65536;
  endfunction

  function automatic int unsigned step_of(int f);
    return (step_base + f * step_delta) % 65536;
  endfunction

  // ==========================================================================
  // Edges after the core reset
  // ==========================================================================

  // First edges after a core reset, from the interface specification,
  // section 5.2: cfg_phase high from the cycle ending at edge 3, AXI readies
  // driven from edge 5, hops from edge 258. A blank request is sampled by the
  // partition's input register from edge 3, so its registered acknowledge
  // changes from edge 4 and the channel stage passes it on from edge 5.
  localparam longint FIRST_CFG_PHASE_EDGE = 3;
  localparam longint FIRST_AXI_READY_EDGE = 5;
  localparam longint FIRST_BLANK_ACK_EDGE = 5;
  localparam longint FIRST_HOP_EDGE       = 258;

  longint       edges_since_release = -1;
  logic [3:0]   last_ack = 4'b0000;
  logic [3:0]   last_req = 4'b0000;

  // Port rules apply once the first reset has been applied, since the
  // start state before it is random
  bit           core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      edges_since_release = -1;
      core_reset_seen = 1'b1;
    end else begin
      edges_since_release++;
    end
  end

  // ==========================================================================
  // Hop tracking and tones
  // ==========================================================================

  realtime      hop_time [$];
  longint       hop_cycle_list [$];
  int           hop_freq [$];
  logic [3:0]   hop_bad [$];
  logic [3:0]   hop_unsure [$];
  logic [63:0]  hop_exact_phase [$];
  logic [31:0]  hop_exact_a8 [$];
  logic [3:0]   hop_exact_ok [$];
  int           hops_issued = 0;
  longint       core_cycle = 0;
  longint       last_hop_cycle = -1;
  int           pixel_stalls = 0;
  bit           check_rate = 1'b0;
  bit           hop_band_check = 1'b1;
  int           use_seen [256];
  event         hop_event;
  bit           hop_after_reset_checked = 1'b1;
  longint       first_hop_edge = -1;

  // Frequency choice model state
  int           rotation [8];
  bit           choice_check = 1'b0;
  longint       choice_cycle [$];
  int           choice_band [$];
  int           choice_freq [$];
  int           choice_rotation [$];
  int           choice_exact = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  int           cal_behind = 0;

  // Calibration entries rewritten while their records may be in flight
  realtime      cal_window_start [$];
  realtime      cal_window_end [$];
  int           cal_window_freq [$];
  int           cal_window_channel [$];

  function automatic logic [3:0] unsure_for(int f, realtime t);
    logic [3:0] result;
    result = '0;
    for (int ch = 0; ch < 4; ch++) begin
      if (!cal_ready[ch][f]) begin
        result[ch] = 1'b1;
        cal_behind++;
      end
    end
    for (int i = 0; i < cal_window_freq.size(); i++) begin
      if (cal_window_freq[i] == f && t >= cal_window_start[i] && t <= cal_window_end[i]) begin
        result[cal_window_channel[i]] = 1'b1;
      end
    end
    return result;
  endfunction

  always @(negedge clk_core) begin
    if (!core_reset_seen) begin
    end else if (rst_core_n !== 1'b1) begin
      if (hop_valid === 1'b1) begin
        tb_error("hop_valid high while rst_core_n is asserted");
      end
    end else if (hop_valid === 1'b1) begin
      int n;
      int f;
      int h;
      int pixel;
      logic [3:0] bad;
      logic [63:0] exact_phase;
      logic [31:0] exact_a8;
      logic [3:0] exact_ok;
      n = hops_issued;
      f = int'(hop_code);
      h = n % 8;
      pixel = n / 8;

      if (!hop_after_reset_checked) begin
        hop_after_reset_checked = 1'b1;
        first_hop_edge = edges_since_release + 1;
        if (first_hop_edge < FIRST_HOP_EDGE) begin
          tb_error($sformatf("first hop in the cycle ending at edge %0d after the core reset, before edge %0d",
                             first_hop_edge, FIRST_HOP_EDGE));
        end
      end

      if (hop_band_check && (f >> 5) != h) begin
        tb_error($sformatf("hop %0d of pixel %0d uses frequency %0d outside band %0d", h, pixel, f, h));
      end

      if (last_hop_cycle >= 0) begin
        if (h != 0 && core_cycle - last_hop_cycle != hop_period) begin
          tb_error($sformatf("hop %0d of pixel %0d issued %0d cycles after the previous one, HOP_PERIOD is %0d",
                             h, pixel, core_cycle - last_hop_cycle, hop_period));
        end
        if (h == 0 && core_cycle - last_hop_cycle < hop_period) begin
          tb_error($sformatf("pixel %0d started %0d cycles after the previous hop, HOP_PERIOD is %0d",
                             pixel, core_cycle - last_hop_cycle, hop_period));
        end
        if (h == 0 && core_cycle - last_hop_cycle > hop_period) begin
          pixel_stalls++;
          if (check_rate) begin
            tb_error($sformatf("pixel %0d started %0d cycles after the previous hop, not at the programmed %0d",
                               pixel, core_cycle - last_hop_cycle, hop_period));
          end
        end
      end
      last_hop_cycle = core_cycle;

      if (choice_check) begin
        choice_cycle.push_back(core_cycle);
        choice_band.push_back(h);
        choice_freq.push_back(f);
        choice_rotation.push_back(rotation[h]);
      end
      rotation[h] = ((f % 32) + 1) % 32;

      bad = '0;
      exact_phase = '0;
      exact_a8 = '0;
      exact_ok = '0;
      for (int ch = 0; ch < 4; ch++) begin
        int unsigned tone_phase;
        int unsigned record_phase;
        int record_amp;
        int unsigned phase;
        int a8;
        // The record this hop must give when it is live, known to the bit
        // when the dwell covers whole NCO periods
        bad[ch] = jam_enable && jam_freq[f];
        exact_ok[ch] = record_exact(step_of(f), hop_dwell);
        tone_phase = truth_range(ch, pixel) * wavenumber(ch, f) + cal_offset[ch][f] + (bad[ch] ? 32768 : 0)
                   + (exact_ok[ch] ? dither_of(ch, pixel, h) : 0);
        source_tone(ch, step_of(f), tone_phase);

        front_end_record(step_of(f), tone_phase % 65536, hop_dwell, TONE_AMPLITUDE, record_phase, record_amp);
        correct_record(record_phase, record_amp, cal_offset[ch][f], cal_gain[ch][f], phase, a8);
        exact_phase[16 * ch +: 16] = 16'(phase);
        exact_a8[8 * ch +: 8] = 8'(a8);
      end
      hop_exact_phase.push_back(exact_phase);
      hop_exact_a8.push_back(exact_a8);
      hop_exact_ok.push_back(exact_ok);

      hop_time.push_back($realtime);
      hop_cycle_list.push_back(core_cycle);
      hop_freq.push_back(f);
      hop_bad.push_back(bad);
      hop_unsure.push_back(unsure_for(f, $realtime));
      use_seen[f]++;
      hops_issued++;
      ->hop_event;
    end
  end

  // ==========================================================================
  // Port rules around resets and the blank handshake
  // ==========================================================================

  longint       first_ack_edge [4] = '{-1, -1, -1, -1};

  always @(negedge clk_core) begin
    if (!core_reset_seen) begin
    end else if (rst_core_n !== 1'b1) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0 || cfg_phase !== 1'b0 || blank_ack !== 4'b0000) begin
        tb_error($sformatf("during the core reset: ready/valid %b%b%b%b%b cfg_phase %b blank_ack %b, expected all low",
                           axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cfg_phase, blank_ack));
      end
      first_ack_edge = '{-1, -1, -1, -1};
    end else begin
      // The signals seen now were launched by edge edges_since_release
      if (cfg_phase !== ((edges_since_release + 1) % 2 == 1 && edges_since_release + 1 >= first_cfg_phase_edge())) begin
        tb_error($sformatf("cfg_phase %b in the cycle ending at edge %0d after the core reset, expected high in the cycles ending at odd edges from %0d",
                           cfg_phase, edges_since_release + 1, first_cfg_phase_edge()));
      end
      if (edges_since_release < FIRST_AXI_READY_EDGE &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
           axi_rvalid !== 1'b0)) begin
        tb_error($sformatf("AXI ready or response driven at edge %0d after the core reset, before edge %0d",
                           edges_since_release, FIRST_AXI_READY_EDGE));
      end
      for (int ch = 0; ch < 4; ch++) begin
        if (blank_ack[ch] === 1'b1 && first_ack_edge[ch] < 0) begin
          first_ack_edge[ch] = edges_since_release;
          if (edges_since_release < FIRST_BLANK_ACK_EDGE) begin
            tb_error($sformatf("channel %0d: blank_ack high at edge %0d after the core reset, before edge %0d",
                               ch, edges_since_release, FIRST_BLANK_ACK_EDGE));
          end
        end
        if (blank_ack[ch] === 1'b1 && !last_ack[ch] && !blank_req[ch]) begin
          tb_error($sformatf("channel %0d: blank_ack rose with no request", ch));
        end
        if (blank_ack[ch] !== 1'b1 && last_ack[ch] && last_req[ch] && blank_req[ch]) begin
          tb_error($sformatf("channel %0d: blank_ack fell while the request was high", ch));
        end
        if (blank_ack[ch] !== 1'b0 && blank_ack[ch] !== 1'b1) begin
          tb_error($sformatf("channel %0d: blank_ack unknown out of reset", ch));
        end
      end
    end
    last_ack = blank_ack;
    last_req = blank_req;
  end

  // ==========================================================================
  // Blank and reset windows, and calibration changes in flight
  // ==========================================================================

  typedef struct {
    realtime may_start;
    realtime dead_start;
    realtime dead_end;
    realtime valid_from;
  } window_t;

  window_t      windows [4][$];

  localparam realtime FOREVER_NS = 1.0e15;

  function automatic int add_window(int ch, realtime may_start, realtime dead_start);
    window_t w;
    w.may_start  = may_start;
    w.dead_start = dead_start;
    w.dead_end   = FOREVER_NS;
    w.valid_from = FOREVER_NS;
    windows[ch].push_back(w);
    return windows[ch].size() - 1;
  endfunction

  function automatic hop_class_t classify(int ch, int n);
    realtime t;
    hop_class_t result;
    t = hop_time[n];
    result = HOP_VALID;
    for (int i = 0; i < windows[ch].size(); i++) begin
      window_t w;
      w = windows[ch][i];
      if (t >= w.may_start && t < w.dead_start) begin
        if (result == HOP_VALID) begin
          result = HOP_MAY;
        end
      end else if (t >= w.dead_start && t < w.dead_end) begin
        result = HOP_MISSING;
      end else if (t >= w.dead_end) begin
        // The first hop after the valid time may still be missing
        if (t <= w.valid_from || n > 0 && hop_time[n - 1] <= w.valid_from) begin
          if (result == HOP_VALID) begin
            result = HOP_MAY;
          end
        end
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Point checks
  // ==========================================================================

  int           points_checked = 0;
  int           points_expected_next = 0;
  int           range_checked = 0;
  int           range_unchecked = 0;
  int           exact_checked = 0;
  int           blanked_points = 0;
  int           class_count [3] = '{0, 0, 0};
  int           flag_seen [256];
  longint       flag_point_cycle [256][$];
  longint       half_first_cycle [int];
  longint       half_last_cycle [int];
  int           half_points [int];
  bit           point_check_enable = 1'b1;
  byte          hop_seen [4][int];
  int           records_seen [4] = '{0, 0, 0, 0};
  int           placeholders_seen [4] = '{0, 0, 0, 0};
  int           blanked_channel_points [4] = '{0, 0, 0, 0};
  int           sweep_missing [4] = '{0, 0, 0, 0};

  task automatic check_point(logic [63:0] data, longint cycle);
    point_t point;
    int pixel;
    int ch;
    int truth;
    int unsigned k [8];
    int unsigned phase [8];
    logic [7:0] present;
    logic [7:0] bad_mask;
    logic [7:0] unsure_mask;
    logic [7:0] exact_mask;
    int unsigned exact_phase [8];
    int exact_a8 [8];
    search_result_t model;
    exact_result_t exact;
    string where;

    point = point_t'(data);
    pixel = points_expected_next / 4;
    ch = points_expected_next % 4;
    points_expected_next++;
    points_checked++;
    where = $sformatf("point %0d (pixel %0d channel %0d, epoch %0d)", points_checked - 1, pixel, ch, epoch);

    if (point.pixel !== pixel[7:0] || point.channel !== ch[1:0]) begin
      tb_error($sformatf("%s: seen pixel %0d channel %0d, out of order or lost", where, point.pixel, point.channel), 1);
      return;
    end
    if (hops_issued < 8 * pixel + 8) begin
      tb_error($sformatf("%s: emitted before all eight hops of the pixel were issued", where), 1);
      return;
    end

    // Search rate: results of one channel within one buffer half
    if (ch == 0) begin
      int half;
      half = pixel / 32;
      if (!half_points.exists(half)) begin
        half_points[half] = 0;
        half_first_cycle[half] = cycle;
      end
      half_points[half]++;
      half_last_cycle[half] = cycle;
    end

    if (!point_check_enable) begin
      return;
    end

    // Missing field against the blank windows
    present = '0;
    bad_mask = '0;
    unsure_mask = '0;
    truth = truth_range(ch, pixel);
    for (int h = 0; h < 8; h++) begin
      int n;
      hop_class_t expected_class;
      n = 8 * pixel + h;
      expected_class = classify(ch, n);
      class_count[int'(expected_class)]++;
      present[h] = !point.missing[h];
      hop_seen[ch][n] = point.missing[h] ? 2 : 1;
      if (point.missing[h]) begin
        placeholders_seen[ch]++;
      end else begin
        records_seen[ch]++;
      end
      if (expected_class == HOP_VALID && point.missing[h]) begin
        tb_error($sformatf("%s: hop %0d (issued %0.1f ns) flagged missing, expected a valid record",
                           where, h, hop_time[n]), 1);
      end
      if (expected_class == HOP_MISSING && !point.missing[h]) begin
        tb_error($sformatf("%s: hop %0d (issued %0.1f ns) carries a record, expected a placeholder",
                           where, h, hop_time[n]), 1);
      end
      k[h] = wavenumber(ch, hop_freq[n]);
      bad_mask[h] = hop_bad[n][ch];
      unsure_mask[h] = hop_unsure[n][ch];
      exact_mask[h] = hop_exact_ok[n][ch];
      exact_phase[h] = hop_exact_phase[n][16 * ch +: 16];
      exact_a8[h] = int'(hop_exact_a8[n][8 * ch +: 8]);
      phase[h] = (truth * k[h] + (bad_mask[h] ? 32768 : 0) + (exact_mask[h] ? dither_of(ch, pixel, h) : 0)) % 65536;
      if (point.interference[h]) begin
        flag_seen[hop_freq[n]]++;
        flag_point_cycle[hop_freq[n]].push_back(cycle);
      end
    end
    if (point.missing != 0) begin
      blanked_points++;
      blanked_channel_points[ch]++;
    end

    if ((point.interference & point.missing) != 0) begin
      tb_error($sformatf("%s: a missing hop is flagged as interference (interference 0x%02h, missing 0x%02h)",
                         where, point.interference, point.missing), 1);
    end

    if (present == 0) begin
      if (point.range !== 0 || point.cost !== 0 || point.amplitude !== 0 || point.interference !== 0) begin
        tb_error($sformatf("%s: every hop missing, expected range 0, cost 0, amplitude 0, no flags; seen range %0d cost %0d amplitude %0d interference 0x%02h",
                           where, point.range, point.cost, point.amplitude, point.interference));
      end
      return;
    end

    // Every field exact when each present record is known to the bit
    if (unsure_mask == 0 && (present & ~exact_mask) == 0) begin
      int cost;
      exact = search_exact(k, exact_phase, exact_a8, present, THRESHOLD);
      cost = exact.best_cost > 131071 ? 131071 : exact.best_cost;
      exact_checked++;
      if (int'(point.range) != exact.best || int'(point.cost) != cost || point.interference !== exact.flags ||
          int'(point.amplitude) != exact.amplitude) begin
        tb_error($sformatf("%s: range %0d cost %0d interference 0x%02h amplitude %0d, expected %0d %0d 0x%02h %0d (truth %0d, missing 0x%02h, bad 0x%02h)",
                           where, point.range, point.cost, point.interference, point.amplitude, exact.best, cost,
                           exact.flags, exact.amplitude, truth, point.missing, bad_mask), 1);
      end
      return;
    end

    if ($countones(unsure_mask) > 1) begin
      range_unchecked++;
      return;
    end
    if (unsure_mask == 0 && point.amplitude !== a8_expected * $countones(present)) begin
      tb_error($sformatf("%s: amplitude %0d, expected %0d (a8 %0d over %0d present hops)",
                         where, point.amplitude, a8_expected * $countones(present), a8_expected,
                         $countones(present)), 1);
    end

    model = search_model(k, phase, present, a8_expected, THRESHOLD);
    if (model.second_cost - model.best_cost < MARGIN_E8 * a8_expected) begin
      range_unchecked++;
      return;
    end
    range_checked++;
    if (int'(point.range) < model.best - 1 || int'(point.range) > model.best + 1) begin
      tb_error($sformatf("%s: range %0d, expected %0d +-1 (truth %0d, missing 0x%02h, bad 0x%02h)%s",
                         where, point.range, model.best, truth, point.missing, bad_mask,
                         int'(point.range) == truth_range(ch, pixel + 1) ? "; it is the truth of the next pixel" : ""), 1);
      return;
    end
    if (int'(point.range) == model.best && unsure_mask == 0) begin
      int cost;
      cost = model.best_cost > 131071 ? 131071 : model.best_cost;
      if (int'(point.cost) != cost) begin
        tb_error($sformatf("%s: cost %0d, expected %0d", where, point.cost, cost), 1);
      end
    end
    if ((point.interference & ~unsure_mask) !== (model.flags & present & ~unsure_mask)) begin
      tb_error($sformatf("%s: interference 0x%02h, expected 0x%02h (hops of uncertain calibration 0x%02h)",
                         where, point.interference, model.flags & present, unsure_mask), 1);
    end
  endtask

  always @(negedge clk_core) begin
    #0.5;
    while (u_points.point_data.size() > 0) begin
      logic [63:0] data;
      longint cycle;
      data = u_points.point_data.pop_front();
      cycle = u_points.point_cycle.pop_front();
      void'(u_points.point_time.pop_front());
      check_point(data, cycle);
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic logic [15:0] channel_reg(int ch, int r);
    return REG_CHANNEL + 16'(ch * 256 + r * 4);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    #1.0;
  endtask

  task automatic wait_table_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      u_axi.read_ok(REG_STATUS, data);
      polls++;
      if (polls > 200) begin
        tb_error("STATUS.table_ready never rose after reset");
        break;
      end
    end while (data[0] !== 1'b1);
  endtask

  function automatic logic [15:0] broadcast_reg(int r);
    return REG_BROADCAST + 16'(r * 4);
  endfunction

  // Shared settings by broadcast, the wavenumbers per channel
  task automatic program_channels();
    u_axi.write_ok(broadcast_reg(CH_SETTLE), settle);
    u_axi.write_ok(broadcast_reg(CH_SEARCH_K1), K1_VALUE);
    u_axi.write_ok(broadcast_reg(CH_FLAG_THRESHOLD), THRESHOLD);
    for (int ch = 0; ch < 4; ch++) begin
      u_axi.write_ok(channel_reg(ch, CH_SEARCH_K0), K0_TABLE[ch]);
    end
  endtask

  task automatic program_top();
    u_axi.write_ok(REG_HOP_PERIOD, hop_period);
    u_axi.write_ok(REG_HOP_DWELL, hop_dwell);
    u_axi.write_ok(REG_STEP_BASE, step_base);
    u_axi.write_ok(REG_STEP_DELTA, step_delta);
    u_axi.write_ok(REG_FLAG_LIMIT, flag_limit);
    u_axi.write_ok(REG_AGE_INTERVAL, 0);
  endtask

  // One table for all channels when shared, else one per channel
  bit           cal_shared = 1'b0;

  function automatic void make_calibration();
    for (int ch = 0; ch < 4; ch++) begin
      for (int f = 0; f < 256; f++) begin
        if (cal_shared && ch > 0) begin
          cal_offset[ch][f] = cal_offset[0][f];
          cal_gain[ch][f] = cal_gain[0][f];
        end else begin
          cal_offset[ch][f] = rng32() % 65536;
          cal_gain[ch][f] = rng_range(GAIN_MIN, GAIN_MAX);
        end
        cal_ready[ch][f] = 1'b0;
      end
    end
  endfunction

  task automatic write_cal_entry(int ch, int f);
    u_axi.write_ok(channel_reg(ch, CH_CAL_ADDR), f);
    u_axi.write_ok(channel_reg(ch, CH_CAL_DATA), {cal_offset[ch][f][15:0], cal_gain[ch][f][15:0]});
    cal_ready[ch][f] = 1'b1;
  endtask

  // Whole tables, using the address increment
  task automatic program_calibration();
    if (cal_shared) begin
      u_axi.write_ok(broadcast_reg(CH_CAL_ADDR), 0);
      for (int f = 0; f < 256; f++) begin
        u_axi.write_ok(broadcast_reg(CH_CAL_DATA), {cal_offset[0][f][15:0], cal_gain[0][f][15:0]});
        for (int ch = 0; ch < 4; ch++) begin
          cal_ready[ch][f] = 1'b1;
        end
      end
      return;
    end
    for (int ch = 0; ch < 4; ch++) begin
      u_axi.write_ok(channel_reg(ch, CH_CAL_ADDR), 0);
      for (int f = 0; f < 256; f++) begin
        u_axi.write_ok(channel_reg(ch, CH_CAL_DATA), {cal_offset[ch][f][15:0], cal_gain[ch][f][15:0]});
        cal_ready[ch][f] = 1'b1;
      end
    end
  endtask

  task automatic start_run();
    for (int h = 0; h < 8; h++) begin
      rotation[h] = 0;
    end
    u_axi.write_ok(REG_CONTROL, 1);
  endtask

  // Registers and calibration need not wait for the flag-table clear, so
  // they are loaded while it runs.
  task automatic configure(bit with_calibration);
    program_top();
    program_channels();
    if (with_calibration) begin
      program_calibration();
    end
    wait_table_ready();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum lengths, from the block specification's reset table
  localparam realtime CORE_RESET_NS = 48.0;

  function automatic realtime channel_reset_ns(int ch);
    realtime longest;
    longest = source_period(ch) > core_period ? source_period(ch) : core_period;
    return 3.0 * longest + 0.5;
  endfunction

  // A new epoch starts when the core reset is asserted
  task automatic begin_epoch();
    epoch++;
    hop_time.delete();
    hop_cycle_list.delete();
    hop_freq.delete();
    hop_bad.delete();
    hop_unsure.delete();
    hop_exact_phase.delete();
    hop_exact_a8.delete();
    hop_exact_ok.delete();
    hops_issued = 0;
    last_hop_cycle = -1;
    points_expected_next = 0;
    for (int ch = 0; ch < 4; ch++) begin
      windows[ch].delete();
      hop_seen[ch].delete();
      sweep_missing[ch] = 0;
    end
    half_points.delete();
    half_first_cycle.delete();
    half_last_cycle.delete();
  endtask

  task automatic core_reset_pulse(realtime length);
    rst_core_n = 1'b0;
    begin_epoch();
    #(length);
    rst_core_n = 1'b1;
    hop_after_reset_checked = 1'b0;
  endtask

  // ==========================================================================
  // Channel blanking
  // ==========================================================================

  // Markers after a channel's release: the first one bounds the earliest
  // return of the ready status, and one at least four ADC cycles after the
  // release bounds the latest
  task automatic ready_bounds(int ch, realtime release_time, output realtime ready_min, output realtime ready_max);
    realtime edge_time;

    // The front end leaves reset after the second clk_rx edge that samples
    // the release (interface specification, section 5.3), so a marker taken
    // on either of those edges is not seen
    source_wait_edges(ch, 2);
    ready_min = FOREVER_NS;
    do begin
      source_wait_marker(ch, edge_time);
      if (ready_min == FOREVER_NS) begin
        ready_min = edge_time;
      end
    end while (edge_time < release_time + 4.0 * source_period(ch));
    ready_max = edge_time + 3.0 * source_period(ch) + 5.0 * core_period;
  endtask

  // Restart a stopped channel with its reset asserted, and record when its
  // ready status can return. The restart is placed so that the first marker
  // after release lands near the issue of a later hop.
  task automatic restart_channel(int ch, int align_cycles,
                                 output realtime ready_min, output realtime ready_max,
                                 output realtime restart_time, output realtime release_time);
    int k_marker;
    realtime target;
    realtime period;
    period = source_period(ch);

    k_marker = source_edges_to_marker(ch, 8);
    target = hop_time[hop_time.size() - 1] + 2.0 * hop_period * core_period + align_cycles * core_period
             - 4.0 * core_period;
    while (target - k_marker * period < $realtime + 2.0 * core_period) begin
      target += hop_period * core_period;
    end
    restart_time = target - k_marker * period;
    #(restart_time - $realtime);
    source_start(ch);
    #(3.5 * period);
    if (3.5 * period < 3.0 * core_period) begin
      #(3.0 * core_period - 3.5 * period + 0.5);
    end
    rx_rst_n[ch] = 1'b1;
    release_time = $realtime;
    ready_bounds(ch, release_time, ready_min, ready_max);
  endtask

  // Blank events, for the run's summary
  typedef struct {
    int      ch;
    bit      handshake;
    realtime stop_time;
    realtime reset_time;
    realtime restart_time;
    realtime release_time;
    realtime drop_time;
    int      window;
    string   note;
  } blank_event_t;

  blank_event_t blank_events [$];
  int           blank_mid_write = 0;

  function automatic longint cycle_at(realtime t);
    return longint'(t / core_period);
  endfunction

  task automatic close_window(int ch, int window_index, realtime drop_time, realtime ready_min,
                              realtime ready_max);
    realtime live_start;
    live_start = drop_time - 8.0 * core_period > ready_min - 8.0 * core_period ?
                 drop_time - 8.0 * core_period : ready_min - 8.0 * core_period;
    windows[ch][window_index].dead_end = live_start;
    windows[ch][window_index].valid_from = drop_time + 8.0 * core_period > ready_max ?
                                           drop_time + 8.0 * core_period : ready_max;
  endtask

  // Blank through the request and acknowledge
  task automatic blank_handshake(int ch, int align_cycles, bit cal_write);
    blank_event_t event_log;
    realtime request_time;
    realtime ready_min;
    realtime ready_max;
    int index;
    int wait_limit;

    @(posedge clk_core);
    #1.0;
    blank_req[ch] = 1'b1;
    request_time = $realtime;
    index = add_window(ch, request_time - 8.0 * core_period, request_time + 8.0 * core_period);

    wait_limit = 3 * hop_period + 200;
    while (blank_ack[ch] !== 1'b1) begin
      @(negedge clk_core);
      wait_limit--;
      if (wait_limit == 0) begin
        tb_error($sformatf("channel %0d: blank_ack not raised within %0d cycles of blank_req",
                           ch, 3 * hop_period + 200));
        break;
      end
    end

    // Top STATUS shows the acknowledge, which holds while the request is high
    begin
      logic [31:0] status;
      u_axi.read_ok(REG_STATUS, status);
      if (status[4 + ch] !== 1'b1) begin
        tb_error($sformatf("channel %0d: STATUS 0x%08h with blank_ack high, expected bit %0d set", ch, status, 4 + ch));
      end
    end

    // A calibration write while the channel is blanked, to an entry that the
    // channel has already used
    if (cal_write) begin
      int f;
      f = hop_freq[rng_range(0, hops_issued - 1)];
      cal_offset[ch][f] = (cal_offset[ch][f] + 32768 + rng_range(0, 4095)) % 65536;
      cal_gain[ch][f] = rng_range(GAIN_MIN, GAIN_MAX);
      write_cal_entry(ch, f);
    end

    wait_cycles(rng_range(1, 60));
    source_stop(ch);
    event_log.stop_time = $realtime;
    wait_cycles(rng_range(1, 20));
    #(rng_range(0, 6) * 1.0 + 0.5);
    rx_rst_n[ch] = 1'b0;
    event_log.reset_time = $realtime;
    wait_cycles(rng_range(3, 20));
    restart_channel(ch, align_cycles, ready_min, ready_max, event_log.restart_time, event_log.release_time);

    wait_cycles(rng_range(0, 120));
    blank_req[ch] = 1'b0;
    event_log.drop_time = $realtime;
    close_window(ch, index, event_log.drop_time, ready_min, ready_max);

    event_log.ch = ch;
    event_log.handshake = 1'b1;
    event_log.window = index;
    event_log.note = $sformatf("request at cycle %0d, acknowledged", cycle_at(request_time));
    blank_events.push_back(event_log);

    wait_limit = 3 * hop_period + 200;
    while (blank_ack[ch] !== 1'b0) begin
      @(negedge clk_core);
      wait_limit--;
      if (wait_limit == 0) begin
        tb_error($sformatf("channel %0d: blank_ack still high %0d cycles after the request dropped",
                           ch, 3 * hop_period + 200));
        break;
      end
    end
    begin
      logic [31:0] status;
      u_axi.read_ok(REG_STATUS, status);
      if (status[4 + ch] !== 1'b0) begin
        tb_error($sformatf("channel %0d: STATUS 0x%08h after blank_ack fell, expected bit %0d clear", ch, status,
                           4 + ch));
      end
    end
  endtask

  // A blank request raised just before one hop's command and dropped once
  // that command is taken, without a clock stop, so that this hop alone is
  // a placeholder between records
  int           single_hop_blanks [$];

  task automatic blank_one_hop(int ch, int n);
    realtime request_time;
    int index;
    int wait_limit;
    wait_hops(n);
    #(hop_time[n - 1] + (hop_period - 8) * core_period + 1.0 - $realtime);
    blank_req[ch] = 1'b1;
    request_time = $realtime;
    index = add_window(ch, request_time - 8.0 * core_period, request_time + 7.5 * core_period);
    wait_limit = 2 * hop_period;
    while (blank_ack[ch] !== 1'b1 && wait_limit > 0) begin
      @(negedge clk_core);
      wait_limit--;
    end
    if (wait_limit == 0) begin
      tb_error($sformatf("channel %0d: blank_ack not raised for a request over hop %0d", ch, n));
    end
    wait_hops(n + 1);
    wait_cycles(3);
    blank_req[ch] = 1'b0;
    windows[ch][index].dead_end = hop_time[n] + core_period;
    windows[ch][index].valid_from = $realtime + 8.0 * core_period;
    single_hop_blanks.push_back(n);
    $display("blanking: channel %0d request over hop %0d alone, at cycle %0d, dropped at cycle %0d", ch, n,
             cycle_at(request_time), core_cycle);
  endtask

  // A record is written into the FIFO 25 to 27 clk_core cycles after SETTLE
  // plus dwell from its hop at the port (crossing, settle margin, CORDIC and
  // write), and read 2 to 4 cycles later, once its pointer has passed the
  // synchronizer and the two further flops. These are measured on the RTL,
  // since the specification bounds their sum only by DEADLINE_MARGIN, and
  // they place a clock stop between the write and the read.
  localparam real RECORD_WRITTEN_CYCLES = 27.0;
  localparam real RECORD_READ_CYCLES    = 29.0;

  function automatic string hop_phase(real cycles_after_hop);
    real dwell_end;
    dwell_end = settle + hop_dwell;
    if (cycles_after_hop < settle + 8.0) begin
      return "crossing and settle";
    end else if (cycles_after_hop < dwell_end + 8.0) begin
      return "dwell";
    end else if (cycles_after_hop < dwell_end + RECORD_WRITTEN_CYCLES - 2.0) begin
      return "conversion";
    end else if (cycles_after_hop < dwell_end + RECORD_READ_CYCLES) begin
      return "record FIFO write";
    end
    return "after the record";
  endfunction

  // Stop the clock at a chosen point of a hop, without the handshake. With
  // reset_cycles at zero or more, the reset follows the stop by that many
  // core cycles.
  task automatic blank_abrupt(int ch, real stop_cycles, int hops_before_reset, int align_cycles,
                              real reset_cycles = -1.0);
    blank_event_t event_log;
    realtime hop_issue;
    realtime ready_min;
    realtime ready_max;
    real stop_after;
    real reset_after;
    int index;

    @(hop_event);
    hop_issue = hop_time[hop_time.size() - 1];
    #(stop_cycles * core_period);
    source_stop(ch);
    event_log.stop_time = $realtime;
    index = add_window(ch, event_log.stop_time - hop_period * core_period - 16.0 * core_period,
                       event_log.stop_time);

    if (reset_cycles >= 0.0) begin
      #(reset_cycles * core_period);
    end else if (hops_before_reset > 0) begin
      repeat (hops_before_reset) begin
        @(hop_event);
      end
      #(rng_range(0, 6) * 1.0 + 0.5);
    end else begin
      wait_cycles(rng_range(2, 30));
      #(rng_range(0, 6) * 1.0 + 0.5);
    end
    rx_rst_n[ch] = 1'b0;
    event_log.reset_time = $realtime;

    stop_after = (event_log.stop_time - hop_issue) / core_period;
    reset_after = (event_log.reset_time - hop_issue) / core_period;
    event_log.note = $sformatf("clock stopped %0.1f cycles after hop %0d, in its %s", stop_after,
                               hop_time.size() - 1, hop_phase(stop_after));
    if (stop_after >= settle + hop_dwell + RECORD_WRITTEN_CYCLES && reset_after < settle + hop_dwell + RECORD_READ_CYCLES) begin
      event_log.note = {event_log.note, ", after the write and before the read, reset before the read"};
      blank_mid_write++;
    end

    wait_cycles(rng_range(3, 20));
    restart_channel(ch, align_cycles, ready_min, ready_max, event_log.restart_time, event_log.release_time);
    close_window(ch, index, 0.0, ready_min, ready_max);
    event_log.ch = ch;
    event_log.handshake = 1'b0;
    event_log.drop_time = 0.0;
    event_log.window = index;
    blank_events.push_back(event_log);
  endtask

  // Channel reset alone with the clock running
  // Calibration entry rewritten with its own value and read back, so the
  // records in flight are not disturbed
  task automatic cal_rewrite_check(int ch, int f, string label);
    logic [31:0] data;
    u_axi.write_ok(channel_reg(ch, CH_CAL_ADDR), f);
    u_axi.write_ok(channel_reg(ch, CH_CAL_DATA), {cal_offset[ch][f][15:0], cal_gain[ch][f][15:0]});
    u_axi.write_ok(channel_reg(ch, CH_CAL_ADDR), f);
    u_axi.read_ok(channel_reg(ch, CH_CAL_DATA), data);
    if (data !== {cal_offset[ch][f][15:0], cal_gain[ch][f][15:0]}) begin
      tb_error($sformatf("%s: channel %0d calibration entry %0d read 0x%08h, expected 0x%04h%04h", label, ch, f, data,
                         cal_offset[ch][f][15:0], cal_gain[ch][f][15:0]));
    end
  endtask

  // Channel reset alone with the clock running. The channel's registers are
  // accessed during the reset and across its release, and a blank request
  // may be raised in the first clk_core cycle after the release.
  task automatic channel_reset(int ch, int assert_cycles, int release_offset_cycles, bit blank_after = 1'b0);
    realtime assert_time;
    realtime release_time;
    realtime predicted;
    realtime ready_min;
    realtime ready_max;
    realtime drop_time;
    int index;

    @(hop_event);
    #(assert_cycles * core_period + 0.3 + rng_range(0, 5) * 1.0);
    rx_rst_n[ch] = 1'b0;
    assert_time = $realtime;
    index = add_window(ch, assert_time - hop_period * core_period - 16.0 * core_period, assert_time);
    drop_time = 0.0;
    release_time = FOREVER_NS;

    fork
      // Registers stay accessible during the reset
      begin
        logic [31:0] status;
        realtime read_end;
        u_axi.read_ok(channel_reg(ch, CH_STATUS), status);
        read_end = $realtime;
        if (read_end < release_time && status[1] !== 1'b1) begin
          tb_error($sformatf("channel %0d STATUS 0x%08h read during the channel reset, expected bit 1 set", ch,
                             status));
        end
        cal_rewrite_check(ch, rng_range(0, 255), "during the channel reset");
      end
      begin
        #(channel_reset_ns(ch));

        // The first clk_core cycle after the release carries a hop command
        predicted = hop_time[hop_time.size() - 1] + hop_period * core_period;
        while (predicted - 0.5 * core_period + release_offset_cycles * core_period < $realtime) begin
          predicted += hop_period * core_period;
        end
        #(predicted - 0.5 * core_period + release_offset_cycles * core_period - $realtime);
        rx_rst_n[ch] = 1'b1;
        release_time = $realtime;

        // A blank request in the first cycle after the release
        if (blank_after) begin
          int wait_limit;
          @(posedge clk_core);
          #1.0;
          blank_req[ch] = 1'b1;
          wait_limit = 3 * hop_period + 200;
          while (blank_ack[ch] !== 1'b1 && wait_limit > 0) begin
            @(negedge clk_core);
            wait_limit--;
          end
          if (wait_limit == 0) begin
            tb_error($sformatf("channel %0d: blank_ack not raised within %0d cycles of a request after the channel reset",
                               ch, 3 * hop_period + 200));
          end
          wait_cycles(rng_range(2, 20));
          blank_req[ch] = 1'b0;
          drop_time = $realtime;
        end
      end
      begin
        wait (release_time < FOREVER_NS);
        ready_bounds(ch, release_time, ready_min, ready_max);
      end
    join

    // An access after the release
    close_window(ch, index, drop_time, ready_min, ready_max);
    cal_rewrite_check(ch, rng_range(0, 255), "after the channel reset");
  endtask

  // A channel reset released just before the clk_rx edge ahead of a
  // marker, so that the marker comes on the second edge that samples the
  // release, while the front end is still held. The sample count must wait
  // for the next marker, so a hop command in between is a placeholder.
  task automatic channel_reset_before_marker(int ch);
    realtime capture_time;
    realtime marker_time;
    realtime next_hop;
    realtime release_time;
    realtime ready_min;
    realtime ready_max;
    int index;
    forever begin
      source_wait_marker(ch, capture_time);
      marker_time = capture_time + MARKER_CYCLES * source_period(ch);
      next_hop = hop_time[hop_time.size() - 1];
      while (next_hop < marker_time) begin
        next_hop += hop_period * core_period;
      end
      if (next_hop > marker_time + 15.0 * core_period && next_hop < marker_time + 45.0 * core_period) begin
        break;
      end
    end
    source_wait_edges(ch, MARKER_CYCLES - 6);
    #0.5;
    rx_rst_n[ch] = 1'b0;
    index = add_window(ch, $realtime - hop_period * core_period - 16.0 * core_period, $realtime);
    source_wait_edges(ch, 4);
    #0.5;
    rx_rst_n[ch] = 1'b1;
    release_time = $realtime;
    ready_bounds(ch, release_time, ready_min, ready_max);
    close_window(ch, index, 0.0, ready_min, ready_max);
    $display("reset_channel: channel %0d released at %0.1f ns, marker ignored at %0.1f ns, ready from %0.1f ns",
             ch, release_time, marker_time, ready_min);
  endtask

  // Channel resets over the last hop of a buffer half: channel 3's last hop
  // is not live, so its half fills first, and channel 1 loses its last
  // record, so its half fills last. Their searches then start apart, and
  // the channels' results reach the assembler in a new order.
  task automatic half_end_resets(int half);
    realtime hop6_time;
    realtime release_time [4];
    realtime ready_min [4];
    realtime ready_max [4];
    int index [4];
    wait_hops(256 * half + 8 * 31 + 7);
    hop6_time = hop_time[256 * half + 8 * 31 + 6];
    #(hop6_time + (hop_period - 8) * core_period + 0.3 - $realtime);
    fork
      begin
        rx_rst_n[3] = 1'b0;
        index[3] = add_window(3, $realtime - hop_period * core_period - 16.0 * core_period, $realtime);
        #(12.0 * core_period);
        rx_rst_n[3] = 1'b1;
        release_time[3] = $realtime;
        ready_bounds(3, release_time[3], ready_min[3], ready_max[3]);
        close_window(3, index[3], 0.0, ready_min[3], ready_max[3]);
      end
      begin
        wait_hops(256 * half + 8 * 31 + 8);
        #(20.0 * core_period + 0.7);
        rx_rst_n[1] = 1'b0;
        index[1] = add_window(1, $realtime - hop_period * core_period - 16.0 * core_period, $realtime);
        #(channel_reset_ns(1));
        rx_rst_n[1] = 1'b1;
        release_time[1] = $realtime;
        ready_bounds(1, release_time[1], ready_min[1], ready_max[1]);
        close_window(1, index[1], 0.0, ready_min[1], ready_max[1]);
      end
    join
  endtask

  // ==========================================================================
  // Sequencer choice model
  // ==========================================================================

  // Flag counts are known only from the points, whose flags reach the table
  // within FLAG_SKEW cycles of the point. A choice is checked against the
  // counts that are certain and those that are possible at its issue.
  localparam int FLAG_SKEW = 400;

  function automatic int flags_before(int f, longint limit_cycle);
    int count;
    count = 0;
    for (int i = 0; i < flag_point_cycle[f].size(); i++) begin
      if (flag_point_cycle[f][i] < limit_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_choice(longint issue_cycle, int h, int f, int rotation_h);
    int low [32];
    int high [32];
    int j_chosen;
    bit exact;
    longint certain_cycle;
    longint possible_cycle;
    certain_cycle = issue_cycle - hop_period - FLAG_SKEW;
    possible_cycle = issue_cycle + FLAG_SKEW;
    j_chosen = f % 32;
    exact = 1'b1;
    for (int j = 0; j < 32; j++) begin
      low[j] = flags_before(32 * h + j, certain_cycle);
      high[j] = flags_before(32 * h + j, possible_cycle);
      if (low[j] != high[j]) begin
        exact = 1'b0;
      end
    end
    if (exact) begin
      int expected;
      int best;
      expected = -1;
      for (int i = 0; i < 32; i++) begin
        int j;
        j = (rotation_h + i) % 32;
        if (low[j] <= flag_limit && expected < 0) begin
          expected = j;
        end
      end
      if (expected < 0) begin
        best = 32'h7FFF_FFFF;
        for (int i = 0; i < 32; i++) begin
          int j;
          j = (rotation_h + i) % 32;
          if (low[j] < best) begin
            best = low[j];
            expected = j;
          end
        end
      end
      choice_exact++;
      if (expected != j_chosen) begin
        tb_error($sformatf("band %0d: frequency %0d chosen, the rule gives %0d (rotation %0d, flag limit %0d)",
                           h, f, 32 * h + expected, rotation_h, flag_limit));
      end
    end else begin
      // Earlier candidates must possibly be over the limit
      for (int i = 0; i < 32; i++) begin
        int j;
        j = (rotation_h + i) % 32;
        if (j == j_chosen) begin
          break;
        end
        if (high[j] <= flag_limit) begin
            tb_error($sformatf("band %0d: frequency %0d chosen, but %0d ahead of it in rotation is under the limit",
                             h, f, 32 * h + j));
          break;
        end
      end
      if (low[j_chosen] > flag_limit) begin
        for (int j = 0; j < 32; j++) begin
          if (high[j] < low[j_chosen]) begin
                tb_error($sformatf("band %0d: over-limit frequency %0d chosen although %0d has a lower count",
                               h, f, 32 * h + j));
            break;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Checks shared by the runs
  // ==========================================================================

  task automatic wait_points(int count, longint timeout_cycles);
    longint start;
    start = core_cycle;
    while (points_expected_next < count) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout_cycles) begin
        tb_error($sformatf("only %0d of %0d points arrived within %0d cycles", points_expected_next, count,
                           timeout_cycles));
        break;
      end
    end
    #1.0;
  endtask

  task automatic wait_hops(int count);
    while (hops_issued < count) begin
      @(hop_event);
    end
  endtask

  task automatic check_channel_counters(int ch, bit expect_clean, string label);
    logic [31:0] records;
    logic [31:0] missing;
    logic [31:0] late;
    int issued_before;
    int issued_after;
    issued_before = hops_issued;
    u_axi.read_ok(channel_reg(ch, CH_RECORD_COUNT), records);
    u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), missing);
    u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
    issued_after = hops_issued;
    if (expect_clean) begin
      if (missing[15:0] != 0 || late[15:0] != 0) begin
        tb_error($sformatf("%s: channel %0d MISSING_COUNT %0d LATE_COUNT %0d, expected 0 and 0",
                           label, ch, missing[15:0], late[15:0]));
      end
    end
    // Every hop up to a deadline ago is written once, as a record or a placeholder
    if (int'(records[15:0]) + int'(missing[15:0]) > issued_after ||
        int'(records[15:0]) + int'(missing[15:0]) < issued_before - 2) begin
      tb_error($sformatf("%s: channel %0d RECORD_COUNT %0d + MISSING_COUNT %0d against %0d to %0d hops issued",
                         label, ch, records[15:0], missing[15:0], issued_before, issued_after));
    end
  endtask

  task automatic check_flag_table_zero(string label);
    logic [31:0] data;
    for (int f = 0; f < 256; f++) begin
      u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
      if (data !== 32'd0) begin
        tb_error($sformatf("%s: FLAG_TABLE[%0d] = 0x%08h, expected zero", label, f, data), 2);
      end
    end
  endtask

  task automatic check_flag_counts_zero(string label);
    logic [31:0] data;
    for (int f = 0; f < 256; f++) begin
      u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
      if (data[31:16] !== 16'd0) begin
        tb_error($sformatf("%s: FLAG_TABLE[%0d] flag count %0d, expected zero", label, f, data[31:16]), 2);
      end
    end
  endtask

  // Flag counts of the frequencies whose hops fell in a blank window
  task automatic check_blanked_flag_counts();
    bit checked [256];
    logic [31:0] data;
    int count;
    count = 0;
    for (int n = 0; n < hops_issued; n++) begin
      for (int ch = 0; ch < 4; ch++) begin
        if (classify(ch, n) != HOP_VALID && !checked[hop_freq[n]]) begin
          checked[hop_freq[n]] = 1'b1;
          count++;
          u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * hop_freq[n]), data);
          if (data[31:16] !== 16'd0) begin
            tb_error($sformatf("blanking: FLAG_TABLE[%0d] flag count %0d after blanked hops, expected zero",
                               hop_freq[n], data[31:16]), 2);
          end
        end
      end
    end
    if (count == 0) begin
      tb_error("blanking: no hop fell in a blank window");
    end
  endtask

  // Aging: every count halves after the last hop of every interval-th
  // pixel. The halving sweeps the table among the other updates, with a
  // read and a write per entry, and ends within AGE_SWEEP_CYCLES, so a use
  // issued from that hop to that many cycles later may land on either side.
  localparam int AGE_SWEEP_CYCLES = 4096;

  task automatic check_aged_table(string label, int interval, int unsigned start_value [256]);
    longint halving [$];
    logic [31:0] data;
    for (int n = 8 * interval - 1; n < hops_issued; n += 8 * interval) begin
      halving.push_back(hop_cycle_list[n]);
    end
    if (halving.size() < 2) begin
      tb_error($sformatf("%s: only %0d halvings in the run", label, halving.size()));
    end
    for (int f = 0; f < 256; f++) begin
      longint uses [$];
      int flags;
      int low;
      int high;
      int i;
      for (int n = 0; n < hops_issued; n++) begin
        if (hop_freq[n] == f) begin
          uses.push_back(hop_cycle_list[n]);
        end
      end
      flags = int'(start_value[f] >> 16);

      // Uses inside a sweep before the halving for the low bound, after it for the high
      low = int'(start_value[f] & 32'hFFFF);
      i = 0;
      foreach (halving[k]) begin
        while (i < uses.size() && uses[i] <= halving[k] + AGE_SWEEP_CYCLES) begin
          low = low < 65535 ? low + 1 : low;
          i++;
        end
        low = low / 2;
      end
      low += uses.size() - i;
      high = int'(start_value[f] & 32'hFFFF);
      i = 0;
      foreach (halving[k]) begin
        while (i < uses.size() && uses[i] < halving[k]) begin
          high = high < 65535 ? high + 1 : high;
          i++;
        end
        high = high / 2;
        flags = flags / 2;
      end
      high += uses.size() - i;
      high = high > 65535 ? 65535 : high;
      low = low > 65535 ? 65535 : low;

      u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
      if (int'(data[31:16]) != flags) begin
        tb_error($sformatf("%s: FLAG_TABLE[%0d] flag count %0d, expected %0d from 0x%04h after %0d halvings",
                           label, f, data[31:16], flags, start_value[f] >> 16, halving.size()), 2);
      end
      if (int'(data[15:0]) < low || int'(data[15:0]) > high) begin
        tb_error($sformatf("%s: FLAG_TABLE[%0d] use count %0d, expected %0d to %0d (start %0d, %0d uses, %0d halvings)",
                           label, f, data[15:0], low, high, start_value[f] & 32'hFFFF, uses.size(),
                           halving.size()), 2);
      end
    end
  endtask

  function automatic real pixel_cycles_figure(output int halves);
    real total;
    total = 0.0;
    halves = 0;
    foreach (half_points[half]) begin
      if (half_points[half] == 32) begin
        total += real'(half_last_cycle[half] - half_first_cycle[half]) / 31.0;
        halves++;
      end
    end
    return halves > 0 ? total / halves : 0.0;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int halves;
    real figure;
    int age_interval;
    int unsigned table_start [256];
    logic [31:0] status;
    configure(1'b1);

    // Aging over preloaded counts; no count reaches the flag limit
    age_interval = rng_range(9, 15);
    u_axi.write_ok(REG_AGE_INTERVAL, age_interval);
    for (int f = 0; f < 256; f++) begin
      table_start[f] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      int f;
      f = rng_range(0, 255);
      table_start[f] = rng32() & 32'h7FFF_7FFF;
      u_axi.write_ok(REG_FLAG_TABLE + 16'(4 * f), table_start[f]);
    end
    start_run();

    // Pixel in progress between its hops
    wait_hops(8 * 3 + 3);
    u_axi.read_ok(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[7:4] !== 4'b0000) begin
      tb_error($sformatf("workload: STATUS 0x%08h after hop 2 of a pixel, expected pixel in progress and no blank_ack",
                         status));
    end

    wait_points(4 * 64, 64 * 8 * hop_period + 60000);
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] results;
      check_channel_counters(ch, 1'b1, "workload");
      u_axi.read_ok(channel_reg(ch, CH_RESULT_COUNT), results);
      if (int'(results[15:0]) < points_expected_next / 4 || int'(results[15:0]) > hops_issued / 8) begin
        tb_error($sformatf("workload: channel %0d RESULT_COUNT %0d, expected %0d to %0d", ch, results[15:0],
                           points_expected_next / 4, hops_issued / 8));
      end
    end

    // Stop, then the counts against the aging model
    u_axi.write_ok(REG_CONTROL, 0);
    wait_cycles(10 * hop_period);
    begin
      int issued;
      issued = hops_issued;
      wait_cycles(2 * hop_period);
      if (hops_issued != issued || issued % 8 != 0) begin
        tb_error($sformatf("workload: %0d hops after CONTROL.run was cleared, %0d later", issued, hops_issued));
      end
    end
    u_axi.read_ok(REG_STATUS, status);
    if (status[1] !== 1'b0) begin
      tb_error($sformatf("workload: STATUS 0x%08h with the run stopped, expected no pixel in progress", status));
    end
    check_aged_table("workload aging", age_interval, table_start);
    figure = pixel_cycles_figure(halves);
    if (halves == 0) begin
      tb_error("workload: no complete buffer half of results to measure");
    end
    $display("workload: %0d points, %0d ranges checked, %0d pixel starts waited on credits or room",
             points_checked, range_checked, pixel_stalls);
    $display("FIGURE pixel_cycles %0.2f", figure);
    $display("FIGURE search_lanes %0d", SEARCH_LANES);
    if (figure > 8192.0 / SEARCH_LANES + 0.999) begin
      tb_error($sformatf("pixel_cycles %0.2f above ceil(8192 / L) = %0d", figure, PIXEL_CYCLES));
    end
  endtask

  // The whole blanking run, configuration included, stays under this length
  localparam longint BLANKING_CYCLES_MAX = 50000;

  // Calibration entries in the order that the sequencer first uses them:
  // pixel p takes entry 32 h + p of band h while no frequency is over its
  // limit. Loading them ahead of the hops lets the run start early.
  task automatic load_calibration_in_use_order(int first, int last);
    for (int j = first; j < last; j++) begin
      for (int h = 0; h < 8; h++) begin
        int f;
        f = 32 * h + j;
        u_axi.write_ok(broadcast_reg(CH_CAL_ADDR), f);
        u_axi.write_ok(broadcast_reg(CH_CAL_DATA), {cal_offset[0][f][15:0], cal_gain[0][f][15:0]});
        for (int ch = 0; ch < 4; ch++) begin
          cal_ready[ch][f] = 1'b1;
        end
      end
    end
  endtask

  // Run cleared, the pixel in progress finished and its last deadline passed
  task automatic stop_and_settle();
    int issued;
    u_axi.write_ok(REG_CONTROL, 0);
    do begin
      issued = hops_issued;
      wait_cycles(hop_period + 4);
    end while (hops_issued != issued);
    wait_cycles(settle + hop_dwell + DEADLINE_MARGIN + 20);
  endtask

  // Counters of every channel once the last hop's deadline has passed: each
  // hop written exactly once, as a record or a placeholder
  task automatic read_settled_counters(string label, output int late_total);
    late_total = 0;
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] records;
      logic [31:0] missing;
      logic [31:0] late;
      u_axi.read_ok(channel_reg(ch, CH_RECORD_COUNT), records);
      u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), missing);
      u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
      late_total += int'(late[15:0]);
      $display("%s: channel %0d RECORD_COUNT %0d MISSING_COUNT %0d LATE_COUNT %0d, %0d hops issued", label, ch,
               records[15:0], missing[15:0], late[15:0], hops_issued);
      if (int'(records[15:0]) + int'(missing[15:0]) != hops_issued) begin
        tb_error($sformatf("%s: channel %0d wrote %0d records and %0d placeholders for %0d hops", label, ch,
                           records[15:0], missing[15:0], hops_issued));
      end
    end
  endtask

  // First hop after a restart that carries a valid record at the stream,
  // counted from the first hop after the bench's bound on the later of the
  // request drop and the ready return
  function automatic int first_valid_hop(int ch, realtime from_time, output int checked);
    int count;
    count = 0;
    checked = 0;
    for (int n = 0; n < hops_issued; n++) begin
      if (hop_time[n] > from_time) begin
        count++;
        if (!hop_seen[ch].exists(n)) begin
          return -1;
        end
        checked = 1;
        if (hop_seen[ch][n] == 1) begin
          return count;
        end
      end
    end
    return -1;
  endfunction

  task automatic run_blanking();
    int late_total;
    int restarts_checked;
    program_top();
    program_channels();
    wait_table_ready();
    load_calibration_in_use_order(0, 2);
    start_run();

    fork
      load_calibration_in_use_order(2, 32);
      begin
        wait_hops(8 * 2 + 3);
        blank_handshake(0, -4, 1'b0);
        for (int i = 0; i < 4; i++) begin
          blank_one_hop(0, 8 * 5 + 1 + 4 * i);
        end
        wait_hops(8 * 13);
        blank_abrupt(0, settle + hop_dwell + RECORD_WRITTEN_CYCLES, 0, 2, 0.4);
      end
      begin
        wait_hops(8 * 4 + 5);
        blank_abrupt(1, 61, 3, -2);
        wait_hops(8 * 19);
        blank_handshake(1, 4, 1'b1);
      end
      begin
        wait_hops(8 * 9 + 1);
        blank_abrupt(2, 47, 0, 0);
        wait_hops(8 * 26 + 5);
        blank_handshake(2, -3, 1'b0);
      end
      begin
        wait_hops(8 * 3 + 6);
        blank_abrupt(3, rng_range(0, hop_period - 1), 0, 1);
        wait_hops(8 * 22 + 2);
        blank_handshake(3, 3, 1'b0);
      end
    join

    // Counters once the last deadline has passed, while the search runs
    wait_hops(8 * 31 + 2);
    stop_and_settle();
    read_settled_counters("blanking", late_total);

    wait_points(4 * 32, BLANKING_CYCLES_MAX - core_cycle);
    check_blanked_flag_counts();
    if (cal_behind > 0) begin
      tb_error($sformatf("blanking: %0d hops used a calibration entry not yet written", cal_behind));
    end

    // Summary lines
    $display("blanking: seed %0d", seed);
    $display("blanking: last point at core cycle %0d, limit %0d", core_cycle, BLANKING_CYCLES_MAX);
    restarts_checked = 0;
    foreach (blank_events[i]) begin
      blank_event_t e;
      window_t w;
      int first;
      int checked;
      e = blank_events[i];
      w = windows[e.ch][e.window];
      first = first_valid_hop(e.ch, w.valid_from, checked);
      if (e.handshake) begin
        $display("blanking: channel %0d handshake, %s, clock stop %0d, reset %0d, clock restart %0d, release %0d, request drop %0d, first valid record on hop %0d after the restart",
                 e.ch, e.note, cycle_at(e.stop_time), cycle_at(e.reset_time), cycle_at(e.restart_time),
                 cycle_at(e.release_time), cycle_at(e.drop_time), first);
      end else begin
        $display("blanking: channel %0d abrupt stop at cycle %0d, %s, reset %0d, clock restart %0d, release %0d, first valid record on hop %0d after the restart",
                 e.ch, cycle_at(e.stop_time), e.note, cycle_at(e.reset_time), cycle_at(e.restart_time),
                 cycle_at(e.release_time), first);
      end
      if (checked && (first < 1 || first > 2)) begin
        tb_error($sformatf("blanking: channel %0d restart at cycle %0d, first valid record on hop %0d, not within two hops",
                           e.ch, cycle_at(e.release_time), first));
      end
      restarts_checked += checked;
    end
    for (int ch = 0; ch < 4; ch++) begin
      $display("blanking: channel %0d records checked %0d, placeholders %0d, blanked pixels %0d", ch,
               records_seen[ch], placeholders_seen[ch], blanked_channel_points[ch]);
      if (blanked_channel_points[ch] < 2) begin
        tb_error($sformatf("blanking: channel %0d shows %0d blanked pixels after two stops", ch,
                           blanked_channel_points[ch]));
      end
    end
    $display("blanking: records checked %0d, flagged missing %0d, late %0d", records_seen.sum(),
             placeholders_seen.sum(), late_total);
    $display("blanking: %0d stops after a record's FIFO write and before its read, %0d restarts checked within two hops",
             blank_mid_write, restarts_checked);
    if (blank_mid_write == 0) begin
      tb_error("blanking: no clock stop fell inside a record FIFO write");
    end
    if (restarts_checked != blank_events.size()) begin
      tb_error($sformatf("blanking: %0d of %0d restarts had hops at the stream after them", restarts_checked,
                         blank_events.size()));
    end
  endtask

  // A core reset at its minimum length in mid-traffic, with accesses held
  // across its release and, if asked, blank requests raised during it
  task automatic core_reset_in_traffic(int hops_before, bit do_write, logic [15:0] waddr, logic [31:0] wdata,
                                       bit do_read, logic [15:0] raddr, bit blank,
                                       output logic [1:0] wresp, output logic [31:0] rdata,
                                       output logic [1:0] rresp);
    wait_hops(hops_issued + hops_before);
    wait_cycles(rng_range(0, hop_period - 1));
    #(rng_range(0, 6) * 1.0 + 0.5);
    fork
      core_reset_pulse(CORE_RESET_NS);
      begin
        #0.1;
        if (blank) begin
          blank_req = 4'b1111;
        end
        u_axi.access_at_release(do_write, waddr, wdata, do_read, raddr, wresp, rdata, rresp);
      end
    join
  endtask

  task automatic expect_edge(string what, longint seen, longint low, longint high);
    if (seen < low || seen > high) begin
      tb_error($sformatf("%s at edge %0d after the core reset, expected %0d to %0d", what, seen, low, high));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] wresp;
    logic [1:0] rresp;
    test_mode_checks();
    configure(1'b1);
    u_points.ready_mode = 1;
    start_run();

    // Core reset alone, in mid-traffic: a read held across the release, and
    // every channel's blank request raised during the reset
    core_reset_in_traffic(8 * 3 + rng_range(0, 7), 1'b0, 16'h0, 32'h0, 1'b1, REG_ID, 1'b1, wresp, data, rresp);
    if (rresp !== RESP_OKAY || data !== ID_VALUE) begin
      tb_error($sformatf("first AXI read after the core reset: 0x%08h response %0d, expected 0x%08h OKAY",
                         data, rresp, ID_VALUE));
    end
    expect_edge("read address held across the release taken", u_axi.ar_edge, 7, 7);
    wait_cycles(40);
    for (int ch = 0; ch < 4; ch++) begin
      if (first_ack_edge[ch] < 0) begin
        tb_error($sformatf("channel %0d: blank_ack not raised within 40 cycles of a request held across the core reset",
                           ch));
      end
    end
    $display("reset_core: read taken at edge %0d, answered at edge %0d; blank_ack at edges %0d %0d %0d %0d",
             u_axi.ar_edge, u_axi.r_edge, first_ack_edge[0], first_ack_edge[1], first_ack_edge[2],
             first_ack_edge[3]);
    blank_req = 4'b0000;
    wait_cycles(20);
    if (blank_ack !== 4'b0000) begin
      tb_error($sformatf("blank_ack %b 20 cycles after the requests dropped", blank_ack));
    end

    // Flag table cleared, no hop until run is set again
    check_flag_table_zero("after core reset");
    u_axi.read_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after reset");
    wait_cycles(400);
    if (hops_issued != 0) begin
      tb_error($sformatf("%0d hops issued after the core reset without CONTROL.run", hops_issued));
    end

    // A write and a read pending together across the release: the write
    // goes first, then run is set at once and the first hop waits for the
    // table clear
    configure(1'b0);
    start_run();
    core_reset_in_traffic(8 * 2 + rng_range(0, 7), 1'b1, REG_HOP_PERIOD, hop_period, 1'b1, REG_HOP_PERIOD, 1'b0,
                          wresp, data, rresp);
    if (wresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== hop_period) begin
      tb_error($sformatf("write and read held across the core reset: responses %0d/%0d, read 0x%08h, expected 0x%08h",
                         wresp, rresp, data, hop_period));
    end
    expect_edge("write address held across the release taken", u_axi.aw_edge, 7, 7);
    expect_edge("write data held across the release taken", u_axi.w_edge, 7, 7);
    if (u_axi.ar_edge <= u_axi.b_edge) begin
      tb_error($sformatf("read taken at edge %0d, not after the write response at edge %0d", u_axi.ar_edge,
                         u_axi.b_edge));
    end
    $display("reset_core: write taken at edge %0d, answered at edge %0d, read taken at edge %0d", u_axi.aw_edge,
             u_axi.b_edge, u_axi.ar_edge);
    start_run();
    wait_hops(1);
    expect_edge("first hop with run set at once", first_hop_edge, FIRST_HOP_EDGE, FIRST_HOP_EDGE + 2 * hop_period);
    $display("reset_core: run set at edge %0d, first hop in the cycle ending at edge %0d", u_axi.aw_edge,
             first_hop_edge);

    // A flag-table read across the release waits for the clear
    wait_hops(8);
    core_reset_in_traffic(rng_range(0, 3), 1'b0, 16'h0, 32'h0, 1'b1, REG_FLAG_TABLE + 16'(4 * rng_range(0, 255)),
                          1'b0, wresp, data, rresp);
    if (rresp !== RESP_OKAY || data !== 32'd0) begin
      tb_error($sformatf("flag-table read held across the core reset: 0x%08h response %0d, expected 0 OKAY", data,
                         rresp));
    end
    expect_edge("flag-table read held across the release taken", u_axi.ar_edge, 7, 7);
    expect_edge("flag-table read held across the release answered", u_axi.r_edge, FIRST_HOP_EDGE, FIRST_HOP_EDGE + 40);
    $display("reset_core: flag-table read taken at edge %0d, answered at edge %0d", u_axi.ar_edge, u_axi.r_edge);
    u_axi.read_expect(REG_STATUS, 1, 32'h0000_0001, "STATUS.table_ready after the flag-table read");

    // A partition register read across the release
    configure(1'b0);
    start_run();
    core_reset_in_traffic(8 * 2 + rng_range(0, 7), 1'b0, 16'h0, 32'h0, 1'b1, channel_reg(2, CH_SEARCH_K0), 1'b0,
                          wresp, data, rresp);
    if (rresp !== RESP_OKAY || data !== 32'd0) begin
      tb_error($sformatf("channel 2 SEARCH_K0 read held across the core reset: 0x%08h response %0d, expected 0 OKAY",
                         data, rresp));
    end
    expect_edge("partition register read held across the release taken", u_axi.ar_edge, 7, 7);
    $display("reset_core: partition register read taken at edge %0d, answered at edge %0d", u_axi.ar_edge,
             u_axi.r_edge);

    // A flag-table write cut by a core reset ends with no response
    configure(1'b0);
    start_run();
    wait_hops(8 * 2);
    fork
      begin
        u_axi.write(REG_FLAG_TABLE + 16'd20, 32'h0005_0005, resp);
        if (!u_axi.aborted && rst_core_n !== 1'b1) begin
          tb_error($sformatf("flag-table write across a core reset got response %0d, expected none", resp));
        end
        if (!u_axi.aborted) begin
          $display("reset_core: the flag-table write ended before the reset, so it was not cut");
        end
      end
      begin
        repeat (3) begin
          @(u_axi.cfg_drive);
        end
        #(2.3);
        core_reset_pulse(CORE_RESET_NS);
      end
    join
    u_axi.read_expect(REG_FLAG_TABLE + 16'd20, 0, 32'hFFFF_FFFF, "FLAG_TABLE[5] after a write cut by reset");
    u_axi.read_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after the second core reset");

    // Traffic again, then a reset with points waiting. pt_ready is high
    // from the release, and the first point must be pixel 0 of the new run.
    configure(1'b0);
    start_run();
    wait_points(4 * 32, 80000);
    u_points.ready_mode = 2;
    wait_hops(8 * 40);
    @(posedge clk_core);
    #(2.5);
    fork
      core_reset_pulse(CORE_RESET_NS);
      begin
        #1.0;
        u_points.ready_mode = 0;
      end
    join
    wait_cycles(300);
    if (points_expected_next != 0) begin
      tb_error($sformatf("%0d stale points left the assembler after the core reset", points_expected_next));
    end
    u_points.ready_mode = 1;
    configure(1'b0);
    start_run();
    wait_hops(8 * 4);
    wait_cycles(2 * hop_period);
    for (int ch = 0; ch < 4; ch++) begin
      check_channel_counters(ch, 1'b1, "after second core reset");
    end
  endtask

  task automatic run_reset_channel();
    // Odd multiples of 512, so a sample count that is wrong in any of its
    // low seven bits turns the phase; the dwell then covers half an NCO
    // period and the ranges are checked within one candidate
    step_base = 16'h0A00;
    step_delta = 16'h0400;
    configure(1'b1);
    u_points.ready_mode = 1;
    start_run();
    fork
      begin
        wait_hops(8 * 2 + 1);
        channel_reset(0, 1, 0);
        wait_hops(8 * 12);
        channel_reset(0, 58, 1, 1'b1);
      end
      begin
        wait_hops(8 * 4 + 3);
        channel_reset(1, 0, 0);
        wait_hops(8 * 14);
        channel_reset(1, 66, -1, 1'b1);
      end
      begin
        wait_hops(8 * 6 + 2);
        channel_reset(2, 3, 2);
        wait_hops(8 * 17);
        channel_reset(2, 49, 0, 1'b1);
      end
      begin
        wait_hops(8 * 8 + 5);
        channel_reset(3, 5, -2);
        wait_hops(8 * 20);
        channel_reset(3, 71, 0, 1'b1);
      end
      begin
        wait_hops(8 * 22);
        channel_reset_before_marker(0);
      end
      begin
        wait_hops(8 * 25 + 3);
        channel_reset_before_marker(2);
      end
      half_end_resets(0);
    join
    wait_points(4 * 32, 80000);
    check_flag_counts_zero("channel resets");
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] status;
      u_axi.read_ok(channel_reg(ch, CH_STATUS), status);
      if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
        tb_error($sformatf("channel %0d STATUS 0x%08h after restart: expected ready 1, reset active 0",
                           ch, status));
      end
    end
  endtask

  // A channel reset at its minimum length, with its blank window
  task automatic channel_reset_min(int ch);
    realtime release_time;
    realtime ready_min;
    realtime ready_max;
    int index;
    rx_rst_n[ch] = 1'b0;
    index = add_window(ch, $realtime - hop_period * core_period - 16.0 * core_period, $realtime);
    #(channel_reset_ns(ch));
    rx_rst_n[ch] = 1'b1;
    release_time = $realtime;
    ready_bounds(ch, release_time, ready_min, ready_max);
    close_window(ch, index, 0.0, ready_min, ready_max);
  endtask

  // Resets at their minimum lengths from a random start state. The
  // power-on reset holds both at their minimum together. In mid-traffic the
  // core reset goes alone, then with every channel reset, and then each
  // channel reset alone, at random points of a hop; the points of the last
  // run and every channel's counters are then checked.
  task automatic run_reset_min();
    int late_total;
    int order [4];
    hop_period = 64;
    hop_dwell = 16;
    settle = 4;
    step_base = 16'h1800;
    step_delta = 16'h1000;
    a8_expected = 2;
    configure(1'b1);
    u_points.ready_mode = 1;
    start_run();

    // Core reset alone
    wait_hops(hops_issued + rng_range(3, 12));
    wait_cycles(rng_range(0, hop_period - 1));
    #(rng_range(0, 7) * 1.0 + 0.3);
    core_reset_pulse(CORE_RESET_NS);
    $display("reset_min: core reset alone at cycle %0d", core_cycle);
    check_flag_counts_zero("after the core reset at its minimum length");
    configure(1'b0);
    start_run();

    // Every reset together
    wait_hops(hops_issued + rng_range(3, 12));
    wait_cycles(rng_range(0, hop_period - 1));
    #(rng_range(0, 7) * 1.0 + 0.3);
    $display("reset_min: every reset together at cycle %0d", core_cycle);
    fork
      core_reset_pulse(CORE_RESET_NS);
      begin
        realtime longest;
        longest = 0.0;
        rx_rst_n = 4'b0000;
        for (int ch = 0; ch < 4; ch++) begin
          longest = channel_reset_ns(ch) > longest ? channel_reset_ns(ch) : longest;
        end
        #(longest);
        rx_rst_n = 4'b1111;
      end
    join
    configure(1'b0);
    start_run();

    // Each channel reset alone, in random order
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = rng_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      wait_hops(hops_issued + rng_range(4, 30));
      wait_cycles(rng_range(0, hop_period - 1));
      #(rng_range(0, 7) * 1.0 + 0.3);
      $display("reset_min: channel %0d reset alone at cycle %0d", order[i], core_cycle);
      channel_reset_min(order[i]);
    end

    // Points of the last run, then every hop written once
    wait_hops(8 * 32 - 2);
    stop_and_settle();
    read_settled_counters("reset_min", late_total);
    if (late_total != 0) begin
      tb_error($sformatf("reset_min: %0d records late", late_total));
    end
    wait_points(4 * 32, 32 * PIXEL_CYCLES + 4000);
  endtask

  // Counters of every channel against the hops since the last core reset,
  // with placeholders allowed only in the channel given (or none)
  task automatic check_sweep_counters(int reset_channel, string label);
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] records;
      logic [31:0] missing;
      logic [31:0] late;
      u_axi.read_ok(channel_reg(ch, CH_RECORD_COUNT), records);
      u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), missing);
      u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
      if (int'(records[15:0]) + int'(missing[15:0]) != hops_issued || late[15:0] != 0 ||
          ch != reset_channel && int'(missing[15:0]) != sweep_missing[ch]) begin
        tb_error($sformatf("%s: channel %0d RECORD_COUNT %0d MISSING_COUNT %0d (%0d before) LATE_COUNT %0d for %0d hops",
                           label, ch, records[15:0], missing[15:0], sweep_missing[ch], late[15:0], hops_issued));
      end
      sweep_missing[ch] = int'(missing[15:0]);
    end
  endtask


  // Cycles from a blank request to its acknowledge with no hop outstanding
  task automatic blank_latency(int ch, output int rise, output int fall);
    blank_req[ch] = 1'b1;
    rise = 0;
    while (blank_ack[ch] !== 1'b1 && rise < 100) begin
      @(posedge clk_core);
      #1.0;
      rise++;
    end
    wait_cycles(3);
    blank_req[ch] = 1'b0;
    fall = 0;
    while (blank_ack[ch] !== 1'b0 && fall < 100) begin
      @(posedge clk_core);
      #1.0;
      fall++;
    end
  endtask

  // Resets at their minimum lengths in each clk_core cycle of every transfer
  // between clocks: the hop crossing, a record's FIFO write, the blank
  // handshake and the configuration path through clk_cfg
  task automatic run_reset_sweep();
    int offsets [$];
    int rise0;
    int fall0;
    int duration;
    logic [31:0] data;
    logic [1:0] resp;

    // Crossing from the hop at the port to the front end, then the record
    // from the end of its conversion to its read on clk_core
    for (int k = 0; k <= 9; k++) begin
      offsets.push_back(k);
    end
    for (int k = settle + hop_dwell + int'(RECORD_WRITTEN_CYCLES) - 4;
         k <= settle + hop_dwell + int'(RECORD_READ_CYCLES) + 2; k++) begin
      offsets.push_back(k);
    end
    configure(1'b1);

    // Core reset
    foreach (offsets[i]) begin
      start_run();
      wait_hops(hops_issued + 2);
      @(hop_event);
      #(offsets[i] * core_period + 0.4 + (i % 7) * 1.0);
      core_reset_pulse(CORE_RESET_NS);
      configure(1'b0);
      start_run();
      wait_hops(4);
      stop_and_settle();
      check_sweep_counters(-1, $sformatf("core reset %0d cycles after a hop", offsets[i]));
    end

    // Channel reset, each channel in turn
    foreach (offsets[i]) begin
      int ch;
      ch = i % 4;
      start_run();
      wait_hops(hops_issued + 2);
      @(hop_event);
      #(offsets[i] * core_period + 0.3 + (i % 5) * 1.0);
      rx_rst_n[ch] = 1'b0;
      #(channel_reset_ns(ch));
      rx_rst_n[ch] = 1'b1;
      wait_hops(hops_issued + 3);
      stop_and_settle();
      check_sweep_counters(ch, $sformatf("channel %0d reset %0d cycles after a hop", ch, offsets[i]));
    end

    // Blank handshake with no hop outstanding: a channel reset changes
    // nothing at the port, and a core reset clears the acknowledge until the
    // held request is seen again
    blank_latency(0, rise0, fall0);
    $display("reset_sweep: blank_ack rises %0d cycles after the request and falls %0d after its drop", rise0, fall0);
    for (int k = 0; k <= rise0 + 1; k++) begin
      int ch;
      int rise;
      int fall;
      ch = k % 4;
      fork
        blank_latency(ch, rise, fall);
        begin
          #(k * core_period + 0.6);
          rx_rst_n[ch] = 1'b0;
          #(channel_reset_ns(ch));
          rx_rst_n[ch] = 1'b1;
        end
      join
      if (rise != rise0 || fall != fall0) begin
        tb_error($sformatf("channel %0d reset %0d cycles into the blank handshake: acknowledge after %0d and %0d cycles, expected %0d and %0d",
                           ch, k, rise, fall, rise0, fall0));
      end
      wait_cycles(20);
    end
    for (int k = 0; k <= rise0 + 1; k++) begin
      int ch;
      ch = k % 4;
      blank_req[ch] = 1'b1;
      wait_cycles(k);
      #(0.6);
      core_reset_pulse(CORE_RESET_NS);
      wait_cycles(rise0 + 40);
      if (first_ack_edge[ch] < 0 || blank_ack[ch] !== 1'b1) begin
        tb_error($sformatf("channel %0d: blank_ack %b after a core reset %0d cycles into the handshake, request held",
                           ch, blank_ack[ch], k));
      end
      blank_req[ch] = 1'b0;
      wait_cycles(fall0 + 2);
      if (blank_ack[ch] !== 1'b0) begin
        tb_error($sformatf("channel %0d: blank_ack high after the request dropped", ch));
      end
    end

    // Configuration path: a channel register write, and a flag-table write,
    // each cut by a core reset in every cycle from the address to the
    // response. The registers read as reset afterwards.
    for (int table_access = 0; table_access < 2; table_access++) begin
      logic [15:0] address;
      longint start_cycle;
      address = table_access ? REG_FLAG_TABLE + 16'(4 * 77) : channel_reg(1, CH_SEARCH_K1);
      configure(1'b0);
      u_axi.align_drive();
      start_cycle = core_cycle;
      u_axi.write_ok(address, 32'h0000_5A5A);
      duration = int'(core_cycle - start_cycle);
      for (int k = 0; k <= duration; k++) begin
        wait_table_ready();
        fork
          u_axi.write(address, 32'h0000_A5A5 + k, resp);
          begin
            u_axi.wait_cfg_drive();
            #(k * core_period + 0.5);
            core_reset_pulse(CORE_RESET_NS);
          end
        join
        u_axi.read_expect(address, 0, 32'hFFFF_FFFF, $sformatf("register 0x%04h after a core reset %0d cycles into its write",
                                                              address, k));
      end
      $display("reset_sweep: %s write cut by a core reset in each of %0d cycles", table_access ? "flag-table" : "channel register",
               duration + 1);
    end

    // A channel reset in each cycle of a calibration write and read-back
    for (int k = 0; k <= duration; k++) begin
      int ch;
      ch = k % 4;
      fork
        cal_rewrite_check(ch, rng_range(0, 255), $sformatf("channel reset %0d cycles into a calibration access", k));
        begin
          u_axi.wait_cfg_drive();
          #(k * core_period + 0.5);
          rx_rst_n[ch] = 1'b0;
          #(channel_reset_ns(ch));
          rx_rst_n[ch] = 1'b1;
        end
      join
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] wresp;
    logic [1:0] rresp;
    logic [15:0] unmapped [$];

    // Reset values
    u_axi.read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_axi.read_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reset value");
    u_axi.read_expect(REG_HOP_DWELL, 0, 32'hFFFF_FFFF, "HOP_DWELL reset value");
    u_axi.read_expect(REG_STEP_BASE, 0, 32'hFFFF_FFFF, "STEP_BASE reset value");
    u_axi.read_expect(REG_STEP_DELTA, 0, 32'hFFFF_FFFF, "STEP_DELTA reset value");
    u_axi.read_expect(REG_FLAG_LIMIT, 0, 32'hFFFF_FFFF, "FLAG_LIMIT reset value");
    u_axi.read_expect(REG_AGE_INTERVAL, 0, 32'hFFFF_FFFF, "AGE_INTERVAL reset value");
    u_axi.read_expect(REG_PIXEL_COUNT, 0, 32'hFFFF_FFFF, "PIXEL_COUNT reset value");
    u_axi.read_expect(REG_POINT_COUNT, 0, 32'hFFFF_FFFF, "POINT_COUNT reset value");
    u_axi.read_expect(REG_HOP_PERIOD, 0, 32'hFFFF_FFFF, "HOP_PERIOD reset value");
    u_axi.read_expect(REG_STATUS, 0, 32'hFFFF_FFF0, "STATUS reset value");
    for (int ch = 0; ch < 4; ch++) begin
      for (int r = 0; r < 16; r++) begin
        if (r == CH_CAL_DATA) begin
          continue;
        end
        // STATUS bits 3:0 follow the channel; bit 4, records lost, is 0
        u_axi.read_expect(channel_reg(ch, r), 0, r == CH_STATUS ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF,
                          $sformatf("channel %0d register %0d reset value", ch, r));
      end
    end
    wait_table_ready();

    // Read-write registers hold exactly their listed bits
    begin
      logic [15:0] address [7];
      logic [31:0] mask [7];
      address = '{REG_CONTROL, REG_HOP_PERIOD, REG_HOP_DWELL, REG_STEP_BASE, REG_STEP_DELTA, REG_FLAG_LIMIT,
                  REG_AGE_INTERVAL};
      mask = '{32'h1, 32'hFFFF, 32'h3FF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
      for (int i = 1; i < 7; i++) begin
        for (int pattern = 0; pattern < 3; pattern++) begin
          logic [31:0] value;
          value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h5555_AAAA : rng32();
          if (address[i] == REG_HOP_PERIOD && (value & mask[i]) < 64) begin
            value |= 32'h40;
          end
          u_axi.write_ok(address[i], value);
          u_axi.read_expect(address[i], value & mask[i], 32'hFFFF_FFFF, $sformatf("register 0x%04h", address[i]));
        end
      end
      // Written values, then read a second time: reads change nothing
      begin
        int regs [4];
        logic [31:0] cmask [4];
        logic [31:0] written [4][4];
        regs = '{CH_SETTLE, CH_SEARCH_K0, CH_SEARCH_K1, CH_FLAG_THRESHOLD};
        cmask = '{32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
        for (int ch = 0; ch < 4; ch++) begin
          for (int i = 0; i < 4; i++) begin
            written[ch][i] = rng32() & cmask[i];
            u_axi.write_ok(channel_reg(ch, regs[i]), written[ch][i] | ~cmask[i]);
            u_axi.read_expect(channel_reg(ch, regs[i]), written[ch][i], 32'hFFFF_FFFF,
                              $sformatf("channel %0d register %0d", ch, regs[i]));
          end
        end
        for (int ch = 0; ch < 4; ch++) begin
          for (int i = 0; i < 4; i++) begin
            u_axi.read_expect(channel_reg(ch, regs[i]), written[ch][i], 32'hFFFF_FFFF,
                              $sformatf("channel %0d register %0d read again", ch, regs[i]));
          end
        end
      end
    end

    // Broadcast writes reach every channel
    begin
      int regs [4];
      logic [31:0] cmask [4];
      regs = '{CH_SETTLE, CH_SEARCH_K0, CH_SEARCH_K1, CH_FLAG_THRESHOLD};
      cmask = '{32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
      for (int i = 0; i < 4; i++) begin
        logic [31:0] value;
        value = rng32();
        u_axi.write(broadcast_reg(regs[i]), value, resp);
        if (resp !== RESP_OKAY) begin
          tb_error($sformatf("broadcast write of register %0d answered %0d, expected OKAY", regs[i], resp));
        end
        for (int ch = 0; ch < 4; ch++) begin
          u_axi.read_expect(channel_reg(ch, regs[i]), value & cmask[i], 32'hFFFF_FFFF,
                            $sformatf("channel %0d register %0d after a broadcast write", ch, regs[i]));
        end
      end
    end

    // Broadcast calibration load: each channel's CAL_ADDR increments
    begin
      logic [31:0] values [4];
      u_axi.write_ok(channel_reg(2, CH_CAL_ADDR), 77);
      u_axi.write_ok(broadcast_reg(CH_CAL_ADDR), 130);
      for (int i = 0; i < 4; i++) begin
        values[i] = rng32();
        u_axi.write_ok(broadcast_reg(CH_CAL_DATA), values[i]);
      end
      for (int ch = 0; ch < 4; ch++) begin
        u_axi.read_expect(channel_reg(ch, CH_CAL_ADDR), 134, 32'hFFFF_FFFF,
                          $sformatf("channel %0d CAL_ADDR after four broadcast CAL_DATA writes from 130", ch));
        u_axi.write_ok(channel_reg(ch, CH_CAL_ADDR), 130);
        for (int i = 0; i < 4; i++) begin
          u_axi.read_expect(channel_reg(ch, CH_CAL_DATA), values[i], 32'hFFFF_FFFF,
                            $sformatf("channel %0d calibration entry %0d after a broadcast write", ch, 130 + i));
        end
      end
    end

    // Broadcast reads, partial strobes and read-only targets
    for (int r = 0; r < 16; r++) begin
      u_axi.read(broadcast_reg(r), data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0) begin
        tb_error($sformatf("broadcast read of register %0d: 0x%08h response %0d, expected 0 SLVERR", r, data,
                           resp));
      end
    end
    u_axi.write_ok(broadcast_reg(CH_SEARCH_K1), 32'h0000_0321);
    u_axi.write_strb(broadcast_reg(CH_SEARCH_K1), 32'hFFFF_FFFF, 4'b0111, resp);
    if (resp !== RESP_SLVERR) begin
      tb_error($sformatf("broadcast write with WSTRB 0111 answered %0d, expected SLVERR", resp));
    end
    u_axi.write(broadcast_reg(CH_RESULT_COUNT), 32'hFFFF_FFFF, resp);
    if (resp !== RESP_OKAY) begin
      tb_error($sformatf("broadcast write to RESULT_COUNT answered %0d, expected OKAY", resp));
    end
    for (int ch = 0; ch < 4; ch++) begin
      u_axi.read_expect(channel_reg(ch, CH_SEARCH_K1), 32'h0000_0321, 32'hFFFF_FFFF,
                        $sformatf("channel %0d SEARCH_K1 after a broadcast write with a partial strobe", ch));
      u_axi.read_expect(channel_reg(ch, CH_RESULT_COUNT), 0, 32'hFFFF_FFFF,
                        $sformatf("channel %0d RESULT_COUNT after a broadcast write", ch));
    end

    // Read-only registers answer OKAY and keep their value
    u_axi.write(REG_ID, 32'h0, resp);
    if (resp !== RESP_OKAY) begin
      tb_error($sformatf("write to ID answered %0d, expected OKAY", resp));
    end
    u_axi.read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    u_axi.write(REG_POINT_COUNT, 32'h1234, resp);
    if (resp !== RESP_OKAY) begin
      tb_error($sformatf("write to POINT_COUNT answered %0d, expected OKAY", resp));
    end
    u_axi.read_expect(REG_POINT_COUNT, 0, 32'hFFFF_FFFF, "POINT_COUNT after a write");
    for (int r = 6; r < 16; r++) begin
      u_axi.write(channel_reg(2, r), 32'hFFFF_FFFF, resp);
      if (resp !== RESP_OKAY) begin
        tb_error($sformatf("write to channel register %0d answered %0d, expected OKAY", r, resp));
      end
      // STATUS: bits 3:0 are read-only status, and bit 4, records lost,
      // is write-one-to-clear and has not been set
      u_axi.read_expect(channel_reg(2, r), 0, r == CH_STATUS ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF,
                        $sformatf("channel 2 register %0d after a write", r));
    end

    // Partial strobes change nothing
    u_axi.write_ok(REG_STEP_BASE, 32'h1357);
    u_axi.write_strb(REG_STEP_BASE, 32'hFFFF_FFFF, 4'b0011, resp);
    if (resp !== RESP_SLVERR) begin
      tb_error($sformatf("write with WSTRB 0011 answered %0d, expected SLVERR", resp));
    end
    u_axi.write_strb(REG_STEP_BASE, 32'hFFFF_FFFF, 4'b0000, resp);
    if (resp !== RESP_SLVERR) begin
      tb_error($sformatf("write with WSTRB 0000 answered %0d, expected SLVERR", resp));
    end
    u_axi.write_strb(channel_reg(1, CH_SEARCH_K0), 32'hFFFF_FFFF, 4'b1110, resp);
    if (resp !== RESP_SLVERR) begin
      tb_error($sformatf("channel write with WSTRB 1110 answered %0d, expected SLVERR", resp));
    end
    u_axi.write_strb(REG_FLAG_TABLE + 16'd40, 32'hFFFF_FFFF, 4'b0111, resp);
    if (resp !== RESP_SLVERR) begin
      tb_error($sformatf("flag table write with WSTRB 0111 answered %0d, expected SLVERR", resp));
    end
    u_axi.read_expect(REG_STEP_BASE, 32'h1357, 32'hFFFF_FFFF, "STEP_BASE after partial strobes");
    u_axi.read_expect(REG_FLAG_TABLE + 16'd40, 0, 32'hFFFF_FFFF, "FLAG_TABLE[10] after a partial strobe");

    // Unmapped addresses
    unmapped = {16'h002C, 16'h0100, 16'h03FC, 16'h0800, 16'h0FFC, 16'h1040, 16'h10FC, 16'h1340, 16'h1440,
                 16'h14FC, 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      u_axi.read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0) begin
        tb_error($sformatf("read of unmapped 0x%04h: 0x%08h response %0d, expected 0 SLVERR", unmapped[i], data,
                           resp));
      end
      u_axi.write(unmapped[i], 32'hDEAD_BEEF, resp);
      if (resp !== RESP_SLVERR) begin
        tb_error($sformatf("write to unmapped 0x%04h answered %0d, expected SLVERR", unmapped[i], resp));
      end
    end

    // A write and a read pending together: the write goes first
    u_axi.write_and_read(REG_FLAG_LIMIT, 32'h0000_2468, REG_FLAG_LIMIT, wresp, data, rresp);
    if (wresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== 32'h0000_2468) begin
      tb_error($sformatf("write and read of FLAG_LIMIT together: read 0x%08h (%0d/%0d), expected the new 0x2468",
                         data, wresp, rresp));
    end
    u_axi.write_and_read(channel_reg(3, CH_SEARCH_K1), 32'h0000_0BCD, channel_reg(3, CH_SEARCH_K1), wresp, data,
                         rresp);
    if (data !== 32'h0000_0BCD) begin
      tb_error($sformatf("write and read of channel 3 SEARCH_K1 together: read 0x%08h, expected 0x0BCD", data));
    end

    // Flag table and calibration table contents, with slow responses
    u_axi.ready_delay_max = 3;
    for (int i = 0; i < 16; i++) begin
      int f;
      logic [31:0] value;
      f = rng_range(0, 255);
      value = rng32();
      u_axi.write_ok(REG_FLAG_TABLE + 16'(4 * f), value);
      u_axi.read_expect(REG_FLAG_TABLE + 16'(4 * f), value, 32'hFFFF_FFFF, $sformatf("FLAG_TABLE[%0d]", f));
      u_axi.write_ok(REG_FLAG_TABLE + 16'(4 * f), 0);
    end
    begin
      logic [31:0] values [8];
      u_axi.write_ok(channel_reg(1, CH_CAL_ADDR), 250);
      for (int i = 0; i < 8; i++) begin
        values[i] = rng32();
        u_axi.write_ok(channel_reg(1, CH_CAL_DATA), values[i]);
      end
      u_axi.read_expect(channel_reg(1, CH_CAL_ADDR), 2, 32'hFFFF_FFFF, "CAL_ADDR after eight writes from 250");
      u_axi.write_ok(channel_reg(1, CH_CAL_ADDR), 250);
      for (int i = 0; i < 8; i++) begin
        u_axi.read_expect(channel_reg(1, CH_CAL_DATA), values[i], 32'hFFFF_FFFF,
                          $sformatf("channel 1 calibration entry %0d", (250 + i) % 256));
      end
      u_axi.read_expect(channel_reg(1, CH_CAL_ADDR), 2, 32'hFFFF_FFFF, "CAL_ADDR after eight reads");
    end
    u_axi.ready_delay_max = 0;

    // Collisions with traffic: one band jammed for flags
    configure(1'b1);
    for (int f = 96; f < 128; f++) begin
      jam_freq[f] = 1'b1;
    end
    u_axi.ready_delay_max = 2;
    start_run();

    // Calibration writes while records of that frequency are corrected
    for (int i = 0; i < 6; i++) begin
      int ch;
      int f;
      realtime start_time;
      wait_hops(8 * (4 + 3 * i) + 2);
      ch = i % 4;
      f = hop_freq[hops_issued - 1] + 32;
      if (f > 255) begin
        f -= 256;
      end
      start_time = $realtime;
      cal_window_freq.push_back(f);
      cal_window_channel.push_back(ch);
      cal_window_start.push_back(start_time - 2.0 * hop_period * core_period);
      cal_window_end.push_back(FOREVER_NS);
      cal_offset[ch][f] = (cal_offset[ch][f] + 32768) % 65536;
      write_cal_entry(ch, f);
      cal_window_end[cal_window_end.size() - 1] = $realtime + 2.0 * hop_period * core_period;
    end

    // Flag table writes while flags and uses update
    wait_hops(8 * 20);
    jam_enable = 1'b1;
    wait_points(4 * 24 - 1, 60000);
    begin
      int f;
      logic [31:0] value;
      longint start_cycle;
      longint end_cycle;
      int flags_at_start;
      int flags_at_end;
      int uses_at_start;
      int uses_at_end;
      f = hop_freq[8 * 24 + 3];
      value = {16'd1000, 16'd2000};
      start_cycle = core_cycle;
      uses_at_start = use_seen[f];
      u_axi.write_ok(REG_FLAG_TABLE + 16'(4 * f), value);
      end_cycle = core_cycle;
      uses_at_end = use_seen[f];
      wait_hops(8 * 40);
      u_axi.write_ok(REG_CONTROL, 0);
      jam_enable = 1'b0;
      wait_points(4 * 32, 60000);
      wait_cycles(2000);
      flags_at_start = flags_before(f, start_cycle - FLAG_SKEW);
      flags_at_end = flags_before(f, end_cycle + FLAG_SKEW);
      u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
      if (int'(data[31:16]) > 1000 + flag_seen[f] - flags_at_start ||
          int'(data[31:16]) < 1000 + flag_seen[f] - flags_at_end) begin
        tb_error($sformatf("FLAG_TABLE[%0d] flag count %0d after writing 1000: expected 1000 + %0d to %0d later flags",
                           f, data[31:16], flag_seen[f] - flags_at_end, flag_seen[f] - flags_at_start), 2);
      end
      if (int'(data[15:0]) > 2000 + use_seen[f] - uses_at_start ||
          int'(data[15:0]) < 2000 + use_seen[f] - uses_at_end - 1) begin
        tb_error($sformatf("FLAG_TABLE[%0d] use count %0d after writing 2000: expected 2000 + %0d to %0d later uses",
                           f, data[15:0], use_seen[f] - uses_at_end, use_seen[f] - uses_at_start), 2);
      end
      for (int other = 96; other < 128; other++) begin
        if (other == f) begin
          continue;
        end
        u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * other), data);
        if (int'(data[31:16]) != flag_seen[other] || int'(data[15:0]) != use_seen[other]) begin
          tb_error($sformatf("FLAG_TABLE[%0d] = %0d flags, %0d uses; expected %0d and %0d", other, data[31:16],
                             data[15:0], flag_seen[other], use_seen[other]));
        end
      end
      if (flag_total() == 0) begin
        tb_error("axi: the jammed band raised no flag");
      end
    end
    u_axi.ready_delay_max = 0;
    aging_faster_than_pass();
  endtask

  // ==========================================================================
  // Aging requests closer together than a pass
  // ==========================================================================

  // AGE_INTERVAL is 1 from hop 2 of pixel 10 to hop 2 of pixel 15, so the
  // last hops of pixels 10 to 14 request five halvings 672 cycles apart,
  // while a pass over the table takes at least 1,280 cycles. Both counts of
  // every entry start at 0xFFFF and no hop is flagged. Entry 32 h + p is
  // used once, by hop h of pixel p, and that use ends at 2047 if it reached
  // the entry before the first halving, else at 2048. Every halving has
  // reached every entry within AGE_REACH_CYCLES of its request.
  localparam int AGE_HALVINGS     = 5;
  localparam int AGED_COUNT       = 65535 >> AGE_HALVINGS;
  localparam int AGE_REACH_CYCLES = 2 * AGE_SWEEP_CYCLES;

  task automatic aging_faster_than_pass();
    longint first_request;
    longint last_request;
    core_reset_pulse(CORE_RESET_NS);
    hop_period = 84;
    hop_dwell = 16;
    settle = 8;
    point_check_enable = 1'b0;
    configure(1'b0);
    u_axi.write_ok(broadcast_reg(CH_FLAG_THRESHOLD), 16'hFFFF);
    for (int f = 0; f < 256; f++) begin
      u_axi.write_ok(REG_FLAG_TABLE + 16'(4 * f), 32'hFFFF_FFFF);
    end
    start_run();

    wait_hops(8 * 10 + 3);
    u_axi.write_ok(REG_AGE_INTERVAL, 1);
    wait_hops(8 * 15 + 3);
    u_axi.write_ok(REG_AGE_INTERVAL, 0);
    first_request = hop_cycle_list[8 * 11 - 1];
    last_request = hop_cycle_list[8 * 15 - 1];

    // Frequency 255 is first used by the last hop of pixel 31
    wait_hops(8 * 32);
    u_axi.write_ok(REG_CONTROL, 0);
    wait_cycles(2 * hop_period);

    for (int f = 0; f < 256; f++) begin
      logic [31:0] data;
      int n;
      int low;
      int high;
      n = 8 * (f % 32) + f / 32;
      if (hop_freq[n] != f) begin
        tb_error($sformatf("aging: hop %0d used frequency %0d, expected %0d", n, hop_freq[n], f));
      end
      low = hop_cycle_list[n] > last_request + AGE_REACH_CYCLES ? AGED_COUNT + 1 : AGED_COUNT;
      high = hop_cycle_list[n] <= first_request ? AGED_COUNT : AGED_COUNT + 1;
      for (int later = 8 * 32; later < hops_issued; later++) begin
        if (hop_freq[later] == f) begin
          low++;
          high++;
        end
      end
      u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
      if (int'(data[31:16]) != AGED_COUNT) begin
        tb_error($sformatf("aging: FLAG_TABLE[%0d] flag count %0d, expected %0d after %0d halvings",
                           f, data[31:16], AGED_COUNT, AGE_HALVINGS), 2);
      end
      if (int'(data[15:0]) < low || int'(data[15:0]) > high) begin
        tb_error($sformatf("aging: FLAG_TABLE[%0d] use count %0d, expected %0d to %0d after %0d halvings",
                           f, data[15:0], low, high, AGE_HALVINGS), 2);
      end
      if (f == 255) begin
        $display("aging: FLAG_TABLE[255] flag count %0d, use count %0d", data[31:16], data[15:0]);
      end
    end

    // With no halving owed no pass runs, so a lower FLAG_LIMIT reaches
    // entry 0 only at its next write and hop 0 of pixel 0 still takes it
    core_reset_pulse(CORE_RESET_NS);
    configure(1'b0);
    u_axi.write_ok(REG_FLAG_TABLE, 32'h0005_0000);
    u_axi.write_ok(REG_FLAG_LIMIT, 2);
    wait_cycles(AGE_SWEEP_CYCLES);
    start_run();
    wait_hops(1);
    u_axi.write_ok(REG_CONTROL, 0);
    if (hop_freq[0] != 0) begin
      tb_error($sformatf("aging: hop 0 used frequency %0d after FLAG_LIMIT fell with no write of entry 0, expected 0",
                         hop_freq[0]));
    end
  endtask

  task automatic run_backpressure();
    hop_period = 64;
    hop_dwell = 16;
    settle = 4;
    step_base = 16'h1800;
    step_delta = 16'h1000;
    a8_expected = 2;
    configure(1'b1);

    // One band jammed, so every channel flags the same hop of every pixel
    // while the stream is held
    for (int j = 0; j < 32; j++) begin
      jam_freq[96 + j] = 1'b1;
    end
    jam_enable = 1'b1;
    u_points.ready_mode = 2;
    start_run();

    // The sequencer must stop at 256 pixels ahead of the stream
    wait_hops(8 * 256);
    wait_cycles(32 * 8 * hop_period + 4 * PIXEL_CYCLES);
    if (hops_issued != 8 * 256) begin
      tb_error($sformatf("backpressure: %0d hops issued with no point taken, expected exactly %0d",
                         hops_issued, 8 * 256));
    end
    if (u_points.accepted != 0) begin
      tb_error("backpressure: points taken while pt_ready was low");
    end

    // Release: every point once, in order, then hops resume
    u_points.ready_mode = 1;
    wait_points(4 * 256, 20000);
    u_points.ready_mode = 0;

    // Every flag of the drained pixels counted once; the next flags come
    // only with the next half's results
    wait_cycles(FLAG_SKEW);
    begin
      int band_flags;
      band_flags = 0;
      for (int f = 96; f < 128; f++) begin
        logic [31:0] data;
        u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
        band_flags += flag_seen[f];
        if (int'(data[31:16]) != flag_seen[f]) begin
          tb_error($sformatf("backpressure: FLAG_TABLE[%0d] flag count %0d, expected %0d from the emitted points", f,
                             data[31:16], flag_seen[f]), 2);
        end
      end
      if (band_flags < 4 * 256) begin
        tb_error($sformatf("backpressure: the jammed band raised %0d flags over 256 pixels of four channels",
                           band_flags));
      end
      $display("backpressure: %0d flags from the jammed band counted", band_flags);
    end
    wait_hops(8 * 260);
    u_axi.read_expect(REG_POINT_COUNT, 4 * 256, 32'h0000_FFFF, "POINT_COUNT after the drain");
    for (int ch = 0; ch < 4; ch++) begin
      check_channel_counters(ch, 1'b1, "backpressure");
    end
  endtask

  task automatic run_interference();
    logic [31:0] data;
    hop_period = 96;
    flag_limit = 2;
    check_rate = 1'b1;
    configure(1'b1);

    // Band 5 fully jammed, four frequencies of band 2 jammed
    for (int j = 0; j < 32; j++) begin
      jam_freq[160 + j] = 1'b1;
    end
    for (int j = 4; j < 8; j++) begin
      jam_freq[64 + j] = 1'b1;
    end
    jam_enable = 1'b1;
    choice_check = 1'b1;
    start_run();

    // Three halves, then stop inside the fourth so no search runs at the end
    wait_hops(8 * 100);
    u_axi.write_ok(REG_CONTROL, 0);
    wait_cycles(16 * hop_period);
    check_rate = 1'b0;
    wait_points(4 * 96, 60000);
    wait_cycles(2000);

    for (int f = 0; f < 256; f++) begin
      u_axi.read_ok(REG_FLAG_TABLE + 16'(4 * f), data);
      if (int'(data[31:16]) != flag_seen[f]) begin
        tb_error($sformatf("FLAG_TABLE[%0d] flag count %0d, expected %0d from the emitted points", f, data[31:16],
                           flag_seen[f]), 2);
      end
      if (int'(data[15:0]) != use_seen[f]) begin
        tb_error($sformatf("FLAG_TABLE[%0d] use count %0d, expected %0d hops issued", f, data[15:0], use_seen[f]), 2);
      end
    end
    // A pixel with two jammed hops may settle on another candidate, so only
    // the jammed sets as a whole must raise flags
    if (flag_seen[68] + flag_seen[69] + flag_seen[70] + flag_seen[71] == 0) begin
      tb_error("the jammed frequencies of band 2 raised no flag");
    end
    begin
      int band_flags;
      band_flags = 0;
      for (int j = 0; j < 32; j++) begin
        band_flags += flag_seen[160 + j];
      end
      if (band_flags < 4 * 32) begin
        tb_error($sformatf("the jammed band 5 raised %0d flags over 96 pixels", band_flags));
      end
    end
    foreach (choice_cycle[i]) begin
      check_choice(choice_cycle[i], choice_band[i], choice_freq[i], choice_rotation[i]);
    end
    if (choice_exact < 50) begin
      tb_error($sformatf("interference: only %0d frequency choices could be checked exactly", choice_exact));
    end
    $display("interference: %0d points, %0d choices checked exactly, %0d flags", points_checked, choice_exact,
             flag_total());
  endtask

  // Counters of every channel once the run is stopped and the last deadline
  // has passed: each hop written once, no record late
  task automatic check_settled_counters(string label, int records_min, int records_max, int missing_min,
                                        int late_min = 0, int late_max = 0);
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] records;
      logic [31:0] missing;
      logic [31:0] late;
      u_axi.read_ok(channel_reg(ch, CH_RECORD_COUNT), records);
      u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), missing);
      u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
      if (int'(records[15:0]) + int'(missing[15:0]) != hops_issued || int'(late[15:0]) < late_min ||
          int'(late[15:0]) > late_max) begin
        tb_error($sformatf("%s: channel %0d RECORD_COUNT %0d + MISSING_COUNT %0d against %0d hops, LATE_COUNT %0d, expected %0d to %0d",
                           label, ch, records[15:0], missing[15:0], hops_issued, late[15:0], late_min, late_max));
      end
      if (int'(records[15:0]) < records_min || int'(records[15:0]) > records_max ||
          int'(missing[15:0]) < missing_min) begin
        tb_error($sformatf("%s: channel %0d RECORD_COUNT %0d MISSING_COUNT %0d, expected %0d to %0d records and at least %0d placeholders",
                           label, ch, records[15:0], missing[15:0], records_min, records_max, missing_min));
      end
    end
  endtask

  // Hops that restart a busy front end
  // ==========================================================================
  // Records-lost status, STATUS bit 4 of each channel (release 1.5)
  // ==========================================================================

  // Bit 4 of channel ch's STATUS, read through the AXI port
  task automatic read_lost(int ch, output logic lost);
    logic [31:0] status;
    u_axi.read_ok(channel_reg(ch, CH_STATUS), status);
    lost = status[4];
  endtask

  task automatic expect_lost(int ch, logic expected, string label);
    logic lost;
    read_lost(ch, lost);
    if (lost !== expected) begin
      tb_error($sformatf("records lost: channel %0d STATUS bit 4 is %b %s, expected %b", ch, lost, label, expected));
    end
  endtask

  task automatic read_loss_counts(int ch, output int missing, output int late);
    logic [31:0] data;
    u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), data);
    missing = int'(data[15:0]);
    u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), data);
    late = int'(data[15:0]);
  endtask

  task automatic expect_loss_counts(int ch, int missing_expected, int late_expected, string label);
    int missing;
    int late;
    read_loss_counts(ch, missing, late);
    if (missing != missing_expected || late != late_expected) begin
      tb_error($sformatf("records lost: channel %0d %s: MISSING_COUNT %0d, LATE_COUNT %0d, expected %0d and %0d",
                         ch, label, missing, late, missing_expected, late_expected));
    end
  endtask

  // Interface specification, sections 3.2, 5 and 6: bit 4 sets on a
  // placeholder or a late record, clears on a write to STATUS with bit 4
  // set (alone or by broadcast), is kept through a channel reset and cleared
  // by the core reset, and a set in the cycle of the clear wins.
  task automatic run_records_lost();
    realtime hop_start;
    int lost_hops;

    // One hop whose ADC clocks stop before it can load: its placeholder is
    // written at its deadline with the clocks still stopped, and its record,
    // written once they run again, comes after the deadline and is late
    core_reset_pulse(CORE_RESET_NS);
    settle = 8;
    hop_dwell = 200;
    hop_period = 2000;
    configure(1'b0);
    for (int ch = 0; ch < 4; ch++) begin
      void'(add_window(ch, 0.0, FOREVER_NS));
      expect_lost(ch, 1'b0, "after a core reset");
    end
    start_run();
    @(hop_event);
    hop_start = $realtime;
    for (int ch = 0; ch < 4; ch++) begin
      source_stop(ch);
    end
    u_axi.write_ok(REG_CONTROL, 0);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b0, "before the deadline of a hop whose ADC clock is stopped");
    end

    // Set by a placeholder alone
    #(hop_start + (settle + hop_dwell + DEADLINE_MARGIN + 40) * core_period - $realtime);
    for (int ch = 0; ch < 4; ch++) begin
      expect_loss_counts(ch, 1, 0, "after the deadline with the clock stopped");
      expect_lost(ch, 1'b1, "after a placeholder");
    end

    // A write with bit 4 clear changes nothing; a write with it set clears
    // the bit of its own channel only
    u_axi.write_ok(channel_reg(0, CH_STATUS), 32'hFFFF_FFEF);
    expect_lost(0, 1'b1, "after a write to STATUS with bit 4 clear");
    u_axi.write_ok(channel_reg(0, CH_STATUS), 32'h0000_0010);
    expect_lost(0, 1'b0, "after a write to STATUS with bit 4 set");
    u_axi.write_ok(channel_reg(1, CH_STATUS), 32'hFFFF_FFFF);
    expect_lost(1, 1'b0, "after a write of all ones to STATUS");
    expect_lost(2, 1'b1, "after writes to the STATUS of channels 0 and 1");
    expect_lost(3, 1'b1, "after writes to the STATUS of channels 0 and 1");

    // Set by a late record alone: the clocks run again, the record comes
    // after its hop's deadline and is dropped as late
    #(hop_start + 700.0 * core_period - $realtime);
    for (int ch = 0; ch < 4; ch++) begin
      source_start(ch);
    end
    #(hop_start + 1300.0 * core_period - $realtime);
    for (int ch = 0; ch < 2; ch++) begin
      expect_loss_counts(ch, 1, 1, "after the late record");
      expect_lost(ch, 1'b1, "after a late record alone");
    end

    // Kept through a channel reset
    rx_rst_n = 4'b0000;
    #(channel_reset_ns(0) > channel_reset_ns(3) ? channel_reset_ns(0) : channel_reset_ns(3));
    #(channel_reset_ns(1) > channel_reset_ns(2) ? channel_reset_ns(1) : channel_reset_ns(2));
    rx_rst_n = 4'b1111;
    wait_cycles(4);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b1, "after a channel reset");
    end

    // Cleared in all four by one broadcast write to register 6 (0x1418)
    u_axi.write_ok(broadcast_reg(CH_STATUS), 32'h0000_0010);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b0, "after a broadcast write to 0x1418 with bit 4 set");
    end
    $display("records lost: set by a placeholder and by a late record, kept through a channel reset, cleared by direct and broadcast writes");
  endtask

  // The clear meeting a set. With every channel blanked, each hop command
  // gets its placeholder when the partition takes it, in one cycle at a
  // fixed offset from the hop at the top's port. Channel 0 is probed once a
  // hop at offsets from that hop swept one cycle at a time (the hop's edge
  // is chosen of either parity, since the AXI port moves on every second
  // edge): a read of MISSING_COUNT shows from which offset a read sees the
  // hop's placeholder, and a write of STATUS bit 4, followed by a read of
  // STATUS, from which offset the clear comes after it. A read taken at the
  // partition at edge t returns the counts after edge t + 1, and a write
  // taken at edge t clears at edge t + 2, where a placeholder counted at
  // the same edge leaves the bit set (interface specification, sections 3.2
  // and 6). So the first offset at which a read sees the placeholder is the
  // first at which a clear leaves bit 4 at 0, and the clear one offset
  // earlier lands in the placeholder's own cycle and leaves the bit set.
  // The offsets are those of the AXI handshakes, so the check rests on the
  // top carrying a read and a write handshaken at one edge to the
  // partition alike; the bench cannot see the partition's own edges.
  localparam int SWEEP_PERIOD = 67;
  localparam int SWEEP_FIRST = -16;
  localparam int SWEEP_LAST = 8;

  task automatic run_clear_meets_set();
    int read_seen [SWEEP_LAST - SWEEP_FIRST + 1];
    int clear_left [SWEEP_LAST - SWEEP_FIRST + 1];
    int first_seen;
    int first_clear;
    int trials;
    logic [31:0] data;

    core_reset_pulse(CORE_RESET_NS);
    hop_period = SWEEP_PERIOD;
    hop_dwell = 16;
    settle = 8;
    configure(1'b0);
    foreach (read_seen[i]) begin
      read_seen[i] = -1;
      clear_left[i] = -1;
    end
    blank_req = 4'b1111;
    for (int ch = 0; ch < 4; ch++) begin
      void'(add_window(ch, 0.0, 0.0));
    end
    start_run();

    trials = 0;
    for (int is_write = 0; is_write < 2; is_write++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int delay = SWEEP_PERIOD + SWEEP_FIRST - 2; delay <= SWEEP_PERIOD + SWEEP_LAST - 2; delay++) begin
          longint next_edge;
          int count_before;
          int offset;
          // A hop of the chosen parity that is not the last of its pixel,
          // so that the next one follows exactly HOP_PERIOD later; every
          // earlier hop has had its placeholder
          do begin
            @(hop_event);
            next_edge = u_axi.edge_number + 1 + SWEEP_PERIOD;
          end while (next_edge % 2 != parity || hops_issued % 8 == 0);
          count_before = hops_issued;
          wait_cycles(delay);
          if (is_write) begin
            u_axi.write_ok(channel_reg(0, CH_STATUS), 32'h0000_0010);
            offset = int'(u_axi.aw_edge - next_edge);
            u_axi.read_ok(channel_reg(0, CH_STATUS), data);
            if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST) begin
              clear_left[offset - SWEEP_FIRST] = int'(data[4]);
            end
          end else begin
            u_axi.read_ok(channel_reg(0, CH_MISSING_COUNT), data);
            offset = int'(u_axi.ar_edge - next_edge);
            if (int'(data[15:0]) != count_before && int'(data[15:0]) != count_before + 1) begin
              tb_error($sformatf("clear meets set: MISSING_COUNT %0d with %0d hops before the last, all blanked",
                                 data[15:0], count_before));
            end
            if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST) begin
              read_seen[offset - SWEEP_FIRST] = int'(data[15:0]) - count_before;
            end
          end
          trials++;
        end
      end
    end
    u_axi.write_ok(REG_CONTROL, 0);
    if (hops_issued >= 256) begin
      tb_error($sformatf("clear meets set: %0d hops, a buffer half would be searched", hops_issued));
    end

    // Each kind steps once from its before-value to its after-value
    first_seen = SWEEP_LAST + 1;
    first_clear = SWEEP_LAST + 1;
    for (int offset = SWEEP_LAST; offset >= SWEEP_FIRST; offset--) begin
      int i;
      i = offset - SWEEP_FIRST;
      // Offsets at the sweep's ends may be missed by the AXI handshake's lead
      if (read_seen[i] == 1 && first_seen == offset + 1) begin
        first_seen = offset;
      end
      if (clear_left[i] == 0 && first_clear == offset + 1) begin
        first_clear = offset;
      end
    end
    $write("clear meets set: offsets %0d to %0d, reads seeing the placeholder", SWEEP_FIRST, SWEEP_LAST);
    foreach (read_seen[i]) $write(" %0d", read_seen[i]);
    $write("; bit 4 after a clear");
    foreach (clear_left[i]) $write(" %0d", clear_left[i]);
    $display("");
    for (int offset = first_seen - 2; offset <= first_seen; offset++) begin
      if (offset >= SWEEP_FIRST && (read_seen[offset - SWEEP_FIRST] < 0 || clear_left[offset - SWEEP_FIRST] < 0)) begin
        tb_error($sformatf("clear meets set: offset %0d from the hop not reached", offset));
      end
    end
    for (int offset = SWEEP_FIRST; offset < first_seen; offset++) begin
      if (read_seen[offset - SWEEP_FIRST] > 0) begin
        tb_error($sformatf("clear meets set: a read at offset %0d saw the placeholder, one at %0d did not", offset,
                           first_seen - 1));
      end
    end
    for (int offset = SWEEP_FIRST; offset < first_clear; offset++) begin
      if (clear_left[offset - SWEEP_FIRST] == 0) begin
        tb_error($sformatf("clear meets set: a clear at offset %0d left bit 4 at 0, one at %0d left it set", offset,
                           first_clear - 1));
      end
    end
    if (first_seen <= SWEEP_FIRST || first_seen > SWEEP_LAST) begin
      tb_error($sformatf("clear meets set: the placeholder is seen from offset %0d, outside the sweep", first_seen));
    end else if (first_clear != first_seen) begin
      tb_error($sformatf("clear meets set: reads see the placeholder from offset %0d, so the clear at offset %0d lands in its cycle and must leave bit 4 set, but bit 4 read 0 after clears from offset %0d",
                         first_seen, first_seen - 1, first_clear));
    end else begin
      $display("clear meets set: %0d probes; reads see the placeholder from offset %0d, the clear at offset %0d meets it and leaves bit 4 set",
               trials, first_seen, first_seen - 1);
    end

    // Cleared by the core reset, each channel having been set just before
    wait_hops((hops_issued + 7) / 8 * 8);
    wait_cycles(8);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b1, "with every hop blanked");
    end
    blank_req = 4'b0000;
    core_reset_pulse(CORE_RESET_NS);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b0, "after a core reset");
    end
  endtask

  task automatic run_restart();
    int hops;
    hop_period = 64;
    hop_dwell = 100;
    settle = 200;
    // Odd multiples of 256 reach every entry of the NCO table
    step_base = 16'h0100;
    step_delta = 16'h0200;
    configure(1'b1);

    // Each command restarts the one before, so five live hops are
    // outstanding at once until their deadlines, and only the last hop
    // completes. Every channel then finishes its half in the same cycle,
    // so all four results of a pixel meet at the assembler.
    for (int ch = 0; ch < 4; ch++) begin
      void'(add_window(ch, 0.0, 0.0));
    end
    start_run();
    wait_hops(8 * 32 + 1);
    u_axi.write_ok(REG_CONTROL, 0);
    wait_cycles(8 * hop_period + settle + hop_dwell + DEADLINE_MARGIN + 20);
    check_settled_counters("restart", 1, 1, hops_issued - 1);
    wait_points(4 * 32, 32 * PIXEL_CYCLES + 4000);
    if (blanked_points != 4 * 32) begin
      tb_error($sformatf("restart: %0d of %0d points blanked", blanked_points, 4 * 32));
    end

    // The busy time swept across the hop period: a record that just
    // escapes the next command is written, never late
    u_axi.write_ok(REG_CONTROL, 0);
    core_reset_pulse(CORE_RESET_NS);
    hop_dwell = 16;
    settle = 64;
    configure(1'b0);
    start_run();
    for (int value = 64; value >= 4; value--) begin
      hops = hops_issued;
      wait_hops(hops + 3);
      u_axi.write_ok(broadcast_reg(CH_SETTLE), value);
    end
    u_axi.write_ok(REG_CONTROL, 0);
    wait_cycles(8 * hop_period + 64 + hop_dwell + DEADLINE_MARGIN + 20);
    check_settled_counters("settle sweep", 40, hops_issued, 20);
    $display("restart: %0d hops in the settle sweep", hops_issued);

    // A long settle, restarted, then a short one that completes. The second
    // hop's deadline comes before the first's, and its record, which reaches
    // the writer before either, is written while the restarted hop gets its
    // placeholder. No record is late.
    core_reset_pulse(CORE_RESET_NS);
    settle = 8;
    configure(1'b0);
    start_run();
    for (int gap = 28; gap <= 64; gap++) begin
      repeat (2) begin
        wait_hops(hops_issued + 1);
        u_axi.write_ok(broadcast_reg(CH_SETTLE), settle + gap);
        wait_hops(hops_issued + 1);
        u_axi.write_ok(broadcast_reg(CH_SETTLE), settle);
      end
    end
    u_axi.write_ok(REG_CONTROL, 0);
    wait_cycles(8 * hop_period + settle + 64 + hop_dwell + DEADLINE_MARGIN + 20);
    check_settled_counters("settle alternating", 4, hops_issued, hops_issued / 2 - 2);

    // One pixel at the longest dwell in use, whose amplitude passes 8192
    // before correction, one at dwell zero, whose records have amplitude
    // zero and are flagged on phase alone, then ordinary pixels to fill the
    // half. Each setting is changed with the run stopped.
    core_reset_pulse(CORE_RESET_NS);
    step_base = 16'h0C00;
    step_delta = 16'h0800;
    settle = 8;
    hop_dwell = 992;
    hop_period = 1100;
    configure(1'b0);
    for (int pixel = 0; pixel < 3; pixel++) begin
      start_run();
      wait_hops(8 * pixel + 1);
      u_axi.write_ok(REG_CONTROL, 0);
      wait_hops(8 * pixel + 8);
      hop_dwell = pixel == 0 ? 0 : 32;
      hop_period = 64;
      u_axi.write_ok(REG_HOP_DWELL, hop_dwell);
      u_axi.write_ok(REG_HOP_PERIOD, hop_period);
      wait_cycles(2 * 1100);
    end
    start_run();
    blank_beside_record();
    wait_points(4 * 32, 32 * 8 * hop_period + 32 * PIXEL_CYCLES + 4000);
    record_meets_placeholder();
    run_records_lost();
    run_clear_meets_set();
    run_record_order();
  endtask

  function automatic int flag_total();
    int total;
    total = 0;
    foreach (flag_seen[f]) begin
      total += flag_seen[f];
    end
    return total;
  endfunction

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // With test_mode high every reset tree follows its own port, so after a
  // core reset released in test mode the top's logic first changes state
  // at edge 0 and cfg_phase is first high in the cycle ending at edge 1
  bit           release_in_test_mode = 1'b0;

  always @(posedge rst_core_n) begin
    release_in_test_mode = test_mode;
  end

  function automatic longint first_cfg_phase_edge();
    return release_in_test_mode ? 1 : FIRST_CFG_PHASE_EDGE;
  endfunction

  // AXI outputs that change at an edge ending a cycle with cfg_phase low,
  // where functional mode has no clk_cfg edge
  bit           axi_watch = 1'b0;
  int           axi_changes_off_phase = 0;
  logic [40:0]  axi_outputs_last;
  logic         cfg_phase_last;

  always @(negedge clk_core) begin
    logic [40:0] outputs;
    outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp};
    if (axi_watch && cfg_phase_last === 1'b0 && outputs !== axi_outputs_last) begin
      axi_changes_off_phase++;
    end
    axi_outputs_last = outputs;
    cfg_phase_last = cfg_phase;
  end

  task automatic expect_ready(int ch, logic expected, realtime marker_time, string label);
    logic [31:0] status;
    u_axi.read_ok(channel_reg(ch, CH_STATUS), status);
    if (status[0] !== expected) begin
      tb_error($sformatf("channel %0d STATUS 0x%08h %s, expected ready %b", ch, status, label, expected));
    end
    if ($realtime > marker_time + (MARKER_CYCLES - 4) * source_period(ch)) begin
      tb_error($sformatf("channel %0d STATUS read %s ended after the next marker, so it tells nothing", ch, label));
    end
  endtask

  // Capture mode, scan_en low and test_mode high, on an idle block
  task automatic test_mode_checks();
    logic [31:0] data;
    realtime marker_time;

    // Values for the core reset to clear
    u_axi.write_ok(REG_HOP_DWELL, 32'h2A5);
    for (int ch = 0; ch < 4; ch++) begin
      u_axi.write_ok(channel_reg(ch, CH_SEARCH_K0), 32'hA5C0 + ch);
    end
    u_axi.read_expect(channel_reg(0, CH_STATUS), 1, 32'h1, "channel 0 STATUS.ready before test mode");

    // clk_cfg on every clk_core edge: the slave answers a master that
    // runs on every edge, and some of its outputs change between the
    // clk_cfg edges of functional mode
    @(posedge clk_core);
    #1.0;
    test_mode = 1'b1;
    wait_cycles(2);
    u_axi.every_edge = 1'b1;
    axi_watch = 1'b1;
    u_axi.read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
    u_axi.read_expect(REG_HOP_DWELL, 32'h2A5, 32'hFFFF_FFFF, "HOP_DWELL in test mode");
    axi_watch = 1'b0;
    u_axi.every_edge = 1'b0;
    if (axi_changes_off_phase == 0) begin
      tb_error("test mode: no AXI output changed between the clk_cfg edges of functional mode");
    end

    // Core reset just after a marker of channel 0. It clears the top and
    // every partition's core side, but not the clk_rx trees, so the front
    // ends keep their ready status without a new marker.
    source_wait_marker(0, marker_time);
    @(posedge clk_core);
    #1.0;
    core_reset_pulse(8.0 * core_period);
    wait_cycles(8);
    test_mode = 1'b0;
    expect_ready(0, 1'b1, marker_time, "after a core reset in test mode");
    u_axi.read_expect(REG_HOP_DWELL, 0, 32'hFFFF_FFFF, "HOP_DWELL after a core reset in test mode");
    for (int ch = 0; ch < 4; ch++) begin
      u_axi.read_expect(channel_reg(ch, CH_SEARCH_K0), 0, 32'hFFFF_FFFF,
                        $sformatf("channel %0d SEARCH_K0 after a core reset in test mode", ch));
    end

    // Channel reset released mid-cycle, two clk_rx edges ahead of the one
    // that takes a marker. Through the synchronizer that marker would be
    // missed; in test mode the front end is already out of reset.
    test_mode = 1'b1;
    source_wait_marker(0, marker_time);
    source_wait_edges(0, MARKER_CYCLES - 6);
    #(0.5 * source_period(0));
    rx_rst_n[0] = 1'b0;
    source_wait_edges(0, 4);
    #(0.5 * source_period(0));
    rx_rst_n[0] = 1'b1;
    source_wait_edges(0, 5);
    wait_cycles(4);
    test_mode = 1'b0;
    expect_ready(0, 1'b1, marker_time + MARKER_CYCLES * source_period(0),
                 "after a channel reset in test mode");
    $display("test mode: %0d AXI output changes between functional clk_cfg edges", axi_changes_off_phase);
  endtask

  // ==========================================================================
  // Top control checks
  // ==========================================================================

  // Channels 0 and 1 skip single hops while the hop period is swept across
  // the time that the previous hop's record takes to reach the writer. At
  // some period that record arrives while the skipped hop's placeholder is
  // still queued, and it must wait in the intake and still be written as a
  // valid record.
  task automatic blank_beside_record();
    int base_period;
    int first_period;
    base_period = hop_period;

    // HOP_PERIOD is at least 64 while the run is set
    first_period = settle + hop_dwell + 24 < 64 ? 64 : settle + hop_dwell + 24;
    for (int trial = 0; trial < 24; trial++) begin
      int period;
      int next;
      period = first_period + trial % 8;
      wait_hops(hops_issued + 1);
      if (hops_issued % 8 == 7) begin
        wait_hops(hops_issued + 1);
      end

      // The sequencer takes the period at the hop before the skipped one
      next = hops_issued;
      u_axi.write_ok(REG_HOP_PERIOD, period);
      wait_hops(next + 1);
      hop_period = period;
      fork
        blank_one_hop(0, next + 1);
        blank_one_hop(1, next + 1);
      join
    end

    u_axi.write_ok(REG_HOP_PERIOD, base_period);
    wait_hops(hops_issued + 1);
    hop_period = base_period;
  endtask

  // ==========================================================================
  // Partition control checks
  // ==========================================================================

  // A record that reaches the writer in the cycle that the partition takes
  // a hop blanked alone waits behind that hop's placeholder, and must then
  // be written, not dropped as late. Channel 0's SETTLE steps by one per
  // pair of hops, so that the live hop's record sweeps across the next
  // command, around the point where their cycles meet.
  localparam int MEET_SPAN = 6;

  task automatic record_meets_placeholder();
    int centre;
    core_reset_pulse(CORE_RESET_NS);
    hop_period = 64;
    hop_dwell = 16;
    settle = 4;
    configure(1'b0);
    start_run();
    wait_hops(3);
    centre = hop_period - hop_dwell - int'(RECORD_READ_CYCLES);
    for (int value = centre - MEET_SPAN; value <= centre + MEET_SPAN; value++) begin
      u_axi.write_ok(channel_reg(0, CH_SETTLE), value);
      blank_one_hop(0, hops_issued + 1);
    end
    stop_and_settle();
    wait_cycles(centre + MEET_SPAN);
    check_sweep_counters(0, "records beside single-hop placeholders");
  endtask

  // ==========================================================================
  // Record order behind restarted hops
  // ==========================================================================

  // Outcome of a hop whose front end is busy for busy clk_rx cycles (SETTLE
  // plus dwell) and whose next command follows gap core cycles later, or
  // never when gap is negative. The next command restarts a busy front end,
  // and a hop that completes has its record at the writer within
  // DEADLINE_MARGIN.
  function automatic hop_class_t order_class(int busy, longint gap);
    if (gap < 0 || gap >= busy + DEADLINE_MARGIN) begin
      return HOP_VALID;
    end else if (gap < busy) begin
      return HOP_MISSING;
    end
    return HOP_MAY;
  endfunction

  // Counters of every channel against one write that changed the busy time
  // while running. Hops taken at the top before first_new hold the old
  // value, hops taken after last_either the new one, and hops in between
  // either. Every hop is written once and no record is late.
  task automatic check_record_order(string label, longint first_new, longint last_either, int busy_old,
                                    int busy_new);
    int records_min;
    int records_max;
    int missing_min;
    int missing_max;
    records_min = 0;
    records_max = 0;
    missing_min = 0;
    missing_max = 0;
    for (int n = 0; n < hops_issued; n++) begin
      longint gap;
      hop_class_t outcome_old;
      hop_class_t outcome_new;
      hop_class_t outcome;
      gap = n + 1 < hops_issued ? hop_cycle_list[n + 1] - hop_cycle_list[n] : -1;
      outcome_old = order_class(busy_old, gap);
      outcome_new = order_class(busy_new, gap);
      if (hop_cycle_list[n] < first_new) begin
        outcome = outcome_old;
      end else if (hop_cycle_list[n] > last_either) begin
        outcome = outcome_new;
      end else begin
        outcome = outcome_old == outcome_new ? outcome_old : HOP_MAY;
      end
      records_min += outcome == HOP_VALID;
      records_max += outcome != HOP_MISSING;
      missing_min += outcome == HOP_MISSING;
      missing_max += outcome != HOP_VALID;
    end

    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] records;
      logic [31:0] missing;
      logic [31:0] late;
      u_axi.read_ok(channel_reg(ch, CH_RECORD_COUNT), records);
      u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), missing);
      u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
      $display("record order, %s: channel %0d RECORD_COUNT %0d MISSING_COUNT %0d LATE_COUNT %0d, expected %0d to %0d, %0d to %0d and 0 for %0d hops",
               label, ch, records[15:0], missing[15:0], late[15:0], records_min, records_max, missing_min,
               missing_max, hops_issued);
      if (int'(records[15:0]) < records_min || int'(records[15:0]) > records_max ||
          int'(missing[15:0]) < missing_min || int'(missing[15:0]) > missing_max ||
          int'(records[15:0]) + int'(missing[15:0]) != hops_issued || late[15:0] != 0) begin
        tb_error($sformatf("record order, %s: channel %0d RECORD_COUNT %0d MISSING_COUNT %0d LATE_COUNT %0d, expected %0d to %0d records, %0d to %0d placeholders and no late record for %0d hops",
                           label, ch, records[15:0], missing[15:0], late[15:0], records_min, records_max,
                           missing_min, missing_max, hops_issued));
      end
    end
  endtask

  // Channel ch's ADC clock stopped the given clk_rx edges after hop n and
  // started two core cycles after hop n + 8, then LATE_COUNT read before
  // the record of hop n + 8 can come
  task automatic hold_across_hops(int ch, int n, int edges, output int late_count);
    logic [31:0] late;
    longint read_cycle;
    wait_hops(n + 1);
    source_wait_edges(ch, edges);
    source_stop(ch);
    wait_hops(n + 9);
    wait_cycles(2);
    read_cycle = core_cycle + settle + hop_dwell;
    source_start(ch);
    wait_cycles(40);
    u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
    late_count = int'(late[15:0]);
    if (core_cycle > read_cycle) begin
      tb_error($sformatf("record order: channel %0d LATE_COUNT read after the next record could come, so it tells nothing",
                         ch));
    end
  endtask

  // Deadlines out of issue order, from SETTLE or HOP_DWELL lowered while
  // running, and a record held by a clock stop until it meets a listed hop
  // of its own index. A record that comes before its own deadline must be
  // written, and only the held one is late (interface specification,
  // section 6).
  task automatic run_record_order();
    longint write_start;
    longint write_end;
    longint clear_cycle;
    longint read_cycle;
    int held_late [4];
    int held_total;
    int hold_edges;

    // SETTLE 195 to 3 by broadcast, ten cycles after hop 2 of pixel 1.
    // STATUS bit 4 is cleared once the last restarted hop's deadline has
    // passed, and stays clear while only records follow.
    core_reset_pulse(CORE_RESET_NS);
    hop_period = 82;
    hop_dwell = 16;
    settle = 195;
    configure(1'b1);
    start_run();
    wait_hops(8 + 3);
    wait_cycles(10);
    write_start = core_cycle;
    u_axi.write_ok(broadcast_reg(CH_SETTLE), 3);
    write_end = core_cycle;
    settle = 3;
    if (hops_issued != 8 + 3) begin
      tb_error("record order: the SETTLE write was answered after the next hop");
    end

    clear_cycle = hop_cycle_list[8 + 2] + 195 + 16 + DEADLINE_MARGIN + 20;
    while (core_cycle < clear_cycle) begin
      wait_cycles(1);
    end
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b1, "after the restarted hops' placeholders");
    end
    u_axi.write_ok(broadcast_reg(CH_STATUS), 32'h0000_0010);
    wait_hops(8 * 2 + 1);
    stop_and_settle();
    check_record_order("SETTLE 195 to 3", write_start - 4, write_end + 4, 195 + 16, 3 + 16);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b0, "with only records after the clear");
    end

    // HOP_DWELL 512 to 16 with HOP_PERIOD 90. Hops up to one hop period
    // after the write's response may use either dwell.
    core_reset_pulse(CORE_RESET_NS);
    hop_period = 90;
    hop_dwell = 512;
    configure(1'b0);
    start_run();
    wait_hops(5);
    write_start = core_cycle;
    u_axi.write_ok(REG_HOP_DWELL, 16);
    write_end = core_cycle;
    hop_dwell = 16;

    clear_cycle = write_end + hop_period + 3 + 512 + DEADLINE_MARGIN + 20;
    while (core_cycle < clear_cycle) begin
      wait_cycles(1);
    end
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b1, "after the long-dwell hops' placeholders");
    end
    u_axi.write_ok(broadcast_reg(CH_STATUS), 32'h0000_0010);
    wait_hops(hops_issued + 3);
    stop_and_settle();
    check_record_order("HOP_DWELL 512 to 16", write_start - 4, write_end + hop_period, 3 + 512, 3 + 16);
    for (int ch = 0; ch < 4; ch++) begin
      expect_lost(ch, 1'b0, "with only records after the clear");
    end

    // SETTLE 255 to 56 with HOP_PERIOD 64, so that every hop is restarted
    // and no record comes. The first short hop's deadline passes while the
    // long hops, with later deadlines, are listed before it, so that all
    // four placeholders are counted well before the last long hop's own
    // deadline.
    core_reset_pulse(CORE_RESET_NS);
    hop_period = 64;
    hop_dwell = 16;
    settle = 255;
    configure(1'b0);
    start_run();
    wait_hops(3);
    wait_cycles(10);
    write_start = core_cycle;
    u_axi.write_ok(broadcast_reg(CH_SETTLE), 56);
    write_end = core_cycle;
    settle = 56;
    if (hops_issued != 3) begin
      tb_error("record order: the SETTLE write was answered after the next hop");
    end

    wait_hops(4);
    read_cycle = hop_cycle_list[3] + 56 + 16 + DEADLINE_MARGIN + 12;
    while (core_cycle < read_cycle) begin
      wait_cycles(1);
    end
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] missing;
      u_axi.read_ok(channel_reg(ch, CH_MISSING_COUNT), missing);
      if (missing[15:0] < 4) begin
        tb_error($sformatf("record order: channel %0d MISSING_COUNT %0d after the deadline of hop 3, expected hops 0 to 3",
                           ch, missing[15:0]));
      end
    end
    if (core_cycle > hop_cycle_list[2] + 255 + 16 + DEADLINE_MARGIN - 8) begin
      tb_error("record order: MISSING_COUNT read after the deadline of hop 2, so it tells nothing");
    end
    stop_and_settle();
    check_record_order("SETTLE 255 to 56", write_start - 4, write_end + 4, 255 + 16, 56 + 16);

    // A record held in the front end by a clock stop, a few cycles before
    // its FIFO write, for eight hops. When the clock runs again it reaches
    // the writer after its deadline, while the hop of the same index in the
    // next pixel is listed, and must be late without taking that hop's
    // place. So every late record is counted before the next record can
    // come. Channel c holds hop 3 + c, so that the listed hop sits in a
    // different slot of the list in each channel. The stop comes three
    // clk_rx edges before the write, in the middle of the edges at which
    // every channel was seen to hold its record at both grades.
    core_reset_pulse(CORE_RESET_NS);
    hop_period = 220;
    hop_dwell = 16;
    settle = 150;
    configure(1'b0);
    start_run();
    wait_hops(3);
    hold_edges = settle + hop_dwell + int'(RECORD_WRITTEN_CYCLES) - 3;
    fork
      hold_across_hops(0, 3, hold_edges, held_late[0]);
      hold_across_hops(1, 4, hold_edges, held_late[1]);
      hold_across_hops(2, 5, hold_edges, held_late[2]);
      hold_across_hops(3, 6, hold_edges, held_late[3]);
    join
    held_total = held_late[0] + held_late[1] + held_late[2] + held_late[3];
    if (held_total < 4) begin
      tb_error($sformatf("record order: %0d of 4 channels held a record across the clock stop", held_total));
    end
    stop_and_settle();
    check_settled_counters("record order, held record", 0, hops_issued, 7, 0, 1);
    for (int ch = 0; ch < 4; ch++) begin
      logic [31:0] late;
      u_axi.read_ok(channel_reg(ch, CH_LATE_COUNT), late);
      $display("record order, held record: channel %0d LATE_COUNT %0d after the restart, %0d at the end",
               ch, held_late[ch], late[15:0]);
      if (int'(late[15:0]) != held_late[ch]) begin
        tb_error($sformatf("record order, held record: channel %0d LATE_COUNT %0d after the restart, %0d at the end, expected no late record after the held one",
                           ch, held_late[ch], late[15:0]));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  realtime watchdog_ns = 2.0e6;

  initial begin
    real period_plusarg;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_plusarg)) begin
      core_period = period_plusarg;
    end
    rng_seed(seed);
    for (int f = 0; f < 256; f++) begin
      jam_freq[f] = 1'b0;
      use_seen[f] = 0;
      flag_seen[f] = 0;
    end

    // ADC clocks within 1% of clk_core, each with its own phase
    source_setup(0, core_period * 1.007, 0.9 + rng_range(0, 700) / 100.0);
    source_setup(1, core_period * 0.995, 1.3 + rng_range(0, 700) / 100.0);
    source_setup(2, core_period * 1.003, 2.1 + rng_range(0, 700) / 100.0);
    source_setup(3, core_period * 0.991, 0.4 + rng_range(0, 700) / 100.0);

    // The runs on resets and blanking load one table for all channels
    cal_shared = test_name == "blanking" || test_name == "restart" || test_name.substr(0, 5) == "reset_";
    make_calibration();
    $display("run %s, seed %0d, clk_core %0.3f ns, L = %0d", test_name, seed, core_period, SEARCH_LANES);

    case (test_name)
      "workload":      watchdog_ns = 1.2e6;
      "blanking":      watchdog_ns = 0.6e6;
      "backpressure":  watchdog_ns = 2.5e6;
      "reset_sweep":   watchdog_ns = 3.0e6;
      default:         watchdog_ns = 1.5e6;
    endcase

    // Power-on reset. The clocks run for some cycles first, so that every
    // reset net falls from its start state and the simulator clears each
    // flop behind it. The reset_min run then holds each reset for exactly
    // its minimum.
    rst_core_n = 1'b1;
    rx_rst_n = 4'b1111;
    #(8.0 * core_period + rng_range(1, 7) * 1.0);
    rst_core_n = 1'b0;
    rx_rst_n = 4'b0000;
    if (test_name == "reset_min") begin
      fork
        #(CORE_RESET_NS) rst_core_n = 1'b1;
        #(channel_reset_ns(0)) rx_rst_n[0] = 1'b1;
        #(channel_reset_ns(1)) rx_rst_n[1] = 1'b1;
        #(channel_reset_ns(2)) rx_rst_n[2] = 1'b1;
        #(channel_reset_ns(3)) rx_rst_n[3] = 1'b1;
      join
    end else begin
      #(CORE_RESET_NS + 20.0);
      rst_core_n = 1'b1;
      rx_rst_n = 4'b1111;
    end
    hop_after_reset_checked = 1'b0;
    wait_cycles(2);

    case (test_name)
      "workload":      run_workload();
      "blanking":      run_blanking();
      "reset_core":    run_reset_core();
      "reset_channel": run_reset_channel();
      "reset_min":     run_reset_min();
      "reset_sweep":   run_reset_sweep();
      "axi":           run_axi();
      "backpressure":  run_backpressure();
      "interference":  run_interference();
      "restart":       run_restart();
      "record_order":  run_record_order();
      default:         tb_error($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    if (u_frame.checked < 100) begin
      tb_error("frame bus checked in fewer than 100 cycles");
    end

    // Length of the whole simulation, from time zero
    if (test_name == "blanking") begin
      $display("FIGURE blanking_cycles %0d", core_cycle);
      if (core_cycle >= BLANKING_CYCLES_MAX) begin
        tb_error($sformatf("blanking: the simulation took %0d core cycles, not under %0d", core_cycle,
                           BLANKING_CYCLES_MAX));
      end
    end
    $display("run %s: %0d points checked, %0d frame bus cycles checked, %0d AXI transfers, %0d core cycles",
             test_name, points_checked, u_frame.checked, u_axi.transfers, core_cycle);
    $display("run %s: %0d points exact in every field, %0d ranges checked, %0d left unchecked for lack of a margin",
             test_name, exact_checked, range_checked, range_unchecked);
    $display("run %s: hops at the stream %0d valid, %0d either, %0d placeholders by rule", test_name,
             class_count[0], class_count[1], class_count[2]);
    $display("run %s: %0d point stream errors, %0d table errors, %0d other errors", test_name,
             error_kind_count[1], error_kind_count[2], error_kind_count[0]);
    if (cal_behind > 0) begin
      $display("run %s: %0d hops used a calibration entry not yet written", test_name, cal_behind);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    #1.0;
    #(watchdog_ns);
    error_count++;
    $display("ERROR %0t ns: watchdog: run %s did not finish within %0.0f ns", $time, test_name, watchdog_ns);
    finish_run();
  end

endmodule
