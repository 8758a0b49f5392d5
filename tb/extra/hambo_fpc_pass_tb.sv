`timescale 1ns / 1ps

module hambo_fpc_pass_tb;

  import hambo_pkg::*;

  localparam int V = 10;

  // LIMITS AND TIMING
  localparam int  MAX_SOURCES   = 4096;
  localparam int  MAX_TARGETS   = 2048;
  localparam int  MAX_RESULTS   = 2048;
  localparam int  MAX_PASSES    = 1024;
  localparam int  MAX_LISTS     = 256;
  localparam int  MAX_TRAFFIC   = 8192;
  localparam int  MAX_LIST      = 512;
  localparam int  ACCEPT_DELAY  = 3;
  localparam int  SEGMENT_DELAY = 49;
  localparam int  PACKET_BITS   = 48;
  localparam int  RESET_CYCLES  = 16;      // shortest rst_n
  localparam int  RES_LOW_EDGE  = 4;       // res_valid is low after the third edge of rst_n
  localparam int  READY_RISE    = 8;
  localparam real RING_PERIOD   = 20.0;
  localparam real TRANSFER_NS   = 400.0;
  localparam int  SETTLE_CYCLES = 2000;    // a pass after rst_n may wait this long for the configuration

  // CASES
  localparam int CASE_STALLS = 0;
  localparam int CASE_SHORT  = 1;
  localparam int CASE_RING   = 2;
  localparam int CASES       = 3;

  // REGISTER ADDRESSES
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
  // Lists of three of the model's cases side by side, each with its groups, results and configurations.
  logic [WORD_BITS-1:0]   src_words [MAX_SOURCES];
  logic [WORD_BITS-1:0]   tgt_words [MAX_TARGETS];
  logic [RESULT_BITS-1:0] res_main [MAX_RESULTS];
  logic [RESULT_BITS-1:0] res_alt [MAX_RESULTS];
  logic [31:0]            counts [3];
  logic [31:0]            cfg_words [2];
  logic [31:0]            case_cfg [CASES][2];
  logic [31:0]            case_cfg_alt [CASES][2];
  int                     case_list_from [CASES];
  int                     case_list_end [CASES];
  int                     source_total;
  int                     target_total;
  int                     result_total;

  int pass_count;
  int list_count;
  int pass_rounds [MAX_PASSES];
  int pass_targets [MAX_PASSES];
  int pass_source_last [MAX_PASSES];   // word index in src_words
  int pass_target_last [MAX_PASSES];
  int pass_result_base [MAX_PASSES];
  int list_source_from [MAX_LISTS];
  int list_source_end [MAX_LISTS];
  int list_target_from [MAX_LISTS];
  int list_target_end [MAX_LISTS];
  int list_pass_from [MAX_LISTS];
  int list_pass_end [MAX_LISTS];

  // RUN STATE
  real       period_ns;
  int        seed;
  int        stall_percent;
  int        ring_lists;
  int        cycle;
  int        errors;
  bit [31:0] rng_state;
  bit        checks_on;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("cycle %0d: %s", cycle, reason);
    if (errors >= 20)
      $finish;
  endtask

  // Own generator, so the draws do not depend on the simulator's seeding.
  function automatic int random_below(input int limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return int'({1'b0, rng_state[30:0]} % 32'(limit));
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int part = 0; part < WORD_BITS / 16; part++)
      word[16 * part +: 16] = 16'(random_below(65536));
    return word;
  endfunction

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

  // The ring clock starts at a fraction of a clk period, so its edges never line up with clk's.
  initial begin
    ring_clk = 1'b0;
    #(7.37);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // The count moves on the falling edge, so that every block sampling on the rising edge reads the same value.
  always @(negedge clk)
    cycle++;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // CASE LOADING
  task automatic load_case(input int case_index, input string name);
    string path;
    int    sources;
    int    targets;
    int    results;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/top";
    path = {path, "/", name};
    counts[2] = 'x;
    $readmemh({path, "/count.hex"}, counts);
    sources = int'(counts[0]);
    targets = int'(counts[1]);
    results = int'(counts[2]);
    if ($isunknown(counts[2]) || source_total + sources > MAX_SOURCES || target_total + targets > MAX_TARGETS
        || result_total + results > MAX_RESULTS) begin
      fail($sformatf("no usable case in %s", path));
      $finish;
    end
    $readmemh({path, "/src.hex"}, src_words, source_total, source_total + sources - 1);
    $readmemh({path, "/tgt.hex"}, tgt_words, target_total, target_total + targets - 1);
    $readmemh({path, "/res.hex"}, res_main, result_total, result_total + results - 1);
    if (case_index == CASE_RING)
      $readmemh({path, "/res_alt.hex"}, res_alt, result_total, result_total + results - 1);
    else
      $readmemh({path, "/res.hex"}, res_alt, result_total, result_total + results - 1);
    cfg_words[1] = 'x;
    $readmemh({path, "/cfg.hex"}, cfg_words);
    case_cfg[case_index] = cfg_words;
    case_cfg_alt[case_index] = cfg_words;
    if (case_index == CASE_RING) begin
      cfg_words[1] = 'x;
      $readmemh({path, "/cfg_alt.hex"}, cfg_words);
      case_cfg_alt[case_index] = cfg_words;
    end
    if ($isunknown(src_words[source_total + sources - 1]) || $isunknown(res_alt[result_total + results - 1])
        || $isunknown(cfg_words[1])) begin
      fail($sformatf("case %s is shorter than its counts", path));
      $finish;
    end

    case_list_from[case_index] = list_count;
    pair_passes(source_total, source_total + sources, target_total, target_total + targets, result_total);
    case_list_end[case_index] = list_count;
    source_total += sources;
    target_total += targets;
    if (result_total + results != pass_result_base[pass_count - 1] + pass_targets[pass_count - 1])
      fail($sformatf("case %s: results do not match its groups", name));
    result_total += results;
  endtask

  // Lists end on their flag or at 512 words, groups on their flag or at V words.
  task automatic pair_passes(input int source_from, input int source_end, input int target_from, input int target_end,
                             input int result_from);
    int source_index;
    int target_index;
    int list_length;
    int group_length;
    int results;
    bit last_group;

    results = result_from;
    source_index = source_from;
    target_index = target_from;
    while (source_index < source_end && target_index < target_end) begin
      list_source_from[list_count] = source_index;
      list_target_from[list_count] = target_index;
      list_pass_from[list_count] = pass_count;
      list_length = 0;
      while (source_index < source_end) begin
        list_length++;
        source_index++;
        if (src_words[source_index - 1][127] || list_length == MAX_LIST)
          break;
      end
      last_group = 1'b0;
      while (!last_group && target_index < target_end) begin
        group_length = 0;
        while (target_index < target_end) begin
          group_length++;
          target_index++;
          if (tgt_words[target_index - 1][112] || group_length == V)
            break;
        end
        last_group = tgt_words[target_index - 1][113];
        pass_rounds[pass_count] = (list_length + TILES - 1) / TILES;
        pass_targets[pass_count] = group_length;
        pass_source_last[pass_count] = source_index - 1;
        pass_target_last[pass_count] = target_index - 1;
        pass_result_base[pass_count] = results;
        results += group_length;
        pass_count++;
      end
      list_source_end[list_count] = source_index;
      list_target_end[list_count] = target_index;
      list_pass_end[list_count] = pass_count;
      list_count++;
    end
  endtask

  // CHECKER STATE
  bit results_on;
  int expect_pass;
  int expect_stop;
  int expect_index;
  int pass_first_cycle;
  bit previous_on;
  int previous_start;
  int previous_rounds;
  int edges_in_reset;
  int timed_passes;
  int back_to_back;
  int results_seen;
  int group_size_seen [V + 1];

  // TRAFFIC
  // A traffic offers a run of lists with their groups. Every word's acceptance cycle is kept, and the passes of the
  // traffic are expected in order with their predicted first result.
  int traffic_source [MAX_TRAFFIC];   // word index of each offered source
  int traffic_target [MAX_TRAFFIC];
  int src_accept [MAX_TRAFFIC];
  int tgt_accept [MAX_TRAFFIC];
  int expect_list [MAX_PASSES];
  int expect_case_pass [MAX_PASSES];
  int expect_source_done [MAX_PASSES];   // traffic position of the list's last source
  int expect_target_done [MAX_PASSES];
  int src_next;
  int src_stop;
  int tgt_next;
  int tgt_stop;
  int tgt_not_before;                    // the target stream offers nothing before this cycle
  bit src_taken;
  bit tgt_taken;
  bit streams_on;
  bit use_alt;

  task automatic start_traffic(input int first_list, input int last_list, input bit alt, input int target_delay);
    src_stop = 0;
    tgt_stop = 0;
    expect_stop = 0;
    for (int list = first_list; list <= last_list; list++) begin
      for (int word = list_source_from[list]; word < list_source_end[list]; word++) begin
        traffic_source[src_stop] = word;
        src_accept[src_stop] = -1;
        src_stop++;
      end
      for (int word = list_target_from[list]; word < list_target_end[list]; word++) begin
        traffic_target[tgt_stop] = word;
        tgt_accept[tgt_stop] = -1;
        tgt_stop++;
        for (int pass = list_pass_from[list]; pass < list_pass_end[list]; pass++) begin
          if (pass_target_last[pass] == word) begin
            expect_case_pass[expect_stop] = pass;
            expect_list[expect_stop] = list;
            expect_source_done[expect_stop] = src_stop - 1;
            expect_target_done[expect_stop] = tgt_stop - 1;
            expect_stop++;
          end
        end
      end
    end
    use_alt = alt;
    expect_pass = 0;
    expect_index = 0;
    results_on = 1'b1;
    src_next = 0;
    tgt_next = 0;
    tgt_not_before = cycle + target_delay;
    src_taken = 1'b0;
    tgt_taken = 1'b0;
    streams_on = 1'b1;
  endtask

  function automatic bit stall_now();
    if (stall_percent == 0)
      return 1'b0;
    return random_below(100) < stall_percent;
  endfunction

  // Valid stays high until the word is taken. Gaps come only between words and carry junk data.
  always @(negedge clk) begin
    if (streams_on && src_next < src_stop && (src_valid !== 1'b1 || src_taken)) begin
      if (stall_now()) begin
        src_valid = 1'b0;
        src_data = random_word();
      end
      else begin
        src_valid = 1'b1;
        src_data = src_words[traffic_source[src_next]];
      end
    end
    else if (!streams_on || src_next >= src_stop) begin
      src_valid = 1'b0;
      src_data = random_word();
    end

    if (streams_on && tgt_next < tgt_stop && cycle >= tgt_not_before && (tgt_valid !== 1'b1 || tgt_taken)) begin
      if (stall_now()) begin
        tgt_valid = 1'b0;
        tgt_data = random_word();
      end
      else begin
        tgt_valid = 1'b1;
        tgt_data = tgt_words[traffic_target[tgt_next]];
      end
    end
    else if (!streams_on || tgt_next >= tgt_stop || cycle < tgt_not_before) begin
      tgt_valid = 1'b0;
      tgt_data = random_word();
    end
    src_taken = 1'b0;
    tgt_taken = 1'b0;
  end

  always @(posedge clk) begin
    if (src_valid === 1'b1 && src_ready === 1'b1) begin
      src_accept[src_next] = cycle;
      src_next++;
      src_taken = 1'b1;
    end
    if (tgt_valid === 1'b1 && tgt_ready === 1'b1) begin
      tgt_accept[tgt_next] = cycle;
      tgt_next++;
      tgt_taken = 1'b1;
    end
  end

  // RESULT, ORDER AND LATENCY CHECKER
  // Every pass is timed exactly: traffic that follows a configuration change or a reset is offered only after the
  // configuration has arrived, so no pass waits for one.
  task automatic start_pass(input int pass);
    int predicted;
    int first_predicted;
    int source_cycle;
    int target_cycle;
    int spacing;
    int case_pass;

    case_pass = expect_case_pass[pass];
    source_cycle = src_accept[expect_source_done[pass]];
    target_cycle = tgt_accept[expect_target_done[pass]];
    if (source_cycle < 0 || target_cycle < 0) begin
      fail($sformatf("pass %0d: a result came before its list or group was accepted", pass));
      return;
    end
    predicted = source_cycle + ACCEPT_DELAY;
    if (target_cycle + ACCEPT_DELAY > predicted)
      predicted = target_cycle + ACCEPT_DELAY;
    spacing = (previous_rounds * V > MIN_PASS_SPACING) ? previous_rounds * V : MIN_PASS_SPACING;
    if (previous_on && previous_start + spacing >= predicted) begin
      predicted = previous_start + spacing;
      back_to_back++;
    end
    first_predicted = predicted + (pass_rounds[case_pass] - 1) * V + PASS_LATENCY;
    if (cycle != first_predicted)
      fail($sformatf("pass %0d: first result in cycle %0d, expected %0d (list done %0d, group done %0d, latency %0d)",
                     pass, cycle, first_predicted, source_cycle, target_cycle,
                     cycle - predicted - (pass_rounds[case_pass] - 1) * V));
    timed_passes++;
    group_size_seen[pass_targets[case_pass]]++;
    previous_on = 1'b1;
    previous_start = predicted;
    previous_rounds = pass_rounds[case_pass];
    pass_first_cycle = cycle;
  endtask

  always @(posedge clk) begin
    logic [RESULT_BITS-1:0] expected;
    int case_pass;

    if (rst_n === 1'b0)
      edges_in_reset++;
    if (rst_n === 1'b0 && edges_in_reset >= RES_LOW_EDGE)
      results_on = 1'b0;

    if (checks_on && !(rst_n === 1'b0 && edges_in_reset < RES_LOW_EDGE)) begin
      if (res_valid === 1'b1) begin
        if (!results_on || expect_pass >= expect_stop) begin
          fail($sformatf("unexpected result %h", res_data));
        end
        else begin
          case_pass = expect_case_pass[expect_pass];
          if (expect_index == 0)
            start_pass(expect_pass);
          else if (cycle != pass_first_cycle + expect_index)
            fail($sformatf("pass %0d: result %0d in cycle %0d, not consecutive", expect_pass, expect_index, cycle));
          expected = use_alt ? res_alt[pass_result_base[case_pass] + expect_index]
                             : res_main[pass_result_base[case_pass] + expect_index];
          if (res_data !== expected)
            fail($sformatf("pass %0d result %0d: %h, expected %h", expect_pass, expect_index, res_data, expected));
          results_seen++;
          expect_index++;
          if (expect_index == pass_targets[case_pass]) begin
            expect_pass++;
            expect_index = 0;
          end
        end
      end
      else if (res_valid === 1'b0) begin
        if (res_data !== '0)
          fail($sformatf("res_data %h while res_valid is low", res_data));
        if (results_on && expect_index != 0)
          fail($sformatf("pass %0d: gap after result %0d", expect_pass, expect_index - 1));
      end
      else begin
        fail("res_valid is unknown");
      end
    end
  end

  // REGISTER RING HOST
  // Writes only. The bench waits long enough for the segment and the transfer instead of reading the answers.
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

  // Both writes, the segment's delay and both transfers, with the same again to spare.
  task automatic configure(input logic [31:0] softening, input logic [31:0] scale);
    ring_write(ADDR_SOFTENING, softening);
    ring_write(ADDR_SCALE, scale);
    wait (ring_queue.size() == 0);
    wait_cycles(int'(2.0 * (SEGMENT_DELAY * RING_PERIOD + 2.0 * TRANSFER_NS) / period_ns));
  endtask

  // RESETS
  task automatic assert_rst_n();
    rst_n = 1'b0;
    edges_in_reset = 0;
    previous_on = 1'b0;
  endtask

  // TESTS
  task automatic wait_results(input int limit_cycles);
    int deadline;
    deadline = cycle + limit_cycles;
    while (expect_pass < expect_stop && cycle < deadline)
      wait_cycles(1);
    if (expect_pass < expect_stop)
      fail($sformatf("results missing: %0d of %0d passes seen", expect_pass, expect_stop));
    wait_cycles(4);
    streams_on = 1'b0;
  endtask

  task automatic idle_gap();
    wait_cycles(1 + random_below(200));
  endtask

  task automatic run_case(input int case_index, input int list_limit, input bit alt);
    int last_list;
    last_list = case_list_end[case_index] - 1;
    if (list_limit > 0 && case_list_from[case_index] + list_limit - 1 < last_list)
      last_list = case_list_from[case_index] + list_limit - 1;
    start_traffic(case_list_from[case_index], last_list, alt, 0);
    wait_results(60000);
  endtask

  // rst_n in the middle of a pass that follows others, then the same lists again. The sources are offered from the
  // first cycle after the reset, the targets once the configuration fetched from the ring has surely arrived.
  task automatic reset_mid_pass(input int case_index, input int list_limit, input bit alt);
    int last_list;
    int offset;
    int release_cycle;

    last_list = case_list_from[case_index] + list_limit - 1;
    start_traffic(case_list_from[case_index], last_list, alt, 0);
    while (expect_pass < 2 && cycle < 40000)
      wait_cycles(1);
    offset = random_below(3 * V);
    wait_cycles(offset);
    if (expect_pass >= expect_stop)
      fail("the traffic ended before the reset");
    assert_rst_n();
    streams_on = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    $display("hambo_fpc_pass_tb: rst_n in pass %0d of %0d, %0d cycles after the previous pass's last result", expect_pass,
             expect_stop, offset);
    release_cycle = cycle;
    start_traffic(case_list_from[case_index], last_list, alt, SETTLE_CYCLES);
    wait_results(60000);
    if (src_accept[0] - release_cycle > READY_RISE)
      fail($sformatf("first source taken %0d cycles after rst_n rose", src_accept[0] - release_cycle));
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
    src_stop = 0;
    tgt_next = 0;
    tgt_stop = 0;
    tgt_not_before = 0;
    src_taken = 1'b0;
    tgt_taken = 1'b0;
    use_alt = 1'b0;
    results_on = 1'b0;
    expect_pass = 0;
    expect_stop = 0;
    expect_index = 0;
    previous_on = 1'b0;
    previous_start = 0;
    previous_rounds = 0;
    edges_in_reset = 0;
    timed_passes = 0;
    back_to_back = 0;
    results_seen = 0;
    source_total = 0;
    target_total = 0;
    result_total = 0;
    pass_count = 0;
    list_count = 0;
    for (int size = 0; size <= V; size++)
      group_size_seen[size] = 0;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h1357_9bdf ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 1;
    if (!$value$plusargs("stall_percent=%d", stall_percent))
      stall_percent = 20;
    if (!$value$plusargs("ring_lists=%d", ring_lists))
      ring_lists = 20;

    load_case(CASE_STALLS, "stalls");
    load_case(CASE_SHORT, "short");
    load_case(CASE_RING, "ring_update");
    if (case_list_end[CASE_RING] - case_list_from[CASE_RING] < ring_lists)
      ring_lists = case_list_end[CASE_RING] - case_list_from[CASE_RING];

    // power-on reset of both domains
    fork
      begin
        wait_cycles(3);
        checks_on = 1'b1;
      end
    join_none
    wait_cycles(2 * RESET_CYCLES);
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // lists of several rounds, groups of 1 to 10, list switches
    configure(case_cfg[CASE_STALLS][0], case_cfg[CASE_STALLS][1]);
    run_case(CASE_STALLS, 0, 1'b0);
    idle_gap();

    // one-round passes back to back under a new configuration
    configure(case_cfg[CASE_SHORT][0], case_cfg[CASE_SHORT][1]);
    run_case(CASE_SHORT, 0, 1'b0);
    idle_gap();
    run_case(CASE_SHORT, 0, 1'b0);

    // a third configuration, then a fourth on the same lists, each between passes
    configure(case_cfg[CASE_RING][0], case_cfg[CASE_RING][1]);
    run_case(CASE_RING, ring_lists, 1'b0);
    configure(case_cfg_alt[CASE_RING][0], case_cfg_alt[CASE_RING][1]);
    run_case(CASE_RING, ring_lists, 1'b1);

    // rst_n mid-pass keeps the host's configuration
    reset_mid_pass(CASE_RING, ring_lists, 1'b1);
    idle_gap();

    // back to the first configuration after the reset
    configure(case_cfg[CASE_STALLS][0], case_cfg[CASE_STALLS][1]);
    run_case(CASE_STALLS, 3, 1'b0);

    if (group_size_seen[1] == 0 || group_size_seen[2] == 0 || group_size_seen[V - 1] == 0 || group_size_seen[V] == 0)
      fail($sformatf("group sizes not all timed: %0d of 1, %0d of 2, %0d of %0d, %0d of %0d", group_size_seen[1],
                     group_size_seen[2], group_size_seen[V - 1], V - 1, group_size_seen[V], V));
    $display("hambo_fpc_pass_tb: %0d results, %0d passes timed exactly (%0d back to back), groups of 1, 2, %0d, %0d: %0d, %0d, %0d, %0d",
             results_seen, timed_passes, back_to_back, V - 1, V, group_size_seen[1], group_size_seen[2],
             group_size_seen[V - 1], group_size_seen[V]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000.0);
    fail("watchdog after 400 us");
    $finish;
  end

endmodule
