// Status crossing from clk to ring_clk, refreshed continuously by a four-phase handshake.
module status_crossing (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] pass_count,
  input  logic [3:0]  overflow,
  input  logic        config_request,
  output logic        config_request_delivered,   // a word that carries the request has been acknowledged

  input  logic        ring_clk,
  input  logic        ring_reset,
  output logic [31:0] ring_pass_count,
  output logic [3:0]  ring_overflow,
  output logic        ring_config_request   // one pulse per word that carries the request
);

  // COMPUTE SIDE
  // After a compute reset the holding register is left alone for 127 cycles,
  // more than the three ring_clk cycles in which the ring side can still be
  // taking the word of an interrupted request.
  logic        request_q;
  logic [36:0] hold_q;
  logic        acknowledge_synced;
  logic [6:0]  holdoff;
  logic        load;
  logic        acknowledge_q;
  logic        request_synced;

  assign load = !request_q && !acknowledge_synced && holdoff == 7'd0 && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      holdoff   <= '1;
    end
    else begin
      if (holdoff != 7'd0)
        holdoff <= holdoff - 7'd1;
      if (load)
        request_q <= 1'b1;
      else if (acknowledge_synced)
        request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      hold_q <= {config_request, overflow, pass_count};
  end

  assign config_request_delivered = request_q && acknowledge_synced && hold_q[36];

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_q),
    .q   (acknowledge_synced)
  );

  // RING SIDE
  logic capture;

  sync_2ff u_request_sync (
    .clk (ring_clk),
    .d   (request_q),
    .q   (request_synced)
  );

  assign capture = request_synced && !acknowledge_q && !ring_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge_q       <= 1'b0;
      ring_pass_count     <= '0;
      ring_overflow       <= '0;
      ring_config_request <= 1'b0;
    end
    else begin
      acknowledge_q       <= request_synced;
      ring_config_request <= capture && hold_q[36];
      if (capture) begin
        ring_pass_count <= hold_q[31:0];
        ring_overflow   <= hold_q[35:32];
      end
    end
  end

endmodule
