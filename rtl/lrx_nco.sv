// ============================================================================
// lrx_nco.sv : sample count, hop phase and sine-cosine lookup
// ============================================================================

module lrx_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               marker,
  input  logic               load,
  input  logic [15:0]        step,
  output logic               ready,
  output logic signed [11:0] cos_even,
  output logic signed [11:0] sin_even,
  output logic signed [11:0] cos_odd,
  output logic signed [11:0] sin_odd
);

  logic [15:0]        sample_count;
  logic [15:0]        step_hold;
  logic [15:0]        target_count;
  logic               product_start;
  logic               product_valid;
  logic [15:0]        product_low;
  logic [7:0]         product_high;
  logic [15:0]        product;
  logic [15:0]        theta_even;
  logic [15:0]        theta_odd;
  logic signed [11:0] table_cos_even;
  logic signed [11:0] table_sin_even;
  logic signed [11:0] table_cos_odd;
  logic signed [11:0] table_sin_odd;

  // Sample count origin
  // sample_count is the even sample number of the pair one stage behind the
  // capture flops. It is loaded with zero at the first marker after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      sample_count <= 16'd0;
    end else if (marker && !ready) begin
      ready        <= 1'b1;
      sample_count <= 16'd0;
    end else begin
      sample_count <= sample_count + 16'd2;
    end
  end

  // Phase at the hop start
  // theta = s * step is formed once a hop, in two stages, for the pair that
  // sits in the capture flops four cycles after the load. From then on the
  // two phase registers advance by 2 * step each cycle, one cycle ahead of
  // the capture flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_start <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_start <= load;
      product_valid <= product_start;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_hold    <= step;
      target_count <= sample_count + 16'd10;
    end
  end

  always_ff @(posedge clk) begin
    product_low  <= target_count * step_hold[7:0];
    product_high <= target_count[7:0] * step_hold[15:8];
  end

  assign product = product_low + {product_high, 8'd0};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      theta_even <= product;
      theta_odd  <= product + step_hold;
    end else begin
      theta_even <= theta_even + {step_hold[14:0], 1'b0};
      theta_odd  <= theta_odd + {step_hold[14:0], 1'b0};
    end
  end

  // Table lookup
  lrx_sincos_table u_table_even (
    .index  (theta_even[15:8]),
    .cosine (table_cos_even),
    .sine   (table_sin_even)
  );

  lrx_sincos_table u_table_odd (
    .index  (theta_odd[15:8]),
    .cosine (table_cos_odd),
    .sine   (table_sin_odd)
  );

  always_ff @(posedge clk) begin
    cos_even <= table_cos_even;
    sin_even <= table_sin_even;
    cos_odd  <= table_cos_odd;
    sin_odd  <= table_sin_odd;
  end

endmodule
