// Unsigned product kept as two partial products, one for each half of the second operand.
module force_split_product #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 12
) (
  input  logic [A_BITS-1:0]          a,
  input  logic [B_BITS-1:0]          b,
  output logic [A_BITS+B_BITS/2-1:0] low,    // a times the low half of b
  output logic [A_BITS+B_BITS/2-1:0] high    // a times the high half of b
);

  localparam int HALF = B_BITS / 2;
  localparam int PART_BITS = A_BITS + HALF;

  assign low = PART_BITS'(a) * PART_BITS'(b[HALF-1:0]);
  assign high = PART_BITS'(a) * PART_BITS'(b[B_BITS-1:HALF]);

endmodule
