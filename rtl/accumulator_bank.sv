// Per-target accumulators, saturation, the result port and the compute-side status.
module accumulator_bank
  import hambo_pkg::*;
#(
  parameter int TARGETS = 10
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       rst_n,   // raw port, for the checks only
  input  logic                       scan_en,

  input  logic [4*(TERM_BITS+3)-1:0] total,            // one cycle after the flags below
  input  logic [1:0]                 flag_control,     // pass end, target valid
  input  logic [21:0]                flag_data,        // tag, index, first round, final round

  input  logic                       overflow_clear_valid,
  input  logic [3:0]                 overflow_clear,
  output logic [3:0]                 overflow,         // ax, ay, az, potential
  output logic [31:0]                pass_count,

  output logic                       res_valid,
  output logic [RESULT_BITS-1:0]     res_data
);

  localparam int SUM_BITS   = ACC_BITS + 1;     // one guard bit
  localparam int TOTAL_BITS = TERM_BITS + 3;

  // OPERAND SELECT
  // The running sum of the next target is read a cycle ahead of its add, which
  // is safe because a target is added at most once every V cycles.
  logic                  valid0;
  logic [TAG_BITS-1:0]   tag0;
  logic [3:0]            index0;
  logic                  first0;
  logic                  final0;
  logic [4*SUM_BITS-1:0] bank [TARGETS];
  logic [4*SUM_BITS-1:0] operand;
  logic [4*SUM_BITS-1:0] selected;
  logic                  operand_clk;

  assign valid0 = flag_control[0];
  assign {tag0, index0, first0, final0} = flag_data;

  always_comb begin
    selected = '0;
    for (int target = 0; target < TARGETS; target++) begin
      if (index0 == 4'(target))
        selected = bank[target];
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid0 | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= first0 ? '0 : selected;
  end

  // ADD
  // The sum is registered before it is written back, so the adder drives one
  // register and the V banks are loaded from it a cycle later. A target's
  // next read comes V cycles after its add, later than that write.
  logic                  valid1;
  logic                  pass_end1;
  logic [TAG_BITS-1:0]   tag1;
  logic [3:0]            index1;
  logic                  final1;
  logic [4*SUM_BITS-1:0] sum;
  logic [4*SUM_BITS-1:0] sum_q;
  logic                  sum_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1    <= 1'b0;
      pass_end1 <= 1'b0;
    end
    else begin
      valid1    <= valid0;
      pass_end1 <= flag_control[1];
    end
  end

  always_ff @(posedge clk) begin
    tag1   <= tag0;
    index1 <= index0;
    final1 <= final0;
  end

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      sum[component*SUM_BITS +: SUM_BITS] = operand[component*SUM_BITS +: SUM_BITS]
        + SUM_BITS'(signed'(total[component*TOTAL_BITS +: TOTAL_BITS]));
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid1 | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum;
  end

  // WRITE BACK AND SATURATION
  logic                   valid2;
  logic                   pass_end2;
  logic [TAG_BITS-1:0]    tag2;
  logic [3:0]             index2;
  logic                   final2;
  logic                   result2;
  logic [3:0]             saturated;
  logic [4*ACC_BITS-1:0]  clamped;
  logic                   valid3;
  logic                   pass_end3;
  logic [RESULT_BITS-1:0] result;
  logic                   result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2    <= 1'b0;
      pass_end2 <= 1'b0;
    end
    else begin
      valid2    <= valid1;
      pass_end2 <= pass_end1;
    end
  end

  always_ff @(posedge clk) begin
    tag2   <= tag1;
    index2 <= index1;
    final2 <= final1;
  end

  assign result2 = valid2 & final2;

  for (genvar target = 0; target < TARGETS; target++) begin : g_bank
    logic                  bank_clk;
    logic [4*SUM_BITS-1:0] bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid2 && !final2 && index2 == 4'(target)) || reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= sum_q;
    end

    assign bank[target] = bank_q;
  end

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic [SUM_BITS-1:0] value;
      value = sum_q[component*SUM_BITS +: SUM_BITS];
      saturated[component] = value[SUM_BITS-1] != value[SUM_BITS-2];
      if (!saturated[component])
        clamped[component*ACC_BITS +: ACC_BITS] = value[ACC_BITS-1:0];
      else if (value[SUM_BITS-1])
        clamped[component*ACC_BITS +: ACC_BITS] = {1'b1, {(ACC_BITS-1){1'b0}}};
      else
        clamped[component*ACC_BITS +: ACC_BITS] = {1'b0, {(ACC_BITS-1){1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3    <= 1'b0;
      pass_end3 <= 1'b0;
    end
    else begin
      valid3    <= result2;
      pass_end3 <= pass_end2;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result2 | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {clamped, tag2};
  end

  // OVERFLOW FLAGS AND PASS COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= '0;
    end
    else begin
      for (int component = 0; component < 4; component++) begin
        if (result2 && saturated[component])
          overflow[component] <= 1'b1;
        else if (overflow_clear_valid && overflow_clear[component])
          overflow[component] <= 1'b0;
      end
    end
  end

  // The pass counter counts in bytes, each carrying into the next by a
  // registered all-ones flag, to keep a 32-bit carry chain out of the cycle.
  logic [3:0] byte_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_count <= '0;
      byte_full  <= '0;
    end
    else begin
      for (int section = 0; section < 4; section++) begin
        logic [7:0] next_byte;
        next_byte = pass_count[8*section +: 8] + 8'(pass_end3 && &(byte_full | ~4'((1 << section) - 1)));
        pass_count[8*section +: 8] <= next_byte;
        byte_full[section]         <= next_byte == 8'hff;
      end
    end
  end

  // EAST OUTPUT REGISTER
  // It is zero whenever res_valid is low, reset included, so it clocks in
  // the zero after every result and during reset.
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= valid3;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid3 | res_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= (valid3 && !reset) ? result : '0;
  end

  // CHECKS
  // The checks wait for the raw reset as well, because the synchronized one is
  // unknown for its first two edges after a random start.
  always_ff @(posedge clk) begin
    if (!reset && rst_n) begin
      a_index_in_range: assert (!valid0 || index0 < 4'(TARGETS));
    end
  end

endmodule
