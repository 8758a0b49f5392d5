// Rounding of a normalized word to a 12-bit significand, to nearest with ties to even.
module force_round12 #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] value,      // leading one at the top bit, or zero
  output logic [11:0]      mantissa,
  output logic             carry       // rounded up to 4096, so the exponent grows by one
);

  logic [11:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [12:0] rounded;

  assign kept = value[WIDTH-1 -: 12];
  assign guard = value[WIDTH-13];
  assign sticky = |value[WIDTH-14:0];
  assign round_up = guard & (sticky | kept[0]);

  assign rounded = {1'b0, kept} + {12'd0, round_up};
  assign carry = rounded[12];
  assign mantissa = carry ? 12'h800 : rounded[11:0];

endmodule
