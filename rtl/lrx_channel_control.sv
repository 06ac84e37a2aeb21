// ============================================================================
// lrx_channel_control.sv : registers, live decision, blanking and credits
// ============================================================================

module lrx_channel_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,

  input  logic        hop_valid,
  input  logic        blank_req,
  output logic        blank_ack,
  output logic        hop_live,
  output logic [7:0]  settle,

  input  logic        rx_ready,
  input  logic        rx_rst_n,
  output logic        rx_reset_core,

  input  logic        outstanding,
  input  logic        record_written,
  input  logic        placeholder_written,
  input  logic        record_late,
  input  logic        result_emitted,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_addr,
  output logic        cal_enable,
  output logic        cal_write,
  output logic [7:0]  cal_addr,
  output logic [31:0] cal_wdata,
  input  logic [31:0] cal_rdata,

  output logic [15:0] search_k0,
  output logic [15:0] search_k1,
  output logic [15:0] flag_threshold,
  input  logic        hop_half,
  input  logic [1:0]  half_done,
  output logic [1:0]  buf_free
);

  // Register addresses
  localparam logic [3:0] ADDR_SETTLE         = 4'd0;
  localparam logic [3:0] ADDR_SEARCH_K0      = 4'd1;
  localparam logic [3:0] ADDR_SEARCH_K1      = 4'd2;
  localparam logic [3:0] ADDR_FLAG_THRESHOLD = 4'd3;
  localparam logic [3:0] ADDR_CAL_ADDR       = 4'd4;
  localparam logic [3:0] ADDR_CAL_DATA       = 4'd5;
  localparam logic [3:0] ADDR_STATUS         = 4'd6;
  localparam logic [3:0] ADDR_RECORD_COUNT   = 4'd7;
  localparam logic [3:0] ADDR_MISSING_COUNT  = 4'd8;
  localparam logic [3:0] ADDR_LATE_COUNT     = 4'd9;
  localparam logic [3:0] ADDR_RESULT_COUNT   = 4'd10;

  // ==========================================================================
  // Channel status from clk_rx
  // ==========================================================================

  logic ready_core;
  logic rx_rst_core_n;

  lrx_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_ready),
    .q     (ready_core)
  );

  lrx_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_rst_n),
    .q     (rx_rst_core_n)
  );

  assign rx_reset_core = !rx_rst_core_n;

  // ==========================================================================
  // Live decision and blanking
  // ==========================================================================

  logic channel_live;

  assign channel_live = !blank_req && ready_core && !rx_reset_core;
  assign hop_live     = hop_valid && channel_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_ack <= 1'b0;
    end else begin
      blank_ack <= blank_req && !outstanding;
    end
  end

  // ==========================================================================
  // Buffer credits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_free <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (hop_valid && hop_half == 1'(b)) begin
          buf_free[b] <= 1'b0;
        end else if (half_done[b]) begin
          buf_free[b] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] record_count;
  logic [15:0] missing_count;
  logic [15:0] late_count;
  logic [15:0] result_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count  <= '0;
      missing_count <= '0;
      late_count    <= '0;
      result_count  <= '0;
    end else begin
      record_count  <= record_count + 16'(record_written);
      missing_count <= missing_count + 16'(placeholder_written);
      late_count    <= late_count + 16'(record_late);
      result_count  <= result_count + 16'(result_emitted);
    end
  end

  // ==========================================================================
  // Request handling
  // ==========================================================================

  // cfg_ready leaves a flop, so a request made while it is high is seen one
  // cycle later. Ready is therefore raised for single cycles, and only when
  // no request is held or being answered.
  logic        ready_seen;
  logic        request_taken;
  logic        held_valid;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_cal;
  logic        cal_granted;
  logic        held_done;
  logic [1:0]  cal_read_wait;
  logic        busy;

  assign request_taken = cfg_valid && ready_seen;
  assign held_cal      = held_addr == ADDR_CAL_DATA;

  // Lookups take the calibration SRAM first
  assign cal_granted   = held_valid && held_cal && !lookup_valid;
  assign held_done     = held_valid && (!held_cal || cal_granted);
  assign busy          = request_taken || held_valid || cal_read_wait != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      cfg_ready  <= !cfg_ready && !busy;
      ready_seen <= cfg_ready;
    end
  end

  // The held request and CAL_ADDR drive the calibration SRAM's pins, and the
  // SRAM keeps its contents through a core reset. They are therefore
  // cleared synchronously, by the reset retimed once more on clk, so that a
  // reset asserted at any time changes those pins only after an edge, and
  // clears them all at the same edge.
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_addr  <= '0;
    end else begin
      if (request_taken) begin
        held_valid <= 1'b1;
        held_write <= cfg_write;
        held_addr  <= cfg_addr;
      end else if (held_done) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      held_wdata <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [7:0] cal_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle         <= '0;
      search_k0      <= '0;
      search_k1      <= '0;
      flag_threshold <= '0;
    end else begin
      if (held_done && held_write) begin
        case (held_addr)
          ADDR_SETTLE:         settle         <= held_wdata[7:0];
          ADDR_SEARCH_K0:      search_k0      <= held_wdata[15:0];
          ADDR_SEARCH_K1:      search_k1      <= held_wdata[15:0];
          ADDR_FLAG_THRESHOLD: flag_threshold <= held_wdata[15:0];
          default:             ;
        endcase
      end
    end
  end

  // CAL_ADDR, cleared with the held request
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cal_pointer <= '0;
    end else if (cal_granted) begin
      cal_pointer <= cal_pointer + 8'd1;
    end else if (held_done && held_write && held_addr == ADDR_CAL_ADDR) begin
      cal_pointer <= held_wdata[7:0];
    end
  end

  // ==========================================================================
  // Calibration SRAM port
  // ==========================================================================

  assign cal_enable = lookup_valid || cal_granted;
  assign cal_write  = !lookup_valid && held_write;
  assign cal_addr   = lookup_valid ? lookup_addr : cal_pointer;
  assign cal_wdata  = held_wdata;

  // ==========================================================================
  // Responses
  // ==========================================================================

  // Records lost: set by a placeholder or a late record, cleared by a
  // write to STATUS with bit 4 set; a set in the cycle of the clear wins
  logic records_lost;
  logic lost_event;
  logic lost_clear;

  assign lost_event = placeholder_written || record_late;
  assign lost_clear = held_done && held_write && held_addr == ADDR_STATUS && held_wdata[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_lost <= 1'b0;
    end else begin
      records_lost <= lost_event || (records_lost && !lost_clear);
    end
  end

  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {27'd0, records_lost, channel_live, blank_ack, rx_reset_core, ready_core};

  always_comb begin
    case (held_addr)
      ADDR_SETTLE:         read_value = {24'd0, settle};
      ADDR_SEARCH_K0:      read_value = {16'd0, search_k0};
      ADDR_SEARCH_K1:      read_value = {16'd0, search_k1};
      ADDR_FLAG_THRESHOLD: read_value = {16'd0, flag_threshold};
      ADDR_CAL_ADDR:       read_value = {24'd0, cal_pointer};
      ADDR_STATUS:         read_value = status;
      ADDR_RECORD_COUNT:   read_value = {16'd0, record_count};
      ADDR_MISSING_COUNT:  read_value = {16'd0, missing_count};
      ADDR_LATE_COUNT:     read_value = {16'd0, late_count};
      ADDR_RESULT_COUNT:   read_value = {16'd0, result_count};
      default:             read_value = '0;
    endcase
  end

  // A calibration read answers from the captured SRAM word two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_read_wait <= '0;
      cfg_rvalid    <= 1'b0;
      cfg_rdata     <= '0;
    end else begin
      cal_read_wait <= {cal_read_wait[0], cal_granted && !held_write};
      cfg_rvalid    <= held_done && (held_write || !held_cal) || cal_read_wait[1];
      if (cal_read_wait[1]) begin
        cfg_rdata <= cal_rdata;
      end else if (held_done && !held_write) begin
        cfg_rdata <= read_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
