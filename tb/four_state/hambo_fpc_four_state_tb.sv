// Four-state run of the cluster top from an unknown start.
`timescale 1ns / 1ps

module hambo_fpc_four_state_tb;

  import hambo_pkg::*;

  localparam int  RESET_CYCLES      = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  PACKET_BITS       = 48;
  localparam real PERIOD            = 1.0;
  localparam real RING_PERIOD       = 20.0;
  localparam int  RUN_CYCLES        = 6000;

  // PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   src_valid;
  logic                   src_ready;
  logic [WORD_BITS-1:0]   src_data;
  logic                   tgt_valid;
  logic                   tgt_ready;
  logic [WORD_BITS-1:0]   tgt_data;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic                   ring_in_data;
  logic                   ring_in_mark;
  logic                   ring_out_data;
  logic                   ring_out_mark;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hambo_fpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .tgt_valid     (tgt_valid),
    .tgt_ready     (tgt_ready),
    .tgt_data      (tgt_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .ring_in_data  (ring_in_data),
    .ring_in_mark  (ring_in_mark),
    .ring_out_data (ring_out_data),
    .ring_out_mark (ring_out_mark),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STIMULUS
  logic [WORD_BITS-1:0] src_words [64];
  logic [WORD_BITS-1:0] tgt_words [64];
  logic [31:0]          cfg_words [2];
  int                   errors;
  int                   results;
  bit                   clk_checks;
  bit                   ring_checks;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.37;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (clk_checks) begin
      if ($isunknown({src_ready, tgt_ready, res_valid})) begin
        errors++;
        $error("unknown control output: src_ready %b tgt_ready %b res_valid %b", src_ready, tgt_ready, res_valid);
      end
      if ($isunknown(res_data)) begin
        errors++;
        $error("res_data unknown (res_valid %b)", res_valid);
      end
      if (res_valid === 1'b1)
        results++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checks && $isunknown({ring_out_data, ring_out_mark})) begin
      errors++;
      $error("unknown ring output: data %b mark %b", ring_out_data, ring_out_mark);
    end
  end

  // RING WRITES
  task automatic ring_write(input logic [3:0] address, input logic [31:0] data);
    logic [PACKET_BITS-1:0] packet;
    packet = '0;
    packet[4] = 1'b1;
    packet[11:8] = address;
    packet[47:16] = data;
    for (int position = 0; position < PACKET_BITS; position++) begin
      @(negedge ring_clk);
      ring_in_data = packet[position];
      ring_in_mark = (position == 0);
    end
    @(negedge ring_clk);
    ring_in_data = 1'b0;
    ring_in_mark = 1'b0;
  endtask

  // STREAMS
  // Words that the cluster does not take within the budget are left out, since only unknown outputs matter here.
  task automatic send_words(input int sources, input int targets);
    int source_index;
    int target_index;
    int budget;
    source_index = 0;
    target_index = 0;
    budget = 2000;
    while ((source_index < sources || target_index < targets) && budget > 0) begin
      budget--;
      @(negedge clk);
      src_valid = (source_index < sources);
      src_data = (source_index < sources) ? src_words[source_index] : '0;
      tgt_valid = (target_index < targets);
      tgt_data = (target_index < targets) ? tgt_words[target_index] : '0;
      @(posedge clk);
      if (src_valid && src_ready === 1'b1)
        source_index++;
      if (tgt_valid && tgt_ready === 1'b1)
        target_index++;
    end
    @(negedge clk);
    src_valid = 1'b0;
    tgt_valid = 1'b0;
    src_data = '0;
    tgt_data = '0;
  endtask

  // WATCHDOG
  initial begin
    #(20000.0);
    $error("watchdog: the run did not end");
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

  // MAIN
  initial begin
    errors = 0;
    results = 0;
    clk_checks = 1'b0;
    ring_checks = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    tgt_valid = 1'b0;
    tgt_data = '0;
    ring_in_data = 1'b0;
    ring_in_mark = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $readmemh("tests/cases/top/short/src.hex", src_words, 0, 9);
    $readmemh("tests/cases/top/short/tgt.hex", tgt_words, 0, 35);
    $readmemh("tests/cases/top/short/cfg.hex", cfg_words);

    // both resets at their shortest, from time zero
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        clk_checks = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
        ring_checks = 1'b1;
      end
    join

    // configuration, then a few short lists
    repeat (4) @(posedge ring_clk);
    ring_write(4'd0, cfg_words[0]);
    ring_write(4'd1, cfg_words[1]);
    repeat (60) @(posedge ring_clk);
    send_words(10, 36);
    repeat (RUN_CYCLES) @(posedge clk);

    if (results == 0) begin
      errors++;
      $error("no result came out, so the datapath outputs were never seen");
    end
    if (errors == 0)
      $display("FOUR STATE PASS: %0d results, no unknown output after reset", results);
    else
      $display("FOUR STATE FAIL: %0d unknown outputs", errors);
    $finish;
  end

endmodule
