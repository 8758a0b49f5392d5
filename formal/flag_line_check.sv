// Old flag delay line beside the new one, whose data waits in a circular buffer.
module flag_line_check (
  input logic        clk,
  input logic        reset,
  input logic [1:0]  control_in,
  input logic [21:0] data_in
);

  localparam int DEPTH = 29;   // FLAG_DEPTH of the top

  logic [1:0]  old_control_out;
  logic [21:0] old_data_out;
  logic [1:0]  new_control_out;
  logic [21:0] new_data_out;

  flag_delay_line_old #(
    .DEPTH         (DEPTH),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (22)
  ) u_old (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .control_in  (control_in),
    .data_in     (data_in),
    .control_out (old_control_out),
    .data_out    (old_data_out)
  );

  flag_delay_line #(
    .DEPTH         (DEPTH),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (22)
  ) u_new (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .control_in  (control_in),
    .data_in     (data_in),
    .control_out (new_control_out),
    .data_out    (new_data_out)
  );

  // CHECKS
  // Induction needs the one-hot pointer as a lemma, because a pointer with no bit set keeps its own state forever.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      a_pointer_one_hot: assert ($countones(u_new.u_data_buffer.pointer) == 1);
      a_control_equal: assert (new_control_out == old_control_out);
      if (new_control_out[0])
        a_data_equal: assert (new_data_out == old_data_out);
    end
  end

  always_ff @(posedge clk) begin
    c_data_after_reset: cover (reset_seen && new_control_out[0]);
  end

endmodule
