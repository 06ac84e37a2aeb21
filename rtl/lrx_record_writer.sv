// ============================================================================
// lrx_record_writer.sv : deadline tracking, correction and ping-pong write
// ============================================================================

module lrx_record_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic        issue_live,
  input  logic [7:0]  issue_pixel,
  input  logic [2:0]  issue_hop,
  input  logic [7:0]  issue_freq,
  input  logic [9:0]  issue_dwell,
  input  logic [7:0]  issue_settle,
  output logic        outstanding,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  output logic        lookup_valid,
  output logic [7:0]  lookup_addr,
  input  logic [31:0] lookup_data,

  output logic        write_valid,
  output logic        write_half,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic [1:0]  half_full,
  input  logic [1:0]  half_done,

  output logic        record_written,
  output logic        placeholder_written,
  output logic        record_late
);

  import lrx_pkg::*;

  localparam int PENDING_DEPTH     = 4;
  localparam int PLACEHOLDER_DEPTH = 4;

  // ==========================================================================
  // Deadline clock
  // ==========================================================================

  // Deadlines are at most 255 + 1023 + 48 cycles ahead, so a 12-bit clock
  // passes each one exactly once while its hop is listed.
  logic [11:0] now;
  logic [11:0] issue_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 12'd1;
    end
  end

  assign issue_due = now + 12'(issue_settle) + 12'(issue_dwell) + 12'(DEADLINE_MARGIN);

  // ==========================================================================
  // Record intake
  // ==========================================================================

  // The FIFO's read mux ends in this register, so the tag compare and the
  // queue updates start from flops.
  logic        intake_valid;
  logic [7:0]  intake_pixel;
  logic [2:0]  intake_hop;
  logic [7:0]  intake_freq;
  logic [15:0] intake_phase;
  logic [15:0] intake_amp;
  logic        record_pop;

  assign rec_ready = !intake_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_pixel <= '0;
      intake_hop   <= '0;
      intake_freq  <= '0;
      intake_phase <= '0;
      intake_amp   <= '0;
    end else begin
      if (rec_valid && rec_ready) begin
        intake_valid <= 1'b1;
        intake_pixel <= rec_data[REC_PIXEL_LSB +: 8];
        intake_hop   <= rec_data[REC_HOP_LSB +: 3];
        intake_freq  <= rec_data[REC_FREQ_LSB +: 8];
        intake_phase <= rec_data[REC_PHASE_LSB +: 16];
        intake_amp   <= rec_data[REC_AMP_LSB +: 16];
      end else if (record_pop) begin
        intake_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Outstanding live hops, oldest first
  // ==========================================================================

  // Deadlines need not follow issue order, since SETTLE and the dwell can
  // fall from one hop to the next. The front end takes commands in order
  // and a new one abandons the old, so a record or an expiry of a listed hop
  // retires every hop listed before it as missing, one a cycle from the head.
  logic [7:0]  pending_pixel [PENDING_DEPTH];
  logic [2:0]  pending_hop   [PENDING_DEPTH];
  logic [7:0]  pending_freq  [PENDING_DEPTH];
  logic [11:0] pending_due   [PENDING_DEPTH];
  logic [1:0]  pending_head;
  logic [1:0]  pending_tail;
  logic [2:0]  pending_count;
  logic [PENDING_DEPTH-1:0] pending_listed;
  logic [PENDING_DEPTH-1:0] pending_expired;

  logic        pending_full;
  logic [PENDING_DEPTH-1:0] head_select;
  logic [PENDING_DEPTH-1:0] later_listed;
  logic [7:0]  head_pixel;
  logic [2:0]  head_hop;
  logic [7:0]  head_freq;
  logic        head_expired;
  logic        later_expired;
  logic        live_insert;
  logic        nonlive_issue;
  logic        head_retire;
  logic        head_remove;

  logic [2:0]  placeholder_count;

  assign pending_full   = pending_count == 3'(PENDING_DEPTH);
  assign outstanding    = pending_count != 3'd0;
  assign head_select    = PENDING_DEPTH'(1) << pending_head;
  assign later_listed   = pending_listed & ~head_select;
  assign head_pixel     = pending_pixel[pending_head];
  assign head_hop       = pending_hop[pending_head];
  assign head_freq      = pending_freq[pending_head];
  assign head_expired   = pending_expired[pending_head];
  assign later_expired  = (pending_expired & later_listed) != '0;

  assign live_insert    = issue_valid && issue_live;
  assign nonlive_issue  = issue_valid && !issue_live;

  // Tag compare, registered
  logic [PENDING_DEPTH-1:0] tag_equal;
  logic [PENDING_DEPTH-1:0] intake_match;
  logic        intake_compared;
  logic        intake_fresh;
  logic        intake_checked;
  logic        head_claimed;
  logic        later_claimed;
  logic        record_match;

  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      tag_equal[i] = intake_valid
                  && pending_pixel[i] == intake_pixel
                  && pending_hop[i] == intake_hop;
    end
  end

  // Claims, one cycle after the record enters the intake. A slot loaded at
  // the same edge holds a newer hop, and a hop whose deadline has passed is
  // not claimed, so its record is late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_compared <= 1'b0;
      intake_match    <= '0;
    end else begin
      intake_compared <= intake_valid;
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        intake_match[i] <= tag_equal[i]
                        && pending_listed[i]
                        && !pending_expired[i]
                        && !(live_insert && pending_tail == 2'(i));
      end
    end
  end

  assign intake_fresh   = intake_valid && !intake_compared;
  assign intake_checked = intake_valid && intake_compared;
  assign head_claimed   = intake_checked && (intake_match & head_select) != '0;
  assign later_claimed  = intake_checked && (intake_match & later_listed) != '0;

  // Records wait while placeholders are queued, so the queue always drains.
  // A record of a later hop waits until the hops before it are retired.
  assign record_pop     = intake_checked && placeholder_count == 3'd0 && !later_claimed;
  assign record_match   = record_pop && head_claimed;

  // Nothing retires in the cycle that a new record is compared, since it
  // may claim the head. A live hop that finds the list full retires the
  // oldest as missing, whose record the front end has then abandoned anyway.
  assign head_retire    = outstanding
                       && !record_match
                       && (!head_claimed && !intake_fresh && (head_expired || later_expired || later_claimed)
                           && placeholder_count <= 3'd2
                        || pending_full && live_insert);
  assign head_remove    = record_match || head_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
    end else begin
      if (live_insert) begin
        pending_tail <= pending_tail + 2'd1;
      end
      if (head_remove) begin
        pending_head <= pending_head + 2'd1;
      end
      pending_count <= pending_count + 3'(live_insert) - 3'(head_remove);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        pending_pixel[i] <= '0;
        pending_hop[i]   <= '0;
        pending_freq[i]  <= '0;
        pending_due[i]   <= '0;
      end
    end else if (live_insert) begin
      pending_pixel[pending_tail] <= issue_pixel;
      pending_hop[pending_tail]   <= issue_hop;
      pending_freq[pending_tail]  <= issue_freq;
      pending_due[pending_tail]   <= issue_due;
    end
  end

  // A slot taken by a live hop at the same edge as the head leaves stays
  // listed, since the list was full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_listed <= '0;
    end else begin
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (live_insert && pending_tail == 2'(i)) begin
          pending_listed[i] <= 1'b1;
        end else if (head_remove && pending_head == 2'(i)) begin
          pending_listed[i] <= 1'b0;
        end
      end
    end
  end

  // Each entry's deadline flag is set one cycle after the clock passes it.
  // A record already in the intake holds off its own hop's deadline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_expired <= '0;
    end else begin
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (live_insert && pending_tail == 2'(i)) begin
          pending_expired[i] <= 1'b0;
        end else if (pending_due[i] == now && !tag_equal[i]) begin
          pending_expired[i] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Placeholder queue
  // ==========================================================================

  // Up to two entries a cycle: a retired live hop and a hop issued not live
  logic [18:0] placeholder_tag [PLACEHOLDER_DEPTH];
  logic [1:0]  placeholder_head;
  logic [1:0]  placeholder_tail;
  logic        placeholder_pop;
  logic [1:0]  placeholder_pushes;
  logic [18:0] placeholder_next;

  assign placeholder_pushes = 2'(head_retire) + 2'(nonlive_issue);
  assign placeholder_next   = placeholder_tag[placeholder_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placeholder_head  <= '0;
      placeholder_tail  <= '0;
      placeholder_count <= '0;
      for (int i = 0; i < PLACEHOLDER_DEPTH; i++) begin
        placeholder_tag[i] <= '0;
      end
    end else begin
      if (head_retire) begin
        placeholder_tag[placeholder_tail] <= {head_pixel, head_hop, head_freq};
      end
      if (nonlive_issue) begin
        placeholder_tag[placeholder_tail + 2'(head_retire)] <= {issue_pixel, issue_hop, issue_freq};
      end
      placeholder_tail <= placeholder_tail + placeholder_pushes;

      if (placeholder_pop) begin
        placeholder_head <= placeholder_head + 2'd1;
      end
      placeholder_count <= placeholder_count + 3'(placeholder_pushes) - 3'(placeholder_pop);
    end
  end

  // ==========================================================================
  // Correction pipeline
  // ==========================================================================

  // Lookup stage
  logic        lookup_stage_valid;
  logic [7:0]  lookup_stage_pixel;
  logic [2:0]  lookup_stage_hop;
  logic [7:0]  lookup_stage_freq;
  logic [15:0] lookup_stage_phase;
  logic [15:0] lookup_stage_amp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage_pixel <= '0;
      lookup_stage_hop   <= '0;
      lookup_stage_phase <= '0;
      lookup_stage_amp   <= '0;
    end else begin
      lookup_stage_pixel <= intake_pixel;
      lookup_stage_hop   <= intake_hop;
      lookup_stage_phase <= intake_phase;
      lookup_stage_amp   <= intake_amp;
    end
  end

  // The lookup drives the calibration SRAM, which keeps its contents through
  // a core reset, so its valid and address change only at clock edges
  always_ff @(posedge clk) begin
    lookup_stage_valid <= rst_n && record_match;
    lookup_stage_freq  <= intake_freq;
  end

  assign lookup_valid = lookup_stage_valid;
  assign lookup_addr  = lookup_stage_freq;

  // SRAM read and capture stages
  logic        read_stage_valid;
  logic [7:0]  read_stage_pixel;
  logic [2:0]  read_stage_hop;
  logic [7:0]  read_stage_freq;
  logic [15:0] read_stage_phase;
  logic [15:0] read_stage_amp;

  logic        capture_stage_valid;
  logic [7:0]  capture_stage_pixel;
  logic [2:0]  capture_stage_hop;
  logic [7:0]  capture_stage_freq;
  logic [15:0] capture_stage_phase;
  logic [15:0] capture_stage_amp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid    <= 1'b0;
      read_stage_pixel    <= '0;
      read_stage_hop      <= '0;
      read_stage_freq     <= '0;
      read_stage_phase    <= '0;
      read_stage_amp      <= '0;
      capture_stage_valid <= 1'b0;
      capture_stage_pixel <= '0;
      capture_stage_hop   <= '0;
      capture_stage_freq  <= '0;
      capture_stage_phase <= '0;
      capture_stage_amp   <= '0;
    end else begin
      read_stage_valid    <= lookup_stage_valid;
      read_stage_pixel    <= lookup_stage_pixel;
      read_stage_hop      <= lookup_stage_hop;
      read_stage_freq     <= lookup_stage_freq;
      read_stage_phase    <= lookup_stage_phase;
      read_stage_amp      <= lookup_stage_amp;
      capture_stage_valid <= read_stage_valid;
      capture_stage_pixel <= read_stage_pixel;
      capture_stage_hop   <= read_stage_hop;
      capture_stage_freq  <= read_stage_freq;
      capture_stage_phase <= read_stage_phase;
      capture_stage_amp   <= read_stage_amp;
    end
  end

  // Phase offset and partial gain products
  logic [15:0] offset;
  logic [15:0] gain;

  assign offset = lookup_data[31:16];
  assign gain   = lookup_data[15:0];

  // The gain product is split into four 16 x 4 products to keep each stage
  // within the cycle at the slow corner.
  logic        product_stage_valid;
  logic [7:0]  product_stage_pixel;
  logic [2:0]  product_stage_hop;
  logic [7:0]  product_stage_freq;
  logic [15:0] product_stage_phase;
  logic [19:0] product_part [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_stage_valid <= 1'b0;
      product_stage_pixel <= '0;
      product_stage_hop   <= '0;
      product_stage_freq  <= '0;
      product_stage_phase <= '0;
      for (int i = 0; i < 4; i++) begin
        product_part[i] <= '0;
      end
    end else begin
      product_stage_valid <= capture_stage_valid;
      product_stage_pixel <= capture_stage_pixel;
      product_stage_hop   <= capture_stage_hop;
      product_stage_freq  <= capture_stage_freq;
      product_stage_phase <= capture_stage_phase - offset;
      for (int i = 0; i < 4; i++) begin
        product_part[i] <= capture_stage_amp * 20'(gain[4*i +: 4]);
      end
    end
  end

  // Pair sums
  logic        sum_stage_valid;
  logic [7:0]  sum_stage_pixel;
  logic [2:0]  sum_stage_hop;
  logic [7:0]  sum_stage_freq;
  logic [15:0] sum_stage_phase;
  logic [23:0] sum_low;
  logic [23:0] sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_valid <= 1'b0;
      sum_stage_pixel <= '0;
      sum_stage_hop   <= '0;
      sum_stage_freq  <= '0;
      sum_stage_phase <= '0;
      sum_low         <= '0;
      sum_high        <= '0;
    end else begin
      sum_stage_valid <= product_stage_valid;
      sum_stage_pixel <= product_stage_pixel;
      sum_stage_hop   <= product_stage_hop;
      sum_stage_freq  <= product_stage_freq;
      sum_stage_phase <= product_stage_phase;
      sum_low         <= 24'(product_part[0]) + {product_part[1], 4'd0};
      sum_high        <= 24'(product_part[2]) + {product_part[3], 4'd0};
    end
  end

  // Full product, scale and saturation
  logic [31:0] product;
  logic [17:0] scaled;
  logic [15:0] corrected_amp;
  logic [63:0] corrected_record;
  logic [63:0] placeholder_record;

  assign product       = 32'(sum_low) + {sum_high, 8'd0};
  assign scaled        = product[31:14];
  assign corrected_amp = scaled[17:16] != 2'd0 ? 16'hffff : scaled[15:0];

  assign corrected_record   = {sum_stage_pixel, sum_stage_hop, sum_stage_freq, sum_stage_phase, corrected_amp, 1'b0, 12'd0};
  assign placeholder_record = {placeholder_next, 16'd0, 16'd0, 1'b1, 12'd0};

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  // Corrected records go first, because their pipeline cannot stall
  logic write_is_record;
  logic write_taken;

  assign placeholder_pop = !sum_stage_valid && placeholder_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_is_record <= 1'b0;
      write_data      <= '0;
    end else begin
      write_valid     <= sum_stage_valid || placeholder_pop;
      write_is_record <= sum_stage_valid;
      write_data      <= sum_stage_valid ? corrected_record : placeholder_record;
    end
  end

  assign write_half = write_data[REC_PIXEL_LSB + 5];
  assign write_addr = {write_data[REC_PIXEL_LSB +: 5], write_data[REC_HOP_LSB +: 3]};

  // A write into a half held by the search is dropped. The sequencer's
  // buffer credits make this impossible in operation.
  assign write_taken = write_valid && !half_full[write_half];

  // ==========================================================================
  // Half fill counts
  // ==========================================================================

  logic [7:0] fill_count [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count[0] <= '0;
      fill_count[1] <= '0;
      half_full     <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_taken && write_half == 1'(b)) begin
          fill_count[b] <= fill_count[b] + 8'd1;
          if (fill_count[b] == 8'd255) begin
            half_full[b] <= 1'b1;
          end
        end else if (half_done[b]) begin
          half_full[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_written      <= 1'b0;
      placeholder_written <= 1'b0;
      record_late         <= 1'b0;
    end else begin
      record_written      <= write_taken && write_is_record;
      placeholder_written <= write_taken && !write_is_record;
      record_late         <= record_pop && !head_claimed;
    end
  end

endmodule
