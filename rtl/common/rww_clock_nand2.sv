// Clock NAND2 cell wrapper
`timescale 1ns/1ps

module rww_clock_nand2 (
  input  logic a,
  input  logic b,
  output logic y
);

  // Use nand2_2 in pairs, because two inverting stages cancel most of the rise and fall mismatch
  sg13g2_nand2_2 u_cell (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
