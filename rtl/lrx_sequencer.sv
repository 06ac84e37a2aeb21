// ============================================================================
// lrx_sequencer.sv : hop sequencer with flag-count frequency choice
// ============================================================================

module lrx_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        run,
  input  logic [15:0] hop_period,
  input  logic [9:0]  hop_dwell_setting,
  input  logic [15:0] step_base,
  input  logic [15:0] step_delta,
  input  logic [15:0] flag_limit,
  input  logic [15:0] age_interval,

  // Flow control
  input  logic [1:0]  buf_free [4],
  input  logic [15:0] pixels_emitted,

  // Interference flags from the partitions
  input  logic [3:0]  flag_valid,
  input  logic [7:0]  flag_freq [4],
  output logic [3:0]  flag_ready,

  // Flag table register access
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_ready,
  output logic        table_done,
  output logic [31:0] table_rdata,

  // Hop command
  output logic        hop_valid,
  output logic [7:0]  hop_pixel,
  output logic [2:0]  hop_index,
  output logic [7:0]  hop_freq,
  output logic [15:0] hop_step,
  output logic [9:0]  hop_dwell,

  // Status
  output logic        table_cleared,
  output logic        pixel_active,
  output logic [15:0] pixel_count
);

  typedef enum logic [2:0] {
    START,
    BAND,
    PICK,
    SCAN_WAIT,
    STEP,
    ISSUE
  } state_t;

  localparam logic [15:0] MIN_PERIOD = 16'd64;

  state_t       state;
  logic [2:0]   hop;
  logic [15:0]  pixel_next;
  logic [7:0]   pixel_tag;
  logic [4:0]   pointer [8];
  logic [31:0]  rotated;
  logic [4:0]   choice;
  logic [7:0]   frequency;
  logic [15:0]  product;
  logic [2:0]   bit_index;
  logic [15:0]  timer;
  logic [15:0]  period;
  logic [15:0]  age_count;
  logic         age_start;
  logic         start_ok;
  logic [15:0]  backlog;

  // Flag table
  logic [255:0] over_threshold;
  logic         use_valid;
  logic [7:0]   use_freq;
  logic         use_ready;
  logic         held_valid;
  logic [7:0]   held_freq;
  logic         held_ready;
  logic         scan_start;
  logic         scan_done;
  logic [4:0]   scan_pick;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [31:0]  sram_wdata;
  logic [31:0]  sram_rdata;

  lrx_flag_table u_table_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .flag_limit     (flag_limit),
    .table_ready    (table_cleared),
    .over_threshold (over_threshold),
    .axi_valid      (table_valid),
    .axi_write      (table_write),
    .axi_addr       (table_addr),
    .axi_wdata      (table_wdata),
    .axi_ready      (table_ready),
    .axi_done       (table_done),
    .axi_rdata      (table_rdata),
    .use_valid      (use_valid),
    .use_freq       (use_freq),
    .use_ready      (use_ready),
    .flag_valid     (held_valid),
    .flag_freq      (held_freq),
    .flag_ready     (held_ready),
    .age_start      (age_start),
    .scan_start     (scan_start),
    .scan_band      (hop),
    .scan_first     (pointer[hop]),
    .scan_done      (scan_done),
    .scan_pick      (scan_pick),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  lrx_sram_256x32 u_flag_table (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Flag arbitration, round robin over the partitions
  logic [1:0] last_served;
  logic [1:0] flag_pick;
  logic       flag_any;

  always_comb begin
    flag_pick = last_served;
    flag_any  = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (flag_valid[2'(last_served + 2'(k))]) begin
        flag_pick = 2'(last_served + 2'(k));
        flag_any  = 1'b1;
      end
    end
  end

  always_comb begin
    flag_ready = '0;
    if (!held_valid && flag_any) begin
      flag_ready[flag_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_freq   <= '0;
      last_served <= 2'd3;
    end else begin
      if (!held_valid && flag_any) begin
        held_valid  <= 1'b1;
        held_freq   <= flag_freq[flag_pick];
        last_served <= flag_pick;
      end else if (held_ready) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Pixel start rule
  assign backlog  = pixel_next - pixels_emitted;
  assign start_ok = (pixel_next[4:0] != 5'd0 || &{buf_free[0][pixel_next[5]], buf_free[1][pixel_next[5]],
                                                   buf_free[2][pixel_next[5]], buf_free[3][pixel_next[5]]})
                    && backlog < 16'd256;
  assign period   = hop_period < MIN_PERIOD ? MIN_PERIOD : hop_period;

  // First frequency below threshold in rotation order
  logic [4:0] offset;
  logic       all_over;

  always_comb begin
    offset   = '0;
    all_over = 1'b1;
    for (int i = 31; i >= 0; i--) begin
      if (!rotated[i]) begin
        offset   = 5'(i);
        all_over = 1'b0;
      end
    end
  end

  assign frequency = {hop, choice};

  // Hop issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= START;
      hop         <= '0;
      pixel_next  <= '0;
      pixel_tag   <= '0;
      rotated     <= '0;
      choice      <= '0;
      product     <= '0;
      bit_index   <= '0;
      timer       <= '0;
      age_count   <= '0;
      age_start   <= 1'b0;
      scan_start  <= 1'b0;
      use_valid   <= 1'b0;
      use_freq    <= '0;
      hop_valid   <= 1'b0;
      hop_pixel   <= '0;
      hop_index   <= '0;
      hop_freq    <= '0;
      hop_step    <= '0;
      hop_dwell   <= '0;
      for (int b = 0; b < 8; b++) begin
        pointer[b] <= '0;
      end
    end else begin
      hop_valid  <= 1'b0;
      age_start  <= 1'b0;
      scan_start <= 1'b0;
      if (timer != 16'd0) begin
        timer <= timer - 16'd1;
      end
      if (use_ready) begin
        use_valid <= 1'b0;
      end

      case (state)
        START: begin
          if (run && table_cleared && start_ok) begin
            pixel_tag <= pixel_next[7:0];
            state     <= BAND;
          end
        end

        BAND: begin
          rotated <= 32'({over_threshold[hop*32 +: 32], over_threshold[hop*32 +: 32]} >> pointer[hop]);
          state   <= PICK;
        end

        PICK: begin
          product   <= step_base;
          bit_index <= '0;
          if (all_over) begin
            scan_start <= 1'b1;
            state      <= SCAN_WAIT;
          end else begin
            choice <= pointer[hop] + offset;
            state  <= STEP;
          end
        end

        SCAN_WAIT: begin
          if (scan_done) begin
            choice <= scan_pick;
            state  <= STEP;
          end
        end

        // step = STEP_BASE + f * STEP_DELTA, one bit of f a cycle
        STEP: begin
          if (frequency[bit_index]) begin
            product <= product + (step_delta << bit_index);
          end
          bit_index <= bit_index + 3'd1;
          if (bit_index == 3'd7) begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (timer == 16'd0) begin
            hop_valid    <= 1'b1;
            hop_pixel    <= pixel_tag;
            hop_index    <= hop;
            hop_freq     <= frequency;
            hop_step     <= product;
            hop_dwell    <= hop_dwell_setting;
            use_valid    <= 1'b1;
            use_freq     <= frequency;
            pointer[hop] <= choice + 5'd1;
            timer        <= period - 16'd1;
            hop          <= hop + 3'd1;
            if (hop == 3'd0) begin
              pixel_next <= pixel_next + 16'd1;
            end

            // Aging after the last hop of every AGE_INTERVAL-th pixel
            if (hop == 3'd7) begin
              if (age_interval != 16'd0 && age_count + 16'd1 >= age_interval) begin
                age_start <= 1'b1;
                age_count <= '0;
              end else begin
                age_count <= age_count + 16'd1;
              end
            end
            state <= hop == 3'd7 ? START : BAND;
          end
        end

        default: begin
          state <= START;
        end
      endcase
    end
  end

  assign pixel_active = hop != 3'd0;
  assign pixel_count  = pixel_next;

endmodule
