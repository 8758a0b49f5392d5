// Measures each pass's latency in the top netlist, from the source SRAM reads to the result port.
`timescale 1ns / 1ps

module pass_latency_monitor #(
  parameter int BOUND = 48    // cycles, the specification's limit
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] read_enable,      // source SRAMs: list 0 even, list 0 odd, list 1 even, list 1 odd
  input logic [3:0] write_enable,
  input logic [7:0] address [4],
  input logic       res_valid
);

  localparam int MAX_PASSES   = 4096;
  localparam int RESET_CYCLES = 8;    // after rst_n rises, for its synchronizer and the registers behind it

  longint cycle;
  longint final_round_read [MAX_PASSES];   // first read of each pass's final round
  longint first_result     [MAX_PASSES];
  int     passes;
  int     results;
  longint round_read;
  bit     in_pass;
  logic   res_valid_before;
  int     out_of_reset;

  initial begin
    cycle = 0;
    passes = 0;
    results = 0;
    in_pass = 1'b0;
    res_valid_before = 1'b0;
    out_of_reset = 0;
  end

  // READS AND RESULTS
  // A pass reads its list from address 0 up, four addresses a round in each bank, so every read of an address that
  // is a multiple of four starts a round and a read of address 0 starts a pass. Pins are sampled mid-cycle, away
  // from the edges of the zero-delay netlist.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    logic       reading;
    logic [7:0] read_address;

    // Pins are unknown or random until the reset has acted.
    if (rst_n !== 1'b1)
      out_of_reset = 0;
    else if (out_of_reset < RESET_CYCLES)
      out_of_reset++;

    reading = 1'b0;
    read_address = '0;
    if (out_of_reset >= RESET_CYCLES) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_enable[bank] === 1'b1 && write_enable[bank] === 1'b0) begin
          if (reading && address[bank] !== read_address)
            $error("latency monitor: two source reads at different addresses in cycle %0d", cycle + 1);
          reading = 1'b1;
          read_address = address[bank];
        end
        else if (read_enable[bank] !== 1'b0 && read_enable[bank] !== 1'b1) begin
          $error("latency monitor: unknown enable on source SRAM %0d in cycle %0d", bank, cycle + 1);
        end
      end
    end

    if (reading && read_address == 8'd0) begin
      if (in_pass)
        close_pass();
      in_pass = 1'b1;
    end
    if (reading && read_address[1:0] == 2'd0)
      round_read = cycle + 1;

    if (out_of_reset >= RESET_CYCLES && res_valid === 1'b1 && res_valid_before !== 1'b1) begin
      if (results < MAX_PASSES)
        first_result[results] = cycle + 1;
      results++;
    end
    res_valid_before = out_of_reset >= RESET_CYCLES ? res_valid : 1'b1;
  end

  function automatic void close_pass();
    if (passes < MAX_PASSES)
      final_round_read[passes] = round_read;
    passes++;
  endfunction

  // VERDICT
  // Each pass's results leave as one burst of res_valid, and in this workload the bursts of two passes are rounds
  // apart, so the n-th burst is paired with the n-th pass. Bursts that merged would show as a count mismatch.
  final begin
    int latency;
    int first_latency;
    int failures;

    if (in_pass)
      close_pass();
    failures = 0;
    if (passes == 0) begin
      $display("LATENCY FAIL: no pass was read from the source SRAMs");
      failures++;
    end
    if (results != passes) begin
      $display("LATENCY FAIL: %0d passes were read and %0d result bursts left", passes, results);
      failures++;
    end
    for (int pass = 0; pass < passes && pass < results && pass < MAX_PASSES; pass++) begin
      latency = int'(first_result[pass] - final_round_read[pass]);
      if (pass == 0)
        first_latency = latency;
      $display("pass %0d: final round read in cycle %0d, first result in cycle %0d, latency %0d cycles",
               pass, final_round_read[pass], first_result[pass], latency);
      if (latency > BOUND || latency < 1) begin
        $display("LATENCY FAIL: pass %0d takes %0d cycles, bound %0d", pass, latency, BOUND);
        failures++;
      end
      if (latency != first_latency) begin
        $display("LATENCY FAIL: pass %0d takes %0d cycles, pass 0 took %0d", pass, latency, first_latency);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FIGURE latency_cycles %0d", first_latency);
      $display("LATENCY PASS: %0d passes, each %0d cycles", passes, first_latency);
    end
  end

endmodule
