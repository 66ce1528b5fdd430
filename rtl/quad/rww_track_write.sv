// Track write word and boundary registers
module rww_track_write #(
  parameter logic [1:0] TRACK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        written_bit,
  input  logic        written_valid,
  input  logic [4:0]  pack_position,
  input  logic        word_full,
  input  logic        read_valid,
  input  logic [14:0] read_position,
  input  logic [15:0] read_tag,
  input  logic        read_end,
  input  logic [5:0]  read_slot,
  input  logic [1:0]  read_track,
  output logic [31:0] write_data,
  output logic        boundary_valid,
  output logic [14:0] boundary_position,
  output logic [15:0] boundary_tag,
  output logic        boundary_end,
  output logic [5:0]  boundary_slot
);

  logic [31:0] word_bits;

  // Pack 32 written bits
  always_ff @(posedge clk) begin
    if (written_valid) begin
      word_bits[pack_position] <= written_bit;
    end
  end

  // Hold the word for the SRAM write, the partial last word too
  always_ff @(posedge clk) begin
    if (word_full) begin
      write_data <= {written_bit, word_bits[30:0]};
    end else begin
      write_data <= word_bits;
    end
  end

  // Take this track's turn of the boundary read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
    end else if (read_track == TRACK) begin
      boundary_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_track == TRACK) begin
      boundary_position <= read_position;
      boundary_tag <= read_tag;
      boundary_end <= read_end;
      boundary_slot <= read_slot;
    end
  end

endmodule
