`timescale 1ns / 1ps

module hambo_fpc_refetch_tb;

  import hambo_pkg::*;

  localparam int V = 10;

  // LIMITS AND TIMING
  localparam int  MAX_SOURCES   = 2048;
  localparam int  MAX_TARGETS   = 1024;
  localparam int  MAX_RESULTS   = 1024;
  localparam int  MAX_PASSES    = 512;
  localparam int  MAX_LISTS     = 256;
  localparam int  MAX_LIST      = 512;
  localparam int  PACKET_BITS   = 48;
  localparam int  SEGMENT_DELAY = 49;
  localparam real RING_PERIOD   = 20.0;
  localparam real TRANSFER_NS   = 400.0;

  // CROSSING STAGES
  // Edges from the rise of rst_n to the compute side's configuration request and on to each transfer's arrival,
  // counted from the RTL: the reset synchronizer, the status crossing's 127-cycle holdoff, the ring side's request
  // synchronizer, capture, pending and take, then the compute side's synchronizer, capture and load.
  localparam int REQUEST_CLK_EDGES  = 130;
  localparam int TAKE_RING_EDGES    = 5;
  localparam int ARRIVE_CLK_EDGES   = 4;
  localparam int SECOND_TAKE_EDGES  = 6;   // first take to second take, one full four-phase handshake
  localparam int READ_DELAY         = 2;   // the start decision, then the first source read

  // TRAFFIC
  // One-round lists of the ring_update case, with its first configuration (A) and its new SOFTENING on the old
  // SCALE (M).
  localparam int FIRST_LIST = 5;
  localparam int LAST_LIST  = 40;

  localparam logic [3:0] ADDR_SOFTENING = 4'd0;
  localparam logic [3:0] ADDR_SCALE     = 4'd1;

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

  // CASE DATA
  logic [WORD_BITS-1:0]   src_words [MAX_SOURCES];
  logic [WORD_BITS-1:0]   tgt_words [MAX_TARGETS];
  logic [RESULT_BITS-1:0] res_old [MAX_RESULTS];
  logic [RESULT_BITS-1:0] res_mix [MAX_RESULTS];
  logic [31:0]            counts [3];
  logic [31:0]            cfg_old [2];
  logic [31:0]            cfg_new [2];

  int pass_count;
  int list_count;
  int pass_rounds [MAX_PASSES];
  int pass_targets [MAX_PASSES];
  int pass_result_base [MAX_PASSES];
  int list_source_from [MAX_LISTS];
  int list_source_end [MAX_LISTS];
  int list_target_from [MAX_LISTS];
  int list_target_end [MAX_LISTS];
  int list_pass_from [MAX_LISTS];
  int list_pass_end [MAX_LISTS];

  // RUN STATE
  real period_ns;
  int  trials;
  int  cycle;
  int  errors;
  bit  checks_on;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("cycle %0d: %s", cycle, reason);
    if (errors >= 20)
      $finish;
  endtask

  // CLOCKS
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(7.37);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk)
    cycle++;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // CASE LOADING
  task automatic load_case();
    string path;
    int    sources;
    int    targets;
    int    results;
    int    source_index;
    int    target_index;
    int    length;
    bit    last_group;

    path = "tests/cases/top/ring_update";
    counts[2] = 'x;
    $readmemh({path, "/count.hex"}, counts);
    sources = int'(counts[0]);
    targets = int'(counts[1]);
    results = int'(counts[2]);
    if ($isunknown(counts[2]) || sources > MAX_SOURCES || targets > MAX_TARGETS || results > MAX_RESULTS) begin
      fail($sformatf("no usable case in %s", path));
      $finish;
    end
    $readmemh({path, "/src.hex"}, src_words, 0, sources - 1);
    $readmemh({path, "/tgt.hex"}, tgt_words, 0, targets - 1);
    $readmemh({path, "/res.hex"}, res_old, 0, results - 1);
    $readmemh({path, "/res_mix.hex"}, res_mix, 0, results - 1);
    cfg_old[1] = 'x;
    cfg_new[1] = 'x;
    $readmemh({path, "/cfg.hex"}, cfg_old);
    $readmemh({path, "/cfg_alt.hex"}, cfg_new);
    if ($isunknown(res_mix[results - 1]) || $isunknown(cfg_old[1]) || $isunknown(cfg_new[1])) begin
      fail($sformatf("case %s is shorter than its counts", path));
      $finish;
    end

    // lists end on their flag or at 512 words, groups on their flag or at V words
    source_index = 0;
    target_index = 0;
    pass_count = 0;
    list_count = 0;
    while (source_index < sources && target_index < targets && list_count < MAX_LISTS) begin
      list_source_from[list_count] = source_index;
      list_target_from[list_count] = target_index;
      list_pass_from[list_count] = pass_count;
      length = 0;
      while (source_index < sources) begin
        length++;
        source_index++;
        if (src_words[source_index - 1][127] || length == MAX_LIST)
          break;
      end
      last_group = 1'b0;
      while (!last_group && target_index < targets) begin
        pass_rounds[pass_count] = (length + TILES - 1) / TILES;
        pass_result_base[pass_count] = target_index;
        pass_targets[pass_count] = 0;
        while (target_index < targets) begin
          pass_targets[pass_count]++;
          target_index++;
          if (tgt_words[target_index - 1][112] || pass_targets[pass_count] == V)
            break;
        end
        last_group = tgt_words[target_index - 1][113];
        pass_count++;
      end
      list_source_end[list_count] = source_index;
      list_target_end[list_count] = target_index;
      list_pass_end[list_count] = pass_count;
      list_count++;
    end
    if (list_count <= LAST_LIST)
      fail($sformatf("case %s has %0d lists", path, list_count));
  endtask

  // STREAMS
  // Both streams run without stalls from the first cycle after rst_n rises.
  int  src_next;
  int  src_end;
  int  tgt_next;
  int  tgt_end;
  bit  streams_on;

  always @(negedge clk) begin
    src_valid = streams_on && src_next < src_end;
    src_data  = src_valid ? src_words[src_next] : '0;
    tgt_valid = streams_on && tgt_next < tgt_end;
    tgt_data  = tgt_valid ? tgt_words[tgt_next] : '0;
  end

  always @(posedge clk) begin
    if (src_valid === 1'b1 && src_ready === 1'b1)
      src_next++;
    if (tgt_valid === 1'b1 && tgt_ready === 1'b1)
      tgt_next++;
  end

  // RESULT CHECKER
  // Each pass must match A or M throughout. Passes that start before the second transfer arrives use A, later
  // ones M, and the first pass's first result comes in the predicted cycle.
  int expect_pass;
  int expect_stop;
  int expect_index;
  int pass_first_cycle;
  bit pass_is_old;
  bit pass_is_mix;
  int first_result_cycle;   // predicted, from the first transfer
  int switch_cycle;         // first start cycle that can see M
  int old_passes;
  int mix_passes;
  int near_passes;          // passes that start within 40 cycles before the switch

  always @(posedge clk) begin
    int pass;
    int start;

    if (checks_on && rst_n === 1'b1) begin
      if (res_valid === 1'b1) begin
        if (expect_pass >= expect_stop) begin
          fail($sformatf("unexpected result %h", res_data));
        end
        else begin
          pass = expect_pass;
          if (expect_index == 0) begin
            pass_first_cycle = cycle;
            pass_is_old = 1'b1;
            pass_is_mix = 1'b1;
            if (pass == list_pass_from[FIRST_LIST] && first_result_cycle < 0)
              fail($sformatf("first result after rst_n in cycle %0d, before the configuration can arrive", cycle));
            else if (pass == list_pass_from[FIRST_LIST] && cycle != first_result_cycle)
              fail($sformatf("first result after rst_n in cycle %0d, expected %0d", cycle, first_result_cycle));
          end
          else if (cycle != pass_first_cycle + expect_index) begin
            fail($sformatf("pass %0d: result %0d in cycle %0d, not consecutive", pass, expect_index, cycle));
          end
          pass_is_old &= res_data === res_old[pass_result_base[pass] + expect_index];
          pass_is_mix &= res_data === res_mix[pass_result_base[pass] + expect_index];
          expect_index++;
          if (expect_index == pass_targets[pass]) begin
            start = pass_first_cycle - (pass_rounds[pass] - 1) * V - PASS_LATENCY;
            if (start < switch_cycle && start >= switch_cycle - 40)
              near_passes++;
            if (start < switch_cycle && !pass_is_old)
              fail($sformatf("pass %0d started in cycle %0d, before the new SOFTENING arrived (%0d), but %0s",
                             pass, start, switch_cycle, pass_is_mix ? "used it" : "matches no configuration"));
            else if (start >= switch_cycle && !pass_is_mix)
              fail($sformatf("pass %0d started in cycle %0d, after the new SOFTENING arrived (%0d), but %0s",
                             pass, start, switch_cycle, pass_is_old ? "used the old one" : "matches no configuration"));
            old_passes += pass_is_old;
            mix_passes += pass_is_mix;
            expect_pass++;
            expect_index = 0;
          end
        end
      end
      else if (res_valid === 1'b0) begin
        if (res_data !== '0)
          fail($sformatf("res_data %h while res_valid is low", res_data));
        if (expect_index != 0)
          fail($sformatf("pass %0d: gap after result %0d", expect_pass, expect_index - 1));
      end
      else begin
        fail("res_valid is unknown");
      end
    end
  end

  // REGISTER RING HOST
  int ring_queue [$];

  always @(negedge ring_clk) begin
    int entry;
    if (ring_queue.size() != 0 && ring_rst_n === 1'b1) begin
      entry = ring_queue.pop_front();
      ring_in_data = entry[0];
      ring_in_mark = entry[1];
    end
    else begin
      ring_in_data = 1'b0;
      ring_in_mark = 1'b0;
    end
  end

  task automatic ring_write(input logic [3:0] address, input logic [31:0] data);
    logic [PACKET_BITS-1:0] packet;
    packet = '0;
    packet[4] = 1'b1;
    packet[11:8] = address;
    packet[47:16] = data;
    for (int position = 0; position < PACKET_BITS; position++)
      ring_queue.push_back({30'd0, position == 0, packet[position]});
  endtask

  task automatic configure(input logic [31:0] softening, input logic [31:0] scale);
    ring_write(ADDR_SOFTENING, softening);
    ring_write(ADDR_SCALE, scale);
    wait (ring_queue.size() == 0);
    wait_cycles(int'(2.0 * (SEGMENT_DELAY * RING_PERIOD + 2.0 * TRANSFER_NS) / period_ns));
  endtask

  // CROSSING PREDICTION
  // Follows the clk and ring_clk edges from the rise of rst_n as the handshakes do.
  task automatic predict_transfers();
    repeat (REQUEST_CLK_EDGES) @(posedge clk);
    repeat (TAKE_RING_EDGES) @(posedge ring_clk);
    repeat (ARRIVE_CLK_EDGES) @(posedge clk);
    first_result_cycle = cycle + READ_DELAY + PASS_LATENCY;
    repeat (SECOND_TAKE_EDGES) @(posedge ring_clk);
    repeat (ARRIVE_CLK_EDGES) @(posedge clk);
    switch_cycle = cycle + READ_DELAY;
  endtask

  // TRIAL
  // A SOFTENING write is placed so that it reaches the segment while the configuration fetched after rst_n is still
  // in flight, and rst_n rises at a different clk phase against ring_clk in each trial.
  task automatic refetch_trial(input int phase);
    configure(cfg_old[0], cfg_old[1]);
    first_result_cycle = -1;
    switch_cycle = 1 << 30;

    @(posedge ring_clk);
    ring_write(ADDR_SOFTENING, cfg_new[0]);
    repeat (33) @(posedge ring_clk);
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    wait_cycles(phase);
    rst_n = 1'b1;

    src_next = list_source_from[FIRST_LIST];
    src_end = list_source_end[LAST_LIST];
    tgt_next = list_target_from[FIRST_LIST];
    tgt_end = list_target_end[LAST_LIST];
    expect_pass = list_pass_from[FIRST_LIST];
    expect_stop = list_pass_end[LAST_LIST];
    expect_index = 0;
    streams_on = 1'b1;
    predict_transfers();

    while (expect_pass < expect_stop && cycle < switch_cycle + 20000)
      wait_cycles(1);
    if (expect_pass < expect_stop)
      fail($sformatf("phase %0d: results missing, %0d of %0d passes seen", phase,
                     expect_pass - list_pass_from[FIRST_LIST], expect_stop - list_pass_from[FIRST_LIST]));
    wait_cycles(4);
    streams_on = 1'b0;
    $display("hambo_fpc_refetch_tb: phase %0d, first result in cycle %0d, new SOFTENING from cycle %0d", phase,
             first_result_cycle, switch_cycle);
  endtask

  // MAIN
  initial begin
    cycle = 0;
    errors = 0;
    checks_on = 1'b0;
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
    streams_on = 1'b0;
    src_next = 0;
    src_end = 0;
    tgt_next = 0;
    tgt_end = 0;
    expect_pass = 0;
    expect_stop = 0;
    expect_index = 0;
    old_passes = 0;
    mix_passes = 0;
    near_passes = 0;
    first_result_cycle = -1;
    switch_cycle = 1 << 30;
    if (!$value$plusargs("trials=%d", trials))
      trials = 10;

    load_case();

    // power-on reset of both domains
    wait_cycles(32);
    checks_on = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // rst_n phases spread over one ring_clk period
    for (int trial = 0; trial < trials; trial++)
      refetch_trial((trial * 20) / trials);

    $display("hambo_fpc_refetch_tb: %0d trials, %0d passes with A, %0d with M, %0d within 40 cycles before a switch",
             trials, old_passes, mix_passes, near_passes);
    if (near_passes < trials)
      fail("too few passes just before the switch to tell a late transfer from an early one");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    fail("watchdog after 200 us");
    $finish;
  end

endmodule
