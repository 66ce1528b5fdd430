// OR2 cell wrapper
`timescale 1ns/1ps

module rww_cell_or2 (
  input  logic a,
  input  logic b,
  output logic x
);

  sg13g2_or2_1 u_cell (
    .A(a),
    .B(b),
    .X(x)
  );

endmodule
