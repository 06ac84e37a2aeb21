// ============================================================================
// lrx_assembler_read_monitor.sv : the point buffers' two-cycle reads
// ============================================================================

// Bound into the point assembler. The constraints give each point buffer's
// read two cycles from the macro's clock to the capture flops, which holds
// only if the macro takes no access at the edge between the read and the
// capture. At every edge where a read is in flight, the monitor checks that
// the read buffer's enable, as the macro samples it at that edge, is low.
// The run fails on any such access. Some runs (the reset sweeps) end before
// the first point leaves, so the count of reads is printed for the caller,
// which fails when the runs together saw none, so that a monitor that
// watches nothing cannot pass.
// +assembler_monitor_swap checks the edge of the read itself instead, where
// the enable is always high: a bad input that must fail.

module lrx_assembler_read_monitor (
  input logic clk,
  input logic rst_n,
  input logic read_issued,
  input logic issued_buffer,
  input logic read_flight,
  input logic flight_buffer,
  input logic port_enable [2]
);

  logic swap;
  int   reads    = 0;
  int   accesses = 0;

  initial begin
    swap = $test$plusargs("assembler_monitor_swap");
  end

  // The edge that is checked: the one after the read, or with the swap the
  // read's own
  logic checked;
  logic buffer;

  assign checked = swap ? read_issued : read_flight;
  assign buffer  = swap ? issued_buffer : flight_buffer;

  always @(posedge clk) begin
    if (rst_n && checked) begin
      reads++;
      if (port_enable[buffer]) begin
        accesses++;
        if (accesses <= 5) begin
          $error("assembler_monitor: buffer %0d accessed at the edge %s its read", buffer,
                 swap ? "of" : "after");
        end
      end
    end
  end

  final begin
    if (accesses == 0) begin
      $display("assembler_monitor: PASS, %0d reads, no access between a read and its capture", reads);
    end else begin
      $display("assembler_monitor: FAIL, %0d reads, %0d accesses between a read and its capture",
               reads, accesses);
    end
  end

endmodule

bind lrx_assembler lrx_assembler_read_monitor u_read_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_issued   (read_issued),
  .issued_buffer (issued_buffer),
  .read_flight   (read_flight),
  .flight_buffer (flight_buffer),
  .port_enable   (port_enable)
);
