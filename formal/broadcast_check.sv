// Old rotating broadcast set beside the new indexed one, both fed by the pass scheduler.
module broadcast_check
  import hambo_pkg::*;
(
  input logic         clk,
  input logic         reset,

  input logic [1:0]   list_done,
  input logic [9:0]   list_length_even,
  input logic [9:0]   list_length_odd,
  input logic [1:0]   list_short,
  input logic         group_complete,
  input logic         shadow_loaded,
  input logic         shadow_last,
  input logic         config_arrived,
  input logic [35:0]  config_received,

  input logic         load_valid,
  input logic [3:0]   load_row,
  input logic [111:0] load_even_word,
  input logic [111:0] load_odd_word,
  input logic         load_even_valid,
  input logic         load_odd_valid
);

  localparam int TARGETS = 10;

  // SCHEDULER
  // rst_n is held low, which turns off the modules' own checks. Those also judge the list and group inputs, which
  // are free here.
  logic       shadow_copy;
  logic       slot_valid;
  logic [3:0] slot_index;
  logic       slot_first;
  logic       slot_final;
  logic       slot_pass_start;
  logic       slot_round_start;
  logic       slot_pass_end;

  pass_scheduler #(
    .TARGETS (TARGETS)
  ) u_scheduler (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (1'b0),
    .list_done        (list_done),
    .list_length      ('{list_length_even, list_length_odd}),
    .list_short       (list_short),
    .release_valid    (),
    .release_buffer   (),
    .read_buffer      (),
    .read_even        (),
    .read_odd         (),
    .read_address     (),
    .group_complete   (group_complete),
    .shadow_loaded    (shadow_loaded),
    .shadow_last      (shadow_last),
    .shadow_release   (),
    .shadow_copy      (shadow_copy),
    .config_arrived   (config_arrived),
    .config_received  (config_received),
    .config_staged    (),
    .config_moved     (),
    .config_loaded    (),
    .deal_valid       (),
    .deal_pair        (),
    .slot_valid       (slot_valid),
    .slot_index       (slot_index),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .slot_pass_start  (slot_pass_start),
    .slot_round_start (slot_round_start),
    .slot_pass_end    (slot_pass_end)
  );

  // OLD AND NEW BROADCAST SETS
  logic                  old_bus_target_valid;
  logic [COORD_BITS-1:0] old_bus_x;
  logic [COORD_BITS-1:0] old_bus_y;
  logic [COORD_BITS-1:0] old_bus_z;
  logic [1:0]            old_flag_control;
  logic [21:0]           old_flag_data;
  logic                  new_bus_target_valid;
  logic [COORD_BITS-1:0] new_bus_x;
  logic [COORD_BITS-1:0] new_bus_y;
  logic [COORD_BITS-1:0] new_bus_z;
  logic [1:0]            new_flag_control;
  logic [21:0]           new_flag_data;

  target_broadcast_old #(
    .TARGETS (TARGETS)
  ) u_old (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (1'b0),
    .scan_en          (1'b0),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_even_word   (load_even_word),
    .load_odd_word    (load_odd_word),
    .load_even_valid  (load_even_valid),
    .load_odd_valid   (load_odd_valid),
    .shadow_copy      (shadow_copy),
    .slot_valid       (slot_valid),
    .slot_index       (slot_index),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .slot_pass_start  (slot_pass_start),
    .slot_round_start (slot_round_start),
    .slot_pass_end    (slot_pass_end),
    .bus_target_valid (old_bus_target_valid),
    .bus_pass_start   (),
    .bus_source_load  (),
    .bus_x            (old_bus_x),
    .bus_y            (old_bus_y),
    .bus_z            (old_bus_z),
    .flag_control     (old_flag_control),
    .flag_data        (old_flag_data)
  );

  target_broadcast #(
    .TARGETS (TARGETS)
  ) u_new (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (1'b0),
    .scan_en          (1'b0),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_even_word   (load_even_word),
    .load_odd_word    (load_odd_word),
    .load_even_valid  (load_even_valid),
    .load_odd_valid   (load_odd_valid),
    .shadow_copy      (shadow_copy),
    .slot_valid       (slot_valid),
    .slot_index       (slot_index),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .slot_pass_start  (slot_pass_start),
    .slot_round_start (slot_round_start),
    .slot_pass_end    (slot_pass_end),
    .bus_target_valid (new_bus_target_valid),
    .bus_pass_start   (),
    .bus_source_load  (),
    .bus_x            (new_bus_x),
    .bus_y            (new_bus_y),
    .bus_z            (new_bus_z),
    .flag_control     (new_flag_control),
    .flag_data        (new_flag_data)
  );

  // HISTORY
  logic reset_seen = 1'b0;
  logic copied;                // a copy since the last reset
  logic bus_loaded;            // a target on the bus since the last reset

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copied     <= 1'b0;
      bus_loaded <= 1'b0;
    end
    else begin
      if (shadow_copy)
        copied <= 1'b1;
      if (new_flag_control[0])
        bus_loaded <= 1'b1;
    end
  end

  // LEMMAS
  // The old set has turned by one entry for every slot since the copy, which is slot_index within a pass and a
  // whole turn between passes.
  logic [TARGETS-1:0][111:0] old_word;
  logic [TARGETS-1:0][111:0] new_word;
  logic [TARGETS-1:0][111:0] new_word_turned;
  logic [3:0]                turn;

  assign turn = slot_valid ? slot_index : 4'd0;

  logic [TARGETS-1:0][111:0] old_shadow;
  logic [TARGETS-1:0][111:0] new_shadow;

  for (genvar entry = 0; entry < TARGETS; entry++) begin : g_word
    assign old_word[entry] = u_old.broadcast_word[entry];
    assign new_word[entry] = u_new.broadcast_word[entry];
    assign old_shadow[entry] = u_old.shadow_word[entry];
    assign new_shadow[entry] = u_new.shadow_word[entry];
  end

  // Each turn is spelled out with constant indices, to keep a divider out of the model.
  always_comb begin
    new_word_turned = new_word;
    for (int step = 1; step < TARGETS; step++) begin
      if (turn == 4'(step)) begin
        for (int entry = 0; entry < TARGETS; entry++)
          new_word_turned[entry] = new_word[(entry + step) % TARGETS];
      end
    end
  end

  // Each slot of the scheduler's pipeline follows the one ahead of it: the next index in a round, index 0 after
  // the last slot, and a pass start after an empty slot. Only a valid slot 0 may carry the pass start. Fields are valid, index, first, final, pass start,
  // round start, pass end and apply.
  function automatic logic follows(logic [10:0] ahead, logic [10:0] behind);
    if (!ahead[10])
      return !behind[10] || (behind[9:6] == 4'd0 && behind[3]);
    else if (ahead[9:6] == 4'(TARGETS - 1))
      return !behind[10] || behind[9:6] == 4'd0;
    else
      return behind[10] && behind[9:6] == ahead[9:6] + 4'd1;
  endfunction

  logic [7:0][10:0] slot_stage;   // stage 0 is the slot being read
  logic [7:1]       stage_follows;

  assign slot_stage[0] = u_scheduler.slot_now;

  for (genvar stage = 1; stage <= 7; stage++) begin : g_slot
    assign slot_stage[stage] = u_scheduler.slot_delay[stage];
    assign stage_follows[stage] = follows(slot_stage[stage], slot_stage[stage-1])
                                  && (!slot_stage[stage][10] || slot_stage[stage][9:6] < 4'(TARGETS))
                                  && (!slot_stage[stage][3] || (slot_stage[stage][10] && slot_stage[stage][9:6] == 4'd0));
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      a_slot_in_range: assert (u_scheduler.slot < 4'(TARGETS));
      a_round_in_pass: assert (!u_scheduler.in_round || u_scheduler.active);
      a_slot_order: assert (&stage_follows);
      a_shadow_equal: assert (new_shadow == old_shadow && u_new.shadow_valid == u_old.shadow_valid);
      a_valid_bits_equal: assert (u_new.broadcast_valid == u_old.broadcast_valid);
      if (copied)
        a_words_turned: assert (old_word == new_word_turned);
      else
        a_no_valid_before_copy: assert (u_new.broadcast_valid == '0);
      if (new_flag_control[0])
        a_target_after_copy: assert (copied);

      a_bus_target_valid_equal: assert (new_bus_target_valid == old_bus_target_valid);
      a_flag_control_equal: assert (new_flag_control == old_flag_control);
      if (new_flag_control[0])
        a_flag_data_equal: assert (new_flag_data == old_flag_data);
      if (bus_loaded)
        a_bus_equal: assert ({new_bus_z, new_bus_y, new_bus_x} == {old_bus_z, old_bus_y, old_bus_x});
    end
  end

  always_ff @(posedge clk) begin
    c_second_round: cover (reset_seen && new_flag_control[0] && !slot_first && slot_index == 4'd9);
  end

endmodule
