// Channel reset distribution
`timescale 1ns/1ps

module rww_channel_reset (
  input  logic       clk,
  input  logic       chan_rst_n,
  input  logic       scan_mode,
  output logic       top_rst_n,
  output logic [3:0] quad_rst_n
);

  logic synced_rst_n;
  logic [4:0] branch_first;
  logic top_second;

  // Synchronize the port reset
  rww_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(chan_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(synced_rst_n)
  );

  // Pipeline the release
  // Bits 3:0 feed the partitions and bit 4 the top. Every branch has two stages, the
  // second stage of a partition branch being the register at the partition's own
  // edge, so the whole channel domain leaves reset at one edge, four edges after
  // chan_rst_n rises.
  always_ff @(posedge clk or negedge synced_rst_n) begin
    if (!synced_rst_n) begin
      branch_first <= '0;
      top_second <= 1'b0;
    end else begin
      branch_first <= '1;
      top_second <= branch_first[4];
    end
  end

  // Hold the branches inactive in scan
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_scan_or
    rww_cell_or2 u_scan_or (
      .a(branch_first[quad]),
      .b(scan_mode),
      .x(quad_rst_n[quad])
    );
  end

  rww_cell_or2 u_top_scan_or (
    .a(top_second),
    .b(scan_mode),
    .x(top_rst_n)
  );

endmodule
