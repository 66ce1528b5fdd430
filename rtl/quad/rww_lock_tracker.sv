// Lock tracker of one track
module rww_lock_tracker #(
  parameter int  OFFSETS    = 24,
  localparam int INDEX_BITS = $clog2(OFFSETS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wrap_start,
  input  logic                  active_soon,
  input  logic                  active_next,
  input  logic [INDEX_BITS-1:0] best_index,
  input  logic                  best_near,
  input  logic                  best_locks,
  input  logic                  best_gains,
  input  logic                  too_many_disagreements,
  input  logic                  neighbour_gains,
  input  logic                  neighbour_above,
  input  logic [13:0]           delay,
  output logic                  locked,
  output logic [INDEX_BITS-1:0] lock_index,
  output logic                  decide_lock,
  output logic                  decide_lose,
  output logic                  decide_follow_up,
  output logic                  decide_follow_down,
  output logic                  decide_move_forward,
  output logic                  decide_move_backward,
  output logic                  lock_lost
);

  localparam int HALF = OFFSETS / 2;
  localparam logic [13:0] DELAY_MIN = 14'(128 + OFFSETS);
  localparam logic [13:0] DELAY_MAX = 14'(16256 - OFFSETS);
  localparam logic [INDEX_BITS-1:0] NOMINAL = INDEX_BITS'(HALF);

  logic [INDEX_BITS:0]   index_above;
  logic [INDEX_BITS:0]   index_below;
  logic [INDEX_BITS:0]   best_above;
  logic [INDEX_BITS:0]   best_below;
  logic [INDEX_BITS:0]   next_above;
  logic [INDEX_BITS:0]   next_below;
  logic        lock_above_nominal;
  logic        lock_at_nominal;
  logic [2:0]  settle_count;
  logic [5:0]  move_spacing;
  logic [13:0] effective_delay;
  logic [13:0] delay_less;
  logic [13:0] delay_more;
  logic        room_ahead;
  logic        room_behind;

  logic       deciding;
  logic       lock_rule;
  logic       loss_rule;
  logic       jump_rule;
  logic       follow_rule;
  logic       move_rule;
  logic       move_ahead;
  logic       move_in_bounds;

  // Decide for the position that enters the input register next. The search
  // result holds the scores after the position 4 before it, and the decision
  // is applied at the end of this cycle, before that position is compared.
  // The end of the track is known late, so a decision after the last set
  // still moves the window, which no longer matters, but never changes the
  // locked state or pulses lock_lost.
  assign deciding = (settle_count == 3'd0) && active_soon;

  assign move_ahead = lock_above_nominal;
  assign move_in_bounds = move_ahead ? room_ahead : room_behind;

  assign lock_rule = !locked && best_locks;
  assign loss_rule = locked && too_many_disagreements;
  assign jump_rule = locked && !best_near && best_locks && best_gains;
  assign follow_rule = locked && neighbour_gains;
  assign move_rule = locked && !lock_at_nominal && (move_spacing == 6'd0) && move_in_bounds;

  // Take the first rule that applies
  always_comb begin
    decide_lock = 1'b0;
    decide_lose = 1'b0;
    decide_follow_up = 1'b0;
    decide_follow_down = 1'b0;
    decide_move_forward = 1'b0;
    decide_move_backward = 1'b0;
    if (deciding) begin
      if (lock_rule) begin
        decide_lock = 1'b1;
      end else if (loss_rule || jump_rule) begin
        decide_lose = 1'b1;
      end else if (follow_rule) begin
        decide_follow_up = neighbour_above;
        decide_follow_down = !neighbour_above;
      end else if (move_rule) begin
        decide_move_forward = move_ahead;
        decide_move_backward = !move_ahead;
      end
    end
  end

  // Settle for 4 positions after every decision
  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      settle_count <= 3'd0;
    end else if (decide_lock || decide_lose || decide_follow_up || decide_follow_down || decide_move_forward || decide_move_backward) begin
      settle_count <= 3'd4;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Allow the next move 64 positions after the last
  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      move_spacing <= 6'd0;
    end else if (decide_move_forward || decide_move_backward) begin
      move_spacing <= 6'd63;
    end else if (move_spacing != 6'd0) begin
      move_spacing <= move_spacing - 6'd1;
    end
  end

  // Lock state. L+1, L-1 and the place of L against H are kept in registers
  // of their own, so that a decision only selects the next L.
  assign best_above = {1'b0, best_index} + (INDEX_BITS+1)'(1);
  assign best_below = {1'b0, best_index} - (INDEX_BITS+1)'(1);
  assign next_above = index_above + (INDEX_BITS+1)'(1);
  assign next_below = index_below - (INDEX_BITS+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else if (!active_next) begin
      lock_lost <= 1'b0;
    end else begin
      locked <= decide_lock || (locked && !decide_lose);
      lock_lost <= decide_lose;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      lock_index <= NOMINAL;
      index_above <= {1'b0, NOMINAL} + (INDEX_BITS+1)'(1);
      index_below <= {1'b0, NOMINAL} - (INDEX_BITS+1)'(1);
      lock_above_nominal <= 1'b0;
      lock_at_nominal <= 1'b1;
    end else if (decide_lock) begin
      lock_index <= best_index;
      index_above <= best_above;
      index_below <= best_below;
      lock_above_nominal <= best_index > NOMINAL;
      lock_at_nominal <= best_index == NOMINAL;
    end else if (decide_follow_up || decide_move_backward) begin
      lock_index <= index_above[INDEX_BITS-1:0];
      index_above <= next_above;
      index_below <= {1'b0, lock_index};
      lock_above_nominal <= index_above > {1'b0, NOMINAL};
      lock_at_nominal <= index_above == {1'b0, NOMINAL};
    end else if (decide_follow_down || decide_move_forward) begin
      lock_index <= index_below[INDEX_BITS-1:0];
      index_above <= {1'b0, lock_index};
      index_below <= next_below;
      lock_above_nominal <= index_below > {1'b0, NOMINAL};
      lock_at_nominal <= index_below == {1'b0, NOMINAL};
    end
  end

  // Effective delay D - m, kept with its neighbours so that a move only
  // selects, and whether a move keeps it in the window bounds
  always_ff @(posedge clk) begin
    if (wrap_start) begin
      effective_delay <= delay;
      delay_less <= delay - 14'd1;
      delay_more <= delay + 14'd1;
    end else if (decide_move_forward) begin
      effective_delay <= delay_less;
      delay_less <= delay_less - 14'd1;
      delay_more <= effective_delay;
    end else if (decide_move_backward) begin
      effective_delay <= delay_more;
      delay_less <= effective_delay;
      delay_more <= delay_more + 14'd1;
    end
  end

  assign room_ahead = effective_delay > DELAY_MIN;
  assign room_behind = effective_delay < DELAY_MAX;

endmodule
