module mutant_config_top;

  wire clk;

  global_clock_source u_clock (
    .clk (clk)
  );

  mutant_config_check u_check (
    .clk (clk)
  );

endmodule
