// ============================================================================
// tb_writer.sv : record writer collisions of records and placeholders
// ============================================================================

`timescale 1ps / 1ps

module tb_writer;

  localparam int SETTLE = 0;
  localparam int DWELL  = 4;
  localparam int DUE    = SETTLE + DWELL + 48;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;

  logic        issue_valid  = 1'b0;
  logic        issue_live   = 1'b0;
  logic [7:0]  issue_pixel  = '0;
  logic [2:0]  issue_hop    = '0;
  logic [7:0]  issue_freq   = '0;
  logic        outstanding;
  logic        rec_valid    = 1'b0;
  logic [63:0] rec_data     = '0;
  logic        rec_ready;
  logic        lookup_valid;
  logic [7:0]  lookup_addr;
  logic [31:0] lookup_data;
  logic        write_valid;
  logic        write_half;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [1:0]  half_full;
  logic [1:0]  half_done    = '0;
  logic        record_written;
  logic        placeholder_written;
  logic        record_late;

  always #4000 clk = !clk;

  lrx_record_writer u_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_live          (issue_live),
    .issue_pixel         (issue_pixel),
    .issue_hop           (issue_hop),
    .issue_freq          (issue_freq),
    .issue_dwell         (10'(DWELL)),
    .issue_settle        (8'(SETTLE)),
    .outstanding         (outstanding),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_ready           (rec_ready),
    .lookup_valid        (lookup_valid),
    .lookup_addr         (lookup_addr),
    .lookup_data         (lookup_data),
    .write_valid         (write_valid),
    .write_half          (write_half),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .half_full           (half_full),
    .half_done           (half_done),
    .record_written      (record_written),
    .placeholder_written (placeholder_written),
    .record_late         (record_late)
  );

  // ==========================================================================
  // Calibration SRAM and capture flop
  // ==========================================================================

  logic [31:0] cal_table [256];
  logic [31:0] sram_out;

  always @(posedge clk) begin
    if (lookup_valid) sram_out <= cal_table[lookup_addr];
    lookup_data <= sram_out;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int          errors  = 0;
  int          cycle   = 0;
  logic [63:0] expected [int];
  int          writes  = 0;
  int          lates   = 0;
  int          records = 0;
  int          missing = 0;
  int          queued_behind_record = 0;
  int          double_pushes        = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  function automatic logic [63:0] corrected(input logic [63:0] raw);
    logic [31:0] cal;
    logic [31:0] product;
    logic [15:0] amp;
    cal     = cal_table[raw[52:45]];
    product = raw[28:13] * cal[15:0];
    amp     = (product >> 14) > 65535 ? 16'hffff : 16'(product >> 14);
    return {raw[63:45], 16'(raw[44:29] - cal[31:16]), amp, 1'b0, 12'd0};
  endfunction

  always @(posedge clk) begin
    int key;
    if (write_valid && !half_full[write_half]) begin
      writes++;
      key = int'(write_data[63:53]);
      if (write_addr != {write_data[60:56], write_data[55:53]} || write_half != write_data[61]) begin
        fail("write address differs from the tag");
      end
      if (!expected.exists(key)) begin
        fail($sformatf("unexpected or second write %h", write_data));
      end else begin
        if (write_data != expected[key]) fail($sformatf("wrote %h, expected %h", write_data, expected[key]));
        expected.delete(key);
      end
    end
    if (record_late) lates++;
    if (record_written) records++;
    if (placeholder_written) missing++;
    if (u_writer.sum_stage_valid && u_writer.placeholder_count != 0) queued_behind_record++;
    if (u_writer.placeholder_pushes == 2'd2) double_pushes++;
    if (half_full[0]) half_done[0] <= 1'b1; else half_done[0] <= 1'b0;
    if (half_full[1]) half_done[1] <= 1'b1; else half_done[1] <= 1'b0;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic issue(input int pixel, input int hop, input bit live);
    @(negedge clk);
    issue_valid = 1'b1;
    issue_live  = live;
    issue_pixel = 8'(pixel);
    issue_hop   = 3'(hop);
    issue_freq  = 8'(pixel * 8 + hop);
    @(negedge clk);
    issue_valid = 1'b0;
  endtask

  function automatic logic [63:0] raw_record(input int pixel, input int hop);
    return {8'(pixel), 3'(hop), 8'(pixel * 8 + hop), 16'($urandom), 16'($urandom), 13'd0};
  endfunction

  function automatic logic [63:0] placeholder(input int pixel, input int hop);
    return {8'(pixel), 3'(hop), 8'(pixel * 8 + hop), 32'd0, 1'b1, 12'd0};
  endfunction

  task automatic send_record(input logic [63:0] data);
    @(negedge clk);
    rec_valid = 1'b1;
    rec_data  = data;
    do @(posedge clk); while (!rec_ready);
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  initial begin
    logic [63:0] raw;
    for (int f = 0; f < 256; f++) begin
      cal_table[f] = {16'($urandom), 16'($urandom)};
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // A record and a placeholder due around the same cycle, at every offset
    for (int offset = 0; offset < 24; offset++) begin
      int pixel;
      pixel = offset;
      raw = raw_record(pixel, 0);
      expected[int'({8'(pixel), 3'd0})] = corrected(raw);
      expected[int'({8'(pixel), 3'd1})] = placeholder(pixel, 1);
      expected[int'({8'(pixel), 3'd2})] = placeholder(pixel, 2);
      expected[int'({8'(pixel), 3'd3})] = placeholder(pixel, 3);
      expected[int'({8'(pixel), 3'd4})] = placeholder(pixel, 4);
      issue(pixel, 0, 1'b1);
      fork
        begin
          repeat (10) @(posedge clk);
          send_record(raw);
        end
        begin
          repeat (offset) @(posedge clk);
          issue(pixel, 1, 1'b0);
        end
      join
      repeat (30) @(posedge clk);

      // Deadline expiry meeting a hop issued not live, then a late record
      issue(pixel, 2, 1'b1);
      repeat (DUE - 8 + offset / 2) @(posedge clk);
      issue(pixel, 3, 1'b0);
      repeat (30) @(posedge clk);
      send_record(raw_record(pixel, 2));

      // Record for a hop never issued
      send_record(raw_record(pixel, 5));
      issue(pixel, 4, 1'b0);
      repeat (40) @(posedge clk);
    end

    repeat (100) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d writes missing", expected.size()));
    if (lates != 48) fail($sformatf("%0d late records, expected 48", lates));
    if (records != 24 || missing != 96) fail($sformatf("%0d records and %0d placeholders counted", records, missing));
    if (outstanding) fail("hops still outstanding");
    if (queued_behind_record == 0) fail("no placeholder waited behind a record");
    if (double_pushes == 0) fail("no cycle with two placeholder pushes");
    $display("writes %0d, placeholders queued behind a record in %0d cycles, double pushes %0d", writes, queued_behind_record, double_pushes);
    if (errors == 0) $display("PASS tb_writer");
    else $display("FAIL tb_writer: %0d errors", errors);
    $finish;
  end

endmodule
