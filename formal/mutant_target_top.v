module mutant_target_top;

  wire clk;

  global_clock_source u_clock (
    .clk (clk)
  );

  mutant_target_check u_check (
    .clk (clk)
  );

endmodule
