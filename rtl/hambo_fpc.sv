// Hambo-FPC cluster top: list buffers, feeder, reduction and accumulators around eight force tiles.
module hambo_fpc
  import hambo_pkg::*;
#(
  parameter int TARGETS = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [WORD_BITS-1:0]   src_data,

  input  logic                   tgt_valid,
  output logic                   tgt_ready,
  input  logic [WORD_BITS-1:0]   tgt_data,

  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,

  input  logic                   ring_in_data,
  input  logic                   ring_in_mark,
  output logic                   ring_out_data,
  output logic                   ring_out_mark,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS    = TILES / 2;
  // The flags leave the broadcast stage two cycles before the tile ports and
  // reach the accumulators' operand select four cycles before the east port.
  localparam int FLAG_DEPTH = PASS_LATENCY - (READ_AHEAD - 2) - 4;

  // RESETS
  logic reset_n_synced;
  logic reset;
  logic ring_reset_n_synced;
  logic ring_reset;

  sync_2ff u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n_synced)
  );

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_synced)
  );

  assign reset      = !reset_n_synced;
  assign ring_reset = !ring_reset_n_synced;

  // SOURCE BUFFER
  logic [1:0]   list_done;
  logic [9:0]   list_length [2];
  logic [1:0]   list_short;
  logic         release_valid;
  logic         release_buffer;
  logic         read_buffer;
  logic         read_even;
  logic         read_odd;
  logic [7:0]   read_address;
  logic         capture_even_valid;
  logic         capture_odd_valid;
  logic [115:0] capture_even;
  logic [115:0] capture_odd;

  source_buffer u_source_buffer (
    .clk                (clk),
    .reset              (reset),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .src_valid          (src_valid),
    .src_ready          (src_ready),
    .src_data           (src_data),
    .list_done          (list_done),
    .list_length        (list_length),
    .list_short         (list_short),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .read_buffer        (read_buffer),
    .read_even          (read_even),
    .read_odd           (read_odd),
    .read_address       (read_address),
    .capture_even_valid (capture_even_valid),
    .capture_odd_valid  (capture_odd_valid),
    .capture_even       (capture_even),
    .capture_odd        (capture_odd)
  );

  // TARGET BUFFER
  logic         group_complete;
  logic         shadow_release;
  logic         shadow_copy;
  logic         shadow_loaded;
  logic         shadow_last;
  logic         load_valid;
  logic [3:0]   load_row;
  logic [111:0] load_even_word;
  logic [111:0] load_odd_word;
  logic         load_even_valid;
  logic         load_odd_valid;

  target_buffer #(
    .TARGETS (TARGETS)
  ) u_target_buffer (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tgt_valid       (tgt_valid),
    .tgt_ready       (tgt_ready),
    .tgt_data        (tgt_data),
    .group_complete  (group_complete),
    .shadow_release  (shadow_release),
    .shadow_copy     (shadow_copy),
    .shadow_loaded   (shadow_loaded),
    .shadow_last     (shadow_last),
    .load_valid      (load_valid),
    .load_row        (load_row),
    .load_even_word  (load_even_word),
    .load_odd_word   (load_odd_word),
    .load_even_valid (load_even_valid),
    .load_odd_valid  (load_odd_valid)
  );

  // PASS SCHEDULER
  logic        config_arrived;
  logic [35:0] config_received;
  logic [35:0] config_staged;
  logic        config_moved;
  logic        config_loaded;
  logic        deal_valid;
  logic [1:0]  deal_pair;
  logic        slot_valid;
  logic [3:0]  slot_index;
  logic        slot_first;
  logic        slot_final;
  logic        slot_pass_start;
  logic        slot_round_start;
  logic        slot_pass_end;

  pass_scheduler #(
    .TARGETS (TARGETS)
  ) u_pass_scheduler (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .list_done        (list_done),
    .list_length      (list_length),
    .list_short       (list_short),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .read_buffer      (read_buffer),
    .read_even        (read_even),
    .read_odd         (read_odd),
    .read_address     (read_address),
    .group_complete   (group_complete),
    .shadow_loaded    (shadow_loaded),
    .shadow_last      (shadow_last),
    .shadow_release   (shadow_release),
    .shadow_copy      (shadow_copy),
    .config_arrived   (config_arrived),
    .config_received  (config_received),
    .config_staged    (config_staged),
    .config_moved     (config_moved),
    .config_loaded    (config_loaded),
    .deal_valid       (deal_valid),
    .deal_pair        (deal_pair),
    .slot_valid       (slot_valid),
    .slot_index       (slot_index),
    .slot_first       (slot_first),
    .slot_final       (slot_final),
    .slot_pass_start  (slot_pass_start),
    .slot_round_start (slot_round_start),
    .slot_pass_end    (slot_pass_end)
  );

  // SOURCE TRANSPORT
  logic         pair_valid;
  logic [1:0]   pair_index;
  logic         pair_even_valid;
  logic         pair_odd_valid;
  logic [115:0] pair_even;
  logic [115:0] pair_odd;

  source_transport u_source_transport (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .deal_valid         (deal_valid),
    .deal_pair          (deal_pair),
    .capture_even_valid (capture_even_valid),
    .capture_odd_valid  (capture_odd_valid),
    .capture_even       (capture_even),
    .capture_odd        (capture_odd),
    .pair_valid         (pair_valid),
    .pair_index         (pair_index),
    .pair_even_valid    (pair_even_valid),
    .pair_odd_valid     (pair_odd_valid),
    .pair_even          (pair_even),
    .pair_odd           (pair_odd)
  );

  // TARGET BROADCAST
  logic                  bus_target_valid;
  logic                  bus_pass_start;
  logic                  bus_source_load;
  logic [COORD_BITS-1:0] bus_x;
  logic [COORD_BITS-1:0] bus_y;
  logic [COORD_BITS-1:0] bus_z;
  logic [1:0]            flag_control;
  logic [21:0]           flag_data;

  target_broadcast #(
    .TARGETS (TARGETS)
  ) u_target_broadcast (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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
    .bus_target_valid (bus_target_valid),
    .bus_pass_start   (bus_pass_start),
    .bus_source_load  (bus_source_load),
    .bus_x            (bus_x),
    .bus_y            (bus_y),
    .bus_z            (bus_z),
    .flag_control     (flag_control),
    .flag_data        (flag_data)
  );

  // TILE COLUMNS
  // Column k holds u_tile_nk and u_tile_sk, column 0 next to the SRAMs.
  logic                      tile_rst_n [COLUMNS];
  logic                      src_load [COLUMNS];
  logic                      north_src_valid [COLUMNS];
  logic [115:0]              north_source [COLUMNS];
  logic                      south_src_valid [COLUMNS];
  logic [115:0]              south_source [COLUMNS];
  logic                      tile_tgt_valid [COLUMNS];
  logic [COORD_BITS-1:0]     tile_tgt_x [COLUMNS];
  logic [COORD_BITS-1:0]     tile_tgt_y [COLUMNS];
  logic [COORD_BITS-1:0]     tile_tgt_z [COLUMNS];
  logic                      tile_pass_start [COLUMNS];
  logic [SOFTENING_BITS-1:0] cfg_softening [COLUMNS];
  logic [SCALE_BITS-1:0]     cfg_scale_acc [COLUMNS];
  logic [SCALE_BITS-1:0]     cfg_scale_pot [COLUMNS];
  logic                      north_term_valid [COLUMNS];
  logic [4*TERM_BITS-1:0]    north_terms [COLUMNS];
  logic                      south_term_valid [COLUMNS];
  logic [4*TERM_BITS-1:0]    south_terms [COLUMNS];
  logic [3:0]                column_valid;
  logic [4*(TERM_BITS+1)-1:0] column_sum [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    tile_column #(
      .COLUMN  (column),
      .TARGETS (TARGETS)
    ) u_column (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .pair_valid       (pair_valid),
      .pair_index       (pair_index),
      .pair_even_valid  (pair_even_valid),
      .pair_odd_valid   (pair_odd_valid),
      .pair_even        (pair_even),
      .pair_odd         (pair_odd),
      .bus_target_valid (bus_target_valid),
      .bus_pass_start   (bus_pass_start),
      .bus_source_load  (bus_source_load),
      .bus_x            (bus_x),
      .bus_y            (bus_y),
      .bus_z            (bus_z),
      .config_staged    (config_staged),
      .config_moved     (config_moved),
      .tile_rst_n       (tile_rst_n[column]),
      .src_load         (src_load[column]),
      .north_src_valid  (north_src_valid[column]),
      .north_source     (north_source[column]),
      .south_src_valid  (south_src_valid[column]),
      .south_source     (south_source[column]),
      .tgt_valid        (tile_tgt_valid[column]),
      .tgt_x            (tile_tgt_x[column]),
      .tgt_y            (tile_tgt_y[column]),
      .tgt_z            (tile_tgt_z[column]),
      .pass_start       (tile_pass_start[column]),
      .cfg_softening    (cfg_softening[column]),
      .cfg_scale_acc    (cfg_scale_acc[column]),
      .cfg_scale_pot    (cfg_scale_pot[column]),
      .north_term_valid (north_term_valid[column]),
      .north_terms      (north_terms[column]),
      .south_term_valid (south_term_valid[column]),
      .south_terms      (south_terms[column]),
      .sum_valid        (column_valid[column]),
      .sum              (column_sum[column])
    );
  end

  // FORCE TILES
  force_tile u_tile_n0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .src_load      (src_load[0]),
    .src_valid     (north_src_valid[0]),
    .src_x         (north_source[0][31:0]),
    .src_y         (north_source[0][63:32]),
    .src_z         (north_source[0][95:64]),
    .src_mass      (north_source[0][115:96]),
    .tgt_valid     (tile_tgt_valid[0]),
    .tgt_x         (tile_tgt_x[0]),
    .tgt_y         (tile_tgt_y[0]),
    .tgt_z         (tile_tgt_z[0]),
    .pass_start    (tile_pass_start[0]),
    .cfg_softening (cfg_softening[0]),
    .cfg_scale_acc (cfg_scale_acc[0]),
    .cfg_scale_pot (cfg_scale_pot[0]),
    .term_valid    (north_term_valid[0]),
    .term_ax       (north_terms[0][39:0]),
    .term_ay       (north_terms[0][79:40]),
    .term_az       (north_terms[0][119:80]),
    .term_pot      (north_terms[0][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  force_tile u_tile_n1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .src_load      (src_load[1]),
    .src_valid     (north_src_valid[1]),
    .src_x         (north_source[1][31:0]),
    .src_y         (north_source[1][63:32]),
    .src_z         (north_source[1][95:64]),
    .src_mass      (north_source[1][115:96]),
    .tgt_valid     (tile_tgt_valid[1]),
    .tgt_x         (tile_tgt_x[1]),
    .tgt_y         (tile_tgt_y[1]),
    .tgt_z         (tile_tgt_z[1]),
    .pass_start    (tile_pass_start[1]),
    .cfg_softening (cfg_softening[1]),
    .cfg_scale_acc (cfg_scale_acc[1]),
    .cfg_scale_pot (cfg_scale_pot[1]),
    .term_valid    (north_term_valid[1]),
    .term_ax       (north_terms[1][39:0]),
    .term_ay       (north_terms[1][79:40]),
    .term_az       (north_terms[1][119:80]),
    .term_pot      (north_terms[1][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  force_tile u_tile_n2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .src_load      (src_load[2]),
    .src_valid     (north_src_valid[2]),
    .src_x         (north_source[2][31:0]),
    .src_y         (north_source[2][63:32]),
    .src_z         (north_source[2][95:64]),
    .src_mass      (north_source[2][115:96]),
    .tgt_valid     (tile_tgt_valid[2]),
    .tgt_x         (tile_tgt_x[2]),
    .tgt_y         (tile_tgt_y[2]),
    .tgt_z         (tile_tgt_z[2]),
    .pass_start    (tile_pass_start[2]),
    .cfg_softening (cfg_softening[2]),
    .cfg_scale_acc (cfg_scale_acc[2]),
    .cfg_scale_pot (cfg_scale_pot[2]),
    .term_valid    (north_term_valid[2]),
    .term_ax       (north_terms[2][39:0]),
    .term_ay       (north_terms[2][79:40]),
    .term_az       (north_terms[2][119:80]),
    .term_pot      (north_terms[2][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  force_tile u_tile_n3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .src_load      (src_load[3]),
    .src_valid     (north_src_valid[3]),
    .src_x         (north_source[3][31:0]),
    .src_y         (north_source[3][63:32]),
    .src_z         (north_source[3][95:64]),
    .src_mass      (north_source[3][115:96]),
    .tgt_valid     (tile_tgt_valid[3]),
    .tgt_x         (tile_tgt_x[3]),
    .tgt_y         (tile_tgt_y[3]),
    .tgt_z         (tile_tgt_z[3]),
    .pass_start    (tile_pass_start[3]),
    .cfg_softening (cfg_softening[3]),
    .cfg_scale_acc (cfg_scale_acc[3]),
    .cfg_scale_pot (cfg_scale_pot[3]),
    .term_valid    (north_term_valid[3]),
    .term_ax       (north_terms[3][39:0]),
    .term_ay       (north_terms[3][79:40]),
    .term_az       (north_terms[3][119:80]),
    .term_pot      (north_terms[3][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  force_tile u_tile_s0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .src_load      (src_load[0]),
    .src_valid     (south_src_valid[0]),
    .src_x         (south_source[0][31:0]),
    .src_y         (south_source[0][63:32]),
    .src_z         (south_source[0][95:64]),
    .src_mass      (south_source[0][115:96]),
    .tgt_valid     (tile_tgt_valid[0]),
    .tgt_x         (tile_tgt_x[0]),
    .tgt_y         (tile_tgt_y[0]),
    .tgt_z         (tile_tgt_z[0]),
    .pass_start    (tile_pass_start[0]),
    .cfg_softening (cfg_softening[0]),
    .cfg_scale_acc (cfg_scale_acc[0]),
    .cfg_scale_pot (cfg_scale_pot[0]),
    .term_valid    (south_term_valid[0]),
    .term_ax       (south_terms[0][39:0]),
    .term_ay       (south_terms[0][79:40]),
    .term_az       (south_terms[0][119:80]),
    .term_pot      (south_terms[0][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  force_tile u_tile_s1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .src_load      (src_load[1]),
    .src_valid     (south_src_valid[1]),
    .src_x         (south_source[1][31:0]),
    .src_y         (south_source[1][63:32]),
    .src_z         (south_source[1][95:64]),
    .src_mass      (south_source[1][115:96]),
    .tgt_valid     (tile_tgt_valid[1]),
    .tgt_x         (tile_tgt_x[1]),
    .tgt_y         (tile_tgt_y[1]),
    .tgt_z         (tile_tgt_z[1]),
    .pass_start    (tile_pass_start[1]),
    .cfg_softening (cfg_softening[1]),
    .cfg_scale_acc (cfg_scale_acc[1]),
    .cfg_scale_pot (cfg_scale_pot[1]),
    .term_valid    (south_term_valid[1]),
    .term_ax       (south_terms[1][39:0]),
    .term_ay       (south_terms[1][79:40]),
    .term_az       (south_terms[1][119:80]),
    .term_pot      (south_terms[1][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  force_tile u_tile_s2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .src_load      (src_load[2]),
    .src_valid     (south_src_valid[2]),
    .src_x         (south_source[2][31:0]),
    .src_y         (south_source[2][63:32]),
    .src_z         (south_source[2][95:64]),
    .src_mass      (south_source[2][115:96]),
    .tgt_valid     (tile_tgt_valid[2]),
    .tgt_x         (tile_tgt_x[2]),
    .tgt_y         (tile_tgt_y[2]),
    .tgt_z         (tile_tgt_z[2]),
    .pass_start    (tile_pass_start[2]),
    .cfg_softening (cfg_softening[2]),
    .cfg_scale_acc (cfg_scale_acc[2]),
    .cfg_scale_pot (cfg_scale_pot[2]),
    .term_valid    (south_term_valid[2]),
    .term_ax       (south_terms[2][39:0]),
    .term_ay       (south_terms[2][79:40]),
    .term_az       (south_terms[2][119:80]),
    .term_pot      (south_terms[2][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  force_tile u_tile_s3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .src_load      (src_load[3]),
    .src_valid     (south_src_valid[3]),
    .src_x         (south_source[3][31:0]),
    .src_y         (south_source[3][63:32]),
    .src_z         (south_source[3][95:64]),
    .src_mass      (south_source[3][115:96]),
    .tgt_valid     (tile_tgt_valid[3]),
    .tgt_x         (tile_tgt_x[3]),
    .tgt_y         (tile_tgt_y[3]),
    .tgt_z         (tile_tgt_z[3]),
    .pass_start    (tile_pass_start[3]),
    .cfg_softening (cfg_softening[3]),
    .cfg_scale_acc (cfg_scale_acc[3]),
    .cfg_scale_pot (cfg_scale_pot[3]),
    .term_valid    (south_term_valid[3]),
    .term_ax       (south_terms[3][39:0]),
    .term_ay       (south_terms[3][79:40]),
    .term_az       (south_terms[3][119:80]),
    .term_pot      (south_terms[3][159:120]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // The ring domain's chain is stitched after placement.
  logic unused_ring_scan_in;

  assign unused_ring_scan_in = scan_in[SCAN_CHAINS-1];
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // REDUCTION TREE
  logic                       total_valid;
  logic [4*(TERM_BITS+3)-1:0] total;

  reduction_tree u_reduction_tree (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .column_valid (column_valid),
    .column_sum   (column_sum),
    .total_valid  (total_valid),
    .total        (total)
  );

  // FLAG DELAY LINE
  logic [1:0]  acc_flag_control;
  logic [21:0] acc_flag_data;

  flag_delay_line #(
    .DEPTH         (FLAG_DEPTH),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (22)
  ) u_flag_delay_line (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .control_in  (flag_control),
    .data_in     (flag_data),
    .control_out (acc_flag_control),
    .data_out    (acc_flag_data)
  );

  // ACCUMULATORS AND RESULT PORT
  logic        overflow_clear_valid;
  logic [3:0]  overflow_clear;
  logic [3:0]  overflow;
  logic [31:0] pass_count;
  logic        unused_total_valid;

  assign unused_total_valid = total_valid;

  accumulator_bank #(
    .TARGETS (TARGETS)
  ) u_accumulator_bank (
    .clk                  (clk),
    .reset                (reset),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .total                (total),
    .flag_control         (acc_flag_control),
    .flag_data            (acc_flag_data),
    .overflow_clear_valid (overflow_clear_valid),
    .overflow_clear       (overflow_clear),
    .overflow             (overflow),
    .pass_count           (pass_count),
    .res_valid            (res_valid),
    .res_data             (res_data)
  );

  // REGISTER RING AND CROSSINGS
  logic        transfer_take;
  logic        transfer_busy;
  logic        transfer_pending;
  logic [41:0] transfer_word;
  logic        fetch_delivered;
  logic [31:0] ring_pass_count;
  logic [3:0]  ring_overflow;
  logic        ring_config_request;

  ring_segment u_ring_segment (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_mark     (ring_in_mark),
    .ring_out_data    (ring_out_data),
    .ring_out_mark    (ring_out_mark),
    .pass_count       (ring_pass_count),
    .overflow         (ring_overflow),
    .config_request   (ring_config_request),
    .transfer_take    (transfer_take),
    .transfer_busy    (transfer_busy),
    .transfer_pending (transfer_pending),
    .transfer_word    (transfer_word)
  );

  config_crossing u_config_crossing (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .transfer_pending     (transfer_pending),
    .transfer_word        (transfer_word),
    .transfer_take        (transfer_take),
    .transfer_busy        (transfer_busy),
    .clk                  (clk),
    .reset                (reset),
    .config_loaded        (config_loaded),
    .fetch_delivered      (fetch_delivered),
    .config_arrived       (config_arrived),
    .config_received      (config_received),
    .overflow_clear_valid (overflow_clear_valid),
    .overflow_clear       (overflow_clear)
  );

  status_crossing u_status_crossing (
    .clk                      (clk),
    .reset                    (reset),
    .pass_count               (pass_count),
    .overflow                 (overflow),
    .config_request           (!config_loaded),
    .config_request_delivered (fetch_delivered),
    .ring_clk                 (ring_clk),
    .ring_reset               (ring_reset),
    .ring_pass_count          (ring_pass_count),
    .ring_overflow            (ring_overflow),
    .ring_config_request      (ring_config_request)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    a_targets_in_range: assert (TARGETS >= 4 && TARGETS <= 10);
  end

endmodule
