// Column configuration registers of the old and new tile column, both fed by the pass scheduler.
module config_check
  import hambo_pkg::*;
#(
  parameter int SHORTEST_RESET = 2   // cycles
) (
  input logic        clk,
  input logic        reset,

  input logic [1:0]  list_done,
  input logic [9:0]  list_length_even,
  input logic [9:0]  list_length_odd,
  input logic [1:0]  list_short,
  input logic        group_complete,
  input logic        shadow_loaded,
  input logic        shadow_last,
  input logic        config_arrived,
  input logic [35:0] config_received
);

  // SCHEDULER
  // rst_n is held low, which turns off the scheduler's own checks on the free list and group inputs.
  logic [35:0] config_staged;
  logic        config_moved;

  pass_scheduler u_scheduler (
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
    .shadow_copy      (),
    .config_arrived   (config_arrived),
    .config_received  (config_received),
    .config_staged    (config_staged),
    .config_moved     (config_moved),
    .config_loaded    (),
    .deal_valid       (),
    .deal_pair        (),
    .slot_valid       (),
    .slot_index       (),
    .slot_first       (),
    .slot_final       (),
    .slot_pass_start  (),
    .slot_round_start (),
    .slot_pass_end    ()
  );

  // OLD AND NEW COLUMNS
  // Only the configuration outputs are compared, so every other input is left to the solver.
  logic [35:0] old_config;
  logic [35:0] new_config;

  tile_column_old u_old (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .config_staged (config_staged),
    .cfg_softening (old_config[SOFTENING_BITS-1:0]),
    .cfg_scale_acc (old_config[SOFTENING_BITS+:SCALE_BITS]),
    .cfg_scale_pot (old_config[35-:SCALE_BITS])
  );

  tile_column u_new (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .config_staged (config_staged),
    .config_moved  (config_moved),
    .cfg_softening (new_config[SOFTENING_BITS-1:0]),
    .cfg_scale_acc (new_config[SOFTENING_BITS+:SCALE_BITS]),
    .cfg_scale_pot (new_config[35-:SCALE_BITS])
  );

  // RESET LENGTH
  // The shortest rst_n pulse in the integration notes is 16 cycles, so two cycles is a weaker assumption.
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

  // CHECKS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen)
      a_config_equal: assert (new_config == old_config);
  end

  always_ff @(posedge clk) begin
    c_config_moved: cover (reset_seen && config_moved && config_staged != '0);
  end

endmodule
