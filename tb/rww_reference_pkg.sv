// Channel reference for the testbench
`timescale 1ns/1ps

package rww_reference_pkg;

  localparam int TRACKS = 16;
  localparam int MAX_OFFSETS = 48;
  localparam int WINDOW = 64;
  localparam int SETTLE_POSITIONS = 4;
  localparam int MOVE_SPACING = 64;
  localparam int STEP_COST = 4;
  localparam int COUNT_LIMIT = 1023;
  localparam int DRIFT_MOVES = 256;
  localparam int HISTORY_POSITIONS = 1 << 18;
  localparam int MAX_SETS = 1024;
  localparam int QUEUE_CAPACITY = 257;

  // reports of other sets closer than this to a completing report count as contention
  localparam int CONTENTION_BEFORE = 4;
  localparam int CONTENTION_AFTER = 1;

  localparam logic [1:0] CLASS_CLEAN = 2'b01;
  localparam logic [1:0] CLASS_BURST = 2'b10;
  localparam logic [1:0] CLASS_DROPOUT = 2'b11;

  localparam logic [31:0] RESET_CTRL = 32'hFFFF_0000;
  localparam logic [31:0] RESET_LOCK = 32'h0004_1834;
  localparam logic [31:0] RESET_CLASSIFY = 32'h0010_0008;
  localparam int RESET_DELAY = 1024;

  typedef struct {
    logic [15:0] tag;
    logic [15:0] mask;
    int wrap;
    int set_number;
    int length;
    longint last_bit_cycle;
    longint close_cycle;
    longint appear_cycle;
    bit settled;
    bit contended;
    bit dropped;
  } request_t;

  typedef struct {
    longint cycle;
    int wrap;
    int set_number;
  } close_event_t;

  // Delay bounds for a number of offsets
  function automatic int smallest_delay(int offsets);
    return 128 + offsets + DRIFT_MOVES;
  endfunction

  function automatic int largest_delay(int offsets);
    return 16256 - offsets - DRIFT_MOVES;
  endfunction

  function automatic int clamp_delay(logic [31:0] value, int offsets);
    int field;
    field = int'(value[13:0]);
    if (field < smallest_delay(offsets)) return smallest_delay(offsets);
    if (field > largest_delay(offsets)) return largest_delay(offsets);
    return field;
  endfunction

  function automatic int saturate(longint value, longint limit);
    return int'((value > limit) ? limit : value);
  endfunction

  class rww_reference;

    // configuration
    int offsets;
    int nominal;
    int e_min;
    int e_max;
    int delay[TRACKS];
    int lock_th;
    int loss_th;
    int follow_th;
    int burst_th;
    int drop_th;
    logic [15:0] track_enable;

    // write side
    bit in_wrap;
    bit wrap_ended;
    bit fmt_valid_last;
    logic [15:0] fmt_tag_last;
    longint wrap_start;
    int wrap_index;
    int written_count;
    logic [15:0] written[HISTORY_POSITIONS];
    int boundary_position[MAX_SETS + 1];
    logic [15:0] boundary_tag[MAX_SETS + 1];
    bit boundary_end[MAX_SETS + 1];
    int boundary_count;

    // correlator
    int score[TRACKS][MAX_OFFSETS];
    logic [MAX_OFFSETS-1:0] agree_history[TRACKS][WINDOW];
    bit usable_history[TRACKS][WINDOW];
    int usable_count[TRACKS];
    int result_best[TRACKS][4];
    int result_best_score[TRACKS][4];
    int result_minus_score[TRACKS][4];
    int result_locked_score[TRACKS][4];
    int result_plus_score[TRACKS][4];
    int result_usable[TRACKS][4];

    // lock tracker
    bit locked[TRACKS];
    int locked_offset[TRACKS];
    int settle[TRACKS];
    int moves[TRACKS];
    bit moved[TRACKS];
    longint last_move[TRACKS];
    longint follow_cycle[TRACKS];

    // detector
    bit done[TRACKS];
    int pointer[TRACKS];
    bit open[TRACKS];
    int open_set[TRACKS];
    bit unlocked_flag[TRACKS];
    int flagged[TRACKS];
    int count_minus[TRACKS];
    int count_centre[TRACKS];
    int count_plus[TRACKS];

    // mapper
    logic [15:0] set_reported[MAX_SETS];
    logic [31:0] set_classes[MAX_SETS];
    logic [1:0] report_class[TRACKS][MAX_SETS];
    int report_errors[TRACKS][MAX_SETS];
    request_t expected[$];
    int requests_made;
    close_event_t recent_closes[$];
    int completed_sets;

    // counters
    int bit_errors[TRACKS];
    int bursts[TRACKS];
    int dropouts[TRACKS];
    int lock_losses[TRACKS];

    // statistics the tests assert on
    int locks[TRACKS];
    int follows[TRACKS];
    int moves_forward[TRACKS];
    int moves_backward[TRACKS];
    int losses_by_rule[TRACKS][6];
    int refused_moves[TRACKS];
    int moves_at_bound[TRACKS];
    int losses_at_bound[TRACKS];
    int first_lock_q[TRACKS];
    int jumps_closing[TRACKS];
    int follow_openings[TRACKS];
    int outside_compares;
    int reports_total;
    longint locked_change[TRACKS];
    bit busy;
    longint busy_change;
    longint cycle_now;
    string problems[$];

    function new();
      set_offsets(32);
      wrap_index = -1;
      clear_statistics();
      reset(0);
    endfunction

    // Clear the channel domain
    function void reset(longint cycle);
      for (int t = 0; t < TRACKS; t++) begin
        delay[t] = RESET_DELAY;
        bit_errors[t] = 0;
        bursts[t] = 0;
        dropouts[t] = 0;
        lock_losses[t] = 0;
        locked[t] = 0;
        locked_change[t] = cycle;
        done[t] = 1;
      end
      set_lock_word(RESET_LOCK);
      set_classify_word(RESET_CLASSIFY);
      track_enable = RESET_CTRL[31:16];
      in_wrap = 0;
      wrap_ended = 0;
      fmt_valid_last = 0;
      fmt_tag_last = '0;
      wrap_start = cycle;
      written_count = 0;
      boundary_count = 0;
      completed_sets = 0;
      cycle_now = cycle;
      expected.delete();
      requests_made = 0;
      recent_closes.delete();
      busy = 0;
      busy_change = cycle;
    endfunction

    function void set_offsets(int count);
      offsets = count;
      nominal = count / 2;
      e_min = 128 + count;
      e_max = 16256 - count;
    endfunction

    function void set_lock_word(logic [31:0] word);
      lock_th = int'(word[6:0]);
      loss_th = int'(word[14:8]);
      follow_th = int'(word[22:16]);
    endfunction

    function void set_classify_word(logic [31:0] word);
      burst_th = int'(word[9:0]);
      drop_th = int'(word[25:16]);
    endfunction

    function void clear_statistics();
      for (int t = 0; t < TRACKS; t++) begin
        locks[t] = 0;
        follows[t] = 0;
        moves_forward[t] = 0;
        moves_backward[t] = 0;
        for (int r = 0; r < 6; r++) losses_by_rule[t][r] = 0;
        refused_moves[t] = 0;
        moves_at_bound[t] = 0;
        losses_at_bound[t] = 0;
        jumps_closing[t] = 0;
        follow_openings[t] = 0;
      end
      outside_compares = 0;
      reports_total = 0;
    endfunction

    function logic [MAX_OFFSETS-1:0] offset_mask();
      return (MAX_OFFSETS'(1) << offsets) - 1;
    endfunction

    function int written_bit(int track, int position);
      if (position < 0 || position >= written_count) return -1;
      return int'(written[position][track]);
    endfunction

    // No offset compares a position from before the wrap once q - m - H has reached 0
    function bit active(int track, longint cycle);
      return in_wrap && !done[track] && (cycle - wrap_start >= delay[track] + nominal);
    endfunction

    function int set_length(int set_number);
      if (set_number + 1 < boundary_count) return boundary_position[set_number + 1] - boundary_position[set_number];
      return -1;
    endfunction

    // Start a wrap at position 0
    function void start_wrap(longint cycle, logic [15:0] tag);
      for (int t = 0; t < TRACKS; t++) begin
        if (in_wrap && !done[t]) problems.push_back($sformatf("track %0d has not finished wrap %0d when the next starts", t, wrap_index));
      end
      wrap_index++;
      in_wrap = 1;
      wrap_ended = 0;
      wrap_start = cycle;
      written_count = 0;
      boundary_count = 0;
      completed_sets = 0;
      for (int s = 0; s < MAX_SETS; s++) begin
        set_reported[s] = '0;
        set_classes[s] = '0;
      end
      for (int t = 0; t < TRACKS; t++) begin
        for (int k = 0; k < offsets; k++) score[t][k] = 0;
        for (int w = 0; w < WINDOW; w++) begin
          agree_history[t][w] = '0;
          usable_history[t][w] = 0;
        end
        usable_count[t] = 0;
        for (int r = 0; r < 4; r++) begin
          result_best[t][r] = 0;
          result_best_score[t][r] = 0;
          result_minus_score[t][r] = 0;
          result_locked_score[t][r] = 0;
          result_plus_score[t][r] = 0;
          result_usable[t][r] = 0;
        end
        if (locked[t]) locked_change[t] = cycle;
        locked[t] = 0;
        locked_offset[t] = nominal;
        settle[t] = 0;
        moves[t] = 0;
        moved[t] = 0;
        follow_cycle[t] = -1;
        first_lock_q[t] = -1;
        done[t] = 0;
        pointer[t] = 0;
        open[t] = 0;
      end
      push_boundary(0, tag, 0);
    endfunction

    function void push_boundary(int position, logic [15:0] tag, bit is_end);
      if (boundary_count > MAX_SETS) begin
        problems.push_back("too many sets in one wrap for the reference");
        return;
      end
      if (!is_end && boundary_count > 0 && position - boundary_position[boundary_count - 1] < 512)
        problems.push_back($sformatf("set at position %0d is shorter than 512 bits", boundary_position[boundary_count - 1]));
      boundary_position[boundary_count] = position;
      boundary_tag[boundary_count] = tag;
      boundary_end[boundary_count] = is_end;
      boundary_count++;
    endfunction

    // One channel cycle at the ports
    function void step(longint cycle, bit fmt_valid, logic [15:0] fmt_tag, logic [15:0] fmt_bit,
                       logic [15:0] det_valid, logic [15:0] det_dropout, logic [15:0] det_bit);
      cycle_now = cycle;

      // follow the write side
      if (fmt_valid && !fmt_valid_last) begin
        start_wrap(cycle, fmt_tag);
      end else if (fmt_valid && in_wrap && !wrap_ended && fmt_tag != fmt_tag_last) begin
        push_boundary(written_count, fmt_tag, 0);
      end
      if (!fmt_valid && fmt_valid_last && in_wrap && !wrap_ended) begin
        if (written_count - boundary_position[boundary_count - 1] < 512)
          problems.push_back("last set of the wrap is shorter than 512 bits");
        wrap_ended = 1;
        push_boundary(written_count, '0, 1);
      end
      if (fmt_valid && in_wrap && !wrap_ended) begin
        if (written_count < HISTORY_POSITIONS) written[written_count] = fmt_bit;
        else problems.push_back("wrap longer than the reference history");
        written_count++;
      end
      fmt_valid_last = fmt_valid;
      fmt_tag_last = fmt_tag;

      // verify side of every track
      if (in_wrap) begin
        for (int t = 0; t < TRACKS; t++) step_track(t, cycle, det_valid[t], det_dropout[t], det_bit[t]);
      end

      settle_contention(cycle);
      update_busy(cycle);
    endfunction

    function void update_busy(longint cycle);
      bit now_busy;
      now_busy = 0;
      if (in_wrap) begin
        for (int t = 0; t < TRACKS; t++) if (!done[t]) now_busy = 1;
      end
      if (now_busy != busy) busy_change = cycle;
      busy = now_busy;
    endfunction

    function void step_track(int t, longint cycle, bit valid, bit dropout, bit bit_value);
      int slot;
      int window_slot;
      int q;
      bit is_active;
      bit usable;
      logic [MAX_OFFSETS-1:0] agree;
      logic [MAX_OFFSETS-1:0] leaving;
      int best;
      int best_score;

      // act on the search result of position n-4
      slot = int'(cycle & 3);
      if (settle[t] > 0) settle[t]--;
      else decide(t, cycle, slot);

      // compare at every offset and slide the window
      q = int'(cycle - wrap_start) - delay[t] + moves[t];
      is_active = active(t, cycle);
      usable = is_active && valid && !dropout;
      agree = '0;
      if (usable) begin
        for (int k = 0; k < offsets; k++) begin
          int w;
          w = written_bit(t, q + k - nominal);
          if (w >= 0 && w == int'(bit_value)) agree[k] = 1'b1;
        end
      end
      window_slot = int'(cycle % WINDOW);
      leaving = agree_history[t][window_slot];
      if ((agree | leaving) != '0) begin
        for (int k = 0; k < offsets; k++) score[t][k] += int'(agree[k]) - int'(leaving[k]);
      end
      agree_history[t][window_slot] = agree;
      usable_count[t] += int'(usable) - int'(usable_history[t][window_slot]);
      usable_history[t][window_slot] = usable;

      // search result of this position
      best = 0;
      best_score = score[t][0];
      for (int k = 1; k < offsets; k++) begin
        if (score[t][k] > best_score) begin
          best = k;
          best_score = score[t][k];
        end
      end
      for (int k = 0; k < offsets; k++) begin
        if (score[t][k] < 0 || score[t][k] > WINDOW)
          problems.push_back($sformatf("track %0d offset %0d score %0d out of range", t, k, score[t][k]));
      end
      result_best[t][slot] = best;
      result_best_score[t][slot] = best_score;
      result_minus_score[t][slot] = (locked[t] && locked_offset[t] > 0) ? score[t][locked_offset[t] - 1] : 0;
      result_locked_score[t][slot] = locked[t] ? score[t][locked_offset[t]] : 0;
      result_plus_score[t][slot] = (locked[t] && locked_offset[t] < offsets - 1) ? score[t][locked_offset[t] + 1] : 0;
      result_usable[t][slot] = usable_count[t];

      // detector at the compare position
      if (is_active) detect(t, cycle, q, usable, bit_value);
    endfunction

    function void decide(int t, longint cycle, int slot);
      int best;
      int best_score;
      int minus_score;
      int locked_score;
      int plus_score;
      int neighbour_score;
      int alignment_score;
      int usable;
      int distance;

      best = result_best[t][slot];
      best_score = result_best_score[t][slot];
      minus_score = result_minus_score[t][slot];
      locked_score = result_locked_score[t][slot];
      plus_score = result_plus_score[t][slot];
      usable = result_usable[t][slot];

      if (!locked[t]) begin
        if (active(t, cycle) && best_score >= lock_th) begin
          locked[t] = 1;
          locked_offset[t] = best;
          locked_change[t] = cycle;
          if (first_lock_q[t] < 0) first_lock_q[t] = int'(cycle - wrap_start) - delay[t] + moves[t];
          locks[t]++;
          settle[t] = SETTLE_POSITIONS;
        end
        return;
      end

      neighbour_score = (plus_score >= minus_score) ? plus_score : minus_score;
      alignment_score = (neighbour_score >= locked_score) ? neighbour_score : locked_score;
      distance = best - locked_offset[t];
      if (distance < 0) distance = -distance;
      if (usable - alignment_score > loss_th) begin
        lose(t, cycle, 2);
      end else if (distance > 1 && best_score >= lock_th && best_score >= alignment_score + follow_th) begin
        lose(t, cycle, 3);
      end else if (neighbour_score >= locked_score + follow_th) begin
        follow(t, cycle, (plus_score >= minus_score) ? locked_offset[t] + 1 : locked_offset[t] - 1);
      end else if (locked_offset[t] != nominal && (!moved[t] || cycle - last_move[t] >= MOVE_SPACING)) begin
        int direction;
        int effective;
        direction = (locked_offset[t] > nominal) ? 1 : -1;
        effective = delay[t] - (moves[t] + direction);
        if (effective < e_min || effective > e_max) begin
          if (refused_moves[t] == 0) begin
            moves_at_bound[t] = moves[t];
            losses_at_bound[t] = lock_losses[t];
          end
          refused_moves[t]++;
        end else begin
          move(t, cycle, direction);
        end
      end
    endfunction

    function void lose(int t, longint cycle, int rule);
      locked[t] = 0;
      locked_change[t] = cycle;
      settle[t] = SETTLE_POSITIONS;
      lock_losses[t] = saturate(longint'(lock_losses[t]) + 1, 16'hFFFF);
      losses_by_rule[t][rule]++;
    endfunction

    function void follow(int t, longint cycle, int offset);
      int minus;
      int centre;
      int plus;
      minus = count_minus[t];
      centre = count_centre[t];
      plus = count_plus[t];
      if (offset > locked_offset[t]) begin
        count_minus[t] = centre;
        count_centre[t] = plus;
        count_plus[t] = saturate(longint'(plus) + STEP_COST, COUNT_LIMIT);
      end else begin
        count_minus[t] = saturate(longint'(minus) + STEP_COST, COUNT_LIMIT);
        count_centre[t] = minus;
        count_plus[t] = centre;
      end
      locked_offset[t] = offset;
      follow_cycle[t] = cycle;
      follows[t]++;
      settle[t] = SETTLE_POSITIONS;
    endfunction

    function void move(int t, longint cycle, int direction);
      moves[t] += direction;
      locked_offset[t] -= direction;
      last_move[t] = cycle;
      moved[t] = 1;
      settle[t] = SETTLE_POSITIONS;
      if (direction > 0) moves_forward[t]++;
      else moves_backward[t]++;

      // The new edge offset starts empty, which masks its leaving updates for the next 64 positions.
      if (direction > 0) begin
        for (int k = 0; k < offsets - 1; k++) score[t][k] = score[t][k + 1];
        score[t][offsets - 1] = 0;
        for (int w = 0; w < WINDOW; w++) agree_history[t][w] = agree_history[t][w] >> 1;
      end else begin
        for (int k = offsets - 1; k > 0; k--) score[t][k] = score[t][k - 1];
        score[t][0] = 0;
        for (int w = 0; w < WINDOW; w++) agree_history[t][w] = (agree_history[t][w] << 1) & offset_mask();
      end
    endfunction

    function void detect(int t, longint cycle, int q, bit usable, bit bit_value);
      int x;
      bit jump;
      x = locked[t] ? q + locked_offset[t] - nominal : q;

      // close a set that a jump has passed; a lock or a loss skipped bits at both sides of the boundary
      if (pointer[t] < boundary_count && x >= boundary_position[pointer[t]]) begin
        jump = follow_cycle[t] != cycle;
        if (open[t]) begin
          close_set(t, cycle, 0, jump);
          jumps_closing[t]++;
        end
        pass_entry(t);
        if (done[t]) return;
        if (jump) unlocked_flag[t] = 1;
        else follow_openings[t]++;
      end

      // accumulate the bit
      if (open[t]) begin
        if (!locked[t]) unlocked_flag[t] = 1;
        if (!usable) begin
          flagged[t] = saturate(longint'(flagged[t]) + 1, COUNT_LIMIT);
        end else if (locked[t]) begin
          int w_minus;
          int w_centre;
          int w_plus;
          int e_minus;
          int e_centre;
          int e_plus;
          int next_minus;
          int next_centre;
          int next_plus;
          w_minus = written_bit(t, x - 1);
          w_centre = written_bit(t, x);
          w_plus = written_bit(t, x + 1);
          if (w_minus < 0 || w_centre < 0 || w_plus < 0) outside_compares++;
          e_minus = (w_minus >= 0 && w_minus != int'(bit_value)) ? 1 : 0;
          e_centre = (w_centre >= 0 && w_centre != int'(bit_value)) ? 1 : 0;
          e_plus = (w_plus >= 0 && w_plus != int'(bit_value)) ? 1 : 0;
          next_minus = min2(count_minus[t], count_centre[t] + STEP_COST) + e_minus;
          next_centre = min2(count_centre[t], min2(count_minus[t], count_plus[t]) + STEP_COST) + e_centre;
          next_plus = min2(count_plus[t], count_centre[t] + STEP_COST) + e_plus;
          count_minus[t] = saturate(longint'(next_minus), COUNT_LIMIT);
          count_centre[t] = saturate(longint'(next_centre), COUNT_LIMIT);
          count_plus[t] = saturate(longint'(next_plus), COUNT_LIMIT);
        end
      end

      // close the set with its last bit
      if (pointer[t] < boundary_count && x + 1 >= boundary_position[pointer[t]]) begin
        if (open[t]) close_set(t, cycle, 1, 0);
        pass_entry(t);
      end
    endfunction

    function int min2(int a, int b);
      return (a < b) ? a : b;
    endfunction

    function void pass_entry(int t);
      int entry;
      entry = pointer[t];
      pointer[t]++;
      if (boundary_end[entry]) begin
        open[t] = 0;
        done[t] = 1;
      end else begin
        open[t] = 1;
        open_set[t] = entry;
        unlocked_flag[t] = 0;
        flagged[t] = 0;
        count_minus[t] = 0;
        count_centre[t] = 0;
        count_plus[t] = 0;
      end
    endfunction

    function void close_set(int t, longint cycle, bit with_bit, bit skipped);
      int errors;
      logic [1:0] code;
      int s;
      close_event_t close_event;

      errors = min2(count_centre[t], min2(count_minus[t], count_plus[t]));
      if (skipped || unlocked_flag[t] || flagged[t] > drop_th) code = CLASS_DROPOUT;
      else if (errors > burst_th) code = CLASS_BURST;
      else code = CLASS_CLEAN;
      s = open_set[t];
      open[t] = 0;
      reports_total++;
      report_class[t][s] = code;
      report_errors[t][s] = errors;

      // counters
      if (code == CLASS_DROPOUT) begin
        dropouts[t] = saturate(longint'(dropouts[t]) + 1, 16'hFFFF);
      end else begin
        bit_errors[t] = saturate(longint'(bit_errors[t]) + errors, 24'hFFFFFF);
        if (code == CLASS_BURST) bursts[t] = saturate(longint'(bursts[t]) + 1, 16'hFFFF);
      end

      close_event.cycle = cycle;
      close_event.wrap = wrap_index;
      close_event.set_number = s;
      recent_closes.push_back(close_event);

      // mapper
      if (!track_enable[t]) return;
      set_reported[s][t] = 1'b1;
      set_classes[s][2*t +: 2] = code;
      if ((set_reported[s] & track_enable) == track_enable) complete_set(s, cycle, with_bit ? cycle : cycle - 1);
    endfunction

    function void complete_set(int s, longint cycle, longint last_bit_cycle);
      request_t request;
      logic [15:0] mask;
      if (s != completed_sets) problems.push_back($sformatf("set %0d completed out of order", s));
      completed_sets = s + 1;
      mask = '0;
      for (int t = 0; t < TRACKS; t++) begin
        if (track_enable[t] && set_classes[s][2*t +: 2] != CLASS_CLEAN) mask[t] = 1'b1;
      end
      if (mask == '0) return;
      request.tag = boundary_tag[s];
      request.mask = mask;
      request.wrap = wrap_index;
      request.set_number = s;
      request.length = set_length(s);
      request.last_bit_cycle = last_bit_cycle;
      request.close_cycle = cycle;
      request.appear_cycle = -1;
      request.settled = 0;
      request.contended = 0;
      request.dropped = 0;
      expected.push_back(request);
      requests_made++;
    endfunction

    // Mark requests whose completing report met another report at the mapper
    function void settle_contention(longint cycle);
      int first;
      while (recent_closes.size() > 0 && recent_closes[0].cycle < cycle - 16) void'(recent_closes.pop_front());

      // requests settle in order, so only the tail can be open
      first = expected.size();
      while (first > 0 && !expected[first - 1].settled) first--;
      for (int i = first; i < expected.size(); i++) begin
        if (cycle >= expected[i].close_cycle + CONTENTION_AFTER) begin
          expected[i].settled = 1;
          foreach (recent_closes[j]) begin
            longint distance;
            bit same;
            distance = recent_closes[j].cycle - expected[i].close_cycle;
            same = recent_closes[j].wrap == expected[i].wrap && recent_closes[j].set_number == expected[i].set_number;
            if (!same && distance >= -CONTENTION_BEFORE && distance <= CONTENTION_AFTER) expected[i].contended = 1;
          end
        end
      end
    endfunction

    function int offset_of(int t);
      return locked_offset[t];
    endfunction

    function logic [15:0] locked_bits();
      logic [15:0] bits;
      for (int t = 0; t < TRACKS; t++) bits[t] = locked[t];
      return bits;
    endfunction

    function longint last_lock_change();
      longint latest;
      latest = 0;
      for (int t = 0; t < TRACKS; t++) if (locked_change[t] > latest) latest = locked_change[t];
      return latest;
    endfunction

  endclass

endpackage
