// Shifts a random pattern through every scan chain and checks that each returns it after its own length.
`timescale 1ns / 1ps

module scan_chain_checker #(
  parameter int  CHAINS = 4,
  parameter real PERIOD = 10.0    // shift clock, 100 MHz
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA_BITS = 128;   // pattern bits seen at each output

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_listed   [CHAINS];
  bit pattern        [CHAINS][$];
  int wrong          [CHAINS];
  int unknown        [CHAINS];
  int longest;
  int failures;

  // CHAIN LIST
  // One line a chain: index, flops and 1 where the chain inverts, as found in the netlist.
  task automatic read_chains();
    string file_name;
    int    file;
    int    chain;
    int    length;
    int    inverted;

    if (!$value$plusargs("chains=%s", file_name))
      $fatal(1, "no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", file_name);
    while ($fscanf(file, "%d %d %d\n", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_listed[chain] || length < 1)
        $fatal(1, "bad line for chain %0d in %s", chain, file_name);
      chain_listed[chain]   = 1'b1;
      chain_length[chain]   = length;
      chain_inverted[chain] = inverted != 0;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++)
      if (!chain_listed[index])
        $fatal(1, "chain %0d is missing from %s", index, file_name);
  endtask

  // SHIFT
  // The output is sampled half a period after each rising edge, just before the next input bit is applied, so in
  // step k it shows the bit that went in at step k - length.
  initial begin
    int seed;

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    read_chains();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;

    for (int step = 0; step < longest + EXTRA_BITS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = chain_length[chain];
        if (step >= length && step < length + EXTRA_BITS) begin
          logic expected;
          expected = pattern[chain][step - length] ^ chain_inverted[chain];
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            wrong[chain]++;
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][step];
      end
      #(PERIOD / 2.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && unknown[chain] == 0) begin
        $display("scan chain %2d  %5d flops  %s, %0d bits returned", chain, chain_length[chain],
                 chain_inverted[chain] ? "inverting" : "non-inverting", EXTRA_BITS);
      end
      else begin
        failures++;
        $error("scan chain %0d of %0d flops returned %0d wrong and %0d unknown bits of %0d", chain, chain_length[chain],
               wrong[chain], unknown[chain], EXTRA_BITS);
      end
    end
    $display("FIGURE scan_chains_passed %0d", CHAINS - failures);
    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
