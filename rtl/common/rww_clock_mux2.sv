// Clock mux cell wrapper
`timescale 1ns/1ps

module rww_clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Use mux2_1, whose data-to-output fall is 25 to 37 ps slower than its rise at the slow corner, against 33 to 46 ps for mux2_2
  sg13g2_mux2_1 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S(select),
    .X(clk_out)
  );

endmodule
