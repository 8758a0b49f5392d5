// Configuration crossing from ring_clk to clk by a four-phase request and acknowledge.
module config_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        transfer_pending,
  input  logic [41:0] transfer_word,      // answer and written flags, clear bits, then scale and softening
  output logic        transfer_take,
  output logic        transfer_busy,

  input  logic        clk,
  input  logic        reset,
  input  logic        config_loaded,      // the answer to the fetch after reset has arrived
  input  logic        fetch_delivered,    // the ring side has acknowledged a status word that carries the fetch
  output logic        config_arrived,
  output logic [35:0] config_received,
  output logic        overflow_clear_valid,
  output logic [3:0]  overflow_clear
);

  // RING SIDE
  // The holding register has no reset: a ring reset during a transfer
  // leaves the word in place until the compute side has taken it.
  logic        request_q;
  logic [41:0] hold_q;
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
  // Until the answer to its fetch has arrived, the compute side acknowledges every word but applies only an
  // answer that it captures after the fetch was delivered. A word that the ring side took earlier, including one
  // held when reset ended or taken before the ring side's own reset acted, raised its request at least one
  // ring_clk cycle before that delivery's acknowledge, so it is captured first. Once loaded, only a word with a
  // SOFTENING or SCALE write carries a configuration, so a STATUS write after a ring reset leaves it in use.
  logic capture;
  logic fetch_seen;
  logic answer;
  logic accept;
  logic take_config;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_synced)
  );

  assign capture     = request_synced && !acknowledge_q && !reset;
  assign answer      = hold_q[41] && fetch_seen;
  assign accept      = capture && (config_loaded || answer);
  assign take_config = capture && (config_loaded ? hold_q[40] : answer);

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q        <= 1'b0;
      fetch_seen           <= 1'b0;
      config_arrived       <= 1'b0;
      overflow_clear_valid <= 1'b0;
      config_received      <= '0;
    end
    else begin
      acknowledge_q        <= request_synced;
      fetch_seen           <= fetch_seen || fetch_delivered;
      config_arrived       <= take_config;
      overflow_clear_valid <= accept;
      if (take_config)
        config_received <= hold_q[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      overflow_clear <= hold_q[39:36];
  end

endmodule
