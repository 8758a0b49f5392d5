module flag_line_top;

  wire clk;

  global_clock_source u_clock (
    .clk (clk)
  );

  flag_line_check u_check (
    .clk (clk)
  );

endmodule
