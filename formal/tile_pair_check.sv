// Two force tiles on the same ports, the second one mutated or fed a different target or configuration.
module tile_pair_check
  import hambo_pkg::*;
#(
  // 0 no port apart, 1 target ports apart while tgt_valid is low, 2 configuration ports apart while rst_n is low,
  // 3 target ports apart in every cycle
  parameter int APART = 0
) (
  input logic        clk,

  input logic        rst_n_next,
  input logic        src_load_next,
  input logic        src_valid_next,
  input logic [95:0] src_position_next,
  input logic [19:0] src_mass_next,
  input logic        tgt_valid_next,
  input logic [95:0] tgt_position_next,
  input logic [95:0] other_position_next,
  input logic        pass_start_next,
  input logic [35:0] config_next,
  input logic [35:0] other_config_next
);

  // PORT REGISTERS
  // The top drives every tile port from a register, so the ports change only at rising edges.
  logic        rst_n;
  logic        src_load;
  logic        src_valid;
  logic [95:0] src_position;
  logic [19:0] src_mass;
  logic        tgt_valid;
  logic [95:0] tgt_position;
  logic [95:0] other_position;
  logic        pass_start;
  logic [35:0] config_word;
  logic [35:0] other_config;

  always_ff @(posedge clk) begin
    rst_n          <= rst_n_next;
    src_load       <= src_load_next;
    src_valid      <= src_valid_next;
    src_position   <= src_position_next;
    src_mass       <= src_mass_next;
    tgt_valid      <= tgt_valid_next;
    tgt_position   <= tgt_position_next;
    other_position <= other_position_next;
    pass_start     <= pass_start_next;
    config_word    <= config_next;
    other_config   <= other_config_next;
  end

  logic [95:0] new_position;
  logic [35:0] new_config;

  assign new_position = APART == 1 || APART == 3 ? other_position : tgt_position;
  assign new_config   = APART == 2 ? other_config : config_word;

  // TILES
  logic                      old_term_valid;
  logic                      new_term_valid;
  logic [3:0][TERM_BITS-1:0] old_terms;
  logic [3:0][TERM_BITS-1:0] new_terms;
  logic [3:0]                old_scan_out;
  logic [3:0]                new_scan_out;

  force_tile u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_load      (src_load),
    .src_valid     (src_valid),
    .src_x         (src_position[31:0]),
    .src_y         (src_position[63:32]),
    .src_z         (src_position[95:64]),
    .src_mass      (src_mass),
    .tgt_valid     (tgt_valid),
    .tgt_x         (tgt_position[31:0]),
    .tgt_y         (tgt_position[63:32]),
    .tgt_z         (tgt_position[95:64]),
    .pass_start    (pass_start),
    .cfg_softening (config_word[19:0]),
    .cfg_scale_acc (config_word[27:20]),
    .cfg_scale_pot (config_word[35:28]),
    .term_valid    (old_term_valid),
    .term_ax       (old_terms[0]),
    .term_ay       (old_terms[1]),
    .term_az       (old_terms[2]),
    .term_pot      (old_terms[3]),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (old_scan_out)
  );

  `NEW_TILE u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_load      (src_load),
    .src_valid     (src_valid),
    .src_x         (src_position[31:0]),
    .src_y         (src_position[63:32]),
    .src_z         (src_position[95:64]),
    .src_mass      (src_mass),
    .tgt_valid     (tgt_valid),
    .tgt_x         (new_position[31:0]),
    .tgt_y         (new_position[63:32]),
    .tgt_z         (new_position[95:64]),
    .pass_start    (pass_start),
    .cfg_softening (new_config[19:0]),
    .cfg_scale_acc (new_config[27:20]),
    .cfg_scale_pot (new_config[35:28]),
    .term_valid    (new_term_valid),
    .term_ax       (new_terms[0]),
    .term_ay       (new_terms[1]),
    .term_az       (new_terms[2]),
    .term_pot      (new_terms[3]),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (new_scan_out)
  );

  // PRODUCTS
  // The second tile's multipliers are cut out by the proof script. Each takes the first tile's product when both
  // have the same operands, which is exact, and a free value otherwise, which only allows more. The solver so
  // never has to show that two multipliers agree.
  shared_product #(
    .A_BITS (12)
  ) u_share_square_0 (
    .old_a    (u_old.gen_square_product[0].u_product.a),
    .old_b    (u_old.gen_square_product[0].u_product.b),
    .old_low  (u_old.gen_square_product[0].u_product.low),
    .old_high (u_old.gen_square_product[0].u_product.high),
    .new_a    (u_new.gen_square_product[0].u_product.a),
    .new_b    (u_new.gen_square_product[0].u_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_square_1 (
    .old_a    (u_old.gen_square_product[1].u_product.a),
    .old_b    (u_old.gen_square_product[1].u_product.b),
    .old_low  (u_old.gen_square_product[1].u_product.low),
    .old_high (u_old.gen_square_product[1].u_product.high),
    .new_a    (u_new.gen_square_product[1].u_product.a),
    .new_b    (u_new.gen_square_product[1].u_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_square_2 (
    .old_a    (u_old.gen_square_product[2].u_product.a),
    .old_b    (u_old.gen_square_product[2].u_product.b),
    .old_low  (u_old.gen_square_product[2].u_product.low),
    .old_high (u_old.gen_square_product[2].u_product.high),
    .new_a    (u_new.gen_square_product[2].u_product.a),
    .new_b    (u_new.gen_square_product[2].u_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_seed_square (
    .old_a    (u_old.u_seed_square.a),
    .old_b    (u_old.u_seed_square.b),
    .old_low  (u_old.u_seed_square.low),
    .old_high (u_old.u_seed_square.high),
    .new_a    (u_new.u_seed_square.a),
    .new_b    (u_new.u_seed_square.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (24)
  ) u_share_newton (
    .old_a    (u_old.u_newton_product.a),
    .old_b    (u_old.u_newton_product.b),
    .old_low  (u_old.u_newton_product.low),
    .old_high (u_old.u_newton_product.high),
    .new_a    (u_new.u_newton_product.a),
    .new_b    (u_new.u_newton_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (18)
  ) u_share_refined (
    .old_a    (u_old.u_refined_product.a),
    .old_b    (u_old.u_refined_product.b),
    .old_low  (u_old.u_refined_product.low),
    .old_high (u_old.u_refined_product.high),
    .new_a    (u_new.u_refined_product.a),
    .new_b    (u_new.u_refined_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_root_square (
    .old_a    (u_old.u_root_square.a),
    .old_b    (u_old.u_root_square.b),
    .old_low  (u_old.u_root_square.low),
    .old_high (u_old.u_root_square.high),
    .new_a    (u_new.u_root_square.a),
    .new_b    (u_new.u_root_square.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_mass_root (
    .old_a    (u_old.u_mass_root.a),
    .old_b    (u_old.u_mass_root.b),
    .old_low  (u_old.u_mass_root.low),
    .old_high (u_old.u_mass_root.high),
    .new_a    (u_new.u_mass_root.a),
    .new_b    (u_new.u_mass_root.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_weight (
    .old_a    (u_old.u_weight_product.a),
    .old_b    (u_old.u_weight_product.b),
    .old_low  (u_old.u_weight_product.low),
    .old_high (u_old.u_weight_product.high),
    .new_a    (u_new.u_weight_product.a),
    .new_b    (u_new.u_weight_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_force_0 (
    .old_a    (u_old.gen_force_product[0].u_product.a),
    .old_b    (u_old.gen_force_product[0].u_product.b),
    .old_low  (u_old.gen_force_product[0].u_product.low),
    .old_high (u_old.gen_force_product[0].u_product.high),
    .new_a    (u_new.gen_force_product[0].u_product.a),
    .new_b    (u_new.gen_force_product[0].u_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_force_1 (
    .old_a    (u_old.gen_force_product[1].u_product.a),
    .old_b    (u_old.gen_force_product[1].u_product.b),
    .old_low  (u_old.gen_force_product[1].u_product.low),
    .old_high (u_old.gen_force_product[1].u_product.high),
    .new_a    (u_new.gen_force_product[1].u_product.a),
    .new_b    (u_new.gen_force_product[1].u_product.b),
    .new_low  (),
    .new_high ()
  );

  shared_product #(
    .A_BITS (12)
  ) u_share_force_2 (
    .old_a    (u_old.gen_force_product[2].u_product.a),
    .old_b    (u_old.gen_force_product[2].u_product.b),
    .old_low  (u_old.gen_force_product[2].u_product.low),
    .old_high (u_old.gen_force_product[2].u_product.high),
    .new_a    (u_new.gen_force_product[2].u_product.a),
    .new_b    (u_new.gen_force_product[2].u_product.b),
    .new_low  (),
    .new_high ()
  );

  // HISTORY
  // armed: a pass start has reached a tile out of reset since the last reset.
  logic checking = 1'b0;
  logic rst_n_previous;
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n_previous && !u_old.reset_n_q && !u_new.reset_n_q)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    rst_n_previous <= rst_n;
    if (!rst_n || !rst_n_previous)
      armed <= 1'b0;
    else if (pass_start)
      armed <= 1'b1;
  end

  // ASSUMPTIONS
  // The top sends no target to a tile after a reset before the first pass start, which then loads the tile's
  // configuration. This is proved of the column registers by mutant_config.
  always_comb begin
    if (tgt_valid)
      m_target_after_pass_start: assume (rst_n && rst_n_previous && (armed || pass_start));
    if (APART == 1 && tgt_valid)
      m_target_equal: assume (other_position == tgt_position);
    if (APART == 2 && rst_n)
      m_config_equal: assume (other_config == config_word);
  end

  // STAGE REGISTERS
  // Stage k holds the interaction of valid[k], and the two tiles must agree on it.
  logic [TILE_LATENCY-1:1] stage_equal;

  assign stage_equal[1] = u_old.target_position_s1 == u_new.target_position_s1;
  assign stage_equal[2] = {u_old.difference_sign_s2, u_old.difference_magnitude_s2}
                       == {u_new.difference_sign_s2, u_new.difference_magnitude_s2};
  assign stage_equal[3] = {u_old.difference_sign_s3, u_old.difference_rounding_s3, u_old.difference_length_s3}
                       == {u_new.difference_sign_s3, u_new.difference_rounding_s3, u_new.difference_length_s3};
  assign stage_equal[4] = {u_old.delta_sign_s4, u_old.delta_exponent_s4, u_old.delta_mantissa_s4}
                       == {u_new.delta_sign_s4, u_new.delta_exponent_s4, u_new.delta_mantissa_s4};
  assign stage_equal[5] = {u_old.square_low_s5, u_old.square_high_s5, u_old.delta_sign_s5,
                           u_old.delta_exponent_s5, u_old.delta_mantissa_s5}
                       == {u_new.square_low_s5, u_new.square_high_s5, u_new.delta_sign_s5,
                           u_new.delta_exponent_s5, u_new.delta_mantissa_s5};
  assign stage_equal[6] = {u_old.square_mantissa_s6, u_old.square_exponent_s6}
                       == {u_new.square_mantissa_s6, u_new.square_exponent_s6};
  assign stage_equal[7] = {u_old.square_aligned_s7, u_old.square_largest_s7, u_old.square_present_s7}
                       == {u_new.square_aligned_s7, u_new.square_largest_s7, u_new.square_present_s7};
  assign stage_equal[8] = {u_old.addend_s8, u_old.sum_largest_s8, u_old.sum_present_s8}
                       == {u_new.addend_s8, u_new.sum_largest_s8, u_new.sum_present_s8};
  assign stage_equal[9] = {u_old.sum_rounding_s9, u_old.sum_exponent_s9, u_old.sum_present_s9}
                       == {u_new.sum_rounding_s9, u_new.sum_exponent_s9, u_new.sum_present_s9};
  assign stage_equal[10] = {u_old.seed_s10, u_old.sum_mantissa_s10, u_old.parity_s10,
                            u_old.u_root_exponent_delay.gen_stage[0].value}
                        == {u_new.seed_s10, u_new.sum_mantissa_s10, u_new.parity_s10,
                            u_new.u_root_exponent_delay.gen_stage[0].value};
  assign stage_equal[11] = {u_old.seed_square_low_s11, u_old.seed_square_high_s11,
                            u_old.u_root_exponent_delay.gen_stage[1].value, u_old.u_seed_delay.gen_stage[0].value,
                            u_old.u_sum_mantissa_delay.gen_stage[0].value, u_old.u_parity_delay.gen_stage[0].value}
                        == {u_new.seed_square_low_s11, u_new.seed_square_high_s11,
                            u_new.u_root_exponent_delay.gen_stage[1].value, u_new.u_seed_delay.gen_stage[0].value,
                            u_new.u_sum_mantissa_delay.gen_stage[0].value, u_new.u_parity_delay.gen_stage[0].value};
  assign stage_equal[12] = {u_old.seed_square_s12, u_old.u_root_exponent_delay.gen_stage[2].value,
                            u_old.u_seed_delay.gen_stage[1].value, u_old.u_sum_mantissa_delay.gen_stage[1].value,
                            u_old.u_parity_delay.gen_stage[1].value}
                        == {u_new.seed_square_s12, u_new.u_root_exponent_delay.gen_stage[2].value,
                            u_new.u_seed_delay.gen_stage[1].value, u_new.u_sum_mantissa_delay.gen_stage[1].value,
                            u_new.u_parity_delay.gen_stage[1].value};
  assign stage_equal[13] = {u_old.newton_low_s13, u_old.newton_high_s13, u_old.u_root_exponent_delay.gen_stage[3].value,
                            u_old.u_seed_delay.gen_stage[2].value, u_old.u_parity_delay.gen_stage[2].value}
                        == {u_new.newton_low_s13, u_new.newton_high_s13, u_new.u_root_exponent_delay.gen_stage[3].value,
                            u_new.u_seed_delay.gen_stage[2].value, u_new.u_parity_delay.gen_stage[2].value};
  assign stage_equal[14] = {u_old.factor_s14, u_old.u_root_exponent_delay.gen_stage[4].value,
                            u_old.u_seed_delay.gen_stage[3].value}
                        == {u_new.factor_s14, u_new.u_root_exponent_delay.gen_stage[4].value,
                            u_new.u_seed_delay.gen_stage[3].value};
  assign stage_equal[15] = {u_old.refined_low_s15, u_old.refined_high_s15, u_old.u_root_exponent_delay.gen_stage[5].value}
                        == {u_new.refined_low_s15, u_new.refined_high_s15, u_new.u_root_exponent_delay.gen_stage[5].value};
  assign stage_equal[16] = {u_old.root_mantissa_s16, u_old.root_exponent_s16, u_old.mass_s16}
                        == {u_new.root_mantissa_s16, u_new.root_exponent_s16, u_new.mass_s16};
  assign stage_equal[17] = {u_old.root_square_low_s17, u_old.root_square_high_s17, u_old.root_exponent_s17,
                            u_old.mass_root_low_s17, u_old.mass_root_high_s17, u_old.mass_root_exponent_sum_s17,
                            u_old.mass_sign_s17}
                        == {u_new.root_square_low_s17, u_new.root_square_high_s17, u_new.root_exponent_s17,
                            u_new.mass_root_low_s17, u_new.mass_root_high_s17, u_new.mass_root_exponent_sum_s17,
                            u_new.mass_sign_s17};
  assign stage_equal[18] = {u_old.root_square_mantissa_s18, u_old.root_square_exponent_s18, u_old.mass_root_sign_s18,
                            u_old.mass_root_exponent_s18, u_old.mass_root_mantissa_s18}
                        == {u_new.root_square_mantissa_s18, u_new.root_square_exponent_s18, u_new.mass_root_sign_s18,
                            u_new.mass_root_exponent_s18, u_new.mass_root_mantissa_s18};
  assign stage_equal[19] = {u_old.weight_low_s19, u_old.weight_high_s19, u_old.weight_exponent_sum_s19,
                            u_old.u_mass_root_delay.gen_stage[0].value}
                        == {u_new.weight_low_s19, u_new.weight_high_s19, u_new.weight_exponent_sum_s19,
                            u_new.u_mass_root_delay.gen_stage[0].value};
  assign stage_equal[20] = {u_old.weight_mantissa_s20, u_old.weight_exponent_s20, u_old.delta_sign_s20,
                            u_old.delta_exponent_s20, u_old.delta_mantissa_s20, u_old.u_mass_root_delay.gen_stage[1].value}
                        == {u_new.weight_mantissa_s20, u_new.weight_exponent_s20, u_new.delta_sign_s20,
                            u_new.delta_exponent_s20, u_new.delta_mantissa_s20, u_new.u_mass_root_delay.gen_stage[1].value};
  assign stage_equal[21] = {u_old.force_low_s21, u_old.force_high_s21, u_old.force_exponent_sum_s21,
                            u_old.force_sign_s21, u_old.potential_sign_s21, u_old.potential_exponent_s21,
                            u_old.potential_mantissa_s21}
                        == {u_new.force_low_s21, u_new.force_high_s21, u_new.force_exponent_sum_s21,
                            u_new.force_sign_s21, u_new.potential_sign_s21, u_new.potential_exponent_s21,
                            u_new.potential_mantissa_s21};
  assign stage_equal[22] = {u_old.term_mantissa_s22, u_old.term_exponent_s22, u_old.term_sign_s22}
                        == {u_new.term_mantissa_s22, u_new.term_exponent_s22, u_new.term_sign_s22};
  assign stage_equal[23] = {u_old.term_negative_s23, u_old.term_saturate_s23, u_old.term_magnitude_s23,
                            u_old.term_round_up_s23}
                        == {u_new.term_negative_s23, u_new.term_saturate_s23, u_new.term_magnitude_s23,
                            u_new.term_round_up_s23};

  // LINE BUFFER
  // With the pointer at q, entry p was last written d = q - p cycles ago (14 when q = p), by the interaction now
  // in stage 1 + d. Its mass part must agree if that interaction is valid, and its delta part if the one now in
  // stage 5 + d is.
  localparam int ENTRIES = 14;

  logic [ENTRIES-1:0] entry_equal;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [76:0]        old_value;
    logic [76:0]        new_value;
    logic [ENTRIES-1:0] agrees;

    assign old_value = u_old.u_line_buffer.g_entry[entry].value;
    assign new_value = u_new.u_line_buffer.g_entry[entry].value;

    for (genvar pointer = 0; pointer < ENTRIES; pointer++) begin : g_pointer
      localparam int AGE = (pointer - entry + ENTRIES - 1) % ENTRIES + 1;

      assign agrees[pointer] = !u_old.u_line_buffer.pointer[pointer]
                               || ((!u_old.valid[1 + AGE] || old_value[76:57] == new_value[76:57])
                                   && (!u_old.valid[5 + AGE] || old_value[56:0] == new_value[56:0]));
    end

    assign entry_equal[entry] = &agrees;
  end

  // CONFIGURATION REGISTERS
  // No reset clears them, so they may differ after a reset until a pass start loads them again. Every valid
  // interaction up to the register's reader must then follow that pass start.
  logic softening_equal;
  logic scale_equal;
  logic softening_covered;
  logic scale_covered;

  assign softening_equal = u_old.softening_q == u_new.softening_q;
  assign scale_equal     = {u_old.scale_pot_q, u_old.scale_acc_q} == {u_new.scale_pot_q, u_new.scale_acc_q};

  always_comb begin
    softening_covered = !u_old.valid[7] && (!armed || u_old.strobe[6:1] != '0);
    for (int stage = 1; stage <= 6; stage++)
      if (u_old.valid[stage] && (u_old.strobe[6:1] >> (stage - 1)) == '0)
        softening_covered = 1'b0;
    scale_covered = !u_old.valid[22] && (!armed || u_old.strobe != '0);
    for (int stage = 1; stage <= 21; stage++)
      if (u_old.valid[stage] && (u_old.strobe >> (stage - 1)) == '0)
        scale_covered = 1'b0;
  end

  // CHECKS
  logic apart_seen = 1'b0;   // the configuration registers were apart once

  always_ff @(posedge clk) begin
    if (checking && !(softening_equal && scale_equal))
      apart_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      a_term_valid_equal: assert (new_term_valid == old_term_valid);
      a_terms_equal: assert (new_terms == old_terms);
      a_scan_out_equal: assert (new_scan_out == old_scan_out);

      a_control_equal: assert (u_new.reset_n_q == u_old.reset_n_q && u_old.reset_n_q == rst_n_previous && u_new.slot_valid_q == u_old.slot_valid_q
                               && u_new.valid == u_old.valid && u_new.strobe == u_old.strobe
                               && u_new.u_line_buffer.pointer == u_old.u_line_buffer.pointer);
      a_pointer_one_hot: assert (u_old.u_line_buffer.pointer != '0
                                 && (u_old.u_line_buffer.pointer & (u_old.u_line_buffer.pointer - 14'd1)) == '0);
      a_terms_idle: assert (u_old.valid[TILE_LATENCY] || old_terms == '0);
      if (u_old.slot_valid_q)
        a_source_equal: assert ({u_new.source_position_q, u_new.source_mass_q}
                                == {u_old.source_position_q, u_old.source_mass_q});
      a_slot_valid: assert (!u_old.valid[1] || u_old.slot_valid_q);
      a_stages_equal: assert ((u_old.valid[TILE_LATENCY-1:1] & ~stage_equal) == '0);
      a_line_buffer_equal: assert (&entry_equal);

      if (u_old.reset_n_q) begin
        a_softening_used_equal: assert (softening_equal || softening_covered);
        a_scale_used_equal: assert (scale_equal || scale_covered);
      end
    end
  end

  always_ff @(posedge clk) begin
    c_term_after_apart: cover (apart_seen && old_term_valid && old_terms[3] != '0);
  end

endmodule

// A product of the second tile: the first tile's product for the same operands, free otherwise.
module shared_product #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 12
) (
  input  logic [A_BITS-1:0]          old_a,
  input  logic [B_BITS-1:0]          old_b,
  input  logic [A_BITS+B_BITS/2-1:0] old_low,
  input  logic [A_BITS+B_BITS/2-1:0] old_high,
  input  logic [A_BITS-1:0]          new_a,
  input  logic [B_BITS-1:0]          new_b,
  output logic [A_BITS+B_BITS/2-1:0] new_low,
  output logic [A_BITS+B_BITS/2-1:0] new_high
);

  logic [A_BITS+B_BITS/2-1:0] free_low;    // left undriven, so the solver picks it
  logic [A_BITS+B_BITS/2-1:0] free_high;

  assign new_low  = new_a == old_a && new_b == old_b ? old_low : free_low;
  assign new_high = new_a == old_a && new_b == old_b ? old_high : free_high;

endmodule
