// ============================================================================
// lrx_bus_bridge.sv : clk_cfg requests onto the core register bus
// ============================================================================

module lrx_bus_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_phase,

  // clk_cfg side
  input  logic        bridge_valid,
  input  logic        bridge_write,
  input  logic        bridge_table,
  input  logic [1:0]  bridge_channel,
  input  logic        bridge_broadcast,
  input  logic [7:0]  bridge_index,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_done,
  output logic [31:0] bridge_rdata,

  // Flag table port
  output logic        table_valid,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_ready,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  // Partition register ports
  output logic [3:0]  cfg_valid,
  input  logic [3:0]  cfg_ready,
  output logic        cfg_write,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_rvalid,
  input  logic [31:0] cfg_rdata [4]
);

  typedef enum logic [1:0] {
    IDLE,
    TABLE_ACCESS,
    CHANNEL_REQUEST,
    CHANNEL_RESPONSE
  } state_t;

  state_t     state;
  logic [1:0] channel;
  logic [3:0] awaiting;
  logic       take;

  // clk_cfg launches in the cycle after cfg_phase, so each request is taken once
  assign take = bridge_valid && !cfg_phase && state == IDLE;

  // Request sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      channel      <= '0;
      awaiting     <= '0;
      table_valid  <= 1'b0;
      table_write  <= 1'b0;
      table_addr   <= '0;
      table_wdata  <= '0;
      cfg_valid    <= '0;
      cfg_write    <= 1'b0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      bridge_done  <= 1'b0;
      bridge_rdata <= '0;
    end else begin
      // Response held until the next clk_cfg edge has sampled it
      if (bridge_done && cfg_phase) begin
        bridge_done <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            channel <= bridge_channel;
            if (bridge_table) begin
              table_valid <= 1'b1;
              table_write <= bridge_write;
              table_addr  <= bridge_index;
              table_wdata <= bridge_wdata;
              state       <= TABLE_ACCESS;
            end else if (bridge_broadcast) begin
              cfg_valid <= 4'b1111;
              awaiting  <= 4'b1111;
              cfg_write <= 1'b1;
              cfg_addr  <= bridge_index[3:0];
              cfg_wdata <= bridge_wdata;
              state     <= CHANNEL_REQUEST;
            end else begin
              cfg_valid[bridge_channel] <= 1'b1;
              awaiting[bridge_channel]  <= 1'b1;
              cfg_write                 <= bridge_write;
              cfg_addr                  <= bridge_index[3:0];
              cfg_wdata                 <= bridge_wdata;
              state                     <= CHANNEL_REQUEST;
            end
          end
        end

        TABLE_ACCESS: begin
          if (table_ready) begin
            table_valid <= 1'b0;
          end
          if (table_done) begin
            bridge_done  <= 1'b1;
            bridge_rdata <= table_rdata;
            state        <= IDLE;
          end
        end

        // A broadcast write waits for every partition to take it
        CHANNEL_REQUEST: begin
          cfg_valid <= cfg_valid & ~cfg_ready;
          awaiting  <= awaiting & ~cfg_rvalid;
          if ((cfg_valid & ~cfg_ready) == 4'b0000) begin
            state <= CHANNEL_RESPONSE;
          end
        end

        CHANNEL_RESPONSE: begin
          awaiting <= awaiting & ~cfg_rvalid;
          if ((awaiting & ~cfg_rvalid) == 4'b0000) begin
            bridge_done  <= 1'b1;
            bridge_rdata <= cfg_rdata[channel];
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
