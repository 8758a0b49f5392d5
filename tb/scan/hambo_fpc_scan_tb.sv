// Scan shift bench of the cluster top netlist with its eight tile netlists.
`timescale 1ns / 1ps

module hambo_fpc_scan_tb;

  import hambo_pkg::*;

  logic                   clk;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Both clocks shift together, as in the shift mode. Functional inputs are held at zero.
  hambo_fpc dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (clk),
    .ring_rst_n    (1'b0),
    .src_valid     (1'b0),
    .src_ready     (),
    .src_data      ('0),
    .tgt_valid     (1'b0),
    .tgt_ready     (),
    .tgt_data      ('0),
    .res_valid     (),
    .res_data      (),
    .ring_in_data  (1'b0),
    .ring_in_mark  (1'b0),
    .ring_out_data (),
    .ring_out_mark (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain_checker #(.CHAINS(SCAN_CHAINS)) u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
