module line_buffer_top;

  wire clk;

  global_clock_source u_clock (
    .clk (clk)
  );

  line_buffer_check u_check (
    .clk (clk)
  );

endmodule
