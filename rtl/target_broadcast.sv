// Target shadow and broadcast registers: the next group waits in the shadow, and the slot index walks the running one.
module target_broadcast
  import hambo_pkg::*;
#(
  parameter int TARGETS = 10
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,              // raw port, for the checks only
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  logic [3:0]            load_row,
  input  logic [111:0]          load_even_word,   // tag, z, y, x
  input  logic [111:0]          load_odd_word,
  input  logic                  load_even_valid,
  input  logic                  load_odd_valid,
  input  logic                  shadow_copy,

  input  logic                  slot_valid,
  input  logic [3:0]            slot_index,
  input  logic                  slot_first,
  input  logic                  slot_final,
  input  logic                  slot_pass_start,
  input  logic                  slot_round_start,
  input  logic                  slot_pass_end,

  output logic                  bus_target_valid,   // one cycle before the column registers
  output logic                  bus_pass_start,
  output logic                  bus_source_load,
  output logic [COORD_BITS-1:0] bus_x,
  output logic [COORD_BITS-1:0] bus_y,
  output logic [COORD_BITS-1:0] bus_z,

  output logic [1:0]            flag_control,       // pass end, target valid
  output logic [21:0]           flag_data           // tag, index, first round, final round
);

  localparam int ENTRY_BITS = 3 * COORD_BITS + TAG_BITS;   // 112

  // SHADOW REGISTERS
  logic [ENTRY_BITS-1:0] shadow_word [TARGETS];
  logic [TARGETS-1:0]    shadow_valid;

  for (genvar entry = 0; entry < TARGETS; entry++) begin : g_shadow
    logic row_hit;
    logic entry_valid;
    logic shadow_clk;

    assign row_hit     = load_valid && load_row == 4'(entry / 2);
    assign entry_valid = (entry % 2 == 0) ? load_even_valid : load_odd_valid;

    always_ff @(posedge clk) begin
      if (reset)
        shadow_valid[entry] <= 1'b0;
      else if (row_hit)
        shadow_valid[entry] <= entry_valid;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((row_hit && entry_valid) || reset),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    logic [ENTRY_BITS-1:0] word_q;

    always_ff @(posedge shadow_clk) begin
      word_q <= (entry % 2 == 0) ? load_even_word : load_odd_word;
    end

    assign shadow_word[entry] = word_q;
  end

  // BROADCAST SET
  // The words load only from the shadow. The valid bits rotate by one entry per slot, so entry 0 always tells
  // whether the slot has a target, and slot_index, which counts the slots since the copy, picks its word.
  logic [ENTRY_BITS-1:0]              broadcast_word [TARGETS];
  logic [TARGETS-1:0]                 broadcast_valid;
  logic                               broadcast_clk;
  logic [TARGETS-1:0][ENTRY_BITS-1:0] pointed_word;
  logic [ENTRY_BITS-1:0]              current_word;

  always_ff @(posedge clk) begin
    if (reset)
      broadcast_valid <= '0;
    else if (shadow_copy)
      broadcast_valid <= shadow_valid;
    else if (slot_valid)
      broadcast_valid <= {broadcast_valid[0], broadcast_valid[TARGETS-1:1]};
  end

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (shadow_copy | reset),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    for (int entry = 0; entry < TARGETS; entry++) begin
      broadcast_word[entry] <= shadow_word[entry];
    end
  end

  for (genvar entry = 0; entry < TARGETS; entry++) begin : g_pointed
    assign pointed_word[entry] = broadcast_word[entry] & {ENTRY_BITS{slot_index == 4'(entry)}};
  end

  always_comb begin
    current_word = '0;
    for (int entry = 0; entry < TARGETS; entry++) begin
      current_word = current_word | pointed_word[entry];
    end
  end

  // BUS REGISTER
  logic target_valid;
  logic bus_clk;

  assign target_valid = slot_valid & broadcast_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_target_valid <= 1'b0;
      bus_pass_start   <= 1'b0;
      bus_source_load  <= 1'b0;
    end
    else begin
      bus_target_valid <= target_valid;
      bus_pass_start   <= slot_pass_start;
      bus_source_load  <= slot_round_start;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (target_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_x <= current_word[31:0];
    bus_y <= current_word[63:32];
    bus_z <= current_word[95:64];
  end

  // FLAGS FOR THE DELAY LINE
  assign flag_control = {slot_pass_end, target_valid};
  assign flag_data    = {current_word[111:96], slot_index, slot_first, slot_final};

  // CHECKS
  // The checks wait for the raw reset as well, because the synchronized one is
  // unknown for its first two edges after a random start.
  always_ff @(posedge clk) begin
    if (!reset && rst_n) begin
      a_pass_start_has_target: assert (!slot_pass_start || target_valid);
      a_copy_outside_slot: assert (!(shadow_copy && slot_valid && !slot_pass_end));
    end
  end

endmodule
