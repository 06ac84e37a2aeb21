// ============================================================================
// tb_record_fifo.sv : record FIFO under random traffic and resets
// ============================================================================

`timescale 1ps / 1ps

module tb_record_fifo;

  localparam int CORE_PERIOD = 8000;
  localparam int WRITES      = 20000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  int   rx_period;
  int   seed;
  logic clk_core;
  logic clk_rx;
  logic rst_core_raw_n;
  logic rx_rst_raw_n;
  logic rst_rx_n;
  logic rx_reset_core;

  initial begin
    if (!$value$plusargs("rx_period=%d", rx_period)) begin
      rx_period = 8300;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("clk_core %0d ps, clk_rx %0d ps, seed %0d", CORE_PERIOD, rx_period, seed);
    clk_core = 1'b0;
    clk_rx   = 1'b0;
    fork
      forever #(CORE_PERIOD / 2) clk_core = !clk_core;
      begin
        #2710;
        forever #(rx_period / 2) clk_rx = !clk_rx;
      end
    join_none
  end

  lrx_reset_sync u_rx_reset_sync (
    .clk        (clk_rx),
    .rst_n      (rx_rst_raw_n && rst_core_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_rx_n)
  );

  lrx_sync #(
    .RESET_VALUE (1'b1)
  ) u_rx_reset_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_raw_n),
    .d     (!rx_rst_raw_n),
    .q     (rx_reset_core)
  );

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        wr_valid;
  logic [63:0] wr_data;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_ready;

  lrx_record_fifo u_fifo (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_raw_n),
    .rx_reset_core (rx_reset_core),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready)
  );

  // ==========================================================================
  // Writer and reader
  // ==========================================================================

  function automatic logic [63:0] record_of(int serial);
    logic [31:0] check;
    check = 32'(serial) * 32'h9E3779B1 ^ 32'h5A5A5A5A;
    return {32'(serial), check};
  endfunction

  typedef struct {
    int serial;
    int epoch;
  } entry_t;

  entry_t queue [$];
  int     errors;
  int     written;
  int     dropped_full;
  int     reads;
  int     lost;
  int     epoch;
  int     write_resets;
  logic   blocked_seen;
  logic   write_burst;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // A write counts when the write pointer is seen to advance, so that a
  // reset on the clock edge is judged by what the FIFO did.
  logic [3:0] pointer_seen;
  logic       reset_since;

  always @(negedge rst_rx_n) begin
    reset_since = 1'b1;
  end

  always @(negedge clk_rx) begin
    entry_t entry;
    if (!reset_since && u_fifo.write_binary == pointer_seen + 4'd1) begin
      entry.serial = written;
      entry.epoch  = epoch;
      queue.push_back(entry);
      written++;
    end else if (u_fifo.write_binary == pointer_seen && wr_valid && rst_rx_n) begin
      dropped_full++;
    end
    pointer_seen = u_fifo.write_binary;
    reset_since  = 1'b0;
    wr_valid     = write_burst || $urandom_range(0, 99) < 40;
    wr_data      = record_of(written);
  end

  always @(posedge clk_core) begin
    int serial;
    if (rx_reset_core) begin
      blocked_seen = 1'b1;
      if (rd_valid) begin
        fail("rd_valid while the channel reset is active");
      end
    end
    if (rd_valid && rd_ready) begin
      serial = int'(rd_data[63:32]);
      if (rd_data != record_of(serial)) begin
        fail($sformatf("corrupted record %h", rd_data));
      end
      while (queue.size() > 0 && queue[0].serial != serial && queue[0].epoch < epoch) begin
        void'(queue.pop_front());
        lost++;
      end
      if (queue.size() == 0 || queue[0].serial != serial) begin
        fail($sformatf("record %0d read out of order or twice (head %0d epoch %0d of %0d, size %0d)", serial,
                       queue.size() > 0 ? queue[0].serial : -1, queue.size() > 0 ? queue[0].epoch : -1,
                       epoch, queue.size()));
      end else begin
        if (queue[0].epoch < epoch && blocked_seen) begin
          fail($sformatf("record %0d from before a reset read after the block", serial));
        end
        void'(queue.pop_front());
        reads++;
      end
    end
    rd_ready <= $urandom_range(0, 99) < 55;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic channel_reset(int core_cycles);
    rx_rst_raw_n = 1'b0;
    epoch++;
    blocked_seen = 1'b0;
    repeat (core_cycles) @(posedge clk_core);
    #($urandom_range(0, CORE_PERIOD - 1));
    rx_rst_raw_n = 1'b1;
  endtask

  task automatic core_reset(int core_cycles);
    rst_core_raw_n = 1'b0;
    epoch++;
    blocked_seen = 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    #($urandom_range(0, CORE_PERIOD - 1));
    rst_core_raw_n = 1'b1;
  endtask

  initial begin
    errors         = 0;
    written        = 0;
    dropped_full   = 0;
    reads          = 0;
    lost           = 0;
    epoch          = 0;
    write_resets   = 0;
    blocked_seen   = 1'b0;
    pointer_seen   = 4'd0;
    reset_since    = 1'b0;
    write_burst    = 1'b0;
    wr_valid       = 1'b0;
    wr_data        = 64'd0;
    rd_ready       = 1'b0;
    rst_core_raw_n = 1'b0;
    rx_rst_raw_n   = 1'b0;
    #30000;
    rst_core_raw_n = 1'b1;
    rx_rst_raw_n   = 1'b1;

    // Random traffic with channel resets at random times
    while (written < WRITES / 2) begin
      repeat ($urandom_range(50, 400)) @(posedge clk_core);
      #($urandom_range(0, CORE_PERIOD - 1));
      channel_reset($urandom_range(3, 8));
    end

    // Channel resets placed on a write edge, from 600 ps before to 600 ps after
    for (int offset = -600; offset <= 600; offset += 100) begin
      write_burst = 1'b1;
      repeat (20) @(posedge clk_core);
      @(posedge clk_rx);
      #(rx_period + offset);
      write_resets++;
      channel_reset(4);
      repeat (40) @(posedge clk_core);
    end
    write_burst = 1'b0;

    // Core resets alone
    while (written < WRITES) begin
      repeat ($urandom_range(100, 600)) @(posedge clk_core);
      #($urandom_range(0, CORE_PERIOD - 1));
      if ($urandom_range(0, 3) == 0) begin
        core_reset($urandom_range(6, 10));
      end else begin
        channel_reset($urandom_range(3, 8));
      end
    end

    // Drain
    repeat (200) @(posedge clk_core);
    if (queue.size() > 8) begin
      fail($sformatf("%0d records stuck", queue.size()));
    end
    $display("written %0d, read %0d, lost in resets %0d, dropped when full %0d, resets epochs %0d, on write edges %0d",
             written, reads, lost, dropped_full, epoch, write_resets);
    if (errors == 0 && reads > WRITES / 2) begin
      $display("PASS tb_record_fifo");
    end else begin
      $display("FAIL tb_record_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
