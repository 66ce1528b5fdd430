// Scan clock test mux
`timescale 1ns/1ps

module rww_test_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  rww_clock_mux2 u_mux (
    .clk0(clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk_out(clk_out)
  );

endmodule
