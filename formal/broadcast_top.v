module broadcast_top;

  wire clk;

  global_clock_source u_clock (
    .clk (clk)
  );

  // Free inputs change only at the rising edge, as the outputs of registers do. An input that moved in the high
  // phase would reach the clock gates in a way that no register can.
  (* anyseq *) reg [323:0] free;
  reg [323:0] held;

  always @(posedge clk)
    held <= free;

  broadcast_check u_check (
    .clk              (clk),
    .reset            (held[0]),
    .list_done        (held[2:1]),
    .list_length_even (held[12:3]),
    .list_length_odd  (held[22:13]),
    .list_short       (held[24:23]),
    .group_complete   (held[25]),
    .shadow_loaded    (held[26]),
    .shadow_last      (held[27]),
    .config_arrived   (held[28]),
    .config_received  (held[64:29]),
    .load_valid       (held[65]),
    .load_row         (held[69:66]),
    .load_even_word   (held[181:70]),
    .load_odd_word    (held[293:182]),
    .load_even_valid  (held[294]),
    .load_odd_valid   (held[295])
  );

endmodule
