// Leading-one normalization of a difference magnitude down to its rounding word.
module force_normalize (
  input  logic [31:0] magnitude,
  output logic [13:0] rounding,   // top 12 bits, guard bit and sticky bit
  output logic [4:0]  exponent    // bit length minus one
);

  logic [4:0]  zeros;
  logic [31:0] step16;
  logic [31:0] step8;
  logic [31:0] step4;
  logic [31:0] step2;
  logic [31:0] step1;

  // SHIFT LEFT UNTIL BIT 31 IS SET
  assign zeros[4] = magnitude[31:16] == '0;
  assign step16 = zeros[4] ? {magnitude[15:0], 16'd0} : magnitude;

  assign zeros[3] = step16[31:24] == '0;
  assign step8 = zeros[3] ? {step16[23:0], 8'd0} : step16;

  assign zeros[2] = step8[31:28] == '0;
  assign step4 = zeros[2] ? {step8[27:0], 4'd0} : step8;

  assign zeros[1] = step4[31:30] == '0;
  assign step2 = zeros[1] ? {step4[29:0], 2'd0} : step4;

  assign zeros[0] = !step2[31];
  assign step1 = zeros[0] ? {step2[30:0], 1'b0} : step2;

  // ROUNDING WORD
  assign rounding = {step1[31:19], |step1[18:0]};
  assign exponent = ~zeros;

endmodule
