// ============================================================================
// lrx_tb_pkg.sv : testbench constants, scenes and search model
// ============================================================================

package lrx_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0004;
  localparam logic [15:0] REG_HOP_PERIOD   = 16'h0008;
  localparam logic [15:0] REG_HOP_DWELL    = 16'h000C;
  localparam logic [15:0] REG_STEP_BASE    = 16'h0010;
  localparam logic [15:0] REG_STEP_DELTA   = 16'h0014;
  localparam logic [15:0] REG_FLAG_LIMIT   = 16'h0018;
  localparam logic [15:0] REG_AGE_INTERVAL = 16'h001C;
  localparam logic [15:0] REG_STATUS       = 16'h0020;
  localparam logic [15:0] REG_PIXEL_COUNT  = 16'h0024;
  localparam logic [15:0] REG_POINT_COUNT  = 16'h0028;
  localparam logic [15:0] REG_FLAG_TABLE   = 16'h0400;
  localparam logic [15:0] REG_CHANNEL      = 16'h1000;
  localparam logic [15:0] REG_BROADCAST    = 16'h1400;

  localparam int CH_SETTLE         = 0;
  localparam int CH_SEARCH_K0      = 1;
  localparam int CH_SEARCH_K1      = 2;
  localparam int CH_FLAG_THRESHOLD = 3;
  localparam int CH_CAL_ADDR       = 4;
  localparam int CH_CAL_DATA       = 5;
  localparam int CH_STATUS         = 6;
  localparam int CH_RECORD_COUNT   = 7;
  localparam int CH_MISSING_COUNT  = 8;
  localparam int CH_LATE_COUNT     = 9;
  localparam int CH_RESULT_COUNT   = 10;

  localparam logic [31:0] ID_VALUE = 32'h4C52_5803;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Scene settings
  // The channels' wavenumbers were chosen so that no other candidate comes
  // within 64 e8 units of the true one, even with one hop half a turn off.
  localparam int K0_TABLE [4] = '{63789, 31853, 1376, 33424};
  localparam int K1_VALUE     = 1;

  // Steps are odd multiples of 512 (dwell 32) or 1024 (dwell 16), so the
  // mixer's double-frequency term cancels over the dwell and the table index
  // is exact. A marker every 64 cycles is a multiple of every such period.
  localparam int MARKER_CYCLES  = 64;
  localparam real TONE_AMPLITUDE = 1900.0;
  localparam int GAIN_MIN       = 55000;
  localparam int GAIN_MAX       = 62000;
  localparam int THRESHOLD      = 8192;
  localparam int MARGIN_E8      = 45;

  // Hop classes at the point stream
  typedef enum int {HOP_VALID = 0, HOP_MAY = 1, HOP_MISSING = 2} hop_class_t;

  // Failure counts, by kind: 0 general, 1 point stream, 2 table contents
  int error_count = 0;
  int error_kind_count [3] = '{0, 0, 0};

  function automatic void tb_error(string message, int kind = 0);
    error_count++;
    error_kind_count[kind]++;
    if (error_kind_count[kind] <= (kind == 0 ? 60 : kind == 1 ? 30 : 12)) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endfunction

  // Random numbers
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic int unsigned rng32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng32() % (high - low + 1));
  endfunction

  function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h85EB_CA6B ^ b * 32'hC2B2_AE35 ^ c * 32'h27D4_EB2F;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // Wavenumber of a channel and frequency
  function automatic int unsigned wavenumber(int channel, int freq);
    return (K0_TABLE[channel] + K1_VALUE * freq) % 65536;
  endfunction

  function automatic int e8_of(int unsigned residual);
    int signed_residual;
    int magnitude;
    signed_residual = int'(residual % 65536);
    if (signed_residual >= 32768) begin
      signed_residual -= 65536;
    end
    magnitude = signed_residual < 0 ? -signed_residual : signed_residual;
    return (magnitude >> 7) > 255 ? 255 : (magnitude >> 7);
  endfunction

  function automatic int e_of(int unsigned residual);
    int signed_residual;
    signed_residual = int'(residual % 65536);
    if (signed_residual >= 32768) begin
      signed_residual -= 65536;
    end
    return signed_residual < 0 ? -signed_residual : signed_residual;
  endfunction

  // ==========================================================================
  // Front end as the block specification defines it
  // ==========================================================================

  // ADC sample of a tone, shared with the ADC source
  function automatic logic [11:0] tone_sample(int unsigned number, int unsigned step, int unsigned phase,
                                              real amplitude);
    real angle;
    real level;
    int  value;
    angle = 6.283185307179586 * real'((number * step + phase) % 65536) / 65536.0;
    level = amplitude * $cos(angle);
    value = $rtoi(level + (level >= 0.0 ? 0.5 : -0.5));
    if (value > 2047) begin
      value = 2047;
    end
    if (value < -2048) begin
      value = -2048;
    end
    return value[11:0];
  endfunction

  // NCO tables and CORDIC angles
  int  cos_table [256];
  int  sin_table [256];
  int  cordic_angle [14];
  bit  tables_built = 1'b0;

  function automatic int round_real(real value);
    return $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
  endfunction

  function automatic void build_tables();
    for (int k = 0; k < 256; k++) begin
      cos_table[k] = round_real(2047.0 * $cos(6.283185307179586 * k / 256.0));
      sin_table[k] = round_real(2047.0 * $sin(6.283185307179586 * k / 256.0));
    end
    for (int i = 0; i < 14; i++) begin
      cordic_angle[i] = round_real($atan(2.0 ** (-i)) / 6.283185307179586 * 65536.0);
    end
    tables_built = 1'b1;
  endfunction

  // The dwell covers whole periods of the NCO, so the record does not depend
  // on the sample number at which the integration starts.
  function automatic bit record_exact(int unsigned step, int dwell);
    int unsigned divisor;
    divisor = 1;
    while (divisor < 65536 && (step % (2 * divisor)) == 0) begin
      divisor *= 2;
    end
    return ((2 * dwell) % (65536 / divisor)) == 0;
  endfunction

  // Phase and amplitude of one hop's record before correction
  function automatic void front_end_record(int unsigned step, int unsigned phase, int dwell, real amplitude,
                                           output int unsigned record_phase, output int record_amp);
    longint in_phase;
    longint quadrature;
    longint x;
    longint y;
    longint x_next;
    longint z;
    if (!tables_built) begin
      build_tables();
    end
    in_phase = 0;
    quadrature = 0;
    for (int s = 0; s < 2 * dwell; s++) begin
      logic [11:0] raw;
      int sample;
      int k;
      raw = tone_sample(s, step, phase, amplitude);
      sample = int'($signed(raw));
      k = int'(((s * step) % 65536) >> 8);
      in_phase += longint'(sample) * cos_table[k];
      quadrature -= longint'(sample) * sin_table[k];
    end
    x = in_phase >>> 14;
    y = quadrature >>> 14;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z += cordic_angle[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z -= cordic_angle[i];
      end
      x = x_next;
    end
    record_phase = int'(z & 64'hFFFF);
    record_amp = (x >>> 5) > 65535 ? 65535 : int'(x >>> 5);
  endfunction

  // Record after the calibration correction
  function automatic void correct_record(int unsigned record_phase, int record_amp, int unsigned offset,
                                         int unsigned gain, output int unsigned phase, output int a8);
    longint amp;
    phase = (record_phase + 65536 - offset % 65536) % 65536;
    amp = (longint'(record_amp) * gain) >> 14;
    a8 = int'((amp > 65535 ? 65535 : amp) >> 8);
  endfunction

  // Search over exact records: range, cost, flags and amplitude sum
  typedef struct {
    int best;
    int best_cost;
    logic [7:0] flags;
    int amplitude;
  } exact_result_t;

  function automatic exact_result_t search_exact(
    input int unsigned k [8],
    input int unsigned phase [8],
    input int a8 [8],
    input logic [7:0] present,
    input int threshold
  );
    exact_result_t result;
    result.best = 0;
    result.best_cost = 32'h7FFF_FFFF;
    result.amplitude = 0;
    for (int c = 0; c < 1024; c++) begin
      int cost;
      cost = 0;
      for (int h = 0; h < 8; h++) begin
        if (present[h]) begin
          cost += a8[h] * e8_of(phase[h] - (c * k[h]) % 65536 + 65536);
        end
      end
      if (cost < result.best_cost) begin
        result.best_cost = cost;
        result.best = c;
      end
    end
    result.flags = '0;
    for (int h = 0; h < 8; h++) begin
      if (present[h]) begin
        result.amplitude += a8[h];
        if (e_of(phase[h] - (result.best * k[h]) % 65536 + 65536) > threshold) begin
          result.flags[h] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // Range search as the block specification defines it
  typedef struct {
    int best;
    int best_cost;
    int second_cost;
    logic [7:0] flags;
  } search_result_t;

  function automatic search_result_t search_model(
    input int unsigned k [8],
    input int unsigned phase [8],
    input logic [7:0] present,
    input int a8,
    input int threshold
  );
    search_result_t result;
    int cost [1024];
    result.best = 0;
    result.best_cost = 32'h7FFF_FFFF;
    for (int c = 0; c < 1024; c++) begin
      cost[c] = 0;
      for (int h = 0; h < 8; h++) begin
        if (present[h]) begin
          cost[c] += a8 * e8_of(phase[h] - (c * k[h]) % 65536 + 65536);
        end
      end
      if (cost[c] < result.best_cost) begin
        result.best_cost = cost[c];
        result.best = c;
      end
    end
    result.second_cost = 32'h7FFF_FFFF;
    for (int c = 0; c < 1024; c++) begin
      if ((c < result.best - 1 || c > result.best + 1) && cost[c] < result.second_cost) begin
        result.second_cost = cost[c];
      end
    end
    result.flags = '0;
    for (int h = 0; h < 8; h++) begin
      if (present[h] && e_of(phase[h] - (result.best * k[h]) % 65536 + 65536) > threshold) begin
        result.flags[h] = 1'b1;
      end
    end
    return result;
  endfunction

endpackage
