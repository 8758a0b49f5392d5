// Old mass and delta lines of the force tile beside the shared line buffer that replaced them.
module line_buffer_check (
  input logic        clk,
  input logic        reset_active,
  input logic        interaction_valid,
  input logic [19:0] source_mass_q,
  input logic [56:0] delta_s5             // sign, exponent and mantissa of the three axes
);

  localparam int LAST_STAGE = 20;

  // VALID AND STAGE CLOCKS
  // As in force_tile: stage k opens on valid[k-1], and every stage opens under reset.
  logic [LAST_STAGE:1] valid;
  logic [LAST_STAGE:2] stage_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      valid <= '0;
    else
      valid <= {valid[LAST_STAGE-1:1], interaction_valid};
  end

  for (genvar stage = 2; stage <= LAST_STAGE; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1] | reset_active),
      .test_enable (1'b0),
      .gated_clk   (stage_clk[stage])
    );
  end

  // OLD LINES
  logic [19:0] old_mass_s16;
  logic [56:0] old_delta_s20;

  force_delay_line_old #(
    .WIDTH  (20),
    .STAGES (15)
  ) u_mass_delay (
    .stage_clk (stage_clk[16:2]),
    .value_in  (source_mass_q),
    .value_out (old_mass_s16)
  );

  force_delay_line_old #(
    .WIDTH  (57),
    .STAGES (15)
  ) u_delta_delay (
    .stage_clk (stage_clk[20:6]),
    .value_in  (delta_s5),
    .value_out (old_delta_s20)
  );

  // NEW LINE BUFFER
  logic [19:0] mass_delayed;
  logic [56:0] delta_delayed;
  logic [19:0] new_mass_s16;
  logic [56:0] new_delta_s20;

  delay_buffer #(
    .WIDTH   (77),
    .ENTRIES (14)
  ) u_line_buffer (
    .clk          (clk),
    .reset        (reset_active),
    .scan_en      (1'b0),
    .write_enable (valid[1] | valid[5]),
    .value_in     ({source_mass_q, delta_s5}),
    .value_out    ({mass_delayed, delta_delayed})
  );

  always_ff @(posedge stage_clk[16]) begin
    new_mass_s16 <= mass_delayed;
  end

  always_ff @(posedge stage_clk[20]) begin
    new_delta_s20 <= delta_delayed;
  end

  // CHECKS
  // Induction needs the one-hot pointer as a lemma, because a pointer with no bit set keeps its own state forever.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_active)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      a_pointer_one_hot: assert ($countones(u_line_buffer.pointer) == 1);
      if (valid[16])
        a_mass_equal: assert (new_mass_s16 == old_mass_s16);
      if (valid[20])
        a_delta_equal: assert (new_delta_s20 == old_delta_s20);
    end
  end

  always_ff @(posedge clk) begin
    c_delta_after_reset: cover (reset_seen && valid[20]);
  end

endmodule
