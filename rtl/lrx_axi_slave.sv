// ============================================================================
// lrx_axi_slave.sv : AXI4-Lite slave, one transfer at a time
// ============================================================================

module lrx_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register request, one cycle
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_whole_word,

  // Register response, one cycle
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_REGISTER,
    RESPOND
  } state_t;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  state_t state;

  // Transfer sequencing
  // A write goes first only when its address and data are both present, so a
  // master that delays WDATA never blocks reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      axi_awready    <= 1'b0;
      axi_wready     <= 1'b0;
      axi_arready    <= 1'b0;
      axi_bvalid     <= 1'b0;
      axi_bresp      <= RESP_OKAY;
      axi_rvalid     <= 1'b0;
      axi_rdata      <= '0;
      axi_rresp      <= RESP_OKAY;
      req_valid      <= 1'b0;
      req_write      <= 1'b0;
      req_addr       <= '0;
      req_wdata      <= '0;
      req_whole_word <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            state       <= WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state       <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          axi_awready    <= 1'b0;
          axi_wready     <= 1'b0;
          req_valid      <= 1'b1;
          req_write      <= 1'b1;
          req_addr       <= axi_awaddr;
          req_wdata      <= axi_wdata;
          req_whole_word <= axi_wstrb == 4'b1111;
          state          <= WAIT_REGISTER;
        end

        READ_ACCEPT: begin
          axi_arready    <= 1'b0;
          req_valid      <= 1'b1;
          req_write      <= 1'b0;
          req_addr       <= axi_araddr;
          req_wdata      <= '0;
          req_whole_word <= 1'b1;
          state          <= WAIT_REGISTER;
        end

        WAIT_REGISTER: begin
          if (resp_valid) begin
            if (req_write) begin
              axi_bvalid <= 1'b1;
              axi_bresp  <= resp_error ? RESP_SLVERR : RESP_OKAY;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rdata  <= resp_rdata;
              axi_rresp  <= resp_error ? RESP_SLVERR : RESP_OKAY;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (axi_bvalid && axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
          if (axi_rvalid && axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
