// ============================================================================
// lrx_calibration_reset_tb.sv : core reset across a calibration write
// ============================================================================

`timescale 1ns/1ps

module lrx_calibration_reset_tb;

  // Rising edges at 3 + 6n ns, so that an edge's time is exact
  localparam real PERIOD = 6.0;
  localparam real FIRST_EDGE = 3.0;

  localparam logic [3:0]  ADDR_CAL_ADDR = 4'd4;
  localparam logic [3:0]  ADDR_CAL_DATA = 4'd5;
  localparam logic [7:0]  ENTRY         = 8'hFF;
  localparam logic [31:0] NEW_WORD      = 32'h1234_5678;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // ==========================================================================
  // Requester and the partition's input register
  // ==========================================================================

  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [3:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Record lookups
  // ==========================================================================

  // The record writer's lookup stage, held for the whole access when a test
  // puts the write behind lookups. It is cleared synchronously here, so the
  // run judges the channel control's own registers.
  logic       lookup_request = 1'b0;
  logic       lookup_valid;
  logic [7:0] lookup_addr;

  always_ff @(posedge clk) begin
    lookup_valid <= rst_n && lookup_request;
    lookup_addr  <= 8'h3C;
  end

  // ==========================================================================
  // Channel control and calibration SRAM
  // ==========================================================================

  logic        cal_enable;
  logic        cal_write;
  logic [7:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic [31:0] cal_rdata;
  logic [31:0] cal_rdata_q;

  lrx_channel_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_valid           (cfg_valid_q),
    .cfg_write           (cfg_write_q),
    .cfg_addr            (cfg_addr_q),
    .cfg_wdata           (cfg_wdata_q),
    .cfg_ready           (cfg_ready),
    .cfg_rdata           (cfg_rdata),
    .cfg_rvalid          (cfg_rvalid),
    .hop_valid           (1'b0),
    .blank_req           (1'b0),
    .blank_ack           (),
    .hop_live            (),
    .settle              (),
    .rx_ready            (1'b1),
    .rx_rst_n            (1'b1),
    .rx_reset_core       (),
    .outstanding         (1'b0),
    .record_written      (1'b0),
    .placeholder_written (1'b0),
    .record_late         (1'b0),
    .result_emitted      (1'b0),
    .lookup_valid        (lookup_valid),
    .lookup_addr         (lookup_addr),
    .cal_enable          (cal_enable),
    .cal_write           (cal_write),
    .cal_addr            (cal_addr),
    .cal_wdata           (cal_wdata),
    .cal_rdata           (cal_rdata_q),
    .search_k0           (),
    .search_k1           (),
    .flag_threshold      (),
    .hop_half            (1'b0),
    .half_done           (2'b00),
    .buf_free            ()
  );

  lrx_sram_256x32 u_calibration (
    .clk    (clk),
    .enable (cal_enable),
    .write  (cal_write),
    .addr   (cal_addr),
    .wdata  (cal_wdata),
    .rdata  (cal_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_rdata_q <= '0;
    end else begin
      cal_rdata_q <= cal_rdata;
    end
  end

  // ==========================================================================
  // Pin monitor
  // ==========================================================================

  // Every change of the macro's enables, address or data away from a rising
  // edge, while a test's reset is near
  bit armed = 1'b0;
  int changes_between_edges = 0;

  wire [42:0] macro_pins = {u_calibration.u_macro.A_MEN, u_calibration.u_macro.A_WEN,
                            u_calibration.u_macro.A_REN, u_calibration.u_macro.A_ADDR,
                            u_calibration.u_macro.A_DIN};

  always @(macro_pins) begin
    if (armed) begin
      real phase;
      phase = $realtime - FIRST_EDGE - PERIOD * $floor(($realtime - FIRST_EDGE) / PERIOD);
      if (phase > 0.001) begin
        changes_between_edges++;
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The request is taken at the first edge with ready high, and its
  // response is awaited
  task automatic request(input bit write, input logic [3:0] addr, input logic [31:0] data,
                         output logic [31:0] rdata);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    while (!cfg_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    @(negedge clk);
    cfg_valid = 1'b0;
    while (!cfg_rvalid) begin
      @(negedge clk);
    end
    rdata = cfg_rdata;
  endtask

  function automatic logic [31:0] entry_value(int entry);
    return {16'hC0DE, 8'(entry), 8'(entry ^ 8'hA5)};
  endfunction

  task automatic load_table();
    logic [31:0] data;
    request(1'b1, ADDR_CAL_ADDR, 32'd0, data);
    for (int entry = 0; entry < 256; entry++) begin
      request(1'b1, ADDR_CAL_DATA, entry_value(entry), data);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int errors = 0;
  int cases = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("calibration_reset: %s", message);
    end
  endtask

  // A CAL_DATA write to entry 0xFF, alone or behind lookups, cut by a core
  // reset that asserts the given time after the edge at which the channel
  // holds it. Entry 0xFF must then hold its old value or the whole new word,
  // every other entry its own, and CAL_ADDR must read 0.
  task automatic cut_write(real offset, bit behind_lookups);
    logic [31:0] data;
    string name;
    name = $sformatf("reset %.1f ns after the write is held%s", offset, behind_lookups ? ", behind lookups" : "");

    load_table();
    request(1'b1, ADDR_CAL_ADDR, 32'(ENTRY), data);
    lookup_request = behind_lookups;

    fork
      request(1'b1, ADDR_CAL_DATA, NEW_WORD, data);
    join_none
    wait (u_control.held_valid === 1'b1);
    changes_between_edges = 0;
    armed = 1'b1;
    #(offset);
    rst_n = 1'b0;
    disable fork;
    cfg_valid = 1'b0;
    lookup_request = 1'b0;
    repeat (6) @(posedge clk);
    armed = 1'b0;
    #1.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    if (changes_between_edges != 0) begin
      fail($sformatf("%s: the SRAM's pins changed between edges %0d times", name, changes_between_edges));
    end

    request(1'b0, ADDR_CAL_ADDR, 32'd0, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s: CAL_ADDR reads 0x%08h", name, data));
    end
    for (int entry = 0; entry < 256; entry++) begin
      request(1'b0, ADDR_CAL_DATA, 32'd0, data);
      if (entry == ENTRY) begin
        if (data !== entry_value(entry) && data !== NEW_WORD) begin
          fail($sformatf("%s: entry %0d reads 0x%08h, neither old nor new", name, entry, data));
        end
        $display("calibration_reset: %s: entry %0d %s, %0d pin changes between edges", name, entry,
                 data === NEW_WORD ? "new" : "old", changes_between_edges);
      end else if (data !== entry_value(entry)) begin
        fail($sformatf("%s: entry %0d reads 0x%08h, expected 0x%08h", name, entry, data, entry_value(entry)));
      end
    end
    cases++;
  endtask

  initial begin
    real offsets [7];
    offsets = '{0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 5.5};

    repeat (6) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    foreach (offsets[i]) begin
      cut_write(offsets[i], 1'b0);
      cut_write(offsets[i], 1'b1);
    end

    if (errors == 0) begin
      $display("calibration_reset: PASS, %0d writes cut by a core reset, no pin change between edges", cases);
    end else begin
      $fatal(1, "calibration_reset: FAIL, %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
