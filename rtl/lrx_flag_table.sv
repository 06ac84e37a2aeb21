// ============================================================================
// lrx_flag_table.sv : flag-count table access and over-threshold vector
// ============================================================================

module lrx_flag_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  flag_limit,
  output logic         table_ready,
  output logic [255:0] over_threshold,

  // Register bus access
  input  logic         axi_valid,
  input  logic         axi_write,
  input  logic [7:0]   axi_addr,
  input  logic [31:0]  axi_wdata,
  output logic         axi_ready,
  output logic         axi_done,
  output logic [31:0]  axi_rdata,

  // Count updates
  input  logic         use_valid,
  input  logic [7:0]   use_freq,
  output logic         use_ready,
  input  logic         flag_valid,
  input  logic [7:0]   flag_freq,
  output logic         flag_ready,
  input  logic         age_start,

  // Band scan for the lowest flag count
  input  logic         scan_start,
  input  logic [2:0]   scan_band,
  input  logic [4:0]   scan_first,
  output logic         scan_done,
  output logic [4:0]   scan_pick,

  // SRAM port
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_addr,
  output logic [31:0]  sram_wdata,
  input  logic [31:0]  sram_rdata
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    READ,
    WAIT,
    MODIFY,
    WRITE,
    SCAN,
    SCAN_DRAIN
  } state_t;

  localparam int SOURCES     = 4;
  localparam int SOURCE_AXI  = 0;
  localparam int SOURCE_USE  = 1;
  localparam int SOURCE_FLAG = 2;
  localparam int SOURCE_AGE  = 3;

  state_t       state;
  logic [31:0]  rdata_q;

  // Band scan
  logic        scan_pending;
  logic [7:0]  scan_base;
  logic [4:0]  scan_count;
  logic [4:0]  compare_count;
  logic        scan_read;
  logic        scan_data;
  logic [15:0] lowest;

  // Read capture at the macro
  always_ff @(posedge clk) begin
    rdata_q <= sram_rdata;
  end

  // Aging sweep
  // Halvings requested while a pass runs are counted, and the next pass
  // applies all of them to each entry. Requests come at least 512 cycles
  // apart and a pass ends within 4,096, so no more than eight can gather
  // and the count never reaches its bound.
  localparam logic [3:0] AGE_OWED_MAX = 4'd15;

  logic       age_active;
  logic [3:0] age_owed;
  logic [3:0] age_total;
  logic [3:0] age_shift;
  logic       age_last;
  logic [7:0] age_addr;

  // Source order
  // Requests are served one at a time in the order they arrive. Sources that
  // arrive in the same cycle go in index order.
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] waiting;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] grant;
  logic               serve;
  logic               older_q [SOURCES][SOURCES];
  logic               older   [SOURCES][SOURCES];

  assign request = {age_active, flag_valid, use_valid, axi_valid};
  assign serve   = state == IDLE && !scan_pending;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (waiting[i] && waiting[j]) begin
          older[i][j] = older_q[i][j];
        end else if (waiting[i] || waiting[j]) begin
          older[i][j] = waiting[i];
        end else begin
          older[i][j] = i < j;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      eligible[i] = request[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && request[j] && older[j][i]) begin
          eligible[i] = 1'b0;
        end
      end
    end
  end

  assign grant = serve ? eligible : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      for (int i = 0; i < SOURCES; i++) begin
        for (int j = 0; j < SOURCES; j++) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end else begin
      waiting <= request & ~grant;
      for (int i = 0; i < SOURCES; i++) begin
        for (int j = 0; j < SOURCES; j++) begin
          older_q[i][j] <= older[i][j];
        end
      end
    end
  end

  assign axi_ready  = grant[SOURCE_AXI];
  assign use_ready  = grant[SOURCE_USE];
  assign flag_ready = grant[SOURCE_FLAG];

  // Halvings owed
  assign age_last  = grant[SOURCE_AGE] && age_addr == 8'd255;
  assign age_total = age_start && age_owed != AGE_OWED_MAX ? age_owed + 4'd1 : age_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_active <= 1'b0;
      age_owed   <= '0;
      age_shift  <= '0;
      age_addr   <= '0;
    end else begin
      if (grant[SOURCE_AGE]) begin
        age_addr <= age_addr + 8'd1;
      end
      if ((!age_active || age_last) && age_total != 4'd0) begin
        age_active <= 1'b1;
        age_shift  <= age_total;
        age_owed   <= '0;
      end else if (age_last) begin
        age_active <= 1'b0;
      end else begin
        age_owed <= age_total;
      end
    end
  end

  // Operation in progress
  typedef enum logic [1:0] {
    OP_AXI,
    OP_USE,
    OP_FLAG,
    OP_AGE
  } operation_t;

  operation_t  operation;
  logic        op_write;
  logic [31:0] op_wdata;
  logic [3:0]  op_shift;
  logic [31:0] modified;
  logic [15:0] flag_count;
  logic [15:0] use_count;

  assign flag_count = rdata_q[31:16];
  assign use_count  = rdata_q[15:0];

  // Saturating counts
  always_comb begin
    case (operation)
      OP_AXI:  modified = op_wdata;
      OP_USE:  modified = {flag_count, use_count + {15'd0, use_count != 16'hFFFF}};
      OP_FLAG: modified = {flag_count + {15'd0, flag_count != 16'hFFFF}, use_count};
      default: modified = {flag_count >> op_shift, use_count >> op_shift};
    endcase
  end

  // Table engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR;
      table_ready   <= 1'b0;
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      sram_addr     <= '0;
      sram_wdata    <= '0;
      operation     <= OP_AXI;
      op_write      <= 1'b0;
      op_wdata      <= '0;
      op_shift      <= '0;
      axi_done      <= 1'b0;
      axi_rdata     <= '0;
      scan_done     <= 1'b0;
      scan_pick     <= '0;
      scan_count    <= '0;
      compare_count <= '0;
      scan_read     <= 1'b0;
      scan_data     <= 1'b0;
      lowest        <= '0;
      scan_pending  <= 1'b0;
      scan_base     <= '0;
    end else begin
      axi_done  <= 1'b0;
      scan_done <= 1'b0;
      if (scan_start) begin
        scan_pending <= 1'b1;
        scan_base    <= {scan_band, scan_first};
      end
      scan_read <= state == SCAN;
      scan_data <= scan_read;

      case (state)
        CLEAR: begin
          sram_enable <= 1'b1;
          sram_write  <= 1'b1;
          sram_wdata  <= '0;
          if (sram_enable) begin
            sram_addr <= sram_addr + 8'd1;
          end
          if (sram_enable && sram_addr == 8'd255) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
            table_ready <= 1'b1;
            state       <= IDLE;
          end
        end

        IDLE: begin
          if (scan_pending) begin
            scan_pending <= 1'b0;
            sram_enable  <= 1'b1;
            sram_write   <= 1'b0;
            sram_addr    <= scan_base;
            scan_count  <= '0;
            state       <= SCAN;
          end else if (grant != '0) begin
            sram_enable <= 1'b1;
            sram_write  <= 1'b0;
            if (grant[SOURCE_AXI]) begin
              operation <= OP_AXI;
              op_write  <= axi_write;
              op_wdata  <= axi_wdata;
              sram_addr <= axi_addr;
            end else if (grant[SOURCE_USE]) begin
              operation <= OP_USE;
              op_write  <= 1'b1;
              sram_addr <= use_freq;
            end else if (grant[SOURCE_FLAG]) begin
              operation <= OP_FLAG;
              op_write  <= 1'b1;
              sram_addr <= flag_freq;
            end else begin
              operation <= OP_AGE;
              op_write  <= 1'b1;
              op_shift  <= age_shift;
              sram_addr <= age_addr;
            end
            state <= READ;
          end
        end

        READ: begin
          sram_enable <= 1'b0;
          state       <= WAIT;
        end

        WAIT: begin
          state <= MODIFY;
        end

        MODIFY: begin
          if (op_write) begin
            sram_enable <= 1'b1;
            sram_write  <= 1'b1;
            sram_wdata  <= modified;
            state       <= WRITE;
          end else begin
            axi_done  <= 1'b1;
            axi_rdata <= rdata_q;
            state     <= IDLE;
          end
        end

        WRITE: begin
          sram_enable <= 1'b0;
          sram_write  <= 1'b0;
          axi_done    <= operation == OP_AXI;
          axi_rdata   <= '0;
          state       <= IDLE;
        end

        SCAN: begin
          sram_addr[4:0] <= sram_addr[4:0] + 5'd1;
          scan_count     <= scan_count + 5'd1;
          if (scan_count == 5'd31) begin
            sram_enable <= 1'b0;
            state       <= SCAN_DRAIN;
          end
        end

        SCAN_DRAIN: begin
          if (scan_data && compare_count == 5'd31) begin
            scan_done <= 1'b1;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Lowest count in rotation order, the first one on ties
      if (scan_data) begin
        compare_count <= compare_count + 5'd1;
        if (compare_count == 5'd0 || flag_count < lowest) begin
          lowest    <= flag_count;
          scan_pick <= scan_base[4:0] + compare_count;
        end
      end
    end
  end

  // Over-threshold vector, updated with every entry write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_threshold <= '0;
    end else if (state == WRITE) begin
      over_threshold[sram_addr] <= sram_wdata[31:16] > flag_limit;
    end
  end

endmodule
