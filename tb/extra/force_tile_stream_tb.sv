`timescale 1ns / 1ps

module force_tile_stream_tb;

  import hambo_pkg::*;

  localparam int MAX_LINES     = 16384;
  localparam int LINE_BITS     = 413;
  localparam int MAX_POOL      = 12000;
  localparam int MAX_ENTRIES   = 4096;
  localparam int MAX_CONFIGS   = 256;
  localparam int MAX_CYCLES    = 40000;
  localparam int MAX_RESETS    = 64;
  localparam int TERMS_BITS    = 4 * TERM_BITS;
  localparam int SOURCE_BITS   = 3 * COORD_BITS + MASS_BITS;
  localparam int TARGET_BITS   = 3 * COORD_BITS;
  localparam int CONFIG_BITS   = SOFTENING_BITS + 2 * SCALE_BITS;
  localparam int RESET_CYCLES  = 4;    // shortest legal rst_n
  localparam int CLEAR_CYCLES  = 2;    // valid bits clear this long after rst_n falls
  localparam int CONFIG_HOLD   = 23;   // cfg ports hold from a pass start for this many cycles
  localparam int IDLE_TAIL     = 40;

  // VECTOR LINE FIELDS
  localparam int F_SRC_LOAD  = 0;
  localparam int F_SRC_VALID = 1;
  localparam int F_SOURCE    = 2;
  localparam int F_TGT_VALID = 118;
  localparam int F_TARGET    = 119;
  localparam int F_START     = 215;
  localparam int F_CONFIG    = 216;
  localparam int F_VALID     = 252;
  localparam int F_TERMS     = 253;

  // PORTS
  logic                        clk;
  logic                        rst_n;
  logic                        src_load;
  logic                        src_valid;
  logic [COORD_BITS-1:0]       src_x;
  logic [COORD_BITS-1:0]       src_y;
  logic [COORD_BITS-1:0]       src_z;
  logic [MASS_BITS-1:0]        src_mass;
  logic                        tgt_valid;
  logic [COORD_BITS-1:0]       tgt_x;
  logic [COORD_BITS-1:0]       tgt_y;
  logic [COORD_BITS-1:0]       tgt_z;
  logic                        pass_start;
  logic [SOFTENING_BITS-1:0]   cfg_softening;
  logic [SCALE_BITS-1:0]       cfg_scale_acc;
  logic [SCALE_BITS-1:0]       cfg_scale_pot;
  logic                        term_valid;
  logic [TERM_BITS-1:0]        term_ax;
  logic [TERM_BITS-1:0]        term_ay;
  logic [TERM_BITS-1:0]        term_az;
  logic [TERM_BITS-1:0]        term_pot;
  logic                        scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  force_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_load      (src_load),
    .src_valid     (src_valid),
    .src_x         (src_x),
    .src_y         (src_y),
    .src_z         (src_z),
    .src_mass      (src_mass),
    .tgt_valid     (tgt_valid),
    .tgt_x         (tgt_x),
    .tgt_y         (tgt_y),
    .tgt_z         (tgt_z),
    .pass_start    (pass_start),
    .cfg_softening (cfg_softening),
    .cfg_scale_acc (cfg_scale_acc),
    .cfg_scale_pot (cfg_scale_pot),
    .term_valid    (term_valid),
    .term_ax       (term_ax),
    .term_ay       (term_ay),
    .term_az       (term_az),
    .term_pot      (term_pot),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // INTERACTION POOL
  // Every valid interaction of the model's vector sets, keyed by its source load and its configuration. Terms
  // depend only on the source, the target and the configuration, so the bench can pair them in any order.
  logic [LINE_BITS-1:0]   lines [MAX_LINES];
  logic [31:0]            count_word [1];
  logic [TARGET_BITS-1:0] pool_target [MAX_POOL];
  logic [TERMS_BITS-1:0]  pool_terms [MAX_POOL];
  logic [SOURCE_BITS-1:0] entry_source [MAX_ENTRIES];
  int                     entry_first [MAX_ENTRIES];
  int                     entry_count [MAX_ENTRIES];
  logic [CONFIG_BITS-1:0] config_value [MAX_CONFIGS];
  int                     config_first [MAX_CONFIGS];   // first entry of the configuration
  int                     config_entries [MAX_CONFIGS];
  int                     pool_count;
  int                     entry_count_all;
  int                     config_count;
  int                     main_config;                  // the configuration with the most entries

  // EXPECTED TERMS BY DRIVEN CYCLE
  logic                  expected_valid [MAX_CYCLES];
  logic [TERMS_BITS-1:0] expected_terms [MAX_CYCLES];
  int                    reset_from [MAX_RESETS];
  int                    reset_to [MAX_RESETS];          // first cycle with rst_n high again
  int                    reset_count;

  // RUN STATE
  real   period_ns;
  int    seed;
  int    hold_cycles;        // cycles a source is held, 0 for a random hold of 1 to 12
  int    bubble_percent;
  int    empty_percent;
  int    resets_wanted;
  int    stream_cycles;
  int    cycle;
  int    stream_start;
  int    stream_end;
  int    errors;
  int    checked_valid;
  int    expected_count;
  int    zero_checked;
  int    loads;
  int    empty_loads;
  int    bubbles;
  int    pass_starts;
  int    held_checks;
  bit    finished;
  bit [31:0] rng_state;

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

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // POOL LOADING
  task automatic load_vectors(input string name);
    string path;
    int    line_count;
    bit    have_source;
    bit    new_entry;
    logic [SOURCE_BITS-1:0] source;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/tile";
    path = {path, "/", name};
    count_word[0] = '0;
    $readmemh({path, ".count"}, count_word);
    line_count = int'(count_word[0]);
    if ($isunknown(count_word[0]) || line_count <= TILE_LATENCY || line_count > MAX_LINES) begin
      fail($sformatf("no usable vectors in %s", path));
      $finish;
    end
    $readmemh({path, ".hex"}, lines, 0, line_count - 1);
    if ($isunknown(lines[line_count - 1])) begin
      fail($sformatf("%s.hex is shorter than its count", path));
      $finish;
    end

    have_source = 1'b0;
    new_entry = 1'b1;
    source = '0;
    for (int index = 0; index < line_count; index++) begin
      if (lines[index][F_START]) begin
        if (config_count == MAX_CONFIGS)
          break;
        config_value[config_count] = lines[index][F_CONFIG +: CONFIG_BITS];
        config_first[config_count] = entry_count_all;
        config_entries[config_count] = 0;
        config_count++;
        new_entry = 1'b1;
      end
      if (lines[index][F_SRC_LOAD]) begin
        source = lines[index][F_SOURCE +: SOURCE_BITS];
        have_source = 1'b1;
        new_entry = 1'b1;
      end
      if (lines[index][F_VALID] && have_source && config_count > 0) begin
        if (new_entry) begin
          if (entry_count_all == MAX_ENTRIES)
            break;
          entry_source[entry_count_all] = source;
          entry_first[entry_count_all] = pool_count;
          entry_count[entry_count_all] = 0;
          config_entries[config_count - 1]++;
          entry_count_all++;
          new_entry = 1'b0;
        end
        if (pool_count == MAX_POOL)
          break;
        pool_target[pool_count] = lines[index][F_TARGET +: TARGET_BITS];
        pool_terms[pool_count] = lines[index][F_TERMS +: TERMS_BITS];
        entry_count[entry_count_all - 1]++;
        pool_count++;
      end
    end
  endtask

  // CLOCK
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // STREAM GENERATOR
  int  segment_config;       // configuration whose interactions run now
  int  segment_index;
  int  since_start;          // cycles since the last pass start
  int  segment_length;
  int  hold_left;
  int  hold_entry;
  int  last_entry;
  bit  slot_valid;           // the tile's source slot, as the ports have set it
  int  next_reset;
  int  reset_spacing;
  int  reset_release;        // cycle in which rst_n rises, or -1
  int  probe_left;
  bit  restart_with_start;
  bit  first_after_reset;
  int  first_terms;          // first interactions after a reset that must give terms

  function automatic int pick_entry(input int config_index);
    int choice;
    choice = config_first[config_index] + random_below(config_entries[config_index]);
    if (choice == last_entry && config_entries[config_index] > 1)
      choice = config_first[config_index] + (choice - config_first[config_index] + 1) % config_entries[config_index];
    return choice;
  endfunction

  // Even segments take the configuration with the largest pool, odd ones any other, so the scales move often.
  function automatic int pick_config();
    int choice;
    if (segment_index % 2 == 0 || config_count == 1)
      return main_config;
    choice = random_below(config_count);
    while (config_entries[choice] == 0 || choice == main_config)
      choice = (choice + 1) % config_count;
    return choice;
  endfunction

  task automatic drive_junk_source();
    src_x = random_word();
    src_y = random_word();
    src_z = random_word();
    src_mass = MASS_BITS'(random_word());
  endtask

  task automatic drive_junk_target();
    tgt_x = random_word();
    tgt_y = random_word();
    tgt_z = random_word();
  endtask

  task automatic drive_config(input logic [CONFIG_BITS-1:0] value);
    {cfg_scale_pot, cfg_scale_acc, cfg_softening} = value;
  endtask

  task automatic drive_junk_config();
    drive_config(CONFIG_BITS'({random_word(), random_word()}));
  endtask

  // One cycle of the stream. The terms a cycle must give are recorded under the cycle that drives it.
  task automatic drive_stream(input int index);
    int pick;
    bit start_now;

    start_now = 1'b0;
    pass_start = 1'b0;
    src_load = 1'b0;
    src_valid = random_below(2) == 1;
    drive_junk_source();

    if (hold_left == 0) begin
      if (segment_length <= 0 || restart_with_start) begin
        segment_config = pick_config();
        segment_length = CONFIG_HOLD + random_below(40);
        segment_index++;
        start_now = 1'b1;
        restart_with_start = 1'b0;
      end
      hold_entry = pick_entry(segment_config);
      last_entry = hold_entry;
      hold_left = (hold_cycles > 0) ? hold_cycles : 1 + random_below(12);
      src_load = 1'b1;
      src_valid = !(random_below(100) < empty_percent);
      {src_mass, src_z, src_y, src_x} = entry_source[hold_entry];
      slot_valid = src_valid;
      loads++;
      if (!src_valid)
        empty_loads++;
    end

    if (start_now) begin
      pass_start = 1'b1;
      since_start = 0;
      pass_starts++;
      drive_config(config_value[segment_config]);
    end
    else if (since_start >= CONFIG_HOLD) begin
      drive_junk_config();
    end

    if (!start_now && !first_after_reset && random_below(100) < bubble_percent) begin
      tgt_valid = 1'b0;
      drive_junk_target();
      bubbles++;
      expected_valid[index] = 1'b0;
      expected_terms[index] = '0;
    end
    else begin
      pick = entry_first[hold_entry] + random_below(entry_count[hold_entry]);
      tgt_valid = 1'b1;
      {tgt_z, tgt_y, tgt_x} = pool_target[pick];
      expected_valid[index] = slot_valid;
      expected_terms[index] = slot_valid ? pool_terms[pick] : '0;
      if (slot_valid && !src_load)
        held_checks++;
      if (slot_valid && first_after_reset)
        first_terms++;
    end
    first_after_reset = 1'b0;
    if (expected_valid[index])
      expected_count++;

    hold_left--;
    segment_length--;
    since_start++;
  endtask

  // The reset carries full-rate valid work that the tile must drop. A pass start is never sent in it.
  task automatic drive_in_reset(input int index);
    src_load = 1'b1;
    src_valid = 1'b1;
    {src_mass, src_z, src_y, src_x} = entry_source[pick_entry(segment_config)];
    tgt_valid = 1'b1;
    drive_junk_target();
    pass_start = 1'b0;
    drive_junk_config();
    expected_valid[index] = 1'b0;
    expected_terms[index] = '0;
    since_start++;
  endtask

  // Targets with no source load after the reset, which must find the source slot empty.
  task automatic drive_probe(input int index);
    src_load = 1'b0;
    src_valid = 1'b1;
    drive_junk_source();
    tgt_valid = 1'b1;
    drive_junk_target();
    pass_start = 1'b0;
    drive_junk_config();
    expected_valid[index] = 1'b0;
    expected_terms[index] = '0;
    since_start++;
  endtask

  task automatic drive_idle(input int index);
    src_load = 1'b0;
    src_valid = 1'b0;
    drive_junk_source();
    tgt_valid = 1'b0;
    drive_junk_target();
    pass_start = 1'b0;
    if (since_start >= CONFIG_HOLD)
      drive_junk_config();
    since_start++;
    if (index < MAX_CYCLES) begin
      expected_valid[index] = 1'b0;
      expected_terms[index] = '0;
    end
  endtask

  // Inputs change on the falling edge, so the tile captures them cleanly on the next rising edge.
  always @(negedge clk) begin
    int index;
    index = cycle;
    if (cycle < stream_start || cycle >= stream_end) begin
      drive_idle(index);
    end

    // reset at its shortest length or longer, only once the last pass start has loaded its scales
    else if (reset_release < 0 && cycle >= next_reset && since_start >= CONFIG_HOLD && reset_count < MAX_RESETS
             && cycle + 64 < stream_end) begin
      rst_n = 1'b0;
      reset_from[reset_count] = cycle;
      reset_release = cycle + RESET_CYCLES + ((reset_count % 2 == 1) ? random_below(9) : 0);
      reset_to[reset_count] = reset_release;
      reset_count++;
      next_reset = cycle + reset_spacing;
      drive_in_reset(index);
    end
    else if (reset_release >= 0 && cycle < reset_release) begin
      drive_in_reset(index);
    end
    else if (reset_release >= 0 && cycle == reset_release) begin
      rst_n = 1'b1;
      reset_release = -1;
      probe_left = CLEAR_CYCLES - 1;
      slot_valid = 1'b0;
      hold_left = 0;
      restart_with_start = (reset_count % 2 == 0);
      first_after_reset = 1'b1;
      drive_probe(index);
    end
    else if (probe_left > 0) begin
      probe_left--;
      drive_probe(index);
    end
    else begin
      drive_stream(index);
    end
  end

  // CHECK
  // A term whose interaction was driven before a reset ended may still leave in the first two cycles of the
  // reset, and must not leave after them.
  function automatic int reset_effect(input int driven, input int seen);
    for (int index = 0; index < reset_count; index++) begin
      if (driven < reset_to[index] && seen >= reset_from[index]) begin
        if (seen < reset_from[index] + CLEAR_CYCLES)
          return 1;
        return 2;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    int driven;
    int effect;
    logic                  want_valid;
    logic [TERMS_BITS-1:0] want_terms;
    logic [TERMS_BITS-1:0] seen_terms;

    driven = cycle - TILE_LATENCY;
    seen_terms = {term_pot, term_az, term_ay, term_ax};
    if (driven >= stream_start && driven < MAX_CYCLES) begin
      want_valid = expected_valid[driven];
      want_terms = expected_terms[driven];
      effect = reset_effect(driven, cycle);
      if (effect == 2) begin
        want_valid = 1'b0;
        want_terms = '0;
      end

      if (effect == 1 && term_valid === 1'b0) begin
        if (seen_terms !== '0)
          fail("terms not zero while term_valid is low");
      end
      else begin
        if (term_valid !== want_valid)
          fail($sformatf("cycle %0d's interaction: term_valid %b, expected %b", driven, term_valid, want_valid));
        else if (seen_terms !== want_terms)
          fail($sformatf("cycle %0d's interaction: terms %h, expected %h", driven, seen_terms, want_terms));
        if (term_valid === 1'b1 && want_valid)
          checked_valid++;
        if (want_valid === 1'b0)
          zero_checked++;
        if (effect == 1 && term_valid === 1'b1)
          checked_valid++;
      end
    end
    else if (cycle > 2 * RESET_CYCLES + CLEAR_CYCLES) begin
      if (term_valid !== 1'b0 || seen_terms !== '0)
        fail("a term before the stream");
    end
    if (driven >= stream_end + 8)
      finished = 1'b1;
    cycle++;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES + 100) begin
      fail("watchdog, the run did not end");
      $finish;
    end
  end

  // MAIN
  initial begin
    cycle = 0;
    errors = 0;
    checked_valid = 0;
    expected_count = 0;
    zero_checked = 0;
    loads = 0;
    empty_loads = 0;
    bubbles = 0;
    pass_starts = 0;
    held_checks = 0;
    finished = 1'b0;
    pool_count = 0;
    entry_count_all = 0;
    config_count = 0;
    reset_count = 0;
    reset_release = -1;
    probe_left = 0;
    restart_with_start = 1'b0;
    first_after_reset = 1'b0;
    first_terms = 0;
    segment_index = -1;
    segment_length = 0;
    since_start = CONFIG_HOLD;
    hold_left = 0;
    last_entry = -1;
    slot_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    stream_start = MAX_CYCLES;
    stream_end = MAX_CYCLES;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h2468_ace1 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 1;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 1;
    if (!$value$plusargs("bubble_percent=%d", bubble_percent))
      bubble_percent = 15;
    if (!$value$plusargs("empty_percent=%d", empty_percent))
      empty_percent = 0;
    if (!$value$plusargs("resets=%d", resets_wanted))
      resets_wanted = 0;
    if (!$value$plusargs("cycles=%d", stream_cycles))
      stream_cycles = 6000;
    if (stream_cycles > MAX_CYCLES - 200)
      stream_cycles = MAX_CYCLES - 200;
    drive_idle(MAX_CYCLES);

    load_vectors("workload");
    load_vectors("random");
    load_vectors("config");
    main_config = 0;
    for (int index = 1; index < config_count; index++) begin
      if (config_entries[index] > config_entries[main_config])
        main_config = index;
    end
    if (pool_count < 1000 || config_count < 2) begin
      fail($sformatf("pool too small: %0d interactions under %0d configurations", pool_count, config_count));
      $finish;
    end

    // power-on reset, then the stream two cycles after it ends
    reset_spacing = (resets_wanted > 0) ? stream_cycles / (resets_wanted + 1) : MAX_CYCLES;
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    stream_start = cycle + CLEAR_CYCLES;
    stream_end = stream_start + stream_cycles;
    next_reset = stream_start + reset_spacing;

    wait (finished);
    @(posedge clk);
    if (resets_wanted > 0 && reset_count < resets_wanted)
      fail($sformatf("%0d of %0d resets were applied", reset_count, resets_wanted));
    if (checked_valid < stream_cycles / 4)
      fail($sformatf("only %0d valid terms compared", checked_valid));
    if (bubble_percent > 0 && bubbles == 0)
      fail("no bubble in the target stream");
    if (empty_percent > 0 && empty_loads == 0)
      fail("no load with src_valid low");
    $display("force_tile_stream_tb: pool of %0d interactions under %0d configurations", pool_count, config_count);
    $display("force_tile_stream_tb: hold %0d, %0d cycles, %0d loads (%0d empty), %0d bubbles, %0d pass starts, %0d resets",
             hold_cycles, stream_cycles, loads, empty_loads, bubbles, pass_starts, reset_count);
    $display("force_tile_stream_tb: %0d valid terms compared (%0d from held sources, %0d first after a reset), %0d zero outputs",
             checked_valid, held_checks, first_terms, zero_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
