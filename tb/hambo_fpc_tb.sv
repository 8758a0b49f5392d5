// Self-checking testbench of the cluster top.
`timescale 1ns / 1ps

module hambo_fpc_tb;

  import hambo_pkg::*;

`ifdef BENCH_TARGETS
  localparam int V = `BENCH_TARGETS;
`else
  localparam int V = 10;
`endif

  // LIMITS AND TIMING
  localparam int  MAX_SOURCES   = 8192;
  localparam int  MAX_TARGETS   = 2048;
  localparam int  MAX_RESULTS   = 2048;
  localparam int  MAX_PASSES    = 1024;
  localparam int  MAX_LISTS     = 256;
  localparam int  MAX_PACKETS   = 4096;
  localparam int  MAX_WINDOWS   = 512;
  localparam int  MAX_LIST      = 512;
  localparam int  ACCEPT_DELAY  = 3;
  localparam int  SEGMENT_DELAY = 49;
  localparam int  PACKET_BITS   = 48;
  localparam int  RESET_CYCLES  = 16;      // shortest rst_n
  localparam int  RING_RESET_CYCLES = 4;   // shortest ring_rst_n
  localparam int  RING_START    = 3;       // first ring_clk edge after ring_rst_n rises that takes a packet
  localparam int  READY_RISE    = 8;
  localparam real RING_PERIOD   = 20.0;
  localparam real SETTLE_NS     = 2000.0;  // longest hold-back of a pass after a reset
  localparam real TRANSFER_NS   = 800.0;   // a transfer, possibly behind another one
  localparam int  HOLD_CYCLES   = TILE_LATENCY + 16;   // a pass that applies a configuration waits for the pipeline
  localparam int  CONFIG_GAP    = 23;      // the tile's configuration ports hold from a pass start to 22 cycles after
  localparam real REFRESH_NS    = 1000.0;  // more than the 400 ns refresh of the ring's copies
  localparam real FIGURE_MIN    = 7.5;

  // REGISTER ADDRESSES
  localparam logic [3:0] ADDR_SOFTENING  = 4'd0;
  localparam logic [3:0] ADDR_SCALE      = 4'd1;
  localparam logic [3:0] ADDR_PASS_COUNT = 4'd2;
  localparam logic [3:0] ADDR_STATUS     = 4'd3;

  // PORTS
  logic                     clk;
  logic                     rst_n;
  logic                     ring_clk;
  logic                     ring_rst_n;
  logic                     src_valid;
  logic                     src_ready;
  logic [WORD_BITS-1:0]     src_data;
  logic                     tgt_valid;
  logic                     tgt_ready;
  logic [WORD_BITS-1:0]     tgt_data;
  logic                     res_valid;
  logic [RESULT_BITS-1:0]   res_data;
  logic                     ring_in_data;
  logic                     ring_in_mark;
  logic                     ring_out_data;
  logic                     ring_out_mark;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

`ifdef BENCH_TARGETS
  hambo_fpc #(.TARGETS(`BENCH_TARGETS)) dut (
`else
  hambo_fpc dut (
`endif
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
  logic [RESULT_BITS-1:0] res_mix [MAX_RESULTS];   // new SOFTENING with the old SCALE
  logic [31:0]            counts [3];
  logic [31:0]            cfg_main [2];
  logic [31:0]            cfg_alt [2];
  logic [31:0]            pass_sizes [MAX_PASSES];
  logic [31:0]            pass_flags [MAX_PASSES];
  logic [31:0]            pass_flags_alt [MAX_PASSES];
  logic [31:0]            pass_flags_mix [MAX_PASSES];
  int                     source_count;
  int                     target_count;
  int                     result_count;
  bit                     have_alt;
  string                  test_name;
  string                  case_folder;
  string                  case_path;

  // PASSES OF THE CASE, FROM THE WORDS
  int pass_count;
  int list_count;
  int pass_sources [MAX_PASSES];
  int pass_rounds [MAX_PASSES];
  int pass_targets [MAX_PASSES];
  int pass_source_last [MAX_PASSES];
  int pass_target_last [MAX_PASSES];
  int pass_result_base [MAX_PASSES];
  int pass_list [MAX_PASSES];
  int list_source_end [MAX_LISTS];   // one past the list's last source word
  int list_target_end [MAX_LISTS];   // one past the last target word of its groups
  int list_pass_end [MAX_LISTS];     // one past its last pass

  // RUN STATE
  real    period_ns;
  real    ring_phase_ns;
  int     seed;
  int     stall_percent;
  int     cycle;
  int     ring_cycle;
  int     errors;
  bit [31:0] rng_state;
  bit     checks_on;

  // Some simulators stop at the first $error, so the verdict line goes out before it.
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

  // The ring clock starts at a fraction of a clk period, so its edges never line up with clk's.
  initial begin
    ring_phase_ns = 7.37;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // The count moves on the falling edge, so that every block sampling on the rising edge reads the same value.
  always @(negedge clk)
    cycle++;

  // The main sequence acts a quarter period after a rising edge, away from the edges that sample and drive.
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

  // CASE LOADING AND PASS PAIRING

  task automatic load_case(input string name);
    case_path = {case_folder, "/", name};
    counts[0] = '0;
    counts[1] = '0;
    counts[2] = '0;
    cfg_alt[0] = 'x;
    $readmemh({case_path, "/count.hex"}, counts);
    source_count = int'(counts[0]);
    target_count = int'(counts[1]);
    result_count = int'(counts[2]);
    if ($isunknown(counts[2]) || source_count == 0 || target_count == 0 || result_count == 0
        || source_count > MAX_SOURCES || target_count > MAX_TARGETS || result_count > MAX_RESULTS) begin
      fail($sformatf("no usable case in %s", case_path));
      $finish;
    end
    $readmemh({case_path, "/src.hex"}, src_words, 0, source_count - 1);
    $readmemh({case_path, "/tgt.hex"}, tgt_words, 0, target_count - 1);
    $readmemh({case_path, "/res.hex"}, res_main, 0, result_count - 1);
    $readmemh({case_path, "/cfg.hex"}, cfg_main);
    if ($isunknown(src_words[source_count - 1]) || $isunknown(tgt_words[target_count - 1])
        || $isunknown(res_main[result_count - 1]) || $isunknown(cfg_main[1])) begin
      fail($sformatf("case %s is shorter than its counts", case_path));
      $finish;
    end
    have_alt = 1'b0;
    if (name == "ring_update") begin
      $readmemh({case_path, "/cfg_alt.hex"}, cfg_alt);
      $readmemh({case_path, "/res_alt.hex"}, res_alt, 0, result_count - 1);
      $readmemh({case_path, "/res_mix.hex"}, res_mix, 0, result_count - 1);
      if ($isunknown(cfg_alt[1]) || $isunknown(res_alt[result_count - 1]) || $isunknown(res_mix[result_count - 1])) begin
        fail($sformatf("case %s has no usable alternative configuration", case_path));
        $finish;
      end
      have_alt = 1'b1;
    end
    pair_passes();
    if (have_alt) begin
      $readmemh({case_path, "/flags_alt.hex"}, pass_flags_alt, 0, pass_count - 1);
      $readmemh({case_path, "/flags_mix.hex"}, pass_flags_mix, 0, pass_count - 1);
    end
  endtask

  // Lists end on their flag or at 512 words, groups on their flag or at V words.
  task automatic pair_passes();
    int source_index;
    int target_index;
    int list_start;
    int list_length;
    int group_length;
    int results;
    bit last_group;

    pass_count = 0;
    list_count = 0;
    results = 0;
    source_index = 0;
    target_index = 0;
    while (source_index < source_count && target_index < target_count) begin
      list_start = source_index;
      list_length = 0;
      while (source_index < source_count) begin
        list_length++;
        source_index++;
        if (src_words[source_index - 1][127] || list_length == MAX_LIST)
          break;
      end
      if (!src_words[source_index - 1][127] && list_length < MAX_LIST)
        break;

      last_group = 1'b0;
      while (!last_group && target_index < target_count) begin
        group_length = 0;
        while (target_index < target_count) begin
          group_length++;
          target_index++;
          if (tgt_words[target_index - 1][112] || group_length == V)
            break;
        end
        if (!tgt_words[target_index - 1][112] && group_length < V)
          break;
        last_group = tgt_words[target_index - 1][113];
        pass_sources[pass_count] = list_length;
        pass_rounds[pass_count] = (list_length + TILES - 1) / TILES;
        pass_targets[pass_count] = group_length;
        pass_source_last[pass_count] = source_index - 1;
        pass_target_last[pass_count] = target_index - 1;
        pass_result_base[pass_count] = results;
        pass_list[pass_count] = list_count;
        results += group_length;
        pass_count++;
      end
      list_source_end[list_count] = source_index;
      list_target_end[list_count] = target_index;
      list_pass_end[list_count] = pass_count;
      list_count++;
    end

    // pass sizes of the vectors
    $readmemh({case_path, "/passes.hex"}, pass_sizes, 0, pass_count - 1);
    for (int index = 0; index < pass_count; index++) begin
      if ($isunknown(pass_sizes[index]) || int'(pass_sizes[index]) != pass_targets[index])
        fail($sformatf("pass %0d: %0d targets by the words, %0d by passes.hex", index, pass_targets[index],
                       int'(pass_sizes[index])));
    end
    if (results != result_count)
      fail($sformatf("%0d results by the words, %0d by count.hex", results, result_count));
    $readmemh({case_path, "/flags.hex"}, pass_flags, 0, pass_count - 1);
  endtask

  // STREAM DRIVERS

  int src_next;         // next source word to offer
  int src_stop;         // one past the last word of this traffic
  int tgt_next;
  int tgt_stop;
  bit src_taken;
  bit tgt_taken;
  bit streams_on;
  int src_accept [MAX_SOURCES];   // by word of the traffic, which may repeat the case's words
  int tgt_accept [MAX_TARGETS];

  // A traffic offers a range of lists, with their groups, a number of times over.
  int traffic_source_from;
  int traffic_source_span;
  int traffic_target_from;
  int traffic_target_span;
  int traffic_pass_from;
  int traffic_pass_span;

  function automatic int case_pass(input int pass);
    return traffic_pass_from + pass % traffic_pass_span;
  endfunction

  function automatic int pass_source_done(input int pass);
    return (pass / traffic_pass_span) * traffic_source_span + pass_source_last[case_pass(pass)] - traffic_source_from;
  endfunction

  function automatic int pass_target_done(input int pass);
    return (pass / traffic_pass_span) * traffic_target_span + pass_target_last[case_pass(pass)] - traffic_target_from;
  endfunction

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
        src_data = src_words[traffic_source_from + src_next % traffic_source_span];
      end
    end
    else if (!streams_on || src_next >= src_stop) begin
      src_valid = 1'b0;
      src_data = (stall_percent != 0) ? random_word() : '0;
    end

    if (streams_on && tgt_next < tgt_stop && (tgt_valid !== 1'b1 || tgt_taken)) begin
      if (stall_now()) begin
        tgt_valid = 1'b0;
        tgt_data = random_word();
      end
      else begin
        tgt_valid = 1'b1;
        tgt_data = tgt_words[traffic_target_from + tgt_next % traffic_target_span];
      end
    end
    else if (!streams_on || tgt_next >= tgt_stop) begin
      tgt_valid = 1'b0;
      tgt_data = (stall_percent != 0) ? random_word() : '0;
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

  // RESET MONITOR AND READY CHECKS

  int  edges_in_reset;     // rising edges since rst_n fell
  int  ready_deadline;     // last cycle by which both readies must have risen
  bit  src_ready_seen;
  bit  tgt_ready_seen;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (src_ready !== 1'b0)
        fail("src_ready is not low while rst_n is low");
      if (tgt_ready !== 1'b0)
        fail("tgt_ready is not low while rst_n is low");
    end
    else begin
      if (checks_on && $isunknown({src_ready, tgt_ready}))
        fail("a ready is unknown");
    end

    if (ready_deadline >= 0) begin
      if (src_ready === 1'b1)
        src_ready_seen = 1'b1;
      if (tgt_ready === 1'b1)
        tgt_ready_seen = 1'b1;
      if (cycle >= ready_deadline) begin
        if (!src_ready_seen)
          fail($sformatf("src_ready has not risen %0d cycles after rst_n rose", READY_RISE));
        if (!tgt_ready_seen)
          fail($sformatf("tgt_ready has not risen %0d cycles after rst_n rose", READY_RISE));
        ready_deadline = -1;
      end
    end
  end

  // RESULT, ORDER AND SCHEDULE CHECKER

  // Windows in which a pass may start later than the rule, after a ring write or a reset.
  int window_from [MAX_WINDOWS];
  int window_end [MAX_WINDOWS];
  int window_count;

  // Configurations that a pass may use: bit 0 the case's (old), bit 1 the alternative (new), bit 2 the new
  // SOFTENING with the old SCALE (mixed), which only passes between the two writes of a change may use.
  // Every pass of the ring update differs under the three, so a pass that matches one of them used exactly it.
  localparam bit [2:0] SET_OLD   = 3'b001;
  localparam bit [2:0] SET_NEW   = 3'b010;
  localparam bit [2:0] SET_MIXED = 3'b100;

  bit [2:0] epoch_sets;
  bit       change_on;
  int       change_earliest;   // passes starting before this use the old configuration
  int       change_latest;     // passes starting after this use the new one
  int       last_category;     // 0 old, 1 mixed, 2 new, never lower
  bit       between_allowed;   // the change takes two writes
  int       passes_old;
  int       passes_between;
  int       passes_new;
  int       previous_category; // of the pass before in this traffic, or -1
  int       start_gap;         // from the previous pass's start to this one's
  int       config_gaps;       // configuration changes between passes, each checked against CONFIG_GAP
  int       crossing_new;      // crossing steps after which the compute side held the new word
  logic [31:0] status_expected;

  bit results_on;            // results of the current traffic may come
  int expect_pass;           // pass whose results come next
  int expect_stop;           // one past the last pass of the current traffic
  int expect_index;          // results of expect_pass already seen
  int pass_first_cycle;
  bit [2:0] pass_sets;
  bit previous_on;
  int previous_start;
  int previous_rounds;
  int strict_passes;
  int relaxed_passes;
  int passes_done;           // passes completed since rst_n, for PASS_COUNT
  int last_result_cycle;
  real last_result_ns;
  int results_seen;

  function automatic bit in_window(input int start);
    for (int index = 0; index < window_count; index++) begin
      if (start >= window_from[index] && start <= window_end[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic open_window(input int from, input int stop);
    if (window_count < MAX_WINDOWS) begin
      window_from[window_count] = from;
      window_end[window_count] = stop;
      window_count++;
    end
  endtask

  task automatic start_pass(input int pass);
    int predicted;
    int first_predicted;
    int actual_start;
    int source_cycle;
    int target_cycle;

    source_cycle = src_accept[pass_source_done(pass)];
    target_cycle = tgt_accept[pass_target_done(pass)];
    if (source_cycle < 0 || target_cycle < 0) begin
      fail($sformatf("pass %0d: a result came before its list or group was accepted", pass));
      return;
    end
    predicted = source_cycle + ACCEPT_DELAY;
    if (target_cycle + ACCEPT_DELAY > predicted)
      predicted = target_cycle + ACCEPT_DELAY;
    if (previous_on && previous_start + ((previous_rounds * V > MIN_PASS_SPACING) ? previous_rounds * V
                                                                                   : MIN_PASS_SPACING) > predicted)
      predicted = previous_start + ((previous_rounds * V > MIN_PASS_SPACING) ? previous_rounds * V : MIN_PASS_SPACING);
    first_predicted = predicted + (pass_rounds[case_pass(pass)] - 1) * V + PASS_LATENCY;

    // A pass that may wait for a configuration is only bounded from below. Its order and results still count.
    if (in_window(predicted)) begin
      relaxed_passes++;
      if (cycle < first_predicted)
        fail($sformatf("pass %0d: first result in cycle %0d, before the earliest legal cycle %0d", pass, cycle,
                       first_predicted));
    end
    else begin
      strict_passes++;
      if (cycle != first_predicted)
        fail($sformatf("pass %0d: first result in cycle %0d, expected %0d (list done %0d, group done %0d)", pass,
                       cycle, first_predicted, source_cycle, target_cycle));
    end
    actual_start = cycle - (pass_rounds[case_pass(pass)] - 1) * V - PASS_LATENCY;
    start_gap = previous_on ? actual_start - previous_start : 32'h7fff_ffff;
    previous_on = 1'b1;
    previous_start = actual_start;
    previous_rounds = pass_rounds[case_pass(pass)];
    pass_first_cycle = cycle;

    pass_sets = epoch_sets;
    if (change_on) begin
      if (actual_start < change_earliest)
        pass_sets = SET_OLD;
      else if (actual_start > change_latest)
        pass_sets = SET_NEW;
      else
        pass_sets = between_allowed ? (SET_OLD | SET_MIXED | SET_NEW) : (SET_OLD | SET_NEW);
      if (last_category == 1)
        pass_sets = pass_sets & (SET_MIXED | SET_NEW);
      if (last_category == 2)
        pass_sets = pass_sets & SET_NEW;
      if (pass_sets == 3'b000)
        fail($sformatf("pass %0d starts in cycle %0d, after a pass with the new configuration", pass, actual_start));
    end
  endtask

  function automatic int category_of(input bit [2:0] sets);
    case (sets)
      SET_OLD:   return 0;
      SET_MIXED: return 1;
      SET_NEW:   return 2;
      default:   return -1;
    endcase
  endfunction

  task automatic finish_pass(input int pass);
    int category;
    int index;

    index = case_pass(pass);
    category = category_of(pass_sets);
    if (category < 0) begin
      fail($sformatf("pass %0d matches configurations %b, not exactly one", pass, pass_sets));
    end
    else begin
      // A pass that takes a new configuration waits until the pass before it has taken its scales.
      if (previous_category >= 0 && category != previous_category) begin
        config_gaps++;
        if (start_gap < CONFIG_GAP)
          fail($sformatf("pass %0d changes configuration %0d cycles after the previous pass started, %0d at least",
                         pass, start_gap, CONFIG_GAP));
      end
      previous_category = category;
      case (category)
        0: status_expected |= pass_flags[index];
        1: status_expected |= pass_flags_mix[index];
        default: status_expected |= pass_flags_alt[index];
      endcase
    end
    if (change_on) begin
      case (category)
        0: passes_old++;
        1: passes_between++;
        2: passes_new++;
        default: ;
      endcase
      if (category > last_category)
        last_category = category;
    end
    passes_done++;
  endtask

  always @(posedge clk) begin
    logic [RESULT_BITS-1:0] main_word;
    logic [RESULT_BITS-1:0] alt_word;
    logic [RESULT_BITS-1:0] mix_word;
    bit [2:0] agree;

    // res_valid must be low from the third edge after rst_n falls
    if (rst_n === 1'b0)
      edges_in_reset++;
    if (rst_n === 1'b0 && edges_in_reset >= 4 && results_on) begin
      results_on = 1'b0;
      expect_index = 0;
    end

    if (checks_on && !(rst_n === 1'b0 && edges_in_reset < 4 && !results_on)) begin
      if (res_valid === 1'b1) begin
        if (!results_on || expect_pass >= expect_stop) begin
          fail($sformatf("unexpected result %h", res_data));
        end
        else begin
          if (expect_index == 0)
            start_pass(expect_pass);
          else if (cycle != pass_first_cycle + expect_index)
            fail($sformatf("pass %0d: result %0d in cycle %0d, not consecutive", expect_pass, expect_index, cycle));

          main_word = res_main[pass_result_base[case_pass(expect_pass)] + expect_index];
          alt_word = have_alt ? res_alt[pass_result_base[case_pass(expect_pass)] + expect_index] : main_word;
          mix_word = have_alt ? res_mix[pass_result_base[case_pass(expect_pass)] + expect_index] : main_word;
          agree = {res_data === mix_word, res_data === alt_word, res_data === main_word};
          if ((agree & pass_sets) == 3'b000) begin
            if (pass_sets == SET_NEW)
              fail($sformatf("pass %0d result %0d: %h, expected %h (new configuration)", expect_pass, expect_index,
                             res_data, alt_word));
            else if (pass_sets == SET_MIXED)
              fail($sformatf("pass %0d result %0d: %h, expected %h (mixed configuration)", expect_pass,
                             expect_index, res_data, mix_word));
            else if (pass_sets == SET_OLD)
              fail($sformatf("pass %0d result %0d: %h, expected %h", expect_pass, expect_index, res_data, main_word));
            else
              fail($sformatf("pass %0d result %0d: %h matches none of configurations %b", expect_pass,
                             expect_index, res_data, pass_sets));
          end
          pass_sets = pass_sets & agree;
          results_seen++;
          last_result_cycle = cycle;
          last_result_ns = $realtime;
          expect_index++;
          if (expect_index == pass_targets[case_pass(expect_pass)]) begin
            finish_pass(expect_pass);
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

  logic [PACKET_BITS-1:0] packet_sent [MAX_PACKETS];
  logic [PACKET_BITS-1:0] packet_expected [MAX_PACKETS];
  logic [PACKET_BITS-1:0] packet_mask [MAX_PACKETS];
  logic [PACKET_BITS-1:0] packet_received [MAX_PACKETS];
  int                     packet_start [MAX_PACKETS];
  int                     packet_state [MAX_PACKETS];   // 0 queued, 1 on the ring, 2 back, 3 lost
  bit                     packet_lost [MAX_PACKETS];    // sent while the segment is still in reset
  int                     packet_window [MAX_PACKETS];  // window that the answer closes, or -1
  int                     packet_count;
  int                     ring_queue [$];               // packet * 64 + bit
  int                     ring_checked;                 // oldest packet still on the ring
  int                     ring_not_before;              // first ring cycle in which a packet may start
  logic [31:0]            host_softening;
  logic [31:0]            host_scale;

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
      if (position == 0) begin
        packet_start[packet] = ring_cycle;
        packet_state[packet] = 1;
      end
    end
    else begin
      ring_in_data = 1'b0;
      ring_in_mark = 1'b0;
    end
  end

  // Every ring_out bit is compared: the delayed answer inside a packet's window, zero elsewhere.
  always @(posedge ring_clk) begin
    int packet;
    int position;
    logic expected_data;
    logic expected_mark;
    bit checked;

    expected_data = 1'b0;
    expected_mark = 1'b0;
    checked = 1'b1;

    while (ring_checked < packet_count && packet_state[ring_checked] >= 2)
      ring_checked++;
    packet = ring_checked;
    if (packet < packet_count && packet_state[packet] == 1) begin
      position = ring_cycle - packet_start[packet] - SEGMENT_DELAY;
      // A lost packet leaves no mark, and its later bits pass as plain data, which is not checked.
      if (position >= 0 && position < PACKET_BITS) begin
        expected_data = packet_expected[packet][position];
        expected_mark = (position == 0) && !packet_lost[packet];
        checked = packet_mask[packet][position] && !packet_lost[packet];
        packet_received[packet][position] = ring_out_data;
        if (position == PACKET_BITS - 1 && packet_state[packet] == 1) begin
          packet_state[packet] = packet_lost[packet] ? 3 : 2;
          if (packet_window[packet] >= 0)
            window_end[packet_window[packet]] = cycle + ns_to_cycles(TRANSFER_NS) + HOLD_CYCLES;
        end
      end
    end

    if (ring_rst_n === 1'b0) begin
      if (ring_out_data !== 1'b0 || ring_out_mark !== 1'b0)
        fail("ring_out is not low while ring_rst_n is low");
    end
    else if (checks_on) begin
      if (ring_out_mark !== expected_mark)
        fail($sformatf("ring_out_mark %b, expected %b (packet %0d)", ring_out_mark, expected_mark, packet));
      if (checked && ring_out_data !== expected_data)
        fail($sformatf("ring_out_data %b, expected %b (packet %0d bit %0d)", ring_out_data, expected_data, packet,
                       ring_cycle - packet_start[packet] - SEGMENT_DELAY));
    end
    ring_cycle++;
  end

  function automatic logic [PACKET_BITS-1:0] make_packet(input logic [3:0] hop, input bit write, input bit done,
                                                       input logic [3:0] address, input logic [31:0] data);
    logic [PACKET_BITS-1:0] packet;
    packet = '0;
    packet[3:0] = hop;
    packet[4] = write;
    packet[5] = done;
    packet[11:8] = address;
    packet[47:16] = data;
    return packet;
  endfunction

  // Queues a packet and works out its answer from the host's copy of the registers. A packet sent as lost
  // changes no register.
  task automatic ring_send(input logic [3:0] hop, input bit write, input bit done, input logic [3:0] address,
                           input logic [31:0] data, input bit lost, output int packet);
    logic [PACKET_BITS-1:0] sent;
    logic [PACKET_BITS-1:0] answer;
    logic [PACKET_BITS-1:0] mask;

    sent = make_packet(hop, write, done, address, data);
    answer = sent;
    mask = '1;
    if (!done) begin
      if (hop != 4'd0) begin
        answer[3:0] = hop - 4'd1;
      end
      else begin
        answer[5] = 1'b1;
        case (address)
          ADDR_SOFTENING: begin
            if (write && !lost)
              host_softening = {12'd0, data[SOFTENING_BITS-1:0]};
            answer[47:16] = host_softening;
          end
          ADDR_SCALE: begin
            if (write && !lost)
              host_scale = {16'd0, data[15:0]};
            answer[47:16] = host_scale;
          end
          ADDR_PASS_COUNT, ADDR_STATUS: begin
            mask[47:16] = '0;
          end
          default: begin
            answer[47:16] = '0;
          end
        endcase
      end
    end

    packet = packet_count;
    packet_sent[packet] = sent;
    packet_expected[packet] = answer;
    packet_mask[packet] = mask;
    packet_received[packet] = '0;
    packet_start[packet] = -1;
    packet_state[packet] = 0;
    packet_lost[packet] = lost;
    packet_window[packet] = -1;
    packet_count++;
    for (int position = 0; position < PACKET_BITS; position++)
      ring_queue.push_back(packet * 64 + position);

    // a transfer may hold back the passes after the segment has the whole packet
    if (write && !done && !lost && hop == 4'd0
        && (address == ADDR_SOFTENING || address == ADDR_SCALE || address == ADDR_STATUS)) begin
      packet_window[packet] = window_count;
      open_window(cycle + ns_to_cycles((PACKET_BITS - 2) * RING_PERIOD), 32'h7fff_ffff);
    end
  endtask

  task automatic ring_wait(input int packet);
    wait (packet_state[packet] >= 2);
  endtask

  task automatic ring_access(input logic [3:0] hop, input bit write, input logic [3:0] address,
                             input logic [31:0] data, output logic [31:0] value);
    int packet;
    ring_send(hop, write, 1'b0, address, data, 1'b0, packet);
    ring_wait(packet);
    value = packet_received[packet][47:16];
    #(period_ns / 4.0);
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(4'd0, 1'b1, address, data, value);
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    ring_access(4'd0, 1'b0, address, 32'd0, value);
  endtask

  task automatic configure(input logic [31:0] softening, input logic [31:0] scale);
    int first;
    int second;
    ring_send(4'd0, 1'b1, 1'b0, ADDR_SOFTENING, softening, 1'b0, first);
    ring_send(4'd0, 1'b1, 1'b0, ADDR_SCALE, scale, 1'b0, second);
    ring_wait(second);
    #(period_ns / 4.0);
  endtask

  // RESETS

  task automatic assert_rst_n();
    rst_n = 1'b0;
    edges_in_reset = 0;
    previous_on = 1'b0;
    previous_category = -1;
    status_expected = '0;
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    ready_deadline = cycle + READY_RISE;
    src_ready_seen = 1'b0;
    tgt_ready_seen = 1'b0;
    passes_done = 0;
    open_window(cycle, cycle + ns_to_cycles(SETTLE_NS));
  endtask

  task automatic assert_ring_rst_n();
    ring_rst_n = 1'b0;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_state[packet] <= 1) begin
        packet_state[packet] = 3;
        if (packet_window[packet] >= 0)
          window_end[packet_window[packet]] = cycle + ns_to_cycles(SETTLE_NS);
      end
    end
    ring_queue.delete();
    host_softening = '0;
    host_scale = '0;
  endtask

  // The segment leaves reset on the second ring_clk edge after the rise, so the first bit it takes is the one
  // sampled on the third. The host starts packets no earlier.
  task automatic release_ring_rst_n();
    ring_rst_n = 1'b1;
    ring_not_before = ring_cycle + RING_START - 1;
  endtask

  // TRAFFIC

  // Offers lists first to last (with their groups) the given number of times and expects their passes in order.
  task automatic start_traffic(input int first_list, input int last_list, input int repeats = 1);
    traffic_source_from = (first_list == 0) ? 0 : list_source_end[first_list - 1];
    traffic_target_from = (first_list == 0) ? 0 : list_target_end[first_list - 1];
    traffic_pass_from = (first_list == 0) ? 0 : list_pass_end[first_list - 1];
    traffic_source_span = list_source_end[last_list] - traffic_source_from;
    traffic_target_span = list_target_end[last_list] - traffic_target_from;
    traffic_pass_span = list_pass_end[last_list] - traffic_pass_from;
    if (repeats * traffic_source_span > MAX_SOURCES || repeats * traffic_target_span > MAX_TARGETS) begin
      fail("traffic too long for the bench's tables");
      $finish;
    end
    for (int index = 0; index < repeats * traffic_source_span; index++)
      src_accept[index] = -1;
    for (int index = 0; index < repeats * traffic_target_span; index++)
      tgt_accept[index] = -1;

    expect_pass = 0;
    expect_stop = repeats * traffic_pass_span;
    previous_category = -1;
    expect_index = 0;
    results_on = 1'b1;

    src_next = 0;
    src_stop = repeats * traffic_source_span;
    tgt_next = 0;
    tgt_stop = repeats * traffic_target_span;
    src_taken = 1'b0;
    tgt_taken = 1'b0;
    src_valid = 1'b0;
    tgt_valid = 1'b0;
    streams_on = 1'b1;
  endtask

  task automatic stop_traffic();
    streams_on = 1'b0;
  endtask

  task automatic wait_passes(input int passes, input int limit_cycles);
    int deadline;
    deadline = cycle + limit_cycles;
    while (expect_pass < passes && cycle < deadline)
      wait_cycles(1);
    if (expect_pass < passes)
      fail($sformatf("only %0d of the first %0d passes seen", expect_pass, passes));
  endtask

  task automatic wait_results(input int limit_cycles);
    int deadline;
    deadline = cycle + limit_cycles;
    while (expect_pass < expect_stop && cycle < deadline)
      wait_cycles(1);
    if (expect_pass < expect_stop)
      fail($sformatf("results missing: %0d of %0d passes seen", expect_pass, expect_stop));
    wait_cycles(8);
  endtask

  task automatic check_pass_count();
    logic [31:0] value;
    wait_ns(REFRESH_NS);
    read_register(ADDR_PASS_COUNT, value);
    if (value != 32'(passes_done))
      fail($sformatf("PASS_COUNT %0d, expected %0d", value, passes_done));
  endtask

  task automatic check_register(input logic [3:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // TESTS

  // Both resets from time zero, then the case's configuration over the ring and time for it to arrive.
  task automatic power_up(input int clk_cycles, input int ring_cycles);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    edges_in_reset = 0;
    fork
      begin
        wait_cycles(clk_cycles);
        release_rst_n();
      end
      begin
        wait_ring_cycles(ring_cycles);
        release_ring_rst_n();
      end
    join
    wait_ring_cycles(4);
    configure(cfg_main[0], cfg_main[1]);
    wait_ns(SETTLE_NS);
  endtask

  task automatic run_plain(input int limit_cycles);
    start_traffic(0, list_count - 1);
    wait_results(limit_cycles);
    stop_traffic();
    check_pass_count();
  endtask

  task automatic test_workload();
    int interactions;
    int sustained_cycles;
    real figure;

    run_plain(40000);
    interactions = 0;
    for (int pass = 0; pass < pass_count; pass++)
      interactions += pass_sources[pass] * pass_targets[pass];
    sustained_cycles = last_result_cycle - src_accept[list_source_end[0] - 1];
    figure = real'(interactions) / real'(sustained_cycles);
    $display("FIGURE interactions_per_cycle %.3f", figure);
    if (figure < FIGURE_MIN)
      fail($sformatf("interactions_per_cycle %.3f is below %.1f", figure, FIGURE_MIN));

    // power window over the same cycles
    $display("FIGURE workload_start_ns %0.3f", last_result_ns - real'(sustained_cycles) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", last_result_ns);
  endtask

  // Overflow flags of the saturating lists, read over the ring, cleared by W1C and read again.
  task automatic test_edge();
    logic [31:0] flags;
    logic [31:0] value;

    check_register(ADDR_STATUS, 32'd0, "STATUS before traffic");
    run_plain(40000);
    flags = '0;
    for (int pass = 0; pass < pass_count; pass++)
      flags |= pass_flags[pass];
    if (flags == 0)
      fail("the edge case sets no overflow flag");
    check_register(ADDR_STATUS, flags, "STATUS after the saturating passes");
    write_register(ADDR_STATUS, flags);
    wait_ns(SETTLE_NS);
    check_register(ADDR_STATUS, 32'd0, "STATUS after the flags were cleared");

    // packets for other clusters
    begin
      int packet;
      ring_send(4'd1, 1'b1, 1'b0, ADDR_SCALE, 32'h0000_7f7f, 1'b0, packet);
      ring_wait(packet);
      ring_send(4'd3, 1'b0, 1'b0, ADDR_SOFTENING, 32'h1234_5678, 1'b0, packet);
      ring_wait(packet);
      ring_send(4'd0, 1'b1, 1'b1, ADDR_SOFTENING, 32'h0000_0001, 1'b0, packet);
      ring_wait(packet);
      #(period_ns / 4.0);
    end
    check_register(ADDR_SCALE, cfg_main[1], "SCALE after packets for other clusters");
    check_register(ADDR_SOFTENING, cfg_main[0], "SOFTENING after packets for other clusters");

    // read-only and unused addresses
    write_register(ADDR_PASS_COUNT, 32'h0000_00ff);
    write_register(4'd9, 32'hffff_ffff);
    check_register(4'd9, 32'd0, "an unused address");
    wait_ns(SETTLE_NS);
    check_pass_count();

    // configuration unchanged by all of the above
    start_traffic(0, list_count - 1);
    wait_results(40000);
    stop_traffic();
  endtask

  // The first list from which every list has at most eight sources, so that each of its passes is one round.
  function automatic int first_short_list();
    int list;
    list = list_count;
    while (list > 0 && list_source_end[list - 1] - ((list > 1) ? list_source_end[list - 2] : 0) <= TILES)
      list--;
    return list;
  endfunction

  // The alternative configuration is written, SOFTENING first, while one-round passes run back to back. Passes
  // that start between the two transfers use the new softening with the old scale, so every pass must use exactly
  // the old, the mixed or the new configuration, in that order.
  task automatic test_ring_update();
    int packet;
    int lead_ns;
    int send_cycle;
    int short_list;

    if (!$value$plusargs("lead_ns=%d", lead_ns))
      lead_ns = 100;
    short_list = first_short_list();
    if (short_list == 0 || short_list >= list_count - 1) begin
      fail("the case has no run of one-round passes after longer ones");
      return;
    end
    if (cfg_alt[0] == cfg_main[0] || cfg_alt[1] == cfg_main[1]) begin
      fail("the alternative configuration does not change both registers");
      return;
    end

    change_on = 1'b1;
    change_earliest = 32'h7fff_ffff;
    change_latest = 32'h7fff_ffff;
    last_category = 0;
    start_traffic(0, list_count - 1);
    wait_passes(list_pass_end[short_list - 1], 20000);
    wait_ns(real'(lead_ns));

    send_cycle = cycle;
    ring_send(4'd0, 1'b1, 1'b0, ADDR_SOFTENING, cfg_alt[0], 1'b0, packet);
    ring_send(4'd0, 1'b1, 1'b0, ADDR_SCALE, cfg_alt[1], 1'b0, packet);
    between_allowed = 1'b1;

    // The segment cannot act on the first write before its last bit is in, and acts on the last before it
    // leaves. The transfer then takes at most 400 ns, and the pass that applies it waits for the pipeline.
    change_earliest = send_cycle + ns_to_cycles(PACKET_BITS * RING_PERIOD);
    change_latest = send_cycle + ns_to_cycles((2 * PACKET_BITS + SEGMENT_DELAY) * RING_PERIOD + TRANSFER_NS)
                    + HOLD_CYCLES;
    ring_wait(packet);
    wait_results(60000);
    stop_traffic();
    $display("ring_update: %0d passes with the old configuration, %0d mixed, %0d with the new, %0d changes",
             passes_old, passes_between, passes_new, config_gaps);
    if (passes_old == 0 || passes_between == 0 || passes_new == 0)
      fail("the passes did not run under all three configurations");

    // later passes, and the flags of the passes under their own configurations
    wait_ns(SETTLE_NS);
    start_traffic(0, short_list - 1);
    wait_results(40000);
    stop_traffic();
    check_pass_count();
    check_register(ADDR_STATUS, status_expected, "STATUS after the configuration change");
  endtask

  // Each reset alone in mid-traffic, both together at their shortest, and accesses right after each.
  task automatic test_resets();
    logic [31:0] value;
    int packet;
    int cut;

    // rst_n alone in mid-traffic, with no ring write after it
    start_traffic(0, list_count - 1);
    wait_passes(2, 20000);
    wait_cycles(5);
    cut = results_seen;
    assert_rst_n();
    wait_cycles(RESET_CYCLES);
    release_rst_n();
    start_traffic(0, list_count - 1);
    wait_results(40000);
    stop_traffic();
    if (cut == 0)
      fail("no result came before the compute reset");
    check_pass_count();

    // ring_rst_n alone while a packet is inside the segment
    start_traffic(0, list_count - 1);
    wait_cycles(60);
    ring_send(4'd0, 1'b0, 1'b0, ADDR_SCALE, 32'd0, 1'b0, packet);
    wait (packet_state[packet] == 1);
    wait_ring_cycles(20);
    assert_ring_rst_n();
    wait_ring_cycles(RING_RESET_CYCLES);
    release_ring_rst_n();
    ring_send(4'd0, 1'b0, 1'b0, ADDR_SOFTENING, 32'd0, 1'b0, packet);
    ring_wait(packet);
    if (packet_start[packet] != ring_not_before)
      fail("the first packet after ring_rst_n did not start on the third edge");
    if (packet_state[packet] != 2)
      fail("a packet started on the third ring_clk edge after ring_rst_n rose was not answered");
    else if (packet_received[packet][47:16] !== 32'd0)
      fail("SOFTENING is not cleared by ring_rst_n");
    wait_results(40000);
    stop_traffic();
    check_register(ADDR_SCALE, 32'd0, "SCALE after ring_rst_n");
    check_pass_count();

    // A write that starts on the second edge meets the segment in reset, so it is lost and SCALE stays cleared.
    start_traffic(0, list_count - 1);
    wait_cycles(60);
    assert_ring_rst_n();
    wait_ring_cycles(RING_RESET_CYCLES);
    release_ring_rst_n();
    ring_not_before = ring_not_before - 1;
    ring_send(4'd0, 1'b1, 1'b0, ADDR_SCALE, 32'h0000_7f7f, 1'b1, packet);
    wait (packet_state[packet] >= 2);
    if (packet_start[packet] != ring_not_before)
      fail("the lost packet did not start on the second edge after ring_rst_n");
    check_register(ADDR_SCALE, 32'd0, "SCALE after a write that met the ring reset");
    wait_results(40000);
    stop_traffic();

    // compute configuration kept
    start_traffic(0, list_count - 1);
    wait_results(40000);
    stop_traffic();

    // both resets together
    assert_rst_n();
    assert_ring_rst_n();
    fork
      begin
        wait_cycles(RESET_CYCLES);
        release_rst_n();
      end
      begin
        wait_ring_cycles(RING_RESET_CYCLES);
        release_ring_rst_n();
      end
    join
    wait_ring_cycles(4);
    check_register(ADDR_SOFTENING, 32'd0, "SOFTENING after both resets");
    configure(cfg_main[0], cfg_main[1]);
    start_traffic(0, list_count - 1);
    wait_results(40000);
    stop_traffic();
    check_pass_count();
  endtask

  // A reset in each cycle around a configuration transfer. Each swept transfer changes one register, so the
  // compute side goes round old, mixed, new, mixed, old, and a word that arrived in part would match none of the
  // result sets. The ring registers are read back after every reset, and the next pass shows the compute side's copy.
  function automatic bit [2:0] crossing_from(input int kind);
    case (kind % 4)
      0: return SET_OLD;
      1: return SET_MIXED;
      2: return SET_NEW;
      default: return SET_MIXED;
    endcase
  endfunction

  function automatic bit [2:0] crossing_to(input int kind);
    return crossing_from(kind + 1);
  endfunction

  // A ring reset clears both registers, so both are written again before the next transfer.
  task automatic crossing_prepare(input int kind);
    case (crossing_from(kind))
      SET_OLD: configure(cfg_main[0], cfg_main[1]);
      SET_MIXED: configure(cfg_alt[0], cfg_main[1]);
      default: configure(cfg_alt[0], cfg_alt[1]);
    endcase
  endtask

  task automatic crossing_step(input int kind, input bit ring_side, input int offset, input int list);
    int packet;
    int first;
    int second;

    case (kind % 4)
      0: ring_send(4'd0, 1'b1, 1'b0, ADDR_SOFTENING, cfg_alt[0], 1'b0, packet);
      1: ring_send(4'd0, 1'b1, 1'b0, ADDR_SCALE, cfg_alt[1], 1'b0, packet);
      2: ring_send(4'd0, 1'b1, 1'b0, ADDR_SCALE, cfg_main[1], 1'b0, packet);
      default: ring_send(4'd0, 1'b1, 1'b0, ADDR_SOFTENING, cfg_main[0], 1'b0, packet);
    endcase
    wait (packet_state[packet] == 1);

    // A ring reset leaves the compute side with one word or the other. After a compute reset the compute side
    // asks for the ring's registers, which hold the new value once the write is back.
    if (ring_side) begin
      wait_ring_cycles(offset - 1);
      assert_ring_rst_n();
      wait_ring_cycles(RING_RESET_CYCLES);
      release_ring_rst_n();
      epoch_sets = crossing_from(kind) | crossing_to(kind);
    end
    else begin
      wait_cycles(offset);
      assert_rst_n();
      wait_cycles(RESET_CYCLES);
      release_rst_n();
      ring_wait(packet);
      epoch_sets = crossing_to(kind);
    end
    wait_ns(TRANSFER_NS);
    start_traffic(list, list);
    wait_results(4000);
    stop_traffic();
    epoch_sets = SET_OLD;
    if (previous_category >= 0 && category_of(crossing_to(kind)) == previous_category)
      crossing_new++;

    ring_send(4'd0, 1'b0, 1'b0, ADDR_SOFTENING, 32'd0, 1'b0, first);
    ring_send(4'd0, 1'b0, 1'b0, ADDR_SCALE, 32'd0, 1'b0, second);
  endtask

  task automatic test_crossing();
    string sweep;
    int first_offset;
    int last_offset;
    int clk_step;
    int short_list;
    int iterations;

    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "ring";
    if (!$value$plusargs("from=%d", first_offset))
      first_offset = 46;
    if (!$value$plusargs("to=%d", last_offset))
      last_offset = 58;
    if (!$value$plusargs("clk_step=%d", clk_step))
      clk_step = 5;
    short_list = first_short_list();
    iterations = 0;

    // ring_rst_n at each ring cycle from the packet's start, twice, over the four kinds of transfer in turn
    if (sweep == "ring") begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          crossing_prepare(iterations);
          crossing_step(iterations, 1'b1, offset, short_list + iterations % (list_count - short_list));
          iterations++;
        end
      end
    end

    // rst_n over the same span in steps prime to the ring period. The ring keeps its registers, so each
    // transfer starts from where the one before left the configuration.
    else begin
      for (int offset = ns_to_cycles((first_offset - 2) * RING_PERIOD); offset <= ns_to_cycles(last_offset * RING_PERIOD);
           offset += clk_step) begin
        crossing_step(iterations, 1'b0, offset, short_list + iterations % (list_count - short_list));
        iterations++;
      end
    end
    wait_ring_cycles(2 * PACKET_BITS + SEGMENT_DELAY);
    $display("crossing: %0d resets during transfers, %0d left the new word", iterations, crossing_new);
    if (sweep == "ring" && (crossing_new == 0 || crossing_new == iterations))
      fail("the ring resets did not straddle the transfer");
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
    traffic_source_from = 0;
    traffic_source_span = 1;
    traffic_target_from = 0;
    traffic_target_span = 1;
    traffic_pass_from = 0;
    traffic_pass_span = 1;
    src_next = 0;
    src_stop = 0;
    tgt_next = 0;
    tgt_stop = 0;
    src_taken = 1'b0;
    tgt_taken = 1'b0;
    edges_in_reset = 0;
    ready_deadline = -1;
    src_ready_seen = 1'b0;
    tgt_ready_seen = 1'b0;
    window_count = 0;
    epoch_sets = SET_OLD;
    change_on = 1'b0;
    change_earliest = 0;
    change_latest = 0;
    last_category = 0;
    between_allowed = 1'b0;
    passes_old = 0;
    passes_between = 0;
    passes_new = 0;
    previous_category = -1;
    start_gap = 0;
    config_gaps = 0;
    crossing_new = 0;
    status_expected = '0;
    results_on = 1'b0;
    expect_pass = 0;
    expect_stop = 0;
    expect_index = 0;
    pass_first_cycle = 0;
    pass_sets = 3'b001;
    previous_on = 1'b0;
    previous_start = 0;
    previous_rounds = 0;
    strict_passes = 0;
    relaxed_passes = 0;
    passes_done = 0;
    last_result_cycle = 0;
    last_result_ns = 0.0;
    results_seen = 0;
    packet_count = 0;
    ring_checked = 0;
    ring_not_before = 0;
    host_softening = '0;
    host_scale = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/top";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 1;
    stall_percent = 0;

    case (test_name)
      "workload", "short", "edge", "ring_update", "resets": load_case(test_name);
      "stalls": begin
        load_case("stalls");
        if (!$value$plusargs("stall_percent=%d", stall_percent))
          stall_percent = 35;
      end
      "crossing": load_case("ring_update");
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    // output checks once the power-on reset has acted
    fork
      begin
        wait_cycles(3);
        checks_on = 1'b1;
      end
    join_none
    if (test_name == "resets" || test_name == "crossing")
      power_up(RESET_CYCLES, RING_RESET_CYCLES);
    else
      power_up(2 * RESET_CYCLES, 2 * RING_RESET_CYCLES);

    case (test_name)
      "workload": test_workload();
      "stalls", "short": run_plain(60000);
      "edge": test_edge();
      "ring_update": test_ring_update();
      "resets": test_resets();
      "crossing": test_crossing();
      default: ;
    endcase

    wait_ring_cycles(2 * (SEGMENT_DELAY + PACKET_BITS));
    if (ring_queue.size() != 0 || (packet_count > 0 && packet_state[packet_count - 1] < 2))
      fail("ring packets still outstanding");
    if (strict_passes + relaxed_passes == 0)
      fail("no pass was checked");
    $display("hambo_fpc_tb %s: V %0d, %0d results, %0d passes on exact cycles, %0d passes only bounded, %0d ring packets",
             test_name, V, results_seen, strict_passes, relaxed_passes, packet_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_us;

    // about three times the longest run of each test, so a stuck design ends the run early
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = $test$plusargs("test=crossing") ? 800.0 : 150.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %.0f us", limit_us));
    $finish;
  end

endmodule
