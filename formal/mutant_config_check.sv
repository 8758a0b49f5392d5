// Pass scheduler and mutant 28 side by side, each loading its own tile column's configuration registers.
module mutant_config_check
  import hambo_pkg::*;
#(
  parameter int SHORTEST_RESET = 2   // cycles
) (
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
  input logic         load_even_valid,
  input logic         load_odd_valid,

  input logic         pair_valid,
  input logic [1:0]   pair_index,
  input logic         pair_even_valid,
  input logic         pair_odd_valid,
  input logic [115:0] pair_even,
  input logic [115:0] pair_odd,
  input logic [95:0]  bus_position,
  input logic         north_term_valid,
  input logic [159:0] north_terms,
  input logic         south_term_valid,
  input logic [159:0] south_terms
);

  localparam int TARGETS = 10;

  // SCHEDULERS
  // rst_n is held low, which turns off the scheduler's own checks on the free list and group inputs.
  typedef struct packed {
    logic       release_valid;
    logic       release_buffer;
    logic       read_buffer;
    logic       read_even;
    logic       read_odd;
    logic [7:0] read_address;
    logic       shadow_release;
    logic       shadow_copy;
    logic       config_moved;
    logic       config_loaded;
    logic       deal_valid;
    logic [1:0] deal_pair;
    logic       slot_valid;
    logic [3:0] slot_index;
    logic       slot_first;
    logic       slot_final;
    logic       slot_pass_start;
    logic       slot_round_start;
    logic       slot_pass_end;
  } schedule_t;

  schedule_t   old_schedule;
  schedule_t   new_schedule;
  logic [35:0] old_staged;
  logic [35:0] new_staged;

  pass_scheduler #(
    .TARGETS (TARGETS)
  ) u_old_scheduler (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (1'b0),
    .list_done        (list_done),
    .list_length      ('{list_length_even, list_length_odd}),
    .list_short       (list_short),
    .release_valid    (old_schedule.release_valid),
    .release_buffer   (old_schedule.release_buffer),
    .read_buffer      (old_schedule.read_buffer),
    .read_even        (old_schedule.read_even),
    .read_odd         (old_schedule.read_odd),
    .read_address     (old_schedule.read_address),
    .group_complete   (group_complete),
    .shadow_loaded    (shadow_loaded),
    .shadow_last      (shadow_last),
    .shadow_release   (old_schedule.shadow_release),
    .shadow_copy      (old_schedule.shadow_copy),
    .config_arrived   (config_arrived),
    .config_received  (config_received),
    .config_staged    (old_staged),
    .config_moved     (old_schedule.config_moved),
    .config_loaded    (old_schedule.config_loaded),
    .deal_valid       (old_schedule.deal_valid),
    .deal_pair        (old_schedule.deal_pair),
    .slot_valid       (old_schedule.slot_valid),
    .slot_index       (old_schedule.slot_index),
    .slot_first       (old_schedule.slot_first),
    .slot_final       (old_schedule.slot_final),
    .slot_pass_start  (old_schedule.slot_pass_start),
    .slot_round_start (old_schedule.slot_round_start),
    .slot_pass_end    (old_schedule.slot_pass_end)
  );

  pass_scheduler_mutant #(
    .TARGETS (TARGETS)
  ) u_new_scheduler (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (1'b0),
    .list_done        (list_done),
    .list_length      ('{list_length_even, list_length_odd}),
    .list_short       (list_short),
    .release_valid    (new_schedule.release_valid),
    .release_buffer   (new_schedule.release_buffer),
    .read_buffer      (new_schedule.read_buffer),
    .read_even        (new_schedule.read_even),
    .read_odd         (new_schedule.read_odd),
    .read_address     (new_schedule.read_address),
    .group_complete   (group_complete),
    .shadow_loaded    (shadow_loaded),
    .shadow_last      (shadow_last),
    .shadow_release   (new_schedule.shadow_release),
    .shadow_copy      (new_schedule.shadow_copy),
    .config_arrived   (config_arrived),
    .config_received  (config_received),
    .config_staged    (new_staged),
    .config_moved     (new_schedule.config_moved),
    .config_loaded    (new_schedule.config_loaded),
    .deal_valid       (new_schedule.deal_valid),
    .deal_pair        (new_schedule.deal_pair),
    .slot_valid       (new_schedule.slot_valid),
    .slot_index       (new_schedule.slot_index),
    .slot_first       (new_schedule.slot_first),
    .slot_final       (new_schedule.slot_final),
    .slot_pass_start  (new_schedule.slot_pass_start),
    .slot_round_start (new_schedule.slot_round_start),
    .slot_pass_end    (new_schedule.slot_pass_end)
  );

  // TARGET BROADCAST
  // Only the bus flags matter here, so the words are left out.
  logic bus_target_valid;
  logic bus_pass_start;
  logic bus_source_load;

  target_broadcast #(
    .TARGETS (TARGETS)
  ) u_broadcast (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (1'b0),
    .scan_en          (1'b0),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_even_word   ('0),
    .load_odd_word    ('0),
    .load_even_valid  (load_even_valid),
    .load_odd_valid   (load_odd_valid),
    .shadow_copy      (old_schedule.shadow_copy),
    .slot_valid       (old_schedule.slot_valid),
    .slot_index       (old_schedule.slot_index),
    .slot_first       (old_schedule.slot_first),
    .slot_final       (old_schedule.slot_final),
    .slot_pass_start  (old_schedule.slot_pass_start),
    .slot_round_start (old_schedule.slot_round_start),
    .slot_pass_end    (old_schedule.slot_pass_end),
    .bus_target_valid (bus_target_valid),
    .bus_pass_start   (bus_pass_start),
    .bus_source_load  (bus_source_load),
    .bus_x            (),
    .bus_y            (),
    .bus_z            (),
    .flag_control     (),
    .flag_data        ()
  );

  // COLUMNS
  // The column outputs are compared as one word, with the configuration last.
  localparam int PORT_BITS = 2 + 2 * 117 + 1 + 96 + 1 + 1 + 4 * 41 + 36;

  logic [PORT_BITS-1:0] old_ports;
  logic [PORT_BITS-1:0] new_ports;

  for (genvar side = 0; side < 2; side++) begin : g_column
    logic [35:0]          staged;
    logic                 moved;
    logic [PORT_BITS-1:0] ports;

    assign staged = side == 0 ? old_staged : new_staged;
    assign moved  = side == 0 ? old_schedule.config_moved : new_schedule.config_moved;

    tile_column #(
      .COLUMN  (0),
      .TARGETS (TARGETS)
    ) u_column (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (1'b0),
      .pair_valid       (pair_valid),
      .pair_index       (pair_index),
      .pair_even_valid  (pair_even_valid),
      .pair_odd_valid   (pair_odd_valid),
      .pair_even        (pair_even),
      .pair_odd         (pair_odd),
      .bus_target_valid (bus_target_valid),
      .bus_pass_start   (bus_pass_start),
      .bus_source_load  (bus_source_load),
      .bus_x            (bus_position[31:0]),
      .bus_y            (bus_position[63:32]),
      .bus_z            (bus_position[95:64]),
      .config_staged    (staged),
      .config_moved     (moved),
      .tile_rst_n       (ports[PORT_BITS-1]),
      .src_load         (ports[PORT_BITS-2]),
      .north_src_valid  (ports[PORT_BITS-3]),
      .north_source     (ports[PORT_BITS-4-:116]),
      .south_src_valid  (ports[PORT_BITS-120]),
      .south_source     (ports[PORT_BITS-121-:116]),
      .tgt_valid        (ports[PORT_BITS-237]),
      .tgt_x            (ports[PORT_BITS-238-:32]),
      .tgt_y            (ports[PORT_BITS-270-:32]),
      .tgt_z            (ports[PORT_BITS-302-:32]),
      .pass_start       (ports[PORT_BITS-334]),
      .north_term_valid (north_term_valid),
      .north_terms      (north_terms),
      .south_term_valid (south_term_valid),
      .south_terms      (south_terms),
      .sum_valid        (ports[PORT_BITS-335]),
      .sum              (ports[PORT_BITS-336-:164]),
      .cfg_softening    (ports[19:0]),
      .cfg_scale_acc    (ports[27:20]),
      .cfg_scale_pot    (ports[35:28])
    );
  end

  assign old_ports = g_column[0].ports;
  assign new_ports = g_column[1].ports;

  logic tile_rst_n;
  logic tgt_valid;
  logic pass_start;

  assign tile_rst_n = old_ports[PORT_BITS-1];
  assign tgt_valid  = old_ports[PORT_BITS-237];
  assign pass_start = old_ports[PORT_BITS-334];

  // RESET LENGTH
  // The shortest rst_n pulse in the interface specification is 16 cycles, so two cycles is a weaker assumption.
  logic [1:0] reset_run = '0;   // reset cycles in a row, saturating

  always_ff @(posedge clk) begin
    if (!reset)
      reset_run <= '0;
    else if (reset_run != '1)
      reset_run <= reset_run + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_run != '0)
      m_reset_length: assume (reset_run >= 2'(SHORTEST_RESET));
  end

  // HISTORY
  // The sums of the columns take two reset cycles to clear, so the checks start after the second.
  // armed: a pass start has reached the tile ports out of the tile reset since the last reset, as in tile_pair.
  logic reset_seen = 1'b0;
  logic tile_rst_n_previous;
  logic armed;

  always_ff @(posedge clk) begin
    if (reset && reset_run != '0)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    tile_rst_n_previous <= tile_rst_n;
    if (!tile_rst_n || !tile_rst_n_previous)
      armed <= 1'b0;
    else if (pass_start)
      armed <= 1'b1;
  end

  // LEMMAS
  // Down the slot pipeline to the tile ports, every valid slot is behind a pass start or comes after one that
  // has armed the tiles. Positions: 0 slot being read, 1 to 7 slot pipeline, 8 bus register, 9 column register.
  logic [9:0] position_valid;
  logic [9:0] position_start;
  logic [9:0] started;   // a pass start at this position or further down, or armed

  assign position_valid[0] = u_old_scheduler.slot_now[10];
  assign position_start[0] = u_old_scheduler.slot_now[3];

  for (genvar stage = 1; stage <= 7; stage++) begin : g_slot
    assign position_valid[stage] = u_old_scheduler.slot_delay[stage][10];
    assign position_start[stage] = u_old_scheduler.slot_delay[stage][3];
  end

  assign position_valid[8] = bus_target_valid;
  assign position_start[8] = bus_pass_start;
  assign position_valid[9] = tgt_valid;
  assign position_start[9] = pass_start;

  always_comb begin
    started[9] = armed || position_start[9];
    for (int position = 8; position >= 0; position--)
      started[position] = started[position + 1] || position_start[position];
  end

  // Every register of the scheduler but config_staged.
  function automatic logic [63:0] state_of(logic active, logic in_round, logic first_round, logic final_round,
                                           logic [3:0] slot, logic [9:0] sources_left, logic [3:0] round_left,
                                           logic [7:0] address, logic [4:0] since_start, logic window_age,
                                           logic config_age, logic pass_list, logic apply_config,
                                           logic last_known, logic last_group, logic release_pending,
                                           logic [8:0] groups_ready, logic config_valid, logic config_pending);
    return {active, in_round, first_round, final_round, slot, sources_left, round_left, address, since_start,
            window_age, config_age, pass_list, apply_config, last_known, last_group, release_pending, groups_ready,
            config_valid, config_pending, 7'd0};
  endfunction

  logic [63:0] old_state;
  logic [63:0] new_state;

  assign old_state = state_of(u_old_scheduler.active, u_old_scheduler.in_round, u_old_scheduler.first_round,
                              u_old_scheduler.final_round, u_old_scheduler.slot, u_old_scheduler.sources_left,
                              u_old_scheduler.round_left, u_old_scheduler.address, u_old_scheduler.since_start,
                              u_old_scheduler.window_age, u_old_scheduler.config_age, u_old_scheduler.pass_list,
                              u_old_scheduler.apply_config, u_old_scheduler.last_known, u_old_scheduler.last_group,
                              u_old_scheduler.release_pending, u_old_scheduler.groups_ready,
                              u_old_scheduler.config_valid, u_old_scheduler.config_pending);
  assign new_state = state_of(u_new_scheduler.active, u_new_scheduler.in_round, u_new_scheduler.first_round,
                              u_new_scheduler.final_round, u_new_scheduler.slot, u_new_scheduler.sources_left,
                              u_new_scheduler.round_left, u_new_scheduler.address, u_new_scheduler.since_start,
                              u_new_scheduler.window_age, u_new_scheduler.config_age, u_new_scheduler.pass_list,
                              u_new_scheduler.apply_config, u_new_scheduler.last_known, u_new_scheduler.last_group,
                              u_new_scheduler.release_pending, u_new_scheduler.groups_ready,
                              u_new_scheduler.config_valid, u_new_scheduler.config_pending);

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      a_schedule_equal: assert (new_schedule == old_schedule);
      a_state_equal: assert (new_state == old_state && u_new_scheduler.slot_delay == u_old_scheduler.slot_delay);
      if (old_schedule.config_moved)
        a_staged_equal_when_moved: assert (new_staged == old_staged);

      a_column_state_equal: assert ({g_column[1].u_column.north_next_valid, g_column[1].u_column.south_next_valid,
                                     g_column[1].u_column.north_next, g_column[1].u_column.south_next,
                                     g_column[1].u_column.north_valid_q, g_column[1].u_column.south_valid_q,
                                     g_column[1].u_column.north_terms_q, g_column[1].u_column.south_terms_q}
                                    == {g_column[0].u_column.north_next_valid, g_column[0].u_column.south_next_valid,
                                        g_column[0].u_column.north_next, g_column[0].u_column.south_next,
                                        g_column[0].u_column.north_valid_q, g_column[0].u_column.south_valid_q,
                                        g_column[0].u_column.north_terms_q, g_column[0].u_column.south_terms_q});
      a_ports_equal: assert (new_ports[PORT_BITS-1:36] == old_ports[PORT_BITS-1:36]);
      if (tile_rst_n)
        a_config_equal: assert (new_ports[35:0] == old_ports[35:0]);
      else
        a_config_apart_in_reset: assert (reset || new_ports[35:0] == old_ports[35:0]);

      if (tgt_valid)
        a_target_after_pass_start: assert (tile_rst_n && tile_rst_n_previous && (armed || pass_start));
      a_slots_started: assert ((position_valid & ~started) == '0);
      if (!tile_rst_n || !tile_rst_n_previous)
        a_no_slot_after_reset: assert (position_valid[9:8] == '0 && position_start[9:8] == '0);
    end
  end

  always_ff @(posedge clk) begin
    c_staged_apart: cover (reset_seen && tile_rst_n && new_staged != old_staged);
    c_target: cover (reset_seen && tgt_valid && !pass_start);
  end

endmodule
