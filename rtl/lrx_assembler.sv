// ============================================================================
// lrx_assembler.sv : point assembler, pixel and channel order
// ============================================================================

module lrx_assembler (
  input  logic        clk,
  input  logic        rst_n,

  // Results from the channel stages
  input  logic [3:0]  res_valid,
  input  logic [63:0] res_data [4],
  output logic [3:0]  res_ready,

  // Point stream
  output logic        pt_valid,
  input  logic        pt_ready,
  output logic [63:0] pt_data,

  // Progress
  output logic [15:0] pixels_emitted,
  output logic [15:0] point_count
);

  // Read pipeline: port registers, the macro's read, a cycle for its access
  // time, and the capture
  logic read_issued;
  logic read_flight;
  logic read_settle;
  logic flight_buffer;
  logic issued_buffer;
  logic settle_buffer;
  logic capture_valid;
  logic capture_buffer;

  // Write arbitration, round robin over the channels
  logic [1:0]  last_written;
  logic [1:0]  write_channel;
  logic        write_go;
  logic [63:0] result;
  logic [18:0] cost;
  logic [63:0] write_point;
  logic        write_buffer;
  logic [8:0]  write_addr;
  logic        write_want;
  logic        write_block;

  always_comb begin
    write_channel = last_written;
    write_want    = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (res_valid[2'(last_written + 2'(k))]) begin
        write_channel = 2'(last_written + 2'(k));
        write_want    = 1'b1;
      end
    end
  end

  // A buffer takes no access at the edge after its read, so that its output
  // holds until the capture two cycles after the read; the result waits a
  // cycle in its channel's skid
  assign write_block = read_issued && issued_buffer == write_buffer;
  assign write_go    = write_want && !write_block;

  always_comb begin
    res_ready = '0;
    res_ready[write_channel] = write_go;
  end

  // Result to point
  assign result       = res_data[write_channel];
  assign cost         = result[45:27];
  assign write_point  = {result[63:56], write_channel, result[55:46],
                         cost[18:17] != 2'b00 ? 17'h1FFFF : cost[16:0],
                         result[26:0]};
  assign write_buffer = result[63];
  assign write_addr   = {result[62:56], write_channel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= 2'd3;
    end else if (write_go) begin
      last_written <= write_channel;
    end
  end

  // Presence bits, one per entry
  logic [1023:0] present;
  logic [7:0]    read_pixel;
  logic [1:0]    read_channel;
  logic          pixel_complete;
  logic          read_ok;
  logic          read_go;
  logic          read_buffer;
  logic          pipe_busy;
  logic          skid_ready;

  assign read_ok       = read_channel != 2'd0 || pixel_complete;
  assign read_buffer   = read_pixel[7];
  assign read_go       = read_ok && !pipe_busy && skid_ready && !(write_go && write_buffer == read_buffer);


  // The presence of the next pixel is registered to keep the 256-way select
  // off the read decision. It lags by a cycle, which the read pipeline covers
  // after every pixel change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_complete <= 1'b0;
    end else begin
      pixel_complete <= present[{read_pixel, 2'b00} +: 4] == 4'b1111;
    end
  end

  // Read order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pixel   <= '0;
      read_channel <= '0;
    end else if (read_go) begin
      read_channel <= read_channel + 2'd1;
      if (read_channel == 2'd3) begin
        read_pixel <= read_pixel + 8'd1;
      end
    end
  end

  // SRAM ports, a write ahead of a read
  logic        port_enable [2];
  logic        port_write  [2];
  logic [8:0]  port_addr   [2];
  logic [63:0] port_wdata  [2];
  logic [63:0] port_rdata  [2];
  logic [63:0] capture     [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable[b] <= 1'b0;
        port_write[b]  <= 1'b0;
        port_addr[b]   <= '0;
      end else begin
        port_enable[b] <= 1'b0;
        port_write[b]  <= 1'b0;
        if (write_go && write_buffer == 1'(b)) begin
          port_enable[b] <= 1'b1;
          port_write[b]  <= 1'b1;
          port_addr[b]   <= write_addr;
        end else if (read_go && read_buffer == 1'(b)) begin
          port_enable[b] <= 1'b1;
          port_addr[b]   <= {read_pixel[6:0], read_channel};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_go && write_buffer == 1'(b)) begin
        port_wdata[b] <= write_point;
      end
    end

    // Capture at the macro, two cycles after the read: the macro's output
    // changes only on a read of its own buffer (its read enable is low on
    // writes), and none follows until the capture, which the constraints
    // take as a two-cycle path
    always_ff @(posedge clk) begin
      if (read_settle && settle_buffer == 1'(b)) begin
        capture[b] <= port_rdata[b];
      end
    end
  end

  // Presence follows the SRAM port registers, which keeps the 1024-way
  // decode off the arbitration paths. The room rule keeps a write and a read
  // of one entry apart, so the cycle of lag is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (port_enable[b]) begin
          present[{1'(b), port_addr[b]}] <= port_write[b];
        end
      end
    end
  end

  lrx_sram_512x64 u_buffer0 (
    .clk    (clk),
    .enable (port_enable[0]),
    .write  (port_write[0]),
    .addr   (port_addr[0]),
    .wdata  (port_wdata[0]),
    .rdata  (port_rdata[0])
  );

  lrx_sram_512x64 u_buffer1 (
    .clk    (clk),
    .enable (port_enable[1]),
    .write  (port_write[1]),
    .addr   (port_addr[1]),
    .wdata  (port_wdata[1]),
    .rdata  (port_rdata[1])
  );


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      issued_buffer  <= 1'b0;
      read_flight    <= 1'b0;
      flight_buffer  <= 1'b0;
      read_settle    <= 1'b0;
      settle_buffer  <= 1'b0;
      capture_valid  <= 1'b0;
      capture_buffer <= 1'b0;
    end else begin
      read_issued    <= read_go;
      issued_buffer  <= read_buffer;
      read_flight    <= read_issued;
      flight_buffer  <= issued_buffer;
      read_settle    <= read_flight;
      settle_buffer  <= flight_buffer;
      capture_valid  <= read_settle;
      capture_buffer <= settle_buffer;
    end
  end

  // One read in flight keeps the skid from overflowing, and no read of a
  // buffer comes between another read and its capture
  assign pipe_busy = read_issued || read_flight || read_settle || capture_valid;

  lrx_skid #(
    .WIDTH (64)
  ) u_point_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (capture_valid),
    .in_ready  (skid_ready),
    .in_data   (capture_buffer ? capture[1] : capture[0]),
    .out_valid (pt_valid),
    .out_ready (pt_ready),
    .out_data  (pt_data)
  );

  // Emission counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_emitted <= '0;
      point_count    <= '0;
    end else if (pt_valid && pt_ready) begin
      point_count <= point_count + 16'd1;
      if (pt_data[55:54] == 2'd3) begin
        pixels_emitted <= pixels_emitted + 16'd1;
      end
    end
  end

endmodule
