// Best-offset search of one track
module rww_best_offset #(
  parameter int  OFFSETS    = 24,
  localparam int INDEX_BITS = $clog2(OFFSETS)
) (
  input  logic                  clk,
  input  logic [OFFSETS*7-1:0]  scores,
  input  logic [6:0]            usable_count,
  input  logic [INDEX_BITS-1:0] lock_index,
  input  logic [6:0]            lock_threshold,
  input  logic [6:0]            loss_threshold,
  input  logic [6:0]            follow_threshold,
  output logic [INDEX_BITS-1:0] best_index,
  output logic                  best_near,
  output logic                  best_locks,
  output logic                  best_gains,
  output logic                  too_many_disagreements,
  output logic                  neighbour_gains,
  output logic                  neighbour_above
);

  // The first stage reduces groups of eight, the second stage the groups.
  // Leaves past OFFSETS score zero and sit at the high end, so they never
  // win against a real offset.
  localparam int LEAVES       = 1 << INDEX_BITS;
  localparam int FIRST_LEVELS = 3;
  localparam int GROUPS       = LEAVES >> FIRST_LEVELS;
  localparam int LAST_LEVELS  = INDEX_BITS - FIRST_LEVELS;
  localparam logic [INDEX_BITS-1:0] TOP_INDEX = INDEX_BITS'(OFFSETS - 1);

  logic [6:0]            group_score [GROUPS];
  logic [INDEX_BITS-1:0] group_index [GROUPS];
  logic [OFFSETS*7+13:0] padded_scores;
  logic [6:0]            below_first;
  logic [6:0]            lock_first;
  logic [6:0]            above_first;
  logic                  has_below;
  logic                  has_above;
  logic                  above_wins;
  logic [6:0]            usable_first;
  logic [6:0]            highest_neighbour;
  logic [6:0]            highest_aligned;
  logic                  last_right_wins;
  logic [1:0]            last_near;
  logic [7:0]            gain_limit;
  logic [GROUPS-1:0]     group_locks;
  logic [GROUPS-1:0]     group_gains;

  // Stage 1 tree over the offsets
  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_first
    localparam int NODES = LEAVES >> level;
    logic [6:0]            node_score [NODES];
    logic [INDEX_BITS-1:0] node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        if (node < OFFSETS) begin : g_real
          assign node_score[node] = scores[node*7+:7];
        end else begin : g_pad
          assign node_score[node] = 7'd0;
        end
        assign node_index[node] = INDEX_BITS'(node);
      end else begin : g_compare
        logic right_wins;
        assign right_wins = g_first[level-1].node_score[2*node+1] > g_first[level-1].node_score[2*node];
        assign node_score[node] = right_wins ? g_first[level-1].node_score[2*node+1] : g_first[level-1].node_score[2*node];
        assign node_index[node] = right_wins ? g_first[level-1].node_index[2*node+1] : g_first[level-1].node_index[2*node];
      end
    end
  end

  // Stage 1 register
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      group_score[group] <= g_first[FIRST_LEVELS].node_score[group];
      group_index[group] <= g_first[FIRST_LEVELS].node_index[group];
    end
  end

  // Select the locked offset and its neighbours, 0 outside the window
  assign padded_scores = {7'd0, scores, 7'd0};

  always_ff @(posedge clk) begin
    below_first <= padded_scores[lock_index*7+:7];
    lock_first <= padded_scores[lock_index*7+7+:7];
    above_first <= padded_scores[lock_index*7+14+:7];
    has_below <= lock_index != INDEX_BITS'(0);
    has_above <= lock_index != TOP_INDEX;
    usable_first <= usable_count;
  end

  // Stage 2 tree over the groups, down to the last pair
  for (genvar level = 0; level < LAST_LEVELS; level++) begin : g_last
    localparam int NODES = GROUPS >> level;
    logic [6:0]            node_score [NODES];
    logic [INDEX_BITS-1:0] node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign node_score[node] = group_score[node];
        assign node_index[node] = group_index[node];
      end else begin : g_compare
        logic right_wins;
        assign right_wins = g_last[level-1].node_score[2*node+1] > g_last[level-1].node_score[2*node];
        assign node_score[node] = right_wins ? g_last[level-1].node_score[2*node+1] : g_last[level-1].node_score[2*node];
        assign node_index[node] = right_wins ? g_last[level-1].node_index[2*node+1] : g_last[level-1].node_index[2*node];
      end
    end
  end

  // Higher neighbour S_N, L+1 on equal scores, and the highest of the three S_A
  assign above_wins = has_above && (!has_below || (above_first >= below_first));
  assign highest_neighbour = above_wins ? above_first : below_first;
  assign highest_aligned = (highest_neighbour > lock_first) ? highest_neighbour : lock_first;

  assign last_right_wins = g_last[LAST_LEVELS-1].node_score[1] > g_last[LAST_LEVELS-1].node_score[0];

  // Whether each of the last two candidates is L or a neighbour of L. L does
  // not change between this stage and the decision, because the tracker
  // settles after every change.
  for (genvar side = 0; side < 2; side++) begin : g_near
    logic [INDEX_BITS:0] candidate;
    assign candidate = {1'b0, g_last[LAST_LEVELS-1].node_index[side]};
    assign last_near[side] = (candidate + (INDEX_BITS+1)'(1) >= {1'b0, lock_index}) &&
                             (candidate <= {1'b0, lock_index} + (INDEX_BITS+1)'(1));
  end

  // Compare S_B with the thresholds through the group maxima, beside the tree
  assign gain_limit = {1'b0, highest_aligned} + {1'b0, follow_threshold};

  for (genvar group = 0; group < GROUPS; group++) begin : g_limit
    assign group_locks[group] = group_score[group] >= lock_threshold;
    assign group_gains[group] = {1'b0, group_score[group]} >= gain_limit;
  end

  // Stage 2 register, with the rule terms
  always_ff @(posedge clk) begin
    best_index <= last_right_wins ? g_last[LAST_LEVELS-1].node_index[1] : g_last[LAST_LEVELS-1].node_index[0];
    best_near <= last_right_wins ? last_near[1] : last_near[0];
    best_locks <= |group_locks;
    best_gains <= |group_gains;
    too_many_disagreements <= {1'b0, usable_first} > {1'b0, highest_aligned} + {1'b0, loss_threshold};
    neighbour_gains <= {1'b0, highest_neighbour} >= {1'b0, lock_first} + {1'b0, follow_threshold};
    neighbour_above <= above_wins;
  end

endmodule
