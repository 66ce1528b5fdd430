// Formatter and head models for the testbench
`timescale 1ns/1ps

package rww_stimulus_pkg;

  import rww_reference_pkg::*;

  localparam int EVENT_GAP = 0;
  localparam int EVENT_DROPOUT = 1;
  localparam int EVENT_BURST_RANDOM = 2;
  localparam int EVENT_BURST_INVERT = 3;
  localparam int EVENT_ERROR = 4;
  localparam int EVENT_DRIFT = 5;

  // Tail of the wrap that the head leaves without a valid bit, so that the locked
  // alignment and its neighbours never compare a usable bit past the last written position.
  localparam int TAIL_UNUSABLE = 2;

  // A slip starts this many positions before its set boundary with a gap that empties the window.
  localparam int SLIP_LEAD = 110;

  class rww_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next64());
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] next32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int ppm);
      return (next64() % 1000000) < longint'(ppm);
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int kind;
    int length;
    int step;
  } head_event_t;

  class rww_formatter;
    rww_random rng;
    bit active;
    bit ended;
    int position;
    int target;
    int set_left;
    int set_min;
    int set_max;
    logic [15:0] tag_now;
    logic [15:0] next_tag;
    bit rewrites_on;
    logic [15:0] rewrite_queue[$];
    int plan_lengths[$];
    int set_count;
    int rewrites_written;
    bit rewrite_now;
    logic [15:0] written[HISTORY_POSITIONS];
    int length;

    function new(rww_random rng_in);
      rng = rng_in;
      set_min = 512;
      set_max = 900;
      tag_now = '0;
      next_tag = '0;
      active = 0;
      ended = 0;
      position = 0;
      target = 0;
      set_left = 0;
      rewrites_on = 0;
      set_count = 0;
      rewrites_written = 0;
      rewrite_now = 0;
      length = 0;
    endfunction

    // Begin a wrap with a lead-in set tagged first_tag
    function void start(logic [15:0] first_tag, int target_bits);
      active = 1;
      ended = 0;
      position = 0;
      target = target_bits;
      set_left = 0;
      next_tag = first_tag;
      set_count = 0;
      rewrites_written = 0;
      rewrite_queue.delete();
    endfunction

    function void abort();
      if (active) length = position;
      active = 0;
      ended = 1;
      plan_lengths.delete();
    endfunction

    function void request_taken(logic [15:0] tag);
      if (active && rewrites_on) rewrite_queue.push_back(tag);
    endfunction

    function void step(output bit valid, output logic [15:0] tag, output logic [15:0] bits);
      bits = rng.next32();
      tag = tag_now;
      valid = 0;
      if (!active) return;

      // open the next set, or end the wrap after a whole set
      if (set_left == 0) begin
        if (position >= target && plan_lengths.size() == 0) begin
          active = 0;
          ended = 1;
          length = position;
          return;
        end
        if (rewrites_on && rewrite_queue.size() > 0 && rewrite_queue[0] != tag_now && set_count > 0 && !rewrite_now) begin
          tag_now = rewrite_queue.pop_front();
          rewrite_now = 1;
          rewrites_written++;
        end else begin
          rewrite_now = 0;
          tag_now = next_tag;
          next_tag = next_tag + 16'd1;
        end
        if (plan_lengths.size() > 0) set_left = plan_lengths.pop_front();
        else set_left = rng.range(set_min, set_max);
        set_count++;
      end

      valid = 1;
      tag = tag_now;
      if (position < HISTORY_POSITIONS) written[position] = bits;
      position++;
      set_left--;
    endfunction
  endclass

  class rww_head;
    rww_random rng;
    rww_formatter formatter;
    rww_reference reference;

    int delay[TRACKS];
    int offset[TRACKS];
    bit running;
    longint start_cycle;
    bit idle_noise;

    // random impairments in parts per million of positions
    int error_ppm[TRACKS];
    int burst_ppm[TRACKS];
    int burst_min;
    int burst_max;
    int dropout_ppm[TRACKS];
    int dropout_min;
    int dropout_max;
    int gap_ppm[TRACKS];
    int gap_min;
    int gap_max;

    // random drift
    int drift_min_period;
    int drift_max_period;
    int drift_limit;
    bit drift_on[TRACKS];
    int drift_direction[TRACKS];
    int drift_left[TRACKS];
    longint drift_next[TRACKS];

    // gap after the first move of a track
    bit gap_after_move[TRACKS];
    int move_seen[TRACKS];
    int move_base[TRACKS];
    longint move_gap_start[TRACKS];

    // slips over set boundaries
    bit slip_on[TRACKS];
    int slip_entry[TRACKS];
    int slip_boundary[TRACKS];
    int slip_valid[TRACKS][$];
    int slips[TRACKS];
    int slips_skipped[TRACKS];

    int gap_left[TRACKS];
    int dropout_left[TRACKS];
    int burst_left[TRACKS];
    bit burst_invert[TRACKS];
    head_event_t events[TRACKS][$];

    function new(rww_random rng_in, rww_formatter formatter_in, rww_reference reference_in);
      rng = rng_in;
      formatter = formatter_in;
      reference = reference_in;
      burst_min = 4;
      burst_max = 40;
      dropout_min = 4;
      dropout_max = 30;
      gap_min = 1;
      gap_max = 30;
      drift_min_period = 1500;
      drift_max_period = 3000;
      drift_limit = 10;
      running = 0;
      start_cycle = 0;
      idle_noise = 0;
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TRACKS; t++) begin
        offset[t] = 0;
        drift_next[t] = 0;
        move_seen[t] = 0;
        move_base[t] = 0;
        burst_invert[t] = 0;
        error_ppm[t] = 0;
        burst_ppm[t] = 0;
        dropout_ppm[t] = 0;
        gap_ppm[t] = 0;
        drift_on[t] = 0;
        drift_direction[t] = 0;
        drift_left[t] = 0;
        gap_after_move[t] = 0;
        move_gap_start[t] = -1;
        slip_on[t] = 0;
        slip_entry[t] = 2;
        slip_boundary[t] = -1;
        slip_valid[t].delete();
        slips[t] = 0;
        slips_skipped[t] = 0;
        gap_left[t] = 0;
        dropout_left[t] = 0;
        burst_left[t] = 0;
        events[t].delete();
      end
    endfunction

    // Follow the wrap that starts at this cycle
    function void start(longint cycle);
      running = 1;
      start_cycle = cycle;
      for (int t = 0; t < TRACKS; t++) begin
        drift_next[t] = delay[t] + rng.range(drift_min_period, drift_max_period);
        move_seen[t] = 0;
        move_base[t] = reference.moves_forward[t] + reference.moves_backward[t];
        move_gap_start[t] = -1;
        slip_entry[t] = 2;
        slip_boundary[t] = -1;
        slip_valid[t].delete();
        gap_left[t] = 0;
        dropout_left[t] = 0;
        burst_left[t] = 0;
      end
    endfunction

    function void abort();
      running = 0;
      for (int t = 0; t < TRACKS; t++) events[t].delete();
    endfunction

    function void add_event(int t, longint wrap_cycle, int kind, int length, int step);
      head_event_t item;
      item.cycle = wrap_cycle;
      item.kind = kind;
      item.length = length;
      item.step = step;
      events[t].push_back(item);
    endfunction

    // Cycle of the wrap at which written position p reaches the det_ port now
    function longint cycle_of(int t, int position);
      return longint'(position) + delay[t] + offset[t];
    endfunction

    function void step(longint cycle, output logic [15:0] valid, output logic [15:0] dropout, output logic [15:0] bits);
      logic [31:0] noise;
      noise = rng.next32();
      valid = '0;
      dropout = '0;
      bits = noise[15:0];
      if (idle_noise) begin
        valid = noise[31:16];
        dropout = rng.next32();
      end
      if (!running) return;
      for (int t = 0; t < TRACKS; t++) step_track(t, cycle - start_cycle, valid[t], dropout[t], bits[t]);
    endfunction

    function void step_track(int t, longint wrap_cycle, inout logic valid, inout logic dropout, inout logic bit_value);
      int position;
      int end_position;
      bit data;
      bit forced_gap;
      bit forced_dropout;
      bit forced_burst;
      bit forced_invert;
      bit forced_error;

      // react to the channel
      // The move was made one cycle ago, so the gap opens after 63 valid positions counted from it.
      if (gap_after_move[t] && move_seen[t] == 0
          && reference.moves_forward[t] + reference.moves_backward[t] > move_base[t]) begin
        move_seen[t] = 1;
        move_gap_start[t] = wrap_cycle + 62;
        for (int e = 0; e < events[t].size(); e++) begin
          if (events[t][e].cycle >= wrap_cycle && events[t][e].cycle < wrap_cycle + 200) events[t][e].cycle += 200;
        end
      end

      // scheduled events
      forced_gap = 0;
      forced_dropout = 0;
      forced_burst = 0;
      forced_invert = 0;
      forced_error = 0;
      while (events[t].size() > 0 && events[t][0].cycle <= wrap_cycle) begin
        head_event_t item;
        item = events[t].pop_front();
        case (item.kind)
          EVENT_GAP: gap_left[t] = item.length;
          EVENT_DROPOUT: dropout_left[t] = item.length;
          EVENT_BURST_RANDOM: begin
            burst_left[t] = item.length;
            burst_invert[t] = 0;
          end
          EVENT_BURST_INVERT: begin
            burst_left[t] = item.length;
            burst_invert[t] = 1;
          end
          EVENT_ERROR: forced_error = 1;
          EVENT_DRIFT: offset[t] += item.step;
          default: ;
        endcase
      end
      if (move_gap_start[t] >= 0 && wrap_cycle == move_gap_start[t]) begin
        gap_left[t] = 64;
        move_gap_start[t] = -1;
      end

      // random drift
      if (drift_on[t] && drift_left[t] > 0 && wrap_cycle >= drift_next[t]) begin
        int step;
        step = drift_direction[t];
        if (step == 0) step = rng.chance(500000) ? 1 : -1;
        if (offset[t] + step > drift_limit || offset[t] + step < -drift_limit) step = -step;
        offset[t] += step;
        drift_left[t]--;
        drift_next[t] = wrap_cycle + rng.range(drift_min_period, drift_max_period);
      end

      if (slip_on[t] && slip_boundary[t] < 0) plan_slip(t, int'(wrap_cycle) - delay[t] - offset[t]);

      // position of the written bit under the head
      position = int'(wrap_cycle) - delay[t] - offset[t];
      end_position = formatter.ended ? formatter.length : formatter.position;
      if (wrap_cycle < delay[t] - 1 || position < 0 || position >= end_position - TAIL_UNUSABLE) begin
        if (gap_left[t] > 0) gap_left[t]--;
        if (dropout_left[t] > 0) dropout_left[t]--;
        if (burst_left[t] > 0) burst_left[t]--;

        // Idle noise is kept while the track cannot be active, and cleared near the written bits.
        if (wrap_cycle >= delay[t] - 1 && position < end_position + 40) begin
          valid = 0;
          dropout = 0;
          bit_value = 0;
        end
        return;
      end
      data = formatter.written[position][t];

      // random impairments
      if (gap_left[t] == 0 && rng.chance(gap_ppm[t])) gap_left[t] = rng.range(gap_min, gap_max);
      if (dropout_left[t] == 0 && rng.chance(dropout_ppm[t])) dropout_left[t] = rng.range(dropout_min, dropout_max);
      if (burst_left[t] == 0 && rng.chance(burst_ppm[t])) begin
        burst_left[t] = rng.range(burst_min, burst_max);
        burst_invert[t] = 0;
      end
      if (rng.chance(error_ppm[t])) forced_error = 1;

      valid = 1;
      dropout = 0;
      bit_value = data ^ forced_error;
      if (burst_left[t] > 0) begin
        burst_left[t]--;
        bit_value = burst_invert[t] ? !data : rng.chance(500000);
      end
      if (dropout_left[t] > 0) begin
        dropout_left[t]--;
        dropout = 1;
        bit_value = rng.chance(500000);
      end
      if (gap_left[t] > 0) begin
        gap_left[t]--;
        valid = 0;
        dropout = 0;
        bit_value = 0;
      end
      if (slip_boundary[t] >= 0) slip_step(t, position, data, valid, dropout, bit_value);
    endfunction

    function bit written_edge(int t, int position);
      return formatter.written[position][t] != formatter.written[position - 1][t];
    endfunction

    // Plan a slip at the next even set boundary b. The head steps one position ahead inside a
    // gap and sends valid bits only where the old alignment disagrees, the fourth at b - 4, so
    // the tracker follows exactly when x would go from b - 2 to b.
    function void plan_slip(int t, int position);
      int entry;
      int boundary;
      entry = slip_entry[t];
      if (entry >= reference.boundary_count || reference.boundary_end[entry]) return;
      boundary = reference.boundary_position[entry];
      if (position < boundary - SLIP_LEAD) return;
      slip_entry[t] += 2;
      if (position > boundary - SLIP_LEAD || boundary >= formatter.position || !written_edge(t, boundary - 4)) begin
        slips_skipped[t]++;
        return;
      end
      slip_valid[t].delete();
      for (int p = boundary - 6; p >= boundary - 40 && slip_valid[t].size() < 3; p--) begin
        if (written_edge(t, p)) slip_valid[t].push_front(p);
      end
      if (slip_valid[t].size() < 3) begin
        slips_skipped[t]++;
        return;
      end
      slip_valid[t].push_back(boundary - 4);
      slip_boundary[t] = boundary;
      offset[t] -= 1;
    endfunction

    // Send the planned bits, then the first bit of the set, then step back to x - 1
    function void slip_step(int t, int position, bit data, inout logic valid, inout logic dropout, inout logic bit_value);
      bit chosen;
      chosen = position >= slip_boundary[t];
      foreach (slip_valid[t][i]) if (slip_valid[t][i] == position) chosen = 1;
      valid = chosen;
      dropout = 0;
      bit_value = chosen ? data : 1'b0;
      if (position >= slip_boundary[t]) begin
        offset[t] += 1;
        slip_boundary[t] = -1;
        slips[t]++;
      end
    endfunction
  endclass

endpackage
