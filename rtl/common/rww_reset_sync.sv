// Reset synchronizer
`timescale 1ns/1ps

module rww_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_meta;
  logic stage_sync;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_meta <= 1'b0;
      stage_sync <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_sync <= stage_meta;
    end
  end

  // Hold the reset inactive in scan
  rww_cell_or2 u_scan_or (
    .a(stage_sync),
    .b(scan_mode),
    .x(rst_n_out)
  );

endmodule
