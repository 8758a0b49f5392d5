// Second and third adder levels of the term reduction: columns 0+1 and 2+3, then the east join.
module reduction_tree
  import hambo_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic [3:0]                   column_valid,
  input  logic [4*(TERM_BITS+1)-1:0]   column_sum [4],

  output logic                         total_valid,
  output logic [4*(TERM_BITS+3)-1:0]   total
);

  localparam int COLUMN_BITS = TERM_BITS + 1;   // 41
  localparam int PAIR_BITS   = TERM_BITS + 2;   // 42
  localparam int TOTAL_BITS  = TERM_BITS + 3;   // 43

  // LEVEL TWO
  logic [1:0]               pair_valid;
  logic [4*PAIR_BITS-1:0]   pair_sum [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic in_valid;
    logic pair_clk;

    assign in_valid = column_valid[2*pair] | column_valid[2*pair+1];

    always_ff @(posedge clk) begin
      if (reset)
        pair_valid[pair] <= 1'b0;
      else
        pair_valid[pair] <= in_valid;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid | pair_valid[pair] | reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    logic [4*PAIR_BITS-1:0] pair_sum_q;

    assign pair_sum[pair] = pair_sum_q;

    always_ff @(posedge pair_clk) begin
      for (int component = 0; component < 4; component++) begin
        pair_sum_q[component*PAIR_BITS +: PAIR_BITS] <=
            PAIR_BITS'(signed'(column_sum[2*pair][component*COLUMN_BITS +: COLUMN_BITS]))
          + PAIR_BITS'(signed'(column_sum[2*pair+1][component*COLUMN_BITS +: COLUMN_BITS]));
      end
    end
  end

  // LEVEL THREE
  logic total_in_valid;
  logic total_clk;

  assign total_in_valid = |pair_valid;

  always_ff @(posedge clk) begin
    if (reset)
      total_valid <= 1'b0;
    else
      total_valid <= total_in_valid;
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_in_valid | total_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int component = 0; component < 4; component++) begin
      total[component*TOTAL_BITS +: TOTAL_BITS] <=
          TOTAL_BITS'(signed'(pair_sum[0][component*PAIR_BITS +: PAIR_BITS]))
        + TOTAL_BITS'(signed'(pair_sum[1][component*PAIR_BITS +: PAIR_BITS]));
    end
  end

endmodule
