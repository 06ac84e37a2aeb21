// ============================================================================
// lrx_search_loader.sv : reads a pixel's records and prepares its hops
// ============================================================================

module lrx_search_loader #(
  parameter int READ_LATENCY = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      k0,
  input  logic [15:0]      k1,
  input  logic [1:0]       half_full,
  output logic             buf_read,
  output logic             buf_half,
  output logic [7:0]       buf_addr,
  input  logic [63:0]      buf_rdata,
  input  logic             take,
  output logic             ready,
  output logic             busy,
  output logic [8*16-1:0]  phase,
  output logic [8*16-1:0]  k,
  output logic [8*8-1:0]   a8,
  output logic [7:0]       missing,
  output logic [8*8-1:0]   freq,
  output logic [7:0]       pixel,
  output logic [10:0]      amplitude,
  output logic             half,
  output logic             last
);

  // SRAM read data, captured with no logic in front
  logic [7:0]  record_pixel;
  logic [7:0]  record_freq;
  logic [15:0] record_phase;
  logic [7:0]  record_amp;
  logic        record_missing;

  always_ff @(posedge clk) begin
    record_pixel   <= buf_rdata[lrx_pkg::REC_PIXEL_LSB +: 8];
    record_freq    <= buf_rdata[lrx_pkg::REC_FREQ_LSB +: 8];
    record_phase   <= buf_rdata[lrx_pkg::REC_PHASE_LSB +: 16];
    record_amp     <= buf_rdata[lrx_pkg::REC_AMP_LSB + 8 +: 8];
    record_missing <= buf_rdata[lrx_pkg::REC_MISSING_BIT];
  end

  // Steps of one hop: read, record captured, eight multiply steps, k written
  localparam logic [3:0] CAPTURED = 4'(READ_LATENCY + 1);

  // Sequence state
  logic       loading;
  logic [3:0] step;
  logic [2:0] hop;
  logic [4:0] pixel_index;
  logic       half_index;
  logic       begin_pixel;
  logic       hop_done;

  assign begin_pixel = !loading && !ready && half_full[half_index];
  assign hop_done    = loading && (step == CAPTURED + 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      step        <= '0;
      hop         <= '0;
      pixel_index <= '0;
      half_index  <= 1'b0;
      ready       <= 1'b0;
    end else begin
      if (begin_pixel) begin
        loading <= 1'b1;
        step    <= '0;
        hop     <= '0;
      end else if (hop_done) begin
        step <= '0;
        hop  <= hop + 3'd1;
        if (hop == 3'd7) begin
          loading     <= 1'b0;
          ready       <= 1'b1;
          pixel_index <= pixel_index + 5'd1;
          if (pixel_index == 5'd31) begin
            half_index <= !half_index;
          end
        end
      end else if (loading) begin
        step <= step + 4'd1;
      end
      if (take) begin
        ready <= 1'b0;
      end
    end
  end

  assign busy = loading || ready;

  // Read request
  assign buf_read = loading && (step == 4'd0);
  assign buf_half = half_index;
  assign buf_addr = {pixel_index, hop};

  // Wavenumber k = k0 + k1 * freq, one bit of freq a cycle
  logic [15:0] accumulator;
  logic [15:0] multiplicand;
  logic [7:0]  multiplier;

  always_ff @(posedge clk) begin
    if (step == CAPTURED) begin
      accumulator  <= k0;
      multiplicand <= k1;
      multiplier   <= record_freq;
    end else begin
      if (multiplier[0]) begin
        accumulator <= accumulator + multiplicand;
      end
      multiplicand <= {multiplicand[14:0], 1'b0};
      multiplier   <= {1'b0, multiplier[7:1]};
    end
  end

  // Prepared hops
  logic [7:0] record_a8;

  assign record_a8 = record_missing ? 8'd0 : record_amp;

  // The write strobe of each hop is decoded a cycle early, because it
  // enables a whole slot of the prepared hops.
  logic [7:0] write_hop;
  logic [7:0] write_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hop <= '0;
      write_k   <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        write_hop[slot] <= loading && (step == CAPTURED - 4'd1) && (hop == 3'(slot));
        write_k[slot]   <= loading && (step == CAPTURED + 4'd8) && (hop == 3'(slot));
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (write_hop[slot]) begin
        phase[slot*16 +: 16] <= record_phase;
        a8[slot*8 +: 8]      <= record_a8;
        missing[slot]        <= record_missing;
        freq[slot*8 +: 8]    <= record_freq;
      end
      if (write_k[slot]) begin
        k[slot*16 +: 16] <= accumulator;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_hop != '0) begin
      if (write_hop[0]) begin
        pixel     <= record_pixel;
        amplitude <= {3'd0, record_a8};
        half      <= half_index;
        last      <= (pixel_index == 5'd31);
      end else begin
        amplitude <= amplitude + {3'd0, record_a8};
      end
    end
  end

endmodule
