// Write packer and boundary FIFO
module rww_write_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    written_bits,
  input  logic          written_valid,
  input  logic [15:0]   written_tag,
  input  logic [23:0]   boundary_pointers,
  output logic          wrap_start,
  output logic          wrap_ended,
  output logic [14:0]   end_position,
  output logic          write_enable,
  output logic [8:0]    write_address,
  output logic [127:0]  write_data,
  output logic [3:0]    boundary_valid,
  output logic [59:0]   boundary_position,
  output logic [63:0]   boundary_tag,
  output logic [3:0]    boundary_end,
  output logic [23:0]   boundary_slots
);

  logic         valid_before;
  logic [15:0]  tag_before;
  logic         starting;
  logic         stopping;
  logic         set_start;
  logic [14:0]  write_position;
  logic [14:0]  position;
  logic [31:0]  word_bits [4];
  logic         word_full;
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
  logic [14:0]  read_position;
  logic [15:0]  read_tag;
  logic         read_end;
  logic         read_valid;
  logic [5:0]   read_slot;
  logic [1:0]   read_track;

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

  // Pack 32 bits per track
  for (genvar track = 0; track < 4; track++) begin : g_pack
    always_ff @(posedge clk) begin
      if (written_valid) begin
        word_bits[track][position[4:0]] <= written_bits[track];
      end
    end
  end

  // Write every full word, and the partial last word at the wrap end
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

  for (genvar track = 0; track < 4; track++) begin : g_data
    always_ff @(posedge clk) begin
      if (word_full) begin
        write_data[track*32+:32] <= {written_bits[track], word_bits[track][30:0]};
      end else begin
        write_data[track*32+:32] <= word_bits[track];
      end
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

  for (genvar track = 0; track < 4; track++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        boundary_valid[track] <= 1'b0;
      end else if (read_track == 2'(track)) begin
        boundary_valid[track] <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (read_track == 2'(track)) begin
        boundary_position[track*15+:15] <= read_position;
        boundary_tag[track*16+:16] <= read_tag;
        boundary_end[track] <= read_end;
        boundary_slots[track*6+:6] <= read_slot;
      end
    end
  end

endmodule
