// ============================================================================
// lrx_search_reduce.sv : candidate sums, running minimum and winner flags
// ============================================================================

module lrx_search_reduce
#(
  parameter int LANES = lrx_pkg::SEARCH_LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              window_valid,
  input  logic              window_first,
  input  logic              window_last,
  input  logic [LANES*16-1:0] term,
  input  logic [LANES-1:0]  flag,
  output logic              done,
  output logic [9:0]        best_range,
  output logic [18:0]       best_cost,
  output logic [7:0]        best_flags
);

  // ==========================================================================
  // Lane grouping
  // ==========================================================================

  // A window starts at hop s = (n * LANES) mod 8, which only takes multiples
  // of gcd(LANES, 8). Keeping s in that form lets synthesis drop the lanes
  // that can never reach a group.
  localparam int GRAIN      = (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int PHASES     = 8 / GRAIN;
  localparam int PHASE_STEP = (LANES % 8) / GRAIN;

  function automatic bit lane_in_group(int group, int lane);
    for (int s = 0; s < 8; s += GRAIN) begin
      if ((s + lane) / 8 == group) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int group_size(int group);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in_group(group, lane)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int group_lane(int group, int index);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in_group(group, lane)) begin
        if (count == index) begin
          return lane;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int max_group_size();
    int size;
    size = 1;
    for (int group = 0; group < 3; group++) begin
      if (group_size(group) > size) begin
        size = group_size(group);
      end
    end
    return size;
  endfunction

  localparam int LEVELS = (max_group_size() > 1) ? $clog2(max_group_size()) : 1;

  // ==========================================================================
  // Window position
  // ==========================================================================

  logic [2:0]  phase_next;
  logic [10:0] base_next;
  logic [2:0]  phase_now;
  logic [10:0] base_now;
  logic [2:0]  start_hop;
  logic [4:0]  end_hop;
  logic [10:0] advance;

  assign phase_now = window_first ? 3'd0 : phase_next;
  assign base_now  = window_first ? 11'd0 : base_next;
  assign start_hop = 3'((phase_now * GRAIN) % 8);
  assign end_hop   = {2'd0, start_hop} + 5'(LANES);
  assign advance   = 11'(end_hop >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_next <= '0;
      base_next  <= '0;
    end else if (window_valid) begin
      phase_next <= (phase_now + 3'(PHASE_STEP)) & 3'(PHASES - 1);
      base_next  <= base_now + advance;
    end
  end

  // ==========================================================================
  // Group sums
  // ==========================================================================

  logic [18:0] level_sum   [0:LEVELS][0:2][0:15];
  logic [7:0]  level_flags [0:LEVELS][0:2];
  logic        level_valid [0:LEVELS];
  logic        level_first [0:LEVELS];
  logic        level_last  [0:LEVELS];
  logic [2:0]  level_hop   [0:LEVELS];
  logic [10:0] level_base  [0:LEVELS];

  assign level_valid[0] = window_valid;
  assign level_first[0] = window_first;
  assign level_last[0]  = window_last;
  assign level_hop[0]   = start_hop;
  assign level_base[0]  = base_now;

  for (genvar group = 0; group < 3; group++) begin : g_group
    localparam int SIZE = group_size(group);

    // Masked lane terms and flags
    logic [7:0] flags_in;

    always_comb begin
      flags_in = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_in_group(group, lane) && ({2'd0, start_hop} + 5'(lane)) / 8 == 5'(group)) begin
          flags_in[3'(start_hop + 3'(lane))] = flags_in[3'(start_hop + 3'(lane))] | flag[lane];
        end
      end
    end

    assign level_flags[0][group] = flags_in;

    for (genvar index = 0; index < 16; index++) begin : g_input
      if (index < SIZE) begin : g_used
        localparam int LANE = group_lane(group, index);
        logic member;

        assign member = ({2'd0, start_hop} + 5'(LANE)) / 8 == 5'(group);
        assign level_sum[0][group][index] = member ? {3'd0, term[LANE*16 +: 16]} : 19'd0;
      end else begin : g_unused
        assign level_sum[0][group][index] = 19'd0;
      end
    end

    // Pipelined adder tree, one level a cycle
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = (SIZE + (1 << level) - 1) >> level;

      for (genvar index = 0; index < 16; index++) begin : g_node
        if (2 * index + 1 < COUNT) begin : g_add
          always_ff @(posedge clk) begin
            level_sum[level+1][group][index] <= level_sum[level][group][2*index] + level_sum[level][group][2*index+1];
          end
        end else if (2 * index < COUNT) begin : g_pass
          always_ff @(posedge clk) begin
            level_sum[level+1][group][index] <= level_sum[level][group][2*index];
          end
        end else begin : g_zero
          assign level_sum[level+1][group][index] = 19'd0;
        end
      end

      always_ff @(posedge clk) begin
        level_flags[level+1][group] <= level_flags[level][group];
      end
    end
  end

  // Window controls alongside the tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level_valid[level+1] <= 1'b0;
      end else begin
        level_valid[level+1] <= level_valid[level];
      end
    end

    always_ff @(posedge clk) begin
      level_first[level+1] <= level_first[level];
      level_last[level+1]  <= level_last[level];
      level_hop[level+1]   <= level_hop[level];
      level_base[level+1]  <= level_base[level];
    end
  end

  // ==========================================================================
  // Candidates completed in the window
  // ==========================================================================

  // Group g covers the lanes of candidate base + g. Group 0 continues the
  // candidate left open by the previous window unless the window starts at
  // hop 0, and at most two candidates complete in one window.
  logic        tree_valid;
  logic        tree_first;
  logic        tree_last;
  logic [2:0]  tree_hop;
  logic [10:0] tree_base;
  logic [18:0] sum0;
  logic [18:0] sum1;
  logic [18:0] sum2;
  logic [7:0]  flags0;
  logic [7:0]  flags1;
  logic [7:0]  flags2;

  assign tree_valid = level_valid[LEVELS];
  assign tree_first = level_first[LEVELS];
  assign tree_last  = level_last[LEVELS];
  assign tree_hop   = level_hop[LEVELS];
  assign tree_base  = level_base[LEVELS];
  assign sum0       = level_sum[LEVELS][0][0];
  assign sum1       = level_sum[LEVELS][1][0];
  assign sum2       = level_sum[LEVELS][2][0];
  assign flags0     = level_flags[LEVELS][0];
  assign flags1     = level_flags[LEVELS][1];
  assign flags2     = level_flags[LEVELS][2];

  logic [5:0]  window_end;
  logic        continues;
  logic        complete0;
  logic        complete1;
  logic        open1;
  logic        open2;
  logic [18:0] open_sum;
  logic [7:0]  open_flags;
  logic [18:0] cost0;
  logic [7:0]  cost0_flags;

  assign window_end  = {3'd0, tree_hop} + 6'(LANES);
  assign continues   = (tree_hop != 3'd0);
  assign complete0   = (window_end >= 6'd8);
  assign complete1   = (window_end >= 6'd16);
  assign open1       = (window_end > 6'd8) && !complete1;
  assign open2       = (window_end > 6'd16);
  assign cost0       = (continues ? open_sum : 19'd0) + sum0;
  assign cost0_flags = (continues ? open_flags : 8'd0) | flags0;

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      if (open2) begin
        open_sum   <= sum2;
        open_flags <= flags2;
      end else if (open1) begin
        open_sum   <= sum1;
        open_flags <= flags1;
      end else if (!complete0) begin
        open_sum   <= cost0;
        open_flags <= cost0_flags;
      end
    end
  end

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_valid0;
  logic        pair_valid1;
  logic [18:0] pair_cost0;
  logic [18:0] pair_cost1;
  logic [7:0]  pair_flags0;
  logic [7:0]  pair_flags1;
  logic [9:0]  pair_range0;
  logic [9:0]  pair_range1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= tree_valid;
    end
  end

  // Candidates past the last one come from the idle lanes of the last window
  always_ff @(posedge clk) begin
    pair_first  <= tree_first;
    pair_last   <= tree_last;
    pair_valid0 <= complete0 && (tree_base < 11'(lrx_pkg::CANDIDATES));
    pair_valid1 <= complete1 && (tree_base + 11'd1 < 11'(lrx_pkg::CANDIDATES));
    pair_cost0  <= cost0;
    pair_cost1  <= sum1;
    pair_flags0 <= cost0_flags;
    pair_flags1 <= flags1;
    pair_range0 <= tree_base[9:0];
    pair_range1 <= tree_base[9:0] + 10'd1;
  end

  // ==========================================================================
  // Running minimum, lowest candidate on a tie
  // ==========================================================================

  logic        pick_valid;
  logic        pick_first;
  logic        pick_last;
  logic        pick_found;
  logic [18:0] pick_cost;
  logic [7:0]  pick_flags;
  logic [9:0]  pick_range;
  logic        take1;

  assign take1 = pair_valid1 && (pair_cost1 < pair_cost0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_first <= pair_first;
    pick_last  <= pair_last;
    pick_found <= pair_valid0;
    pick_cost  <= take1 ? pair_cost1 : pair_cost0;
    pick_flags <= take1 ? pair_flags1 : pair_flags0;
    pick_range <= take1 ? pair_range1 : pair_range0;
  end

  logic        best_found;
  logic        replace;

  assign replace = pick_found && (pick_first || !best_found || pick_cost < best_cost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (pick_valid) begin
        best_found <= replace || (best_found && !pick_first);
      end
      done <= pick_valid && pick_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && replace) begin
      best_cost  <= pick_cost;
      best_flags <= pick_flags;
      best_range <= pick_range;
    end
  end

endmodule
