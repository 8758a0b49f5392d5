// Saturation, rounding increment and sign of a 40-bit term.
module force_fixed_sign
  import hambo_pkg::*;
(
  input  logic                 negative,
  input  logic                 saturate,
  input  logic [TERM_BITS-2:0] magnitude,
  input  logic                 round_up,
  output logic [TERM_BITS-1:0] term
);

  logic [TERM_BITS-1:0] base;
  logic                 increment;

  assign base = saturate ? {1'b0, {(TERM_BITS - 1){1'b1}}} : {1'b0, magnitude};
  assign increment = !saturate & round_up;

  // Negation and rounding share one adder: -(m + r) equals ~m + (1 - r).
  assign term = (base ^ {TERM_BITS{negative}}) + TERM_BITS'(increment ^ negative);

endmodule
