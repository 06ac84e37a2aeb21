// ============================================================================
// eldana_lrx_four_state_tb.sv : control outputs known after reset
// ============================================================================

module eldana_lrx_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES  = 10;
  localparam int CHECK_CYCLES  = 600;
  localparam int READ_START    = 300;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [3:0]   clk_rx = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [3:0]   rx_blank_ack;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         cfg_phase;
  logic         pt_valid;
  logic [63:0]  pt_data;
  logic         hop_valid;
  logic [7:0]   hop_code;
  logic [127:0] fb_out_data;
  logic [15:0]  fb_out_side;
  logic [19:0]  scan_out;

  eldana_lrx dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_rx0        (clk_rx[0]),
    .rx0_adc_data   (24'd0),
    .rx0_adc_marker (1'b0),
    .rx0_rst_n      (rx_rst_n[0]),
    .rx0_blank_req  (1'b0),
    .rx0_blank_ack  (rx_blank_ack[0]),
    .clk_rx1        (clk_rx[1]),
    .rx1_adc_data   (24'd0),
    .rx1_adc_marker (1'b0),
    .rx1_rst_n      (rx_rst_n[1]),
    .rx1_blank_req  (1'b0),
    .rx1_blank_ack  (rx_blank_ack[1]),
    .clk_rx2        (clk_rx[2]),
    .rx2_adc_data   (24'd0),
    .rx2_adc_marker (1'b0),
    .rx2_rst_n      (rx_rst_n[2]),
    .rx2_blank_req  (1'b0),
    .rx2_blank_ack  (rx_blank_ack[2]),
    .clk_rx3        (clk_rx[3]),
    .rx3_adc_data   (24'd0),
    .rx3_adc_marker (1'b0),
    .rx3_rst_n      (rx_rst_n[3]),
    .rx3_blank_req  (1'b0),
    .rx3_blank_ack  (rx_blank_ack[3]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (16'd0),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_phase      (cfg_phase),
    .pt_valid       (pt_valid),
    .pt_ready       (1'b1),
    .pt_data        (pt_data),
    .hop_valid      (hop_valid),
    .hop_code       (hop_code),
    .fb_in_data     (128'd0),
    .fb_in_side     (16'd0),
    .fb_out_data    (fb_out_data),
    .fb_out_side    (fb_out_side),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clocks: the channels run at slightly different periods, as their ADCs do
  always #4.0 clk_core = !clk_core;
  always #4.1 clk_rx[0] = !clk_rx[0];
  always #4.2 clk_rx[1] = !clk_rx[1];
  always #3.9 clk_rx[2] = !clk_rx[2];
  always #4.05 clk_rx[3] = !clk_rx[3];

  // Control outputs, and data buses while their valid is high. +netlist
  // runs the bench on the final netlists.
  int errors = 0;
  int reads = 0;
  bit netlist = $test$plusargs("netlist");

  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("four_state: %s is unknown (%b) at %0t", name, value, $time);
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("pt_valid", pt_valid);
    expect_known("hop_valid", hop_valid);
    expect_known("rx_blank_ack", rx_blank_ack);
    expect_known("axi_awready", axi_awready);
    expect_known("axi_wready", axi_wready);
    expect_known("axi_bvalid", axi_bvalid);
    expect_known("axi_arready", axi_arready);
    expect_known("axi_rvalid", axi_rvalid);
    expect_known("cfg_phase", cfg_phase);
    // The RTL ties the scan outputs low. In a netlist each one is the last
    // register of its chain, scan data like the chain's other registers,
    // which a register without reset leaves unknown until it is shifted.
    if (!netlist) begin
      expect_known("scan_out", scan_out);
    end
    if (pt_valid === 1'b1) begin
      expect_known("pt_data", pt_data);
    end
    if (hop_valid === 1'b1) begin
      expect_known("hop_code", hop_code);
    end
    if (axi_bvalid === 1'b1) begin
      expect_known("axi_bresp", axi_bresp);
    end
    if (axi_rvalid === 1'b1) begin
      expect_known("axi_rdata", axi_rdata);
      expect_known("axi_rresp", axi_rresp);
    end
  endtask

  // Reset, then a read of ID once the table clear is over
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n = 1'b1;
    rx_rst_n   = '1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_outputs();
      if (cycle == READ_START) begin
        axi_araddr  = 16'h0000;
        axi_arvalid = 1'b1;
        axi_rready  = 1'b1;
      end
      // The AXI port is on clk_cfg, whose edge ends each cycle with cfg_phase high
      if (axi_arvalid && axi_arready === 1'b1 && cfg_phase === 1'b1) begin
        @(posedge clk_core);
        #1 axi_arvalid = 1'b0;
      end
      if (axi_rvalid === 1'b1 && axi_rready && cfg_phase === 1'b1) begin
        reads++;
        if (axi_rdata !== 32'h4C52_5803) begin
          errors++;
          $error("four_state: ID read %h", axi_rdata);
        end
      end
    end
    if (reads == 0) begin
      errors++;
      $error("four_state: the ID read was never answered");
    end
    if (errors == 0) begin
      $display("four_state: PASS, %0s, %0d cycles after reset with every control output known, %0d ID read",
               netlist ? "final netlists, scan outputs not judged" : "RTL", CHECK_CYCLES, reads);
    end else begin
      $fatal(1, "four_state: FAIL, %0d unknown or wrong values", errors);
    end
    $finish;
  end

endmodule
