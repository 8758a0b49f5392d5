module tile_pair_top;

  wire clk;

  global_clock_source u_clock (
    .clk (clk)
  );

  tile_pair_check u_check (
    .clk (clk)
  );

endmodule
