// Source transport from the SRAM capture registers east along the spine to the tile columns.
module source_transport (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         deal_valid,
  input  logic [1:0]   deal_pair,

  input  logic         capture_even_valid,
  input  logic         capture_odd_valid,
  input  logic [115:0] capture_even,
  input  logic [115:0] capture_odd,

  output logic         pair_valid,
  output logic [1:0]   pair_index,
  output logic         pair_even_valid,
  output logic         pair_odd_valid,
  output logic [115:0] pair_even,
  output logic [115:0] pair_odd
);

  // DEAL CONTROL
  // Delayed to meet the captured SRAM data two cycles after the read.
  logic       deal_valid_q [2];
  logic [1:0] deal_pair_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      deal_valid_q[0] <= 1'b0;
      deal_valid_q[1] <= 1'b0;
    end
    else begin
      deal_valid_q[0] <= deal_valid;
      deal_valid_q[1] <= deal_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    deal_pair_q[0] <= deal_pair;
    deal_pair_q[1] <= deal_pair_q[0];
  end

  // TRANSPORT STAGES
  logic         stage_valid [2];
  logic [1:0]   stage_index [2];
  logic         stage_even_valid [2];
  logic         stage_odd_valid [2];
  logic [115:0] stage_even [2];
  logic [115:0] stage_odd [2];
  logic         even_in [2];
  logic         odd_in [2];
  logic [115:0] even_data_in [2];
  logic [115:0] odd_data_in [2];

  assign even_in[0]      = capture_even_valid;
  assign odd_in[0]       = capture_odd_valid;
  assign even_data_in[0] = capture_even;
  assign odd_data_in[0]  = capture_odd;
  assign even_in[1]      = stage_even_valid[0];
  assign odd_in[1]       = stage_odd_valid[0];
  assign even_data_in[1] = stage_even[0];
  assign odd_data_in[1]  = stage_odd[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 2; stage++) begin
        stage_valid[stage]      <= 1'b0;
        stage_even_valid[stage] <= 1'b0;
        stage_odd_valid[stage]  <= 1'b0;
      end
    end
    else begin
      stage_valid[0]      <= deal_valid_q[1];
      stage_valid[1]      <= stage_valid[0];
      for (int stage = 0; stage < 2; stage++) begin
        stage_even_valid[stage] <= even_in[stage];
        stage_odd_valid[stage]  <= odd_in[stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= deal_pair_q[1];
    stage_index[1] <= stage_index[0];
  end

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    logic even_clk;
    logic odd_clk;

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_in[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_in[stage] | reset),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    logic [115:0] even_q;
    logic [115:0] odd_q;

    always_ff @(posedge even_clk) begin
      even_q <= even_data_in[stage];
    end

    always_ff @(posedge odd_clk) begin
      odd_q <= odd_data_in[stage];
    end

    assign stage_even[stage] = even_q;
    assign stage_odd[stage]  = odd_q;
  end

  assign pair_valid      = stage_valid[1];
  assign pair_index      = stage_index[1];
  assign pair_even_valid = stage_even_valid[1];
  assign pair_odd_valid  = stage_odd_valid[1];
  assign pair_even       = stage_even[1];
  assign pair_odd        = stage_odd[1];

endmodule
