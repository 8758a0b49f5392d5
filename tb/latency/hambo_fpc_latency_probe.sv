// Attaches the latency monitor to the source SRAMs of the top netlist inside the cluster testbench.
`timescale 1ns / 1ps

module hambo_fpc_latency_probe;

  logic [3:0] read_enable;
  logic [3:0] write_enable;
  logic [7:0] address [4];

  // SOURCE SRAM PINS
  // Instance names as the netlist writes them, one escaped name for each macro.
  assign read_enable[0]  = hambo_fpc_tb.dut.\u_source_buffer.u_list0_even.u_macro .ce_in;
  assign read_enable[1]  = hambo_fpc_tb.dut.\u_source_buffer.u_list0_odd.u_macro .ce_in;
  assign read_enable[2]  = hambo_fpc_tb.dut.\u_source_buffer.u_list1_even.u_macro .ce_in;
  assign read_enable[3]  = hambo_fpc_tb.dut.\u_source_buffer.u_list1_odd.u_macro .ce_in;
  assign write_enable[0] = hambo_fpc_tb.dut.\u_source_buffer.u_list0_even.u_macro .we_in;
  assign write_enable[1] = hambo_fpc_tb.dut.\u_source_buffer.u_list0_odd.u_macro .we_in;
  assign write_enable[2] = hambo_fpc_tb.dut.\u_source_buffer.u_list1_even.u_macro .we_in;
  assign write_enable[3] = hambo_fpc_tb.dut.\u_source_buffer.u_list1_odd.u_macro .we_in;
  assign address[0]      = hambo_fpc_tb.dut.\u_source_buffer.u_list0_even.u_macro .addr_in;
  assign address[1]      = hambo_fpc_tb.dut.\u_source_buffer.u_list0_odd.u_macro .addr_in;
  assign address[2]      = hambo_fpc_tb.dut.\u_source_buffer.u_list1_even.u_macro .addr_in;
  assign address[3]      = hambo_fpc_tb.dut.\u_source_buffer.u_list1_odd.u_macro .addr_in;

  pass_latency_monitor u_monitor (
    .clk          (hambo_fpc_tb.dut.clk),
    .rst_n        (hambo_fpc_tb.dut.rst_n),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address),
    .res_valid    (hambo_fpc_tb.dut.res_valid)
  );

endmodule
