// Burst and dropout detector of one track
module rww_detector #(
  parameter int  OFFSETS    = 24,
  localparam int INDEX_BITS = $clog2(OFFSETS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wrap_start,
  input  logic [14:0]           start_position,
  input  logic                  verify_bit,
  input  logic                  verify_valid,
  input  logic                  verify_dropout,
  input  logic [OFFSETS+64:0]   window,
  input  logic [OFFSETS+64:0]   window_written,
  input  logic                  locked,
  input  logic [INDEX_BITS-1:0] best_index,
  input  logic                  decide_lock,
  input  logic                  decide_lose,
  input  logic                  decide_follow_up,
  input  logic                  decide_follow_down,
  input  logic                  decide_move_forward,
  input  logic                  decide_move_backward,
  input  logic                  boundary_valid,
  input  logic [14:0]           boundary_position,
  input  logic [15:0]           boundary_tag,
  input  logic                  boundary_end,
  input  logic [5:0]            boundary_slot,
  input  logic [9:0]            burst_threshold,
  input  logic [9:0]            drop_threshold,
  output logic                  usable,
  output logic                  active_soon,
  output logic                  active_next,
  output logic [5:0]            boundary_pointer,
  output logic                  report_valid,
  output logic [1:0]            report_class,
  output logic [15:0]           report_tag,
  output logic [9:0]            report_errors,
  output logic                  busy
);

  localparam logic [14:0] HALF        = 15'(OFFSETS / 2);
  localparam logic [10:0] STEP_COST   = 11'd4;
  localparam logic [9:0]  COUNT_LIMIT = 10'd1023;

  // Position at or past a boundary, by the signed 15-bit difference
  function automatic logic at_or_past(input logic [14:0] target, input logic [14:0] boundary);
    logic [14:0] distance;
    distance = target - boundary;
    return distance < 15'h4000;
  endfunction

  // Smaller of a count and a count plus the step cost
  function automatic logic [9:0] smaller(input logic [9:0] count, input logic [10:0] stepped);
    if ({1'b0, count} <= stepped) begin
      return count;
    end
    return stepped[9:0];
  endfunction

  // Add one, saturating
  function automatic logic [9:0] add_one(input logic [9:0] count, input logic increment);
    if (increment && (count != COUNT_LIMIT)) begin
      return count + 10'd1;
    end
    return count;
  endfunction

  // Limit a sum to the count limit
  function automatic logic [9:0] saturate(input logic [10:0] sum);
    if (sum > {1'b0, COUNT_LIMIT}) begin
      return COUNT_LIMIT;
    end
    return sum[9:0];
  endfunction

  logic        waiting;
  logic        active;
  logic        activate;
  logic [14:0] nominal;
  logic [14:0] position;
  logic [14:0] position_after;
  logic [14:0] compare_position;
  logic [14:0] lock_jump;

  logic        has_set;
  logic [15:0] set_tag;
  logic        checking;
  logic        reach_at;
  logic        reach_after;
  logic        passing;
  logic        ending;
  logic        in_set;
  logic        take_bit;
  logic        closing;

  logic        follow_now;
  logic        jumped;
  logic        follow_up_pending;
  logic        follow_down_pending;
  logic [9:0]  errors_minus;
  logic [9:0]  errors_zero;
  logic [9:0]  errors_plus;
  logic [9:0]  flagged;
  logic        unlocked_seen;
  logic [10:0] step_minus;
  logic [10:0] step_zero;
  logic [10:0] step_plus;
  logic [10:0] double_step_minus;
  logic [10:0] double_step_plus;
  logic [9:0]  base_minus;
  logic [9:0]  base_zero;
  logic [9:0]  base_plus;
  logic [OFFSETS-1:0] lock_select;
  logic [2:0]  written_bits;
  logic [2:0]  written_defined;
  logic        compared;
  logic        error_minus;
  logic        error_zero;
  logic        error_plus;
  logic        flag_bit;
  logic        unlocked_bit;
  logic [10:0] stepped_minus;
  logic [10:0] stepped_zero;
  logic [10:0] stepped_plus;
  logic [9:0]  path_minus;
  logic [9:0]  path_zero;
  logic [9:0]  path_plus;
  logic [9:0]  next_minus;
  logic [9:0]  next_zero;
  logic [9:0]  next_plus;
  logic [9:0]  next_flagged;
  logic        next_unlocked;

  logic        close_valid;
  logic        close_last;
  logic        close_skipped;
  logic [9:0]  close_minus;
  logic [9:0]  close_zero;
  logic [9:0]  close_plus;
  logic [9:0]  close_flagged;
  logic        close_unlocked;
  logic [15:0] close_tag;
  logic [9:0]  close_errors;
  logic        report_last;

  // Track activity, from q - m - H = 0 to the end entry
  assign activate = waiting && (nominal == HALF - 15'd1);
  assign active_soon = activate || active;
  assign active_next = activate || (active && !ending);
  assign usable = verify_valid && !verify_dropout && active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      active <= 1'b0;
    end else if (wrap_start) begin
      waiting <= 1'b1;
      active <= 1'b0;
    end else begin
      waiting <= waiting && !activate;
      active <= active_next;
    end
  end

  // Nominal position q - m, position q and compare position x
  assign position_after = position + 15'd1;
  assign lock_jump = 15'(best_index) - HALF;

  always_ff @(posedge clk) begin
    if (wrap_start) begin
      nominal <= start_position;
      position <= start_position;
      compare_position <= start_position;
    end else begin
      nominal <= nominal + 15'd1;
      if (decide_move_forward) begin
        position <= position + 15'd2;
      end else if (!decide_move_backward) begin
        position <= position_after;
      end
      if (decide_lock) begin
        compare_position <= position_after + lock_jump;
      end else if (decide_lose) begin
        compare_position <= position_after;
      end else if (decide_follow_up) begin
        compare_position <= compare_position + 15'd2;
      end else if (!decide_follow_down) begin
        compare_position <= compare_position + 15'd1;
      end
    end
  end

  // Set boundaries, once the entry at the pointer has been read
  assign checking = active && boundary_valid && (boundary_slot == boundary_pointer);
  assign reach_at = checking && at_or_past(compare_position, boundary_position);
  assign reach_after = checking && !reach_at && at_or_past(compare_position + 15'd1, boundary_position);
  assign passing = reach_at || reach_after;
  assign ending = passing && boundary_end;
  assign in_set = reach_at ? !boundary_end : has_set;
  assign take_bit = active && in_set;
  assign closing = (reach_at && has_set) || (reach_after && in_set);

  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      boundary_pointer <= 6'd0;
      has_set <= 1'b0;
    end else begin
      boundary_pointer <= boundary_pointer + {5'd0, passing};
      has_set <= passing ? !boundary_end : has_set;
    end
  end

  always_ff @(posedge clk) begin
    if (passing) begin
      set_tag <= boundary_tag;
    end
  end

  // Rename the counts after a follow, with their step-cost sums. A sum above
  // the count limit only ever loses a comparison, so it needs no saturation.
  assign step_minus = {1'b0, errors_minus} + STEP_COST;
  assign step_zero = {1'b0, errors_zero} + STEP_COST;
  assign step_plus = {1'b0, errors_plus} + STEP_COST;
  assign double_step_minus = {1'b0, errors_minus} + STEP_COST + STEP_COST;
  assign double_step_plus = {1'b0, errors_plus} + STEP_COST + STEP_COST;

  always_comb begin
    base_minus = errors_minus;
    base_zero = errors_zero;
    base_plus = errors_plus;
    stepped_minus = step_minus;
    stepped_zero = step_zero;
    stepped_plus = step_plus;
    if (follow_up_pending) begin
      base_minus = errors_zero;
      base_zero = errors_plus;
      base_plus = saturate(step_plus);
      stepped_minus = step_zero;
      stepped_zero = step_plus;
      stepped_plus = double_step_plus;
    end else if (follow_down_pending) begin
      base_minus = saturate(step_minus);
      base_zero = errors_minus;
      base_plus = errors_zero;
      stepped_minus = double_step_minus;
      stepped_zero = step_minus;
      stepped_plus = step_zero;
    end
  end

  // Keep L one-hot, so that the selection of the written bits at x-1, x and
  // x+1 is a short AND-OR instead of a wide multiplexer on L
  always_ff @(posedge clk) begin
    if (wrap_start) begin
      lock_select <= '0;
    end else if (decide_lock) begin
      lock_select <= OFFSETS'(1) << best_index;
    end else if (decide_follow_up || decide_move_backward) begin
      lock_select <= lock_select << 1;
    end else if (decide_follow_down || decide_move_forward) begin
      lock_select <= lock_select >> 1;
    end
  end

  always_comb begin
    written_bits = 3'd0;
    written_defined = 3'd0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      written_bits = written_bits | ({3{lock_select[offset]}} & window[offset+63+:3]);
      written_defined = written_defined | ({3{lock_select[offset]}} & window_written[offset+63+:3]);
    end
  end

  // Compare with the written bits at x-1, x and x+1
  assign compared = take_bit && usable && locked;
  assign error_minus = written_defined[0] && (verify_bit != written_bits[0]);
  assign error_zero = written_defined[1] && (verify_bit != written_bits[1]);
  assign error_plus = written_defined[2] && (verify_bit != written_bits[2]);
  assign flag_bit = take_bit && !usable;
  assign unlocked_bit = take_bit && !locked;

  // Follow the three alignments with a step cost
  assign path_minus = smaller(base_minus, stepped_zero);
  assign path_plus = smaller(base_plus, stepped_zero);

  always_comb begin
    if (({1'b0, base_zero} <= stepped_minus) && ({1'b0, base_zero} <= stepped_plus)) begin
      path_zero = base_zero;
    end else if (stepped_minus <= stepped_plus) begin
      path_zero = stepped_minus[9:0];
    end else begin
      path_zero = stepped_plus[9:0];
    end
  end

  // Accumulate the bit. A set opened in step 1 starts from zero, with its
  // unlocked flag set unless a follow at this position moved x onto the
  // boundary. The choice is made last, because x reaches it late.
  assign follow_now = follow_up_pending || follow_down_pending;
  assign jumped = reach_at && !follow_now;

  always_comb begin
    next_minus = base_minus;
    next_zero = base_zero;
    next_plus = base_plus;
    if (compared) begin
      next_minus = add_one(path_minus, error_minus);
      next_zero = add_one(path_zero, error_zero);
      next_plus = add_one(path_plus, error_plus);
    end
    next_flagged = add_one(flagged, flag_bit);
    next_unlocked = unlocked_seen || unlocked_bit;
    if (reach_at) begin
      next_minus = {9'd0, compared && error_minus};
      next_zero = {9'd0, compared && error_zero};
      next_plus = {9'd0, compared && error_plus};
      next_flagged = {9'd0, flag_bit};
      next_unlocked = !follow_now || unlocked_bit;
    end
  end

  // Start the next set from zero after a close with this bit
  always_ff @(posedge clk) begin
    if (reach_after) begin
      errors_minus <= 10'd0;
      errors_zero <= 10'd0;
      errors_plus <= 10'd0;
      flagged <= 10'd0;
      unlocked_seen <= 1'b0;
    end else begin
      errors_minus <= next_minus;
      errors_zero <= next_zero;
      errors_plus <= next_plus;
      flagged <= next_flagged;
      unlocked_seen <= next_unlocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      follow_up_pending <= 1'b0;
      follow_down_pending <= 1'b0;
    end else begin
      follow_up_pending <= decide_follow_up;
      follow_down_pending <= decide_follow_down;
    end
  end

  // Close a set (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_last <= 1'b0;
    end else begin
      close_valid <= closing;
      close_last <= ending;
    end
  end

  // Capture the counts of a closing set in every cycle, since they are
  // classified in the next cycle only
  always_ff @(posedge clk) begin
    close_tag <= set_tag;
    close_skipped <= jumped;
    if (reach_at) begin
      close_minus <= base_minus;
      close_zero <= base_zero;
      close_plus <= base_plus;
      close_flagged <= flagged;
      close_unlocked <= unlocked_seen;
    end else begin
      close_minus <= next_minus;
      close_zero <= next_zero;
      close_plus <= next_plus;
      close_flagged <= next_flagged;
      close_unlocked <= next_unlocked;
    end
  end

  // Classify into the report register (edge 3)
  always_comb begin
    close_errors = close_minus;
    if (close_zero < close_errors) begin
      close_errors = close_zero;
    end
    if (close_plus < close_errors) begin
      close_errors = close_plus;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_last <= 1'b0;
    end else begin
      report_valid <= close_valid;
      report_last <= close_last;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      report_tag <= close_tag;
      report_errors <= close_errors;
      if (close_unlocked || close_skipped || (close_flagged > drop_threshold)) begin
        report_class <= 2'b11;
      end else if (close_errors > burst_threshold) begin
        report_class <= 2'b10;
      end else begin
        report_class <= 2'b01;
      end
    end
  end

  // Busy from the wrap start to the last report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (wrap_start) begin
      busy <= 1'b1;
    end else if (report_last) begin
      busy <= 1'b0;
    end
  end

endmodule
