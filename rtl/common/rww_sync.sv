// Two-flop synchronizer
`timescale 1ns/1ps

module rww_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_meta;
  logic stage_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_meta <= RESET_VALUE;
      stage_sync <= RESET_VALUE;
    end else begin
      stage_meta <= data_in;
      stage_sync <= stage_meta;
    end
  end

  assign data_out = stage_sync;

endmodule
