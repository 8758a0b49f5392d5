// Configuration crossing from ring_clk to clk by a four-phase request and acknowledge.
module config_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        transfer_pending,
  input  logic [39:0] transfer_word,      // overflow clear bits, then scale and softening
  output logic        transfer_take,
  output logic        transfer_busy,

  input  logic        clk,
  input  logic        reset,
  output logic        config_arrived,
  output logic [35:0] config_received,
  output logic        overflow_clear_valid,
  output logic [3:0]  overflow_clear
);

  // RING SIDE
  // The holding register has no reset: a ring reset during a transfer
  // leaves the word in place until the compute side has taken it.
  logic        request_q;
  logic [39:0] hold_q;
  logic        acknowledge_synced;
  logic        acknowledge_q;
  logic        request_synced;

  assign transfer_take = transfer_pending && !request_q && !acknowledge_synced && !ring_reset;
  assign transfer_busy = request_q | acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      request_q <= 1'b0;
    else if (transfer_take)
      request_q <= 1'b1;
    else if (acknowledge_synced)
      request_q <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (transfer_take)
      hold_q <= transfer_word;
  end

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_synced)
  );

  // COMPUTE SIDE
  logic capture;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_synced)
  );

  assign capture = request_synced && !acknowledge_q && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q        <= 1'b0;
      config_arrived       <= 1'b0;
      overflow_clear_valid <= 1'b0;
      config_received      <= '0;
    end
    else begin
      acknowledge_q        <= request_synced;
      config_arrived       <= capture;
      overflow_clear_valid <= capture;
      if (capture)
        config_received <= hold_q[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      overflow_clear <= hold_q[39:36];
  end

endmodule
