`timescale 1ns / 1ps

module hambo_fpc_config_reset_tb;

  import hambo_pkg::*;

  localparam int V = 10;

  // LIMITS AND TIMING
  localparam int  MAX_SOURCES       = 2048;
  localparam int  MAX_TARGETS       = 1024;
  localparam int  MAX_RESULTS       = 1024;
  localparam int  MAX_PASSES        = 512;
  localparam int  MAX_LISTS         = 256;
  localparam int  MAX_LIST          = 512;
  localparam int  MAX_PACKETS       = 256;
  localparam int  PACKET_BITS       = 48;
  localparam int  SEGMENT_DELAY     = 49;
  localparam int  ACCEPT_DELAY      = 3;
  localparam int  RESET_CYCLES      = 16;    // shortest rst_n
  localparam int  RING_RESET_CYCLES = 4;     // shortest ring_rst_n
  localparam int  RING_START        = 3;     // first ring_clk edge after ring_rst_n rises that takes a packet
  localparam real RING_PERIOD       = 20.0;
  localparam real TRANSFER_NS       = 400.0; // a write's transfer, and the fetch after a reset
  localparam int  START_SLACK       = 8;     // from an arrival to the first read of the pass it lets go
  localparam real HOLD_NS           = 3000.0;
  localparam int  MAX_ERRORS        = 64;    // room for two failures in each trial of a sweep

  localparam logic [3:0] ADDR_SOFTENING = 4'd0;
  localparam logic [3:0] ADDR_SCALE     = 4'd1;
  localparam logic [3:0] ADDR_STATUS    = 4'd3;

  // Configurations of a case: bit 0 cfg.hex, bit 1 cfg_alt.hex, bit 2 the SOFTENING of cfg_alt.hex with the
  // SCALE of cfg.hex. Every pass of the cases used here differs under the three.
  localparam bit [2:0] SET_MAIN  = 3'b001;
  localparam bit [2:0] SET_ALT   = 3'b010;
  localparam bit [2:0] SET_MIXED = 3'b100;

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
  logic [RESULT_BITS-1:0] res_main [MAX_RESULTS];
  logic [RESULT_BITS-1:0] res_alt [MAX_RESULTS];
  logic [RESULT_BITS-1:0] res_mix [MAX_RESULTS];
  logic [31:0]            counts [3];
  logic [31:0]            cfg_main [2];
  logic [31:0]            cfg_alt [2];

  int pass_count;
  int list_count;
  int pass_rounds [MAX_PASSES];
  int pass_targets [MAX_PASSES];
  int pass_result_base [MAX_PASSES];
  int pass_source_last [MAX_PASSES];
  int pass_target_last [MAX_PASSES];
  int list_source_from [MAX_LISTS];
  int list_source_end [MAX_LISTS];
  int list_target_from [MAX_LISTS];
  int list_target_end [MAX_LISTS];
  int list_pass_from [MAX_LISTS];
  int list_pass_end [MAX_LISTS];

  // RUN STATE
  string case_name;
  real   period_ns;
  int    cycle;
  int    ring_cycle;
  int    errors;
  bit    checks_on;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("cycle %0d: %s", cycle, reason);
    if (errors >= MAX_ERRORS)
      $finish;
  endtask

  function automatic int ns_to_cycles(input real ns);
    return int'(ns / period_ns) + 1;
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

  task automatic wait_ns(input real ns);
    wait_cycles(ns_to_cycles(ns));
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // CASE LOADING
  task automatic load_case(input string path);
    int sources;
    int targets;
    int results;
    int source_index;
    int target_index;
    int length;
    bit last_group;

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
    $readmemh({path, "/res.hex"}, res_main, 0, results - 1);
    $readmemh({path, "/res_alt.hex"}, res_alt, 0, results - 1);
    $readmemh({path, "/res_mix.hex"}, res_mix, 0, results - 1);
    cfg_main[1] = 'x;
    cfg_alt[1] = 'x;
    $readmemh({path, "/cfg.hex"}, cfg_main);
    $readmemh({path, "/cfg_alt.hex"}, cfg_alt);
    if ($isunknown(res_main[results - 1]) || $isunknown(res_alt[results - 1]) || $isunknown(res_mix[results - 1])
        || $isunknown(cfg_main[1]) || $isunknown(cfg_alt[1])) begin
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
        pass_source_last[pass_count] = source_index - 1;
        pass_target_last[pass_count] = target_index - 1;
        pass_count++;
      end
      list_source_end[list_count] = source_index;
      list_target_end[list_count] = target_index;
      list_pass_end[list_count] = pass_count;
      list_count++;
    end
    if (target_index != results)
      fail($sformatf("case %s: %0d results by the words, %0d by count.hex", path, target_index, results));
  endtask

  function automatic string set_name(input bit [2:0] sets);
    case (sets)
      SET_MAIN:  return $sformatf("SOFTENING %h with SCALE %h", cfg_main[0], cfg_main[1]);
      SET_ALT:   return $sformatf("SOFTENING %h with SCALE %h", cfg_alt[0], cfg_alt[1]);
      SET_MIXED: return $sformatf("SOFTENING %h with SCALE %h", cfg_alt[0], cfg_main[1]);
      3'b000:    return "no configuration of the case";
      default:   return $sformatf("configurations %b", sets);
    endcase
  endfunction

  // STREAMS
  int src_next;
  int src_end;
  int tgt_next;
  int tgt_end;
  bit streams_on;
  int src_accept [MAX_SOURCES];
  int tgt_accept [MAX_TARGETS];

  always @(negedge clk) begin
    src_valid = streams_on && src_next < src_end;
    src_data  = src_valid ? src_words[src_next] : '0;
    tgt_valid = streams_on && tgt_next < tgt_end;
    tgt_data  = tgt_valid ? tgt_words[tgt_next] : '0;
  end

  always @(posedge clk) begin
    if (src_valid === 1'b1 && src_ready === 1'b1) begin
      src_accept[src_next] = cycle;
      src_next++;
    end
    if (tgt_valid === 1'b1 && tgt_ready === 1'b1) begin
      tgt_accept[tgt_next] = cycle;
      tgt_next++;
    end
  end

  // RESULT CHECKER
  bit [2:0] required;          // configuration that every pass must use
  int expect_pass;
  int expect_stop;
  int expect_index;
  int pass_first_cycle;
  bit [2:0] pass_match;
  int edges_in_reset;
  int passes_by_set [3];
  int phase_mismatches;        // passes of the current phase that used another configuration
  bit [2:0] phase_sets;        // configurations seen in the current phase

  // After a reset the first pass must wait for the fetch and still start within its bound.
  bit fetch_pending;
  int fetch_rise;
  int fetch_earliest;
  int fetch_latest;
  int fetch_start;

  task automatic finish_pass(input int pass);
    int start;
    int latest;

    start = pass_first_cycle - (pass_rounds[pass] - 1) * V - PASS_LATENCY;
    phase_sets |= pass_match;
    for (int index = 0; index < 3; index++)
      passes_by_set[index] += pass_match[index];
    if (pass_match != required) begin
      if (phase_mismatches == 0)
        fail($sformatf("pass %0d started in cycle %0d with %s, expected %s", pass, start, set_name(pass_match),
                       set_name(required)));
      phase_mismatches++;
    end

    if (fetch_pending) begin
      fetch_pending = 1'b0;
      fetch_start = start;
      latest = fetch_latest;
      if (src_accept[pass_source_last[pass]] + ACCEPT_DELAY > latest)
        latest = src_accept[pass_source_last[pass]] + ACCEPT_DELAY;
      if (tgt_accept[pass_target_last[pass]] + ACCEPT_DELAY > latest)
        latest = tgt_accept[pass_target_last[pass]] + ACCEPT_DELAY;
      latest += START_SLACK;
      if (start < fetch_earliest)
        fail($sformatf("pass %0d started in cycle %0d after the reset, before the fetch could be answered (%0s)",
                       pass, start, (fetch_earliest == 32'h7fff_ffff) ? "the ring side had not seen it yet"
                                                                    : $sformatf("cycle %0d", fetch_earliest)));
      else if (start > latest)
        fail($sformatf("pass %0d started in cycle %0d after the reset, later than cycle %0d", pass, start, latest));
    end
  endtask

  always @(posedge clk) begin
    int base;

    if (rst_n === 1'b0)
      edges_in_reset++;
    else
      edges_in_reset = 0;

    // res_valid is low from the third edge after rst_n falls
    if (checks_on && !(rst_n === 1'b0 && edges_in_reset < 4)) begin
      if (res_valid === 1'b1) begin
        if (expect_pass >= expect_stop) begin
          fail($sformatf("unexpected result %h", res_data));
        end
        else begin
          if (expect_index == 0) begin
            pass_first_cycle = cycle;
            pass_match = 3'b111;
          end
          else if (cycle != pass_first_cycle + expect_index) begin
            fail($sformatf("pass %0d: result %0d in cycle %0d, not consecutive", expect_pass, expect_index, cycle));
          end
          base = pass_result_base[expect_pass] + expect_index;
          pass_match &= {res_data === res_mix[base], res_data === res_alt[base], res_data === res_main[base]};
          expect_index++;
          if (expect_index == pass_targets[expect_pass]) begin
            finish_pass(expect_pass);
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

  // TRAFFIC
  task automatic start_traffic(input int first_list, input int last_list);
    for (int index = list_source_from[first_list]; index < list_source_end[last_list]; index++)
      src_accept[index] = -1;
    for (int index = list_target_from[first_list]; index < list_target_end[last_list]; index++)
      tgt_accept[index] = -1;
    src_next = list_source_from[first_list];
    src_end = list_source_end[last_list];
    tgt_next = list_target_from[first_list];
    tgt_end = list_target_end[last_list];
    expect_pass = list_pass_from[first_list];
    expect_stop = list_pass_end[last_list];
    expect_index = 0;
    streams_on = 1'b1;
  endtask

  task automatic finish_traffic(input int limit_cycles);
    int deadline;
    deadline = cycle + limit_cycles;
    while (expect_pass < expect_stop && cycle < deadline)
      wait_cycles(1);
    if (expect_pass < expect_stop)
      fail($sformatf("results missing: pass %0d of %0d not seen", expect_pass, expect_stop));
    wait_cycles(8);
    streams_on = 1'b0;
  endtask

  task automatic run_traffic(input int first_list, input int last_list);
    start_traffic(first_list, last_list);
    finish_traffic(20000);
  endtask

  task automatic begin_phase(input bit [2:0] sets);
    required = sets;
    phase_mismatches = 0;
    phase_sets = 3'b000;
  endtask

  // REGISTER RING HOST
  logic [PACKET_BITS-1:0] packet_sent [MAX_PACKETS];
  real                    packet_start_ns [MAX_PACKETS];
  int                     packet_answer [MAX_PACKETS];   // index of its answer among those received
  int                     packet_count;
  int                     ring_queue [$];                // packet * 64 + bit
  int                     ring_not_before;
  logic [PACKET_BITS-1:0] answers [MAX_PACKETS];
  int                     answers_seen;
  int                     answers_expected;
  logic [PACKET_BITS-1:0] answer_word;
  int                     answer_position;               // next bit of the answer coming out, or -1

  always @(negedge ring_clk) begin
    int entry;
    int packet;
    int position;

    if (ring_queue.size() != 0 && ring_rst_n === 1'b1 && ring_cycle >= ring_not_before) begin
      entry = ring_queue.pop_front();
      packet = entry / 64;
      position = entry % 64;
      ring_in_data = packet_sent[packet][position];
      ring_in_mark = (position == 0);
      if (position == 0)
        packet_start_ns[packet] = $realtime;
    end
    else begin
      ring_in_data = 1'b0;
      ring_in_mark = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      answer_position = -1;
    end
    else if (checks_on) begin
      if (answer_position >= 0) begin
        answer_word[answer_position] = ring_out_data;
        answer_position++;
        if (answer_position == PACKET_BITS) begin
          answers[answers_seen] = answer_word;
          answers_seen++;
          answer_position = -1;
        end
      end
      else if (ring_out_mark === 1'b1) begin
        answer_word = '0;
        answer_word[0] = ring_out_data;
        answer_position = 1;
      end
    end
    ring_cycle++;
  end

  task automatic ring_send(input bit write, input logic [3:0] address, input logic [31:0] data, output int packet);
    packet = packet_count;
    packet_sent[packet] = '0;
    packet_sent[packet][4] = write;
    packet_sent[packet][11:8] = address;
    packet_sent[packet][47:16] = data;
    packet_start_ns[packet] = -1.0;
    packet_answer[packet] = answers_expected;
    answers_expected++;
    packet_count++;
    for (int position = 0; position < PACKET_BITS; position++)
      ring_queue.push_back(packet * 64 + position);
  endtask

  task automatic ring_wait(input int packet);
    int waited;
    waited = 0;
    while (answers_seen <= packet_answer[packet] && waited < 4 * (PACKET_BITS + SEGMENT_DELAY)) begin
      wait_ring_cycles(1);
      waited++;
    end
    if (answers_seen <= packet_answer[packet])
      fail($sformatf("no answer to packet %0d", packet));
  endtask

  // An access must come back done, with the value that the register holds or keeps.
  task automatic check_answer(input int packet, input logic [31:0] expected, input string name);
    logic [PACKET_BITS-1:0] answer;
    ring_wait(packet);
    if (answers_seen <= packet_answer[packet])
      return;
    answer = answers[packet_answer[packet]];
    if (answer[5] !== 1'b1 || answer[4] !== packet_sent[packet][4] || answer[11:8] !== packet_sent[packet][11:8])
      fail($sformatf("%s: answer %h to packet %h is not done", name, answer, packet_sent[packet]));
    else if (answer[47:16] !== expected)
      fail($sformatf("%s: answer carries %h, expected %h", name, answer[47:16], expected));
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data, input logic [31:0] expected,
                                input string name);
    int packet;
    ring_send(1'b1, address, data, packet);
    check_answer(packet, expected, name);
  endtask

  task automatic check_register(input logic [3:0] address, input logic [31:0] expected, input string name);
    int packet;
    ring_send(1'b0, address, 32'd0, packet);
    check_answer(packet, expected, name);
  endtask

  // Both writes are back before the wait, and each transfer arrives within 400 ns of its write.
  task automatic configure(input logic [31:0] softening, input logic [31:0] scale);
    int first;
    int second;
    ring_send(1'b1, ADDR_SOFTENING, softening, first);
    ring_send(1'b1, ADDR_SCALE, scale, second);
    check_answer(first, softening, "SOFTENING write");
    check_answer(second, scale, "SCALE write");
    wait_ns(TRANSFER_NS);
  endtask

  // RESETS
  task automatic fall_ring_rst_n();
    ring_rst_n = 1'b0;
    ring_queue.delete();
    answers_expected = answers_seen;
  endtask

  // The segment leaves reset on the second ring_clk edge after the rise, so no packet starts before the third.
  task automatic rise_ring_rst_n();
    ring_rst_n = 1'b1;
    ring_not_before = ring_cycle + RING_START - 1;
  endtask

  // The fetch crosses into the ring domain and its answer back through two-flop synchronizers, so it cannot
  // arrive before the second ring_clk edge and two clk edges after the later rise.
  task automatic arm_fetch_checks();
    fetch_pending = 1'b1;
    fetch_rise = cycle;
    fetch_earliest = 32'h7fff_ffff;
    fetch_latest = fetch_rise + ns_to_cycles(TRANSFER_NS);
    fetch_start = -1;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        repeat (2) @(posedge clk);
        fetch_earliest = cycle;
      end
    join_none
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(2 * RESET_CYCLES);
    rst_n = 1'b1;
    wait_ring_cycles(2 * RING_RESET_CYCLES);
    rise_ring_rst_n();
    wait_ring_cycles(RING_START + 1);
  endtask

  // CASES

  // rst_n alone for 3 us, with SOFTENING and then SCALE written while it is low. The ring_update case holds the
  // pairs A, B (cfg.hex) and C, D (cfg_alt.hex), and the mixed results are those of C with B.
  task automatic case_write_in_reset();
    int  first_list;
    int  last_list;
    int  softening_packet;
    int  scale_packet;
    real fall_ns;

    load_case("tests/cases/top/ring_update");
    first_list = 5;
    last_list = 40;
    power_up();
    configure(cfg_main[0], cfg_main[1]);
    begin_phase(SET_MAIN);
    run_traffic(first_list, last_list);

    rst_n = 1'b0;
    fall_ns = $realtime;
    ring_send(1'b1, ADDR_SOFTENING, cfg_alt[0], softening_packet);
    ring_send(1'b1, ADDR_SCALE, cfg_alt[1], scale_packet);
    check_answer(softening_packet, cfg_alt[0], "SOFTENING write during rst_n");
    check_answer(scale_packet, cfg_alt[1], "SCALE write during rst_n");
    if ($realtime < fall_ns + HOLD_NS)
      #(fall_ns + HOLD_NS - $realtime);

    // list 8 holds 7 sources, so its first pass could start a few cycles after the rise
    begin_phase(SET_ALT);
    rst_n = 1'b1;
    arm_fetch_checks();
    start_traffic(8, last_list);
    finish_traffic(20000);
    $display("write_in_reset: first pass after rst_n in cycle %0d, %0d cycles after the rise", fetch_start,
             fetch_start - fetch_rise);

    wait_ns(1000.0);
    run_traffic(first_list, last_list);
  endtask

  // Both resets fall together at a time swept over the ring_clk cycles around a write's access, so that in
  // some trials the write's transfer is being taken or is held across the domains when they fall. The case
  // reset_values holds the reset values in cfg.hex and the written pair in cfg_alt.hex, and every trial must
  // see the reset values afterwards, because the ring registers are cleared.
  task automatic case_both_resets();
    int    from_cycles;
    int    to_cycles;
    real   step_ns;
    int    trials;
    int    packet;
    real   offset_ns;
    int    leaked;
    string swept;

    if (!$value$plusargs("from=%d", from_cycles))
      from_cycles = SEGMENT_DELAY - 4;
    if (!$value$plusargs("to=%d", to_cycles))
      to_cycles = SEGMENT_DELAY + 6;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 7.0;
    trials = int'($floor(real'(to_cycles - from_cycles) * RING_PERIOD / step_ns)) + 1;
    leaked = 0;

    load_case("tests/cases/top/reset_values");
    power_up();
    begin_phase(SET_MAIN);
    run_traffic(0, list_count - 1);

    // Odd trials write SOFTENING first and sweep the SCALE write, so both kinds of word are in flight.
    for (int trial = 0; trial < trials; trial++) begin
      offset_ns = real'(from_cycles) * RING_PERIOD + real'(trial) * step_ns;
      if (trial % 2 == 1) begin
        swept = "SCALE";
        write_register(ADDR_SOFTENING, cfg_alt[0], cfg_alt[0], "SOFTENING write before the swept one");
        wait_ns(TRANSFER_NS);
        ring_send(1'b1, ADDR_SCALE, cfg_alt[1], packet);
      end
      else begin
        swept = "SOFTENING";
        ring_send(1'b1, ADDR_SOFTENING, cfg_alt[0], packet);
      end
      wait (packet_start_ns[packet] >= 0.0);
      #(packet_start_ns[packet] + offset_ns - $realtime);

      rst_n = 1'b0;
      fall_ring_rst_n();
      fork
        #(RESET_CYCLES * period_ns) rst_n = 1'b1;
        #(RING_RESET_CYCLES * RING_PERIOD) rise_ring_rst_n();
      join

      begin_phase(SET_MAIN);
      arm_fetch_checks();
      start_traffic(0, list_count - 1);
      finish_traffic(20000);
      if (phase_sets != SET_MAIN)
        leaked++;
      $display("both_resets: trial %0d, %s write, fall %.0f ns after its first bit, first pass after %0d cycles, %s",
               trial, swept, offset_ns, fetch_start - fetch_rise, set_name(phase_sets));
      wait_ns(1000.0);
    end
    $display("both_resets: %0d trials, %0d used a written value", trials, leaked);
  endtask

  // ring_rst_n alone, then a STATUS clear while passes run. The case reset_values holds the pair written here
  // in cfg_alt.hex and the reset values in cfg.hex.
  task automatic case_status_clear();
    int packet;

    load_case("tests/cases/top/reset_values");
    power_up();
    configure(cfg_alt[0], cfg_alt[1]);
    begin_phase(SET_ALT);
    run_traffic(0, list_count - 1);

    fall_ring_rst_n();
    wait_ring_cycles(RING_RESET_CYCLES);
    rise_ring_rst_n();
    run_traffic(0, list_count - 1);
    check_register(ADDR_SOFTENING, 32'd0, "SOFTENING after ring_rst_n");
    check_register(ADDR_SCALE, 32'd0, "SCALE after ring_rst_n");
    run_traffic(0, list_count - 1);

    // The clear's transfer arrives while the passes run, about 49 ring_clk cycles after its first bit.
    ring_send(1'b1, ADDR_STATUS, 32'h0000_000f, packet);
    wait (packet_start_ns[packet] >= 0.0);
    wait_ns(real'(SEGMENT_DELAY - 10) * RING_PERIOD);
    start_traffic(0, list_count - 1);
    finish_traffic(20000);
    ring_wait(packet);
    wait_ns(TRANSFER_NS);
    run_traffic(0, list_count - 1);
    check_register(ADDR_STATUS, 32'd0, "STATUS after the clear");
  endtask

  // MAIN
  initial begin
    cycle = 0;
    ring_cycle = 0;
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
    required = SET_MAIN;
    expect_pass = 0;
    expect_stop = 0;
    expect_index = 0;
    pass_first_cycle = 0;
    pass_match = 3'b000;
    edges_in_reset = 0;
    passes_by_set[0] = 0;
    passes_by_set[1] = 0;
    passes_by_set[2] = 0;
    phase_mismatches = 0;
    phase_sets = 3'b000;
    fetch_pending = 1'b0;
    fetch_rise = 0;
    fetch_earliest = 0;
    fetch_latest = 0;
    fetch_start = -1;
    packet_count = 0;
    ring_not_before = 0;
    answers_seen = 0;
    answers_expected = 0;
    answer_word = '0;
    answer_position = -1;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "write_in_reset";

    // output checks once the power-on reset has acted
    fork
      begin
        wait_cycles(3);
        checks_on = 1'b1;
      end
    join_none

    case (case_name)
      "write_in_reset": case_write_in_reset();
      "both_resets":    case_both_resets();
      "status_clear":   case_status_clear();
      default:          fail($sformatf("unknown case %s", case_name));
    endcase

    $display("hambo_fpc_config_reset_tb %s: %0d passes with %s, %0d with %s, %0d with %s, %.1f us", case_name,
             passes_by_set[0], set_name(SET_MAIN), passes_by_set[1], set_name(SET_ALT), passes_by_set[2],
             set_name(SET_MIXED), $realtime / 1000.0);
    if (passes_by_set[0] + passes_by_set[1] + passes_by_set[2] == 0)
      fail("no pass was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_us;
    // about three times the longest run of each case
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = $test$plusargs("case=both_resets") ? 400.0 : 60.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %.0f us", limit_us));
    $finish;
  end

endmodule
