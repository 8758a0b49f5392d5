// Column 3 beside mutant 109, whose target registers do not load under reset.
module mutant_target_check
  import hambo_pkg::*;
(
  input logic         clk,
  input logic         reset,

  input logic         pair_valid,
  input logic [1:0]   pair_index,
  input logic         pair_even_valid,
  input logic         pair_odd_valid,
  input logic [115:0] pair_even,
  input logic [115:0] pair_odd,
  input logic         bus_target_valid,
  input logic         bus_pass_start,
  input logic         bus_source_load,
  input logic [95:0]  bus_position,
  input logic [35:0]  config_staged,
  input logic         config_moved,
  input logic         north_term_valid,
  input logic [159:0] north_terms,
  input logic         south_term_valid,
  input logic [159:0] south_terms
);

  // COLUMNS
  // The outputs are compared as one word, with the target position last.
  localparam int PORT_BITS = 2 + 2 * 117 + 1 + 1 + 36 + 1 + 4 * 41 + 96;

  logic [PORT_BITS-1:0] old_ports;
  logic [PORT_BITS-1:0] new_ports;

  `define COLUMN_PORTS(ports) \
      .clk              (clk), \
      .reset            (reset), \
      .scan_en          (1'b0), \
      .pair_valid       (pair_valid), \
      .pair_index       (pair_index), \
      .pair_even_valid  (pair_even_valid), \
      .pair_odd_valid   (pair_odd_valid), \
      .pair_even        (pair_even), \
      .pair_odd         (pair_odd), \
      .bus_target_valid (bus_target_valid), \
      .bus_pass_start   (bus_pass_start), \
      .bus_source_load  (bus_source_load), \
      .bus_x            (bus_position[31:0]), \
      .bus_y            (bus_position[63:32]), \
      .bus_z            (bus_position[95:64]), \
      .config_staged    (config_staged), \
      .config_moved     (config_moved), \
      .north_term_valid (north_term_valid), \
      .north_terms      (north_terms), \
      .south_term_valid (south_term_valid), \
      .south_terms      (south_terms), \
      .tile_rst_n       (ports[PORT_BITS-1]), \
      .src_load         (ports[PORT_BITS-2]), \
      .north_src_valid  (ports[PORT_BITS-3]), \
      .north_source     (ports[PORT_BITS-4-:116]), \
      .south_src_valid  (ports[PORT_BITS-120]), \
      .south_source     (ports[PORT_BITS-121-:116]), \
      .tgt_valid        (ports[PORT_BITS-237]), \
      .pass_start       (ports[PORT_BITS-238]), \
      .cfg_softening    (ports[PORT_BITS-239-:20]), \
      .cfg_scale_acc    (ports[PORT_BITS-259-:8]), \
      .cfg_scale_pot    (ports[PORT_BITS-267-:8]), \
      .sum_valid        (ports[PORT_BITS-275]), \
      .sum              (ports[PORT_BITS-276-:164]), \
      .tgt_x            (ports[31:0]), \
      .tgt_y            (ports[63:32]), \
      .tgt_z            (ports[95:64])

  tile_column #(
    .COLUMN (3)
  ) u_old (
    `COLUMN_PORTS(old_ports)
  );

  tile_column_mutant #(
    .COLUMN (3)
  ) u_new (
    `COLUMN_PORTS(new_ports)
  );

  `undef COLUMN_PORTS

  logic tgt_valid;

  assign tgt_valid = old_ports[PORT_BITS-237];

  // RESET LENGTH
  // The sums of a column take two reset cycles to clear. The shortest rst_n pulse in the interface specification
  // is 16 cycles, so two cycles is a weaker assumption.
  logic [1:0] reset_run = '0;   // reset cycles in a row, saturating
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset)
      reset_run <= '0;
    else if (reset_run != '1)
      reset_run <= reset_run + 2'd1;
    if (reset && reset_run != '0)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_run != '0)
      m_reset_length: assume (reset_run >= 2'd2);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      a_column_state_equal: assert ({u_new.north_next_valid, u_new.south_next_valid, u_new.north_next,
                                     u_new.south_next, u_new.north_valid_q, u_new.south_valid_q,
                                     u_new.north_terms_q, u_new.south_terms_q}
                                    == {u_old.north_next_valid, u_old.south_next_valid, u_old.north_next,
                                        u_old.south_next, u_old.north_valid_q, u_old.south_valid_q,
                                        u_old.north_terms_q, u_old.south_terms_q});
      a_ports_equal: assert (new_ports[PORT_BITS-1:96] == old_ports[PORT_BITS-1:96]);
      if (tgt_valid)
        a_target_equal: assert (new_ports[95:0] == old_ports[95:0]);
    end
  end

  always_ff @(posedge clk) begin
    c_target_apart: cover (reset_seen && new_ports[95:0] != old_ports[95:0]);
  end

endmodule
