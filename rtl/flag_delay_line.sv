// Delay line for the per-target flags and tag that travel beside the tiles and the tree.
module flag_delay_line #(
  parameter int DEPTH         = 29,
  parameter int CONTROL_WIDTH = 2,
  parameter int DATA_WIDTH    = 24
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [CONTROL_WIDTH-1:0] control_in,   // bit 0 qualifies the data
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // CONTROL
  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    logic [CONTROL_WIDTH-1:0] control_d;
    logic [CONTROL_WIDTH-1:0] control_q;

    if (stage == 0) begin : g_head
      assign control_d = control_in;
    end
    else begin : g_link
      assign control_d = g_stage[stage-1].control_q;
    end

    always_ff @(posedge clk) begin
      if (reset)
        control_q <= '0;
      else
        control_q <= control_d;
    end
  end

  assign control_out = g_stage[DEPTH-1].control_q;

  // DATA
  // The data waits DEPTH - 1 cycles in a circular buffer, and the last stage registers it on its own valid bit as
  // before, so it changes in exactly the cycles that it used to.
  logic [DATA_WIDTH-1:0] data_delayed;
  logic                  data_clk;

  delay_buffer #(
    .WIDTH   (DATA_WIDTH),
    .ENTRIES (DEPTH - 1)
  ) u_data_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (control_in[0]),
    .value_in     (data_in),
    .value_out    (data_delayed)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (g_stage[DEPTH-2].control_q[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_delayed;
  end

endmodule
