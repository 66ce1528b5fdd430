// Read control of one track
module rww_read_control #(
  parameter int OFFSETS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wrap_start,
  input  logic [14:0] start_position,
  input  logic        move_forward,
  input  logic        move_backward,
  input  logic        wrap_ended,
  input  logic [14:0] end_position,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic [1:0]  front_bits,
  output logic [1:0]  front_written
);

  localparam int FRONT_AHEAD = OFFSETS - OFFSETS / 2 + 1;

  logic [14:0] front;
  logic [14:0] front_after;
  logic [14:0] front_second;
  logic        crossing;
  logic [31:0] current_word;
  logic [31:0] read_word;
  logic        past_end;
  logic        end_at_front;
  logic        end_after_front;
  logic        end_second_front;

  // Advance by 2 on a forward move and hold on a backward move
  assign front_after = front + 15'd1;
  assign front_second = front + 15'd2;

  // The front crosses into the next word at most, so the word after it is
  // known before the move decision
  always_comb begin
    crossing = front[4:0] == 5'd31;
    if (move_forward) begin
      crossing = front[4:0] >= 5'd30;
    end else if (move_backward) begin
      crossing = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wrap_start) begin
      front <= start_position + 15'(FRONT_AHEAD);
    end else if (move_forward) begin
      front <= front_second;
    end else if (!move_backward) begin
      front <= front_after;
    end
  end

  // Read the word after the front when the front enters a new word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= crossing;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= front[13:5] + 9'd2;
  end

  // Read data registered at the SRAM pins
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (crossing) begin
      current_word <= read_word;
    end
  end

  // Select the written bits at the front
  assign front_bits[0] = current_word[front[4:0]];
  assign front_bits[1] = (front[4:0] == 5'd31) ? read_word[0] : current_word[front_after[4:0]];

  // Positions from the end of the wrap on are not defined. The front moves
  // by 2 at most, so equality with the end position marks the crossing.
  assign end_at_front = wrap_ended && (front == end_position);
  assign end_after_front = wrap_ended && (front_after == end_position);
  assign end_second_front = wrap_ended && (front_second == end_position);

  always_ff @(posedge clk) begin
    if (!rst_n || wrap_start) begin
      past_end <= 1'b0;
    end else if (move_forward) begin
      past_end <= past_end || end_at_front || end_after_front || end_second_front;
    end else if (move_backward) begin
      past_end <= past_end || end_at_front;
    end else begin
      past_end <= past_end || end_at_front || end_after_front;
    end
  end

  assign front_written[0] = !(past_end || end_at_front);
  assign front_written[1] = !(past_end || end_at_front || end_after_front);

endmodule
