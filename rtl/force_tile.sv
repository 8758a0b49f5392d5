// Force tile: the softened gravity terms of one source on one target every cycle.
module force_tile
  import hambo_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        src_load,
  input  logic                        src_valid,
  input  logic [COORD_BITS-1:0]       src_x,
  input  logic [COORD_BITS-1:0]       src_y,
  input  logic [COORD_BITS-1:0]       src_z,
  input  logic [MASS_BITS-1:0]        src_mass,
  input  logic                        tgt_valid,
  input  logic [COORD_BITS-1:0]       tgt_x,
  input  logic [COORD_BITS-1:0]       tgt_y,
  input  logic [COORD_BITS-1:0]       tgt_z,
  input  logic                        pass_start,
  input  logic [SOFTENING_BITS-1:0]   cfg_softening,
  input  logic [SCALE_BITS-1:0]       cfg_scale_acc,
  input  logic [SCALE_BITS-1:0]       cfg_scale_pot,
  output logic                        term_valid,
  output logic [TERM_BITS-1:0]        term_ax,
  output logic [TERM_BITS-1:0]        term_ay,
  output logic [TERM_BITS-1:0]        term_az,
  output logic [TERM_BITS-1:0]        term_pot,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int AXES = 3;
  localparam int SOFTENING_LOAD = 6;   // strobe stage that loads the softening, read by stage 8
  localparam int SCALE_LOAD = 21;      // strobe stage that loads the scales, read by stage 23
  localparam int MASS_WRITE = 1;       // stage whose mass enters the line buffer
  localparam int MASS_READ = 16;       // stage that registers it again
  localparam int DELTA_WRITE = 5;
  localparam int DELTA_READ = 20;
  localparam int LINE_DELAY = MASS_READ - MASS_WRITE;

  // Floats are held as sign, two's complement exponent and a 12-bit significand
  // whose top bit is set, except for a zero float, whose significand is zero.

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET, VALID AND PASS STROBE
  logic                  reset_n_q;
  logic                  reset_active;
  logic                  slot_valid_q;
  logic                  interaction_valid;
  logic [TILE_LATENCY:1] valid;
  logic [SCALE_LOAD:1]   strobe;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset_active = !reset_n_q;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      slot_valid_q <= 1'b0;
    end else if (src_load) begin
      slot_valid_q <= src_valid;
    end
  end

  assign interaction_valid = tgt_valid & (src_load ? src_valid : slot_valid_q);

  always_ff @(posedge clk) begin
    if (reset_active) begin
      valid <= '0;
      strobe <= '0;
    end else begin
      valid <= {valid[TILE_LATENCY-1:1], interaction_valid};
      strobe <= {strobe[SCALE_LOAD-1:1], pass_start};
    end
  end

  assign term_valid = valid[TILE_LATENCY];

  // CLOCK GATES
  // The output stage also opens on its own valid bit, so it loads zeros after the last term.
  logic [TILE_LATENCY:1] stage_enable;
  logic [TILE_LATENCY:1] stage_clk;
  logic                  source_clk;
  logic                  softening_clk;
  logic                  scale_clk;

  assign stage_enable[1] = interaction_valid | reset_active;
  assign stage_enable[TILE_LATENCY-1:2] = valid[TILE_LATENCY-2:1] | {(TILE_LATENCY - 2){reset_active}};
  assign stage_enable[TILE_LATENCY] = valid[TILE_LATENCY-1] | valid[TILE_LATENCY] | reset_active;

  for (genvar stage = 1; stage <= TILE_LATENCY; stage++) begin : gen_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (src_load),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  clock_gate u_softening_gate (
    .clk         (clk),
    .enable      (strobe[SOFTENING_LOAD]),
    .test_enable (scan_en),
    .gated_clk   (softening_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (strobe[SCALE_LOAD]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // CONFIGURATION
  logic [SOFTENING_BITS-2:0] softening_q;
  logic [SCALE_BITS-1:0]     scale_acc_q;
  logic [SCALE_BITS-1:0]     scale_pot_q;

  always_ff @(posedge softening_clk) begin
    softening_q <= cfg_softening[SOFTENING_BITS-2:0];
  end

  always_ff @(posedge scale_clk) begin
    scale_acc_q <= cfg_scale_acc;
    scale_pot_q <= cfg_scale_pot;
  end

  // STAGE 1: SOURCE AND TARGET REGISTERS
  logic [AXES-1:0][COORD_BITS-1:0] source_position_q;
  logic [MASS_BITS-1:0]            source_mass_q;
  logic [AXES-1:0][COORD_BITS-1:0] target_position_s1;

  always_ff @(posedge source_clk) begin
    source_position_q <= {src_z, src_y, src_x};
    source_mass_q <= src_mass;
  end

  always_ff @(posedge stage_clk[1]) begin
    target_position_s1 <= {tgt_z, tgt_y, tgt_x};
  end

  // STAGE 2: DIFFERENCES
  // Coordinates do not wrap, so |s - t| is at most 2^32 - 1 and fits 32 bits.
  logic [AXES-1:0]                 difference_sign;
  logic [AXES-1:0][COORD_BITS-1:0] difference_magnitude;
  logic [AXES-1:0]                 difference_sign_s2;
  logic [AXES-1:0][COORD_BITS-1:0] difference_magnitude_s2;
  logic [MASS_BITS-1:0]            mass_s16;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_difference
    logic [COORD_BITS:0]   forward;
    logic [COORD_BITS-1:0] backward;

    assign forward = {source_position_q[axis][COORD_BITS-1], source_position_q[axis]}
                   - {target_position_s1[axis][COORD_BITS-1], target_position_s1[axis]};
    assign backward = target_position_s1[axis] - source_position_q[axis];
    assign difference_sign[axis] = forward[COORD_BITS];
    assign difference_magnitude[axis] = forward[COORD_BITS] ? backward : forward[COORD_BITS-1:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    difference_sign_s2 <= difference_sign;
    difference_magnitude_s2 <= difference_magnitude;
  end

  // STAGE 3: LEADING ONE AND NORMALIZATION
  logic [AXES-1:0][13:0] difference_rounding;
  logic [AXES-1:0][4:0]  difference_length;
  logic [AXES-1:0]       difference_sign_s3;
  logic [AXES-1:0][13:0] difference_rounding_s3;
  logic [AXES-1:0][4:0]  difference_length_s3;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_normalize
    force_normalize u_normalize (
      .magnitude (difference_magnitude_s2[axis]),
      .rounding  (difference_rounding[axis]),
      .exponent  (difference_length[axis])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    difference_sign_s3 <= difference_sign_s2;
    difference_rounding_s3 <= difference_rounding;
    difference_length_s3 <= difference_length;
  end

  // STAGE 4: DIFFERENCE FLOATS
  // The exponent of a difference float lies in 0 to 32.
  logic [AXES-1:0][11:0] delta_mantissa_next;
  logic [AXES-1:0][5:0]  delta_exponent_next;
  logic [AXES-1:0]       delta_sign_s4;
  logic [AXES-1:0][5:0]  delta_exponent_s4;
  logic [AXES-1:0][11:0] delta_mantissa_s4;
  logic [AXES-1:0]       delta_sign_s20;
  logic [AXES-1:0][5:0]  delta_exponent_s20;
  logic [AXES-1:0][11:0] delta_mantissa_s20;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_delta
    logic carry;

    force_round12 #(
      .WIDTH (14)
    ) u_round (
      .value    (difference_rounding_s3[axis]),
      .mantissa (delta_mantissa_next[axis]),
      .carry    (carry)
    );

    assign delta_exponent_next[axis] = {1'b0, difference_length_s3[axis]} + {5'd0, carry};
  end

  always_ff @(posedge stage_clk[4]) begin
    delta_sign_s4 <= difference_sign_s3;
    delta_exponent_s4 <= delta_exponent_next;
    delta_mantissa_s4 <= delta_mantissa_next;
  end

  // STAGE 5: SQUARES, PARTIAL PRODUCTS
  // Bit 1 of a square is always zero, so it is not stored. The same holds
  // for the seed square and the root square below.
  logic [AXES-1:0][17:0] square_low;
  logic [AXES-1:0][17:0] square_high;
  logic [AXES-1:0][16:0] square_low_s5;
  logic [AXES-1:0][17:0] square_high_s5;
  logic [AXES-1:0]       delta_sign_s5;
  logic [AXES-1:0][5:0]  delta_exponent_s5;
  logic [AXES-1:0][11:0] delta_mantissa_s5;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_square_product
    force_split_product #(
      .A_BITS (12),
      .B_BITS (12)
    ) u_product (
      .a    (delta_mantissa_s4[axis]),
      .b    (delta_mantissa_s4[axis]),
      .low  (square_low[axis]),
      .high (square_high[axis])
    );
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int axis = 0; axis < AXES; axis++) begin
      square_low_s5[axis] <= {square_low[axis][17:2], square_low[axis][0]};
    end
    square_high_s5 <= square_high;
    delta_sign_s5 <= delta_sign_s4;
    delta_exponent_s5 <= delta_exponent_s4;
    delta_mantissa_s5 <= delta_mantissa_s4;
  end

  // MASS AND DELTA DELAY
  // The mass and the deltas come back the same number of cycles after they leave, so they share one circular
  // buffer, whose read value the last stage of each line still registers. A stage added to only one of the two
  // spans would break the sharing, so elaboration stops on it.
  if (DELTA_READ - DELTA_WRITE != LINE_DELAY) begin : g_line_spans_differ
    $error("force_tile: the mass and delta lines must span the same number of stages");
  end

  logic [MASS_BITS-1:0]  mass_delayed;
  logic [AXES-1:0]       delta_sign_delayed;
  logic [AXES-1:0][5:0]  delta_exponent_delayed;
  logic [AXES-1:0][11:0] delta_mantissa_delayed;

  delay_buffer #(
    .WIDTH   (MASS_BITS + AXES * 19),
    .ENTRIES (LINE_DELAY - 1)
  ) u_line_buffer (
    .clk          (clk),
    .reset        (reset_active),
    .scan_en      (scan_en),
    .write_enable (valid[MASS_WRITE] | valid[DELTA_WRITE]),
    .value_in     ({source_mass_q, delta_sign_s5, delta_exponent_s5, delta_mantissa_s5}),
    .value_out    ({mass_delayed, delta_sign_delayed, delta_exponent_delayed, delta_mantissa_delayed})
  );

  always_ff @(posedge stage_clk[MASS_READ]) begin
    mass_s16 <= mass_delayed;
  end

  always_ff @(posedge stage_clk[DELTA_READ]) begin
    delta_sign_s20 <= delta_sign_delayed;
    delta_exponent_s20 <= delta_exponent_delayed;
    delta_mantissa_s20 <= delta_mantissa_delayed;
  end

  // STAGE 6: SQUARES, ROUNDING
  // A square exponent lies in 0 to 66, so seven unsigned bits hold it.
  logic [AXES-1:0][11:0] square_mantissa;
  logic [AXES-1:0][6:0]  square_exponent;
  logic [AXES-1:0][11:0] square_mantissa_s6;
  logic [AXES-1:0][6:0]  square_exponent_s6;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_square_round
    force_product_round #(
      .EXPONENT_BITS (7)
    ) u_round (
      .low          ({square_low_s5[axis][16:1], 1'b0, square_low_s5[axis][0]}),
      .high         (square_high_s5[axis]),
      .exponent_sum ({delta_exponent_s5[axis], 1'b0}),
      .mantissa     (square_mantissa[axis]),
      .exponent     (square_exponent[axis])
    );
  end

  always_ff @(posedge stage_clk[6]) begin
    square_mantissa_s6 <= square_mantissa;
    square_exponent_s6 <= square_exponent;
  end

  // STAGE 7: SQUARES ALIGNED TO THE LARGEST
  // Zero squares take exponent 0 here, which is never above a present one.
  // Alignment truncates, and two truncating shifts in a row equal one of
  // their total, so the softening can be aligned in the next stage.
  logic [AXES-1:0][6:0]  square_exponent_present;
  logic [6:0]            square_largest;
  logic [AXES-1:0][15:0] square_aligned;
  logic                  square_present;
  logic [AXES-1:0][15:0] square_aligned_s7;
  logic [6:0]            square_largest_s7;
  logic                  square_present_s7;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_square_present
    assign square_exponent_present[axis] = square_mantissa_s6[axis][11] ? square_exponent_s6[axis] : 7'd0;
  end

  always_comb begin
    square_largest = square_exponent_present[0];
    for (int axis = 1; axis < AXES; axis++) begin
      if (square_exponent_present[axis] > square_largest) begin
        square_largest = square_exponent_present[axis];
      end
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_square_align
    logic [6:0] shift;

    assign shift = square_largest - square_exponent_present[axis];
    assign square_aligned[axis] = {square_mantissa_s6[axis], 4'd0} >> shift;
  end

  assign square_present = square_mantissa_s6[0][11] | square_mantissa_s6[1][11] | square_mantissa_s6[2][11];

  always_ff @(posedge stage_clk[7]) begin
    square_aligned_s7 <= square_aligned;
    square_largest_s7 <= square_largest;
    square_present_s7 <= square_present;
  end

  // STAGE 8: SOFTENING ALIGNED
  // The largest exponent lies in -126 to 128, so nine bits carry it on.
  // A source at the target's position has no present square, and its four
  // terms are zero whatever the softening, because the sum counts as absent.
  logic                   softening_present;
  logic [11:0]            softening_mantissa;
  logic signed [9:0]      softening_exponent;
  logic signed [9:0]      largest_wide;
  logic signed [9:0]      gap;
  logic [8:0]             gap_negated;
  logic                   softening_leads;
  logic [8:0]             square_shift;
  logic [8:0]             softening_shift;
  logic [3:0][15:0]       addend;
  logic signed [8:0]      sum_largest;
  logic [3:0][15:0]       addend_s8;
  logic signed [8:0]      sum_largest_s8;
  logic                   sum_present_s8;

  assign softening_present = softening_q[18:11] != 8'd0;
  assign softening_mantissa = softening_present ? {1'b1, softening_q[10:0]} : 12'd0;
  assign softening_exponent = {2'b00, softening_q[18:11]} - 10'sd127;
  assign largest_wide = {3'b000, square_largest_s7};

  assign gap = softening_exponent - largest_wide;
  assign gap_negated = 9'(largest_wide - softening_exponent);
  assign softening_leads = softening_present & (!square_present_s7 | (gap > 10'sd0));

  // The squares move by at most 128 and the softening by at most 192.
  assign square_shift = softening_leads ? gap[8:0] : 9'd0;
  assign softening_shift = softening_leads ? 9'd0 : gap_negated;
  assign sum_largest = softening_leads ? softening_exponent[8:0] : largest_wide[8:0];

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_softening_align
    assign addend[axis] = square_aligned_s7[axis] >> square_shift;
  end

  assign addend[3] = {softening_mantissa, 4'd0} >> softening_shift;

  always_ff @(posedge stage_clk[8]) begin
    addend_s8 <= addend;
    sum_largest_s8 <= sum_largest;
    sum_present_s8 <= square_present_s7;
  end

  // STAGE 9: SOFTENED SUM
  // A present sum has 16 to 18 bits.
  logic [17:0]        sum_total;
  logic [17:0]        sum_normalized;
  logic signed [9:0]  sum_exponent;
  logic [13:0]        sum_rounding_s9;
  logic signed [9:0]  sum_exponent_s9;
  logic               sum_present_s9;

  assign sum_total = {2'd0, addend_s8[0]} + {2'd0, addend_s8[1]} + {2'd0, addend_s8[2]} + {2'd0, addend_s8[3]};

  always_comb begin
    if (sum_total[17]) begin
      sum_normalized = sum_total;
      sum_exponent = {sum_largest_s8[8], sum_largest_s8} + 10'sd2;
    end else if (sum_total[16]) begin
      sum_normalized = {sum_total[16:0], 1'b0};
      sum_exponent = {sum_largest_s8[8], sum_largest_s8} + 10'sd1;
    end else begin
      sum_normalized = {sum_total[15:0], 2'd0};
      sum_exponent = {sum_largest_s8[8], sum_largest_s8};
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    sum_rounding_s9 <= {sum_normalized[17:5], |sum_normalized[4:0]};
    sum_exponent_s9 <= sum_exponent;
    sum_present_s9 <= sum_present_s8;
  end

  // STAGE 10: SUM ROUNDING AND SEED
  // Every seed lies in 2052 to 4080, so its top bit is set and not stored.
  logic [11:0]        sum_mantissa;
  logic               sum_carry;
  logic signed [9:0]  sum_exponent_rounded;
  logic [11:0]        seed;
  logic [10:0]        seed_s10;
  logic [11:0]        sum_mantissa_s10;
  logic               parity_s10;
  logic [8:0]         half_exponent_s15;
  logic               sum_present_s15;

  force_round12 #(
    .WIDTH (14)
  ) u_sum_round (
    .value    (sum_rounding_s9),
    .mantissa (sum_mantissa),
    .carry    (sum_carry)
  );

  assign sum_exponent_rounded = sum_exponent_s9 + {9'd0, sum_carry};

  force_seed_table u_seed_table (
    .index ({sum_exponent_rounded[0], sum_mantissa[10:5]}),
    .seed  (seed)
  );

  always_ff @(posedge stage_clk[10]) begin
    seed_s10 <= seed[10:0];
    sum_mantissa_s10 <= sum_mantissa;
    parity_s10 <= sum_exponent_rounded[0];
  end

  force_delay_line #(
    .WIDTH  (10),
    .STAGES (6)
  ) u_root_exponent_delay (
    .stage_clk (stage_clk[15:10]),
    .value_in  ({sum_exponent_rounded[9:1], sum_present_s9}),
    .value_out ({half_exponent_s15, sum_present_s15})
  );

  // STAGE 11: SEED SQUARE, PARTIAL PRODUCTS
  logic [17:0] seed_square_low;
  logic [17:0] seed_square_high;
  logic [16:0] seed_square_low_s11;
  logic [17:0] seed_square_high_s11;
  logic [10:0] seed_s14;
  logic [11:0] sum_mantissa_s12;
  logic        parity_s13;

  force_split_product #(
    .A_BITS (12),
    .B_BITS (12)
  ) u_seed_square (
    .a    ({1'b1, seed_s10}),
    .b    ({1'b1, seed_s10}),
    .low  (seed_square_low),
    .high (seed_square_high)
  );

  always_ff @(posedge stage_clk[11]) begin
    seed_square_low_s11 <= {seed_square_low[17:2], seed_square_low[0]};
    seed_square_high_s11 <= seed_square_high;
  end

  force_delay_line #(
    .WIDTH  (11),
    .STAGES (4)
  ) u_seed_delay (
    .stage_clk (stage_clk[14:11]),
    .value_in  (seed_s10),
    .value_out (seed_s14)
  );

  force_delay_line #(
    .WIDTH  (12),
    .STAGES (2)
  ) u_sum_mantissa_delay (
    .stage_clk (stage_clk[12:11]),
    .value_in  (sum_mantissa_s10),
    .value_out (sum_mantissa_s12)
  );

  force_delay_line #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_parity_delay (
    .stage_clk (stage_clk[13:11]),
    .value_in  (parity_s10),
    .value_out (parity_s13)
  );

  // STAGE 12: SEED SQUARE
  logic [23:0] seed_square;
  logic [22:0] seed_square_s12;

  assign seed_square = {6'd0, seed_square_low_s11[16:1], 1'b0, seed_square_low_s11[0]} + {seed_square_high_s11, 6'd0};

  always_ff @(posedge stage_clk[12]) begin
    seed_square_s12 <= {seed_square[23:2], seed_square[0]};
  end

  // STAGE 13: SUM TIMES SEED SQUARE, PARTIAL PRODUCTS
  logic [29:0] newton_low;
  logic [29:0] newton_high;
  logic [23:0] newton_low_s13;
  logic [29:0] newton_high_s13;

  force_split_product #(
    .A_BITS (24),
    .B_BITS (12)
  ) u_newton_product (
    .a    ({seed_square_s12[22:1], 1'b0, seed_square_s12[0]}),
    .b    (sum_mantissa_s12),
    .low  (newton_low),
    .high (newton_high)
  );

  always_ff @(posedge stage_clk[13]) begin
    newton_low_s13 <= newton_low[29:6];
    newton_high_s13 <= newton_high;
  end

  // STAGE 14: NEWTON FACTOR
  // The low six bits of R never reach Tn, so R is summed from bit 6 up.
  // Over every seed and significand the factor lies in 130598 to 131583.
  logic [29:0] newton_product;
  logic [17:0] newton_scaled;
  logic [17:0] factor_s14;

  assign newton_product = {6'd0, newton_low_s13} + newton_high_s13;
  assign newton_scaled = parity_s13 ? 18'(newton_product >> 12) : 18'(newton_product >> 13);

  always_ff @(posedge stage_clk[14]) begin
    factor_s14 <= 18'd196608 - newton_scaled;
  end

  // STAGE 15: REFINED ROOT, PARTIAL PRODUCTS
  logic [23:0] refined_low;
  logic [23:0] refined_high;
  logic [23:0] refined_low_s15;
  logic [22:0] refined_high_s15;

  force_split_product #(
    .A_BITS (18),
    .B_BITS (12)
  ) u_refined_product (
    .a    (factor_s14),
    .b    ({1'b1, seed_s14}),
    .low  (refined_low),
    .high (refined_high)
  );

  always_ff @(posedge stage_clk[15]) begin
    refined_low_s15 <= refined_low;
    refined_high_s15 <= refined_high[22:0];
  end

  // STAGE 16: INVERSE SQUARE ROOT
  // Over every seed and significand the refined root has exactly 29 bits, so
  // E_y = 29 - 30 - (E - p) / 2, which is the complement of half the exponent.
  logic [28:0]        refined;
  logic [11:0]        root_rounded;
  logic               root_carry;
  logic [11:0]        root_mantissa_s16;
  logic signed [9:0]  root_exponent_s16;

  assign refined = {5'd0, refined_low_s15} + {refined_high_s15, 6'd0};

  force_round12 #(
    .WIDTH (29)
  ) u_root_round (
    .value    (refined),
    .mantissa (root_rounded),
    .carry    (root_carry)
  );

  always_ff @(posedge stage_clk[16]) begin
    root_mantissa_s16 <= sum_present_s15 ? root_rounded : 12'd0;
    root_exponent_s16 <= {~half_exponent_s15[8], ~half_exponent_s15} + {9'd0, root_carry};
  end

  // STAGE 17: ROOT SQUARE AND MASS PRODUCT, PARTIAL PRODUCTS
  logic               mass_present;
  logic [11:0]        mass_mantissa;
  logic signed [10:0] mass_exponent;
  logic [17:0]        root_square_low;
  logic [17:0]        root_square_high;
  logic [17:0]        mass_root_low;
  logic [17:0]        mass_root_high;
  logic [16:0]        root_square_low_s17;
  logic [17:0]        root_square_high_s17;
  logic [9:0]         root_exponent_s17;
  logic [17:0]        mass_root_low_s17;
  logic [17:0]        mass_root_high_s17;
  logic [10:0]        mass_root_exponent_sum_s17;
  logic               mass_sign_s17;

  assign mass_present = mass_s16[18:11] != 8'd0;
  assign mass_mantissa = mass_present ? {1'b1, mass_s16[10:0]} : 12'd0;
  assign mass_exponent = {3'b000, mass_s16[18:11]} - 11'sd127;

  force_split_product #(
    .A_BITS (12),
    .B_BITS (12)
  ) u_root_square (
    .a    (root_mantissa_s16),
    .b    (root_mantissa_s16),
    .low  (root_square_low),
    .high (root_square_high)
  );

  force_split_product #(
    .A_BITS (12),
    .B_BITS (12)
  ) u_mass_root (
    .a    (mass_mantissa),
    .b    (root_mantissa_s16),
    .low  (mass_root_low),
    .high (mass_root_high)
  );

  always_ff @(posedge stage_clk[17]) begin
    root_square_low_s17 <= {root_square_low[17:2], root_square_low[0]};
    root_square_high_s17 <= root_square_high;
    root_exponent_s17 <= root_exponent_s16;
    mass_root_low_s17 <= mass_root_low;
    mass_root_high_s17 <= mass_root_high;
    mass_root_exponent_sum_s17 <= mass_exponent + {root_exponent_s16[9], root_exponent_s16};
    mass_sign_s17 <= mass_s16[19];
  end

  // STAGE 18: ROOT SQUARE AND MASS PRODUCT, ROUNDING
  logic [11:0] root_square_mantissa;
  logic [10:0] root_square_exponent;
  logic [11:0] mass_root_mantissa;
  logic [10:0] mass_root_exponent;
  logic [11:0] root_square_mantissa_s18;
  logic [10:0] root_square_exponent_s18;
  logic        mass_root_sign_s18;
  logic [10:0] mass_root_exponent_s18;
  logic [11:0] mass_root_mantissa_s18;
  logic        mass_root_sign_s20;
  logic [10:0] mass_root_exponent_s20;
  logic [11:0] mass_root_mantissa_s20;

  force_product_round u_root_square_round (
    .low          ({root_square_low_s17[16:1], 1'b0, root_square_low_s17[0]}),
    .high         (root_square_high_s17),
    .exponent_sum ({root_exponent_s17, 1'b0}),
    .mantissa     (root_square_mantissa),
    .exponent     (root_square_exponent)
  );

  force_product_round u_mass_root_round (
    .low          (mass_root_low_s17),
    .high         (mass_root_high_s17),
    .exponent_sum (mass_root_exponent_sum_s17),
    .mantissa     (mass_root_mantissa),
    .exponent     (mass_root_exponent)
  );

  always_ff @(posedge stage_clk[18]) begin
    root_square_mantissa_s18 <= root_square_mantissa;
    root_square_exponent_s18 <= root_square_exponent;
    mass_root_sign_s18 <= mass_sign_s17;
    mass_root_exponent_s18 <= mass_root_exponent;
    mass_root_mantissa_s18 <= mass_root_mantissa;
  end

  force_delay_line #(
    .WIDTH  (24),
    .STAGES (2)
  ) u_mass_root_delay (
    .stage_clk (stage_clk[20:19]),
    .value_in  ({mass_root_sign_s18, mass_root_exponent_s18, mass_root_mantissa_s18}),
    .value_out ({mass_root_sign_s20, mass_root_exponent_s20, mass_root_mantissa_s20})
  );

  // STAGE 19: WEIGHT, PARTIAL PRODUCTS
  logic [17:0] weight_low;
  logic [17:0] weight_high;
  logic [17:0] weight_low_s19;
  logic [17:0] weight_high_s19;
  logic [10:0] weight_exponent_sum_s19;

  force_split_product #(
    .A_BITS (12),
    .B_BITS (12)
  ) u_weight_product (
    .a    (mass_root_mantissa_s18),
    .b    (root_square_mantissa_s18),
    .low  (weight_low),
    .high (weight_high)
  );

  always_ff @(posedge stage_clk[19]) begin
    weight_low_s19 <= weight_low;
    weight_high_s19 <= weight_high;
    weight_exponent_sum_s19 <= mass_root_exponent_s18 + root_square_exponent_s18;
  end

  // STAGE 20: WEIGHT, ROUNDING
  logic [11:0] weight_mantissa;
  logic [10:0] weight_exponent;
  logic [11:0] weight_mantissa_s20;
  logic [10:0] weight_exponent_s20;

  force_product_round u_weight_round (
    .low          (weight_low_s19),
    .high         (weight_high_s19),
    .exponent_sum (weight_exponent_sum_s19),
    .mantissa     (weight_mantissa),
    .exponent     (weight_exponent)
  );

  always_ff @(posedge stage_clk[20]) begin
    weight_mantissa_s20 <= weight_mantissa;
    weight_exponent_s20 <= weight_exponent;
  end

  // STAGE 21: FORCES, PARTIAL PRODUCTS
  // The potential is the mass product with its sign inverted.
  logic [AXES-1:0][17:0] force_low;
  logic [AXES-1:0][17:0] force_high;
  logic [AXES-1:0][17:0] force_low_s21;
  logic [AXES-1:0][17:0] force_high_s21;
  logic [AXES-1:0][10:0] force_exponent_sum_s21;
  logic [AXES-1:0]       force_sign_s21;
  logic                  potential_sign_s21;
  logic [10:0]           potential_exponent_s21;
  logic [11:0]           potential_mantissa_s21;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_force_product
    force_split_product #(
      .A_BITS (12),
      .B_BITS (12)
    ) u_product (
      .a    (weight_mantissa_s20),
      .b    (delta_mantissa_s20[axis]),
      .low  (force_low[axis]),
      .high (force_high[axis])
    );
  end

  always_ff @(posedge stage_clk[21]) begin
    force_low_s21 <= force_low;
    force_high_s21 <= force_high;
    for (int axis = 0; axis < AXES; axis++) begin
      force_exponent_sum_s21[axis] <= weight_exponent_s20 + {5'd0, delta_exponent_s20[axis]};
      force_sign_s21[axis] <= mass_root_sign_s20 ^ delta_sign_s20[axis];
    end
    potential_sign_s21 <= !mass_root_sign_s20;
    potential_exponent_s21 <= mass_root_exponent_s20;
    potential_mantissa_s21 <= mass_root_mantissa_s20;
  end

  // STAGE 22: FORCES, ROUNDING
  logic [3:0][11:0] term_mantissa;
  logic [3:0][10:0] term_exponent;
  logic [3:0]       term_sign;
  logic [3:0][11:0] term_mantissa_s22;
  logic [3:0][10:0] term_exponent_s22;
  logic [3:0]       term_sign_s22;

  for (genvar axis = 0; axis < AXES; axis++) begin : gen_force_round
    force_product_round u_round (
      .low          (force_low_s21[axis]),
      .high         (force_high_s21[axis]),
      .exponent_sum (force_exponent_sum_s21[axis]),
      .mantissa     (term_mantissa[axis]),
      .exponent     (term_exponent[axis])
    );

    assign term_sign[axis] = force_sign_s21[axis];
  end

  assign term_mantissa[3] = potential_mantissa_s21;
  assign term_exponent[3] = potential_exponent_s21;
  assign term_sign[3] = potential_sign_s21;

  always_ff @(posedge stage_clk[22]) begin
    term_mantissa_s22 <= term_mantissa;
    term_exponent_s22 <= term_exponent;
    term_sign_s22 <= term_sign;
  end

  // STAGE 23: FIXED POINT, SHIFT
  // This is the only stage that reads the scale registers.
  logic [3:0][SCALE_BITS-1:0]  term_scale;
  logic [3:0]                  term_saturate;
  logic [3:0][TERM_BITS-2:0]   term_magnitude;
  logic [3:0]                  term_round_up;
  logic [3:0]                  term_negative_s23;
  logic [3:0]                  term_saturate_s23;
  logic [3:0][TERM_BITS-2:0]   term_magnitude_s23;
  logic [3:0]                  term_round_up_s23;

  assign term_scale = {scale_pot_q, scale_acc_q, scale_acc_q, scale_acc_q};

  for (genvar term = 0; term < 4; term++) begin : gen_fixed_shift
    force_fixed_shift u_shift (
      .exponent  (term_exponent_s22[term]),
      .mantissa  (term_mantissa_s22[term]),
      .scale     (term_scale[term]),
      .saturate  (term_saturate[term]),
      .magnitude (term_magnitude[term]),
      .round_up  (term_round_up[term])
    );
  end

  always_ff @(posedge stage_clk[23]) begin
    term_negative_s23 <= term_sign_s22;
    term_saturate_s23 <= term_saturate;
    term_magnitude_s23 <= term_magnitude;
    term_round_up_s23 <= term_round_up;
  end

  // STAGE 24: FIXED POINT, SIGN AND OUTPUT REGISTERS
  logic [3:0][TERM_BITS-1:0] term_value;

  for (genvar term = 0; term < 4; term++) begin : gen_fixed_sign
    force_fixed_sign u_sign (
      .negative  (term_negative_s23[term]),
      .saturate  (term_saturate_s23[term]),
      .magnitude (term_magnitude_s23[term]),
      .round_up  (term_round_up_s23[term]),
      .term      (term_value[term])
    );
  end

  // The terms are cleared in the same cycle as the valid bits, so a reset
  // never leaves a term on the ports beside a low term_valid.
  always_ff @(posedge stage_clk[24]) begin
    if (valid[TILE_LATENCY-1] && reset_n_q) begin
      term_ax <= term_value[0];
      term_ay <= term_value[1];
      term_az <= term_value[2];
      term_pot <= term_value[3];
    end else begin
      term_ax <= '0;
      term_ay <= '0;
      term_az <= '0;
      term_pot <= '0;
    end
  end

  // UNUSED BITS
  // The sign of the softening is dropped because the register holds a square.
  // The other bits are known to be constant or never reach a result.
  logic unused_bits;

  assign unused_bits = ^{scan_in, cfg_softening[SOFTENING_BITS-1], seed[11], seed_square_low[1], seed_square[1],
                         newton_low[5:0], refined_high[23], root_square_low[1]};

endmodule
