// Self-checking testbench of the force tile.
`timescale 1ns / 1ps

module force_tile_tb;

  import hambo_pkg::*;

  localparam int MAX_LINES    = 16384;
  localparam int LINE_BITS    = 413;
  localparam int RESET_CYCLES = 4;     // shortest legal rst_n
  localparam int CLEAR_CYCLES = 2;     // valid bits clear this long after rst_n falls
  localparam int CONFIG_SETTLE = 22;   // a pass start has loaded its scales this many lines later
  localparam int WATCHDOG     = 200000;

  // VECTOR LINE FIELDS
  localparam int F_SRC_LOAD  = 0;
  localparam int F_SRC_VALID = 1;
  localparam int F_SRC_X     = 2;
  localparam int F_SRC_Y     = 34;
  localparam int F_SRC_Z     = 66;
  localparam int F_SRC_MASS  = 98;
  localparam int F_TGT_VALID = 118;
  localparam int F_TGT_X     = 119;
  localparam int F_TGT_Y     = 151;
  localparam int F_TGT_Z     = 183;
  localparam int F_START     = 215;
  localparam int F_SOFTENING = 216;
  localparam int F_SCALE_ACC = 236;
  localparam int F_SCALE_POT = 244;
  localparam int F_VALID     = 252;
  localparam int F_AX        = 253;
  localparam int F_AY        = 293;
  localparam int F_AZ        = 333;
  localparam int F_POT       = 373;

  // PORTS
  logic                      clk;
  logic                      rst_n;
  logic                      src_load;
  logic                      src_valid;
  logic [COORD_BITS-1:0]     src_x;
  logic [COORD_BITS-1:0]     src_y;
  logic [COORD_BITS-1:0]     src_z;
  logic [MASS_BITS-1:0]      src_mass;
  logic                      tgt_valid;
  logic [COORD_BITS-1:0]     tgt_x;
  logic [COORD_BITS-1:0]     tgt_y;
  logic [COORD_BITS-1:0]     tgt_z;
  logic                      pass_start;
  logic [SOFTENING_BITS-1:0] cfg_softening;
  logic [SCALE_BITS-1:0]     cfg_scale_acc;
  logic [SCALE_BITS-1:0]     cfg_scale_pot;
  logic                      term_valid;
  logic [TERM_BITS-1:0]      term_ax;
  logic [TERM_BITS-1:0]      term_ay;
  logic [TERM_BITS-1:0]      term_az;
  logic [TERM_BITS-1:0]      term_pot;
  logic                      scan_en;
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

  // VECTORS
  logic [LINE_BITS-1:0] lines [MAX_LINES];
  logic [31:0]          count_word [1];
  int                   line_count;
  string                test_name;
  string                case_folder;
  int                   reset_at;

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // RUN STATE
  int  cycle;         // cycles since time zero, counted at each rising edge
  int  stream_start;  // cycle in which line 0 is on the ports
  int  reset_start;   // first cycle of the mid-stream reset
  int  reset_end;     // first cycle after it
  bit  mid_reset_done;
  int  replay_first;  // first line replayed after the reset, or -1
  int  replay_length;
  int  replay_start;  // cycle in which the first replayed line is on the ports
  int  errors;
  int  checked_valid;
  int  replay_checked;
  bit  finished;
  bit  start_seen;
  real workload_start_ns;  // edge that takes the first pass start
  real workload_end_ns;    // edge that compares the last valid term

  function automatic logic [LINE_BITS-1:0] line_at(input int index);
    if (index < 0 || index >= line_count)
      return '0;
    return lines[index];
  endfunction

  // Some simulators stop at the first $error, so the verdict line goes out before it.
  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("cycle %0d: %s", cycle, reason);
    if (errors >= 20)
      $finish;
  endtask

  // A target with no source load after the reset, which must find the source slot empty.
  function automatic logic [LINE_BITS-1:0] probe_line();
    logic [LINE_BITS-1:0] line;
    line = line_at(0);
    line[F_SRC_LOAD] = 1'b0;
    line[F_TGT_VALID] = 1'b1;
    line[F_START] = 1'b0;
    return line;
  endfunction

  // REPLAY AFTER A RESET
  // A reset that comes within three lines of a pass start clears its strobe before the softening stage, so the
  // tile keeps the previous pass's whole configuration. The lines of that pass from its last source load are
  // then driven again, with inverted values on the configuration ports, and must give their own terms.
  task automatic plan_replay();
    int pass_line;
    int previous_line;

    replay_first = -1;
    replay_length = 0;
    pass_line = -1;
    for (int index = reset_at; index >= 0 && pass_line < 0; index--) begin
      if (lines[index][F_START])
        pass_line = index;
    end
    if (pass_line < 0 || reset_at - pass_line > 3)
      return;
    previous_line = -1;
    for (int index = pass_line - 1; index >= 0 && previous_line < 0; index--) begin
      if (lines[index][F_START])
        previous_line = index;
    end
    if (previous_line < 0 || reset_at - previous_line < CONFIG_SETTLE)
      return;
    for (int index = pass_line - 1; index > previous_line && replay_first < 0; index--) begin
      if (lines[index][F_SRC_LOAD])
        replay_first = index;
    end
    if (replay_first >= 0)
      replay_length = pass_line - replay_first;
  endtask

  function automatic logic [LINE_BITS-1:0] replay_line(input int offset);
    logic [LINE_BITS-1:0] line;
    line = line_at(replay_first + offset);
    line[F_SOFTENING +: SOFTENING_BITS] = ~line[F_SOFTENING +: SOFTENING_BITS];
    line[F_SCALE_ACC +: SCALE_BITS] = ~line[F_SCALE_ACC +: SCALE_BITS];
    line[F_SCALE_POT +: SCALE_BITS] = ~line[F_SCALE_POT +: SCALE_BITS];
    return line;
  endfunction

  // DRIVE
  // Inputs change on the falling edge, so the tile captures them cleanly on the next rising edge.
  task automatic drive_line(input logic [LINE_BITS-1:0] line);
    src_load      = line[F_SRC_LOAD];
    src_valid     = line[F_SRC_VALID];
    src_x         = line[F_SRC_X +: COORD_BITS];
    src_y         = line[F_SRC_Y +: COORD_BITS];
    src_z         = line[F_SRC_Z +: COORD_BITS];
    src_mass      = line[F_SRC_MASS +: MASS_BITS];
    tgt_valid     = line[F_TGT_VALID];
    tgt_x         = line[F_TGT_X +: COORD_BITS];
    tgt_y         = line[F_TGT_Y +: COORD_BITS];
    tgt_z         = line[F_TGT_Z +: COORD_BITS];
    pass_start    = line[F_START];
    cfg_softening = line[F_SOFTENING +: SOFTENING_BITS];
    cfg_scale_acc = line[F_SCALE_ACC +: SCALE_BITS];
    cfg_scale_pot = line[F_SCALE_POT +: SCALE_BITS];
  endtask

  always @(negedge clk) begin
    int index;

    // mid-stream reset at its shortest length
    if (reset_at >= 0 && !mid_reset_done && cycle == stream_start + reset_at) begin
      rst_n = 1'b0;
      reset_start = cycle;
      reset_end = cycle + RESET_CYCLES;
    end
    if (reset_start >= 0 && !mid_reset_done && cycle == reset_end) begin
      rst_n = 1'b1;
      mid_reset_done = 1'b1;
      replay_start = cycle + CLEAR_CYCLES;
      stream_start = replay_start + replay_length;
    end

    // lines in reset carry valid work that the tile must drop
    index = cycle - stream_start;
    if (reset_start >= 0 && cycle >= replay_start && index < 0)
      drive_line(replay_line(cycle - replay_start));
    else if (reset_start >= 0 && cycle >= reset_end && index < 0)
      drive_line(probe_line());
    else if (reset_start >= 0 && cycle >= reset_start && cycle < reset_end)
      drive_line(line_at(cycle - reset_start + reset_at));
    else
      drive_line(line_at(index));
  end

  // CHECK
  always @(posedge clk) begin
    logic [LINE_BITS-1:0] line;
    logic [TERM_BITS-1:0] zero_term;
    int index;
    bit expect_zero;
    bit either;

    zero_term = '0;
    index = cycle - stream_start - TILE_LATENCY;
    line = line_at(index);
    expect_zero = 1'b0;
    either = 1'b0;

    // pipeline cleared two cycles into the reset
    if (reset_start >= 0 && cycle >= reset_start) begin
      if (cycle < reset_start + CLEAR_CYCLES) begin
        either = 1'b1;
        line = line_at(cycle - TILE_LATENCY - (reset_start - reset_at));
      end
      else if (mid_reset_done && cycle - TILE_LATENCY >= replay_start && index < 0) begin
        index = replay_first + cycle - TILE_LATENCY - replay_start;
        line = line_at(index);
        replay_checked++;
      end
      else if (cycle < reset_end || index < 0) begin
        expect_zero = 1'b1;
      end
    end
    if (expect_zero)
      line = '0;

    // power window
    if (!start_seen && pass_start === 1'b1) begin
      start_seen = 1'b1;
      workload_start_ns = $realtime;
    end

    if (cycle >= CLEAR_CYCLES) begin
      if (either && term_valid === 1'b0) begin
        if (term_ax !== zero_term || term_ay !== zero_term || term_az !== zero_term || term_pot !== zero_term)
          fail("terms not zero while term_valid is low");
      end
      else begin
        if (term_valid !== line[F_VALID])
          fail($sformatf("line %0d: term_valid %b, expected %b", index, term_valid, line[F_VALID]));
        if (term_ax !== line[F_AX +: TERM_BITS])
          fail($sformatf("line %0d: term_ax %h, expected %h", index, term_ax, line[F_AX +: TERM_BITS]));
        if (term_ay !== line[F_AY +: TERM_BITS])
          fail($sformatf("line %0d: term_ay %h, expected %h", index, term_ay, line[F_AY +: TERM_BITS]));
        if (term_az !== line[F_AZ +: TERM_BITS])
          fail($sformatf("line %0d: term_az %h, expected %h", index, term_az, line[F_AZ +: TERM_BITS]));
        if (term_pot !== line[F_POT +: TERM_BITS])
          fail($sformatf("line %0d: term_pot %h, expected %h", index, term_pot, line[F_POT +: TERM_BITS]));
        if (term_valid === 1'b1)
          checked_valid++;
        if (line[F_VALID])
          workload_end_ns = $realtime;
      end
    end

    if (index == line_count - 1 && (reset_at < 0 || mid_reset_done))
      finished = 1'b1;
    cycle++;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      fail("watchdog, the run did not end");
      $finish;
    end
  end

  // MAIN
  initial begin
    cycle = 0;
    errors = 0;
    checked_valid = 0;
    finished = 1'b0;
    start_seen = 1'b0;
    workload_start_ns = 0.0;
    workload_end_ns = 0.0;
    mid_reset_done = 1'b0;
    reset_start = -1;
    reset_end = -1;
    replay_first = -1;
    replay_length = 0;
    replay_start = 32'h7fff_ffff;
    replay_checked = 0;
    count_word[0] = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    drive_line('0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/tile";
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;

    $readmemh({case_folder, "/", test_name, ".count"}, count_word);
    line_count = int'(count_word[0]);
    if (line_count <= TILE_LATENCY || line_count > MAX_LINES || $isunknown(count_word[0])) begin
      fail($sformatf("no usable vectors in %s/%s", case_folder, test_name));
      $finish;
    end
    $readmemh({case_folder, "/", test_name, ".hex"}, lines, 0, line_count - 1);
    if ($isunknown(lines[line_count - 1])) begin
      fail($sformatf("vector file %s/%s.hex is shorter than its count", case_folder, test_name));
      $finish;
    end
    if (reset_at >= line_count) begin
      fail($sformatf("reset_at %0d lies beyond the vectors", reset_at));
      $finish;
    end
    if (reset_at >= 0)
      plan_replay();

    // power-on reset
    stream_start = 2 * RESET_CYCLES + CLEAR_CYCLES;
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    wait (finished);
    @(posedge clk);
    if (checked_valid == 0)
      fail("no valid term was compared");
    if (replay_length > 0 && replay_checked != replay_length)
      fail($sformatf("%0d of %0d replayed lines were compared", replay_checked, replay_length));
    $display("FIGURE workload_start_ns %0.3f", workload_start_ns);
    $display("FIGURE workload_end_ns %0.3f", workload_end_ns);
    if (errors == 0) begin
      $display("force_tile_tb: %0d lines, %0d valid terms compared, %0d lines replayed after the reset", line_count,
               checked_valid, replay_length);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
