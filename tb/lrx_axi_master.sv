// ============================================================================
// lrx_axi_master.sv : AXI4-Lite master on the clk_cfg phase
// ============================================================================

module lrx_axi_master (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_phase,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [15:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [15:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import lrx_tb_pkg::*;

  // Sampled at the falling edge of the last clk_core cycle before a clk_cfg
  // edge, and driven 1 ns after that edge.
  logic        s_awready;
  logic        s_wready;
  logic        s_bvalid;
  logic [1:0]  s_bresp;
  logic        s_arready;
  logic        s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  event        cfg_sample;
  event        cfg_drive;
  event        cfg_reset;
  bit          aborted = 1'b0;

  // In test mode clk_cfg runs on every clk_core edge, and so does the master
  bit          every_edge = 1'b0;

  bit          busy = 1'b0;
  realtime     last_drive_ns = -1.0;

  // Edges since the core reset was released, numbered as in the interface
  // specification (edge 0 samples the released reset), and the edges of the
  // last handshakes
  longint      edge_number = -1;
  longint      aw_edge = -1;
  longint      w_edge = -1;
  longint      ar_edge = -1;
  longint      b_edge = -1;
  longint      r_edge = -1;
  int          ready_delay_max = 0;
  int          transfers = 0;
  int          accepted_in_reset = 0;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
  end

  bit          reset_seen = 1'b0;

  always @(posedge clk_core) begin
    edge_number = rst_core_n === 1'b1 ? edge_number + 1 : -1;
    if (rst_core_n !== 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // Handshakes happen at the clk_cfg edge after this sample
  always @(negedge clk_core) begin
    if ((cfg_phase === 1'b1 || every_edge) && rst_core_n === 1'b1) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_edge = edge_number + 1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        w_edge = edge_number + 1;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_edge = edge_number + 1;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        b_edge = edge_number + 1;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        r_edge = edge_number + 1;
      end
    end
  end

  always @(negedge clk_core) begin
    if (cfg_phase === 1'b1 || every_edge) begin
      s_awready = axi_awready;
      s_wready  = axi_wready;
      s_bvalid  = axi_bvalid;
      s_bresp   = axi_bresp;
      s_arready = axi_arready;
      s_rvalid  = axi_rvalid;
      s_rdata   = axi_rdata;
      s_rresp   = axi_rresp;

      // No address or data is taken while the core reset is asserted
      if (reset_seen && rst_core_n !== 1'b1) begin
        if (axi_awvalid && s_awready || axi_wvalid && s_wready || axi_arvalid && s_arready) begin
          accepted_in_reset++;
          tb_error("AXI transfer accepted while rst_core_n is asserted");
        end
      end
      // Address and data are taken together
      if (reset_seen && s_awready !== s_wready) begin
        tb_error($sformatf("AXI awready %b and wready %b differ", s_awready, s_wready));
      end
      ->cfg_sample;
      @(posedge clk_core);
      #1.0;
      last_drive_ns = $realtime;
      ->cfg_drive;
    end else if (rst_core_n !== 1'b1) begin
      ->cfg_reset;
    end
  end

  // A core reset ends a transfer at once, with no response
  task automatic abort_transfer();
    aborted = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  // Transfers are served in the order they were asked for, so a process
  // that issues one after another does not starve the others
  int          ticket_next = 0;
  int          ticket_served = 0;

  task automatic lock();
    int ticket;
    ticket = ticket_next;
    ticket_next++;
    while (busy || ticket != ticket_served) begin
      @(posedge clk_core);
    end
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy = 1'b0;
    ticket_served++;
  endtask

  task automatic wait_cfg_drive();
    @(cfg_drive);
  endtask

  // Continue on the current clk_cfg edge when a transfer has just ended there
  task automatic align_drive();
    if ($realtime != last_drive_ns) begin
      @(cfg_drive);
    end
  endtask

  // Write address and data together, then the response
  task automatic write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit b_done;
    int delay;
    align_drive();
    delay = ready_delay_max > 0 ? rng_range(0, ready_delay_max) : 0;
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_bready  = delay == 0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    aborted = 1'b0;
    while (!b_done) begin
      @(cfg_sample or cfg_reset);
      if (rst_core_n !== 1'b1) begin
        abort_transfer();
        resp = 2'b11;
        return;
      end
      if (axi_awvalid && s_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && s_wready) begin
        w_done = 1'b1;
      end
      if (axi_bready && s_bvalid) begin
        b_done = 1'b1;
        resp = s_bresp;
        if (!(aw_done && w_done)) begin
          tb_error($sformatf("AXI write response to 0x%04h before its address and data were taken", addr));
        end
      end
      @(cfg_drive);
      if (aw_done) begin
        axi_awvalid = 1'b0;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
      end
      if (b_done) begin
        axi_bready = 1'b0;
      end else if (aw_done && w_done) begin
        if (delay > 0) begin
          delay--;
        end
        axi_bready = delay == 0;
      end
    end
    transfers++;
  endtask

  task automatic read_raw(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    bit r_done;
    int delay;
    align_drive();
    delay = ready_delay_max > 0 ? rng_range(0, ready_delay_max) : 0;
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    axi_rready  = delay == 0;
    ar_done = 1'b0;
    r_done  = 1'b0;
    aborted = 1'b0;
    while (!r_done) begin
      @(cfg_sample or cfg_reset);
      if (rst_core_n !== 1'b1) begin
        abort_transfer();
        data = '0;
        resp = 2'b11;
        return;
      end
      if (axi_arvalid && s_arready) begin
        ar_done = 1'b1;
      end
      if (axi_rready && s_rvalid) begin
        r_done = 1'b1;
        data = s_rdata;
        resp = s_rresp;
        if (!ar_done) begin
          tb_error($sformatf("AXI read data for 0x%04h before its address was taken", addr));
        end
      end
      @(cfg_drive);
      if (ar_done) begin
        axi_arvalid = 1'b0;
      end
      if (r_done) begin
        axi_rready = 1'b0;
      end else if (ar_done) begin
        if (delay > 0) begin
          delay--;
        end
        axi_rready = delay == 0;
      end
    end
    transfers++;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    lock();
    write_raw(addr, data, 4'hF, resp);
    unlock();
  endtask

  task automatic write_strb(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    lock();
    write_raw(addr, data, strb, resp);
    unlock();
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    lock();
    read_raw(addr, data, resp);
    unlock();
  endtask

  // Checked forms
  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    write(addr, data, resp);
    if (resp !== RESP_OKAY) begin
      tb_error($sformatf("AXI write 0x%04h = 0x%08h: expected OKAY, seen response %0d", addr, data, resp));
    end
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    read(addr, data, resp);
    if (resp !== RESP_OKAY) begin
      tb_error($sformatf("AXI read 0x%04h: expected OKAY, seen response %0d", addr, resp));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      tb_error($sformatf("AXI read %s (0x%04h): expected 0x%08h, seen 0x%08h (mask 0x%08h)",
                         name, addr, expected, data, mask));
    end
  endtask

  // Write and read presented in the same clk_cfg cycle
  task automatic write_and_read(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr,
                                output logic [1:0] wresp, output logic [31:0] rdata, output logic [1:0] rresp);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    lock();
    align_drive();
    axi_awvalid = 1'b1;
    axi_awaddr  = waddr;
    axi_wvalid  = 1'b1;
    axi_wdata   = wdata;
    axi_wstrb   = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr  = raddr;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ar_done = 1'b0;
    b_done  = 1'b0;
    r_done  = 1'b0;
    while (!(b_done && r_done)) begin
      @(cfg_sample);
      if (axi_awvalid && s_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && s_wready) begin
        w_done = 1'b1;
      end
      if (axi_arvalid && s_arready) begin
        ar_done = 1'b1;
        if (!b_done && !(s_bvalid && axi_bready)) begin
          tb_error("AXI read address accepted while a write awaits its response");
        end
      end
      if (s_bvalid && axi_bready) begin
        b_done = 1'b1;
        wresp = s_bresp;
      end
      if (s_rvalid && axi_rready) begin
        r_done = 1'b1;
        rdata = s_rdata;
        rresp = s_rresp;
      end
      @(cfg_drive);
      if (aw_done) begin
        axi_awvalid = 1'b0;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
      end
      if (ar_done) begin
        axi_arvalid = 1'b0;
      end
      if (b_done) begin
        axi_bready = 1'b0;
      end
      if (r_done) begin
        axi_rready = 1'b0;
      end
    end
    transfers += 2;
    unlock();
  endtask

  // Accesses presented during a core reset and held across its release.
  // Either part may be left out; a write then goes first.
  task automatic access_at_release(input bit do_write, input logic [15:0] waddr, input logic [31:0] wdata,
                                   input bit do_read, input logic [15:0] raddr,
                                   output logic [1:0] wresp, output logic [31:0] rdata, output logic [1:0] rresp);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    lock();
    aw_edge = -1;
    w_edge  = -1;
    ar_edge = -1;
    b_edge  = -1;
    r_edge  = -1;
    axi_awvalid = do_write;
    axi_awaddr  = waddr;
    axi_wvalid  = do_write;
    axi_wdata   = wdata;
    axi_wstrb   = 4'hF;
    axi_bready  = do_write;
    axi_arvalid = do_read;
    axi_araddr  = raddr;
    axi_rready  = do_read;
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    wresp = 2'b11;
    rdata = '0;
    rresp = 2'b11;
    while (!(b_done && r_done)) begin
      @(cfg_sample);
      if (rst_core_n !== 1'b1) begin
        continue;
      end
      if (axi_awvalid && s_awready) begin
        aw_done = 1'b1;
      end
      if (axi_wvalid && s_wready) begin
        w_done = 1'b1;
      end
      if (axi_arvalid && s_arready) begin
        ar_done = 1'b1;
        if (!b_done && !(s_bvalid && axi_bready)) begin
          tb_error("AXI read address accepted while a write awaits its response");
        end
      end
      if (axi_bready && s_bvalid) begin
        b_done = 1'b1;
        wresp = s_bresp;
      end
      if (axi_rready && s_rvalid) begin
        r_done = 1'b1;
        rdata = s_rdata;
        rresp = s_rresp;
      end
      @(cfg_drive);
      if (aw_done) begin
        axi_awvalid = 1'b0;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
      end
      if (ar_done) begin
        axi_arvalid = 1'b0;
      end
      if (b_done) begin
        axi_bready = 1'b0;
      end
      if (r_done) begin
        axi_rready = 1'b0;
      end
    end
    transfers += int'(do_write) + int'(do_read);
    unlock();
  endtask

endmodule
