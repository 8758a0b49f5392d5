// Second stage of a float product, which adds the partial products and rounds to 12 bits.
module force_product_round #(
  parameter int EXPONENT_BITS = 11
) (
  input  logic [17:0]              low,            // a times b[5:0]
  input  logic [17:0]              high,           // a times b[11:6]
  input  logic [EXPONENT_BITS-1:0] exponent_sum,
  output logic [11:0]              mantissa,
  output logic [EXPONENT_BITS-1:0] exponent
);

  logic [23:0] product;
  logic        top;
  logic [23:0] normalized;
  logic        carry;

  assign product = {6'd0, low} + {high, 6'd0};
  assign top = product[23];
  assign normalized = top ? product : {product[22:0], 1'b0};

  force_round12 #(
    .WIDTH (24)
  ) u_round (
    .value    (normalized),
    .mantissa (mantissa),
    .carry    (carry)
  );

  assign exponent = exponent_sum + EXPONENT_BITS'(top) + EXPONENT_BITS'(carry);

endmodule
