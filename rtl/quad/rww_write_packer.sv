// Write packer and boundary FIFO
module rww_write_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          written_valid,
  input  logic [15:0]   written_tag,
  input  logic [23:0]   boundary_pointers,
  output logic          wrap_start,
  output logic          wrap_ended,
  output logic [14:0]   end_position,
  output logic          write_enable,
  output logic [8:0]    write_address,
  output logic [4:0]    pack_position,
  output logic          word_full,
  output logic          read_valid,
  output logic [14:0]   read_position,
  output logic [15:0]   read_tag,
  output logic          read_end,
  output logic [5:0]    read_slot,
  output logic [1:0]    read_track
);

  logic         valid_before;
  logic [15:0]  tag_before;
  logic         starting;
  logic         stopping;
  logic         set_start;
  logic [14:0]  write_position;
  logic [14:0]  position;
  logic         word_partial;

  logic [14:0]  entry_position [32];
  logic [15:0]  entry_tag [32];
  logic         entry_end [32];
  logic [5:0]   fill_pointer;
  logic         push;
  logic [4:0]   push_slot;
  logic [1:0]   read_turn;
  logic [5:0]   read_pointer;
  logic [1:0]   read_pointer_track;

  // Wrap start, wrap end and set start
  assign starting = written_valid && !valid_before;
  assign stopping = !written_valid && valid_before;
  assign set_start = written_valid && (starting || (written_tag != tag_before));
  assign position = starting ? 15'd0 : write_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_before <= 1'b0;
      wrap_start <= 1'b0;
    end else begin
      valid_before <= written_valid;
      wrap_start <= starting;
    end
  end

  always_ff @(posedge clk) begin
    tag_before <= written_tag;
  end

  always_ff @(posedge clk) begin
    if (written_valid) begin
      write_position <= position + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || starting) begin
      wrap_ended <= 1'b0;
    end else if (stopping) begin
      wrap_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stopping) begin
      end_position <= write_position;
    end
  end

  // Write every full word, and the partial last word at the wrap end
  // Each track packs its own word from the bit position given here.
  assign pack_position = position[4:0];
  assign word_full = written_valid && (position[4:0] == 5'd31);
  assign word_partial = stopping && (write_position[4:0] != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= word_full || word_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full) begin
      write_address <= position[13:5];
    end else begin
      write_address <= write_position[13:5];
    end
  end

  // Push set starts and the wrap end
  assign push = set_start || stopping;
  assign push_slot = starting ? 5'd0 : fill_pointer[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 6'd0;
    end else if (starting) begin
      fill_pointer <= 6'd1;
    end else if (push) begin
      fill_pointer <= fill_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_position[push_slot] <= stopping ? write_position : position;
      entry_tag[push_slot] <= stopping ? 16'd0 : written_tag;
      entry_end[push_slot] <= stopping;
    end
  end

  // Read one track's entry per cycle, in turn, from a registered pointer.
  // Each track takes the read in its turn.
  // A track sees its new entry up to 6 cycles after its pointer moves, which
  // the 512-bit set length covers, and checks the slot of the entry it got.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 2'd0;
    end else begin
      read_turn <= read_turn + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= boundary_pointers[read_turn*6+:6];
    read_pointer_track <= read_turn;
  end

  always_ff @(posedge clk) begin
    read_position <= entry_position[read_pointer[4:0]];
    read_tag <= entry_tag[read_pointer[4:0]];
    read_end <= entry_end[read_pointer[4:0]];
    read_valid <= read_pointer != fill_pointer;
    read_slot <= read_pointer;
    read_track <= read_pointer_track;
  end

endmodule
