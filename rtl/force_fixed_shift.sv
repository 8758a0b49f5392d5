// Scaled float shifted onto the 40-bit integer grid, ahead of its rounding increment and saturation.
module force_fixed_shift
  import hambo_pkg::*;
(
  input  logic [10:0]            exponent,       // two's complement
  input  logic [11:0]            mantissa,       // zero for a zero float
  input  logic [SCALE_BITS-1:0]  scale,          // two's complement
  output logic                   saturate,
  output logic [TERM_BITS-2:0]   magnitude,      // integer part, truncated
  output logic                   round_up
);

  logic signed [11:0] exponent_wide;
  logic signed [11:0] scale_wide;
  logic signed [11:0] position;
  logic               underflow;
  logic [50:0]        shifted;

  // The significand is shifted left by k + 12 = E + scale + 1, so its integer part starts at bit 12.
  assign exponent_wide = {exponent[10], exponent};
  assign scale_wide = {{(12 - SCALE_BITS){scale[SCALE_BITS-1]}}, scale};
  assign position = exponent_wide + scale_wide + 12'sd1;
  assign underflow = position < 12'sd0;
  assign saturate = mantissa[11] & (position >= 12'sd40);

  assign shifted = {39'd0, mantissa} << position[5:0];

  assign magnitude = underflow ? '0 : shifted[50:12];
  assign round_up = !underflow & shifted[11] & (shifted[12] | (|shifted[10:0]));

endmodule
