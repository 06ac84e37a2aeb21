// ============================================================================
// lrx_flag_order_monitor.sv : the flag table's arrival order after a reset
// ============================================================================

// Bound into the flag table. Its arrival-order register older_q is read only
// while two requests wait, and it is written at every clock edge. The reset
// value of older_q can thus reach an output only if two requests wait before
// the first edge after a reset's release has written it. The monitor fails
// any run in which that happens, and counts the cycles in which older_q is
// read, which the caller sums over the runs so that a monitor that watches
// nothing cannot pass. +order_monitor_swap takes the first edge as not yet
// written and any read as early: a bad input that must fail.

module lrx_flag_order_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] waiting
);

  logic swap;
  logic written;
  int   reads = 0;
  int   early = 0;

  initial begin
    swap = $test$plusargs("order_monitor_swap");
  end

  // Two or more requests waiting: older_q is read
  logic read_now;

  assign read_now = $countones(waiting) >= 2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      if (read_now) begin
        reads++;
        if (!written || swap) begin
          early++;
          if (early <= 5) begin
            $error("order_monitor: arrival order read before its first write after reset");
          end
        end
      end
      written <= 1'b1;
    end
  end

  final begin
    if (early == 0) begin
      $display("order_monitor: PASS, %0d reads, none before the first write after a reset", reads);
    end else begin
      $display("order_monitor: FAIL, %0d reads, %0d before the first write after a reset", reads, early);
    end
  end

endmodule

bind lrx_flag_table lrx_flag_order_monitor u_order_monitor (
  .clk     (clk),
  .rst_n   (rst_n),
  .waiting (waiting)
);
