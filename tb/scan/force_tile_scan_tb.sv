// Scan shift bench of the force tile netlist.
`timescale 1ns / 1ps

module force_tile_scan_tb;

  import hambo_pkg::*;

  logic                        clk;
  logic                        scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  // Functional inputs are held at zero, so only the chains move.
  force_tile dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .src_load      (1'b0),
    .src_valid     (1'b0),
    .src_x         ('0),
    .src_y         ('0),
    .src_z         ('0),
    .src_mass      ('0),
    .tgt_valid     (1'b0),
    .tgt_x         ('0),
    .tgt_y         ('0),
    .tgt_z         ('0),
    .pass_start    (1'b0),
    .cfg_softening ('0),
    .cfg_scale_acc ('0),
    .cfg_scale_pot ('0),
    .term_valid    (),
    .term_ax       (),
    .term_ay       (),
    .term_az       (),
    .term_pot      (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain_checker #(.CHAINS(TILE_SCAN_CHAINS)) u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
