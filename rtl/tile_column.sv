// Spine registers of one tile column: tile input registers, output registers and the column adder.
module tile_column
  import hambo_pkg::*;
#(
  parameter int COLUMN  = 0,
  parameter int TARGETS = 10
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // SOURCE BUS
  input  logic                      pair_valid,
  input  logic [1:0]                pair_index,
  input  logic                      pair_even_valid,
  input  logic                      pair_odd_valid,
  input  logic [115:0]              pair_even,
  input  logic [115:0]              pair_odd,

  // TARGET BUS
  input  logic                      bus_target_valid,
  input  logic                      bus_pass_start,
  input  logic                      bus_source_load,
  input  logic [COORD_BITS-1:0]     bus_x,
  input  logic [COORD_BITS-1:0]     bus_y,
  input  logic [COORD_BITS-1:0]     bus_z,
  input  logic [35:0]               config_staged,
  input  logic                      config_moved,

  // TILE INPUT PORTS
  output logic                      tile_rst_n,
  output logic                      src_load,
  output logic                      north_src_valid,
  output logic [115:0]              north_source,
  output logic                      south_src_valid,
  output logic [115:0]              south_source,
  output logic                      tgt_valid,
  output logic [COORD_BITS-1:0]     tgt_x,
  output logic [COORD_BITS-1:0]     tgt_y,
  output logic [COORD_BITS-1:0]     tgt_z,
  output logic                      pass_start,
  output logic [SOFTENING_BITS-1:0] cfg_softening,
  output logic [SCALE_BITS-1:0]     cfg_scale_acc,
  output logic [SCALE_BITS-1:0]     cfg_scale_pot,

  // TILE OUTPUT PORTS
  input  logic                      north_term_valid,
  input  logic [4*TERM_BITS-1:0]    north_terms,         // pot, az, ay, ax
  input  logic                      south_term_valid,
  input  logic [4*TERM_BITS-1:0]    south_terms,

  // COLUMN SUM
  output logic                      sum_valid,
  output logic [4*(TERM_BITS+1)-1:0] sum
);

  // NEXT-SOURCE REGISTERS
  // The north tile takes the even source of the column's pair, the south tile the odd one.
  logic         deal_hit;
  logic         north_next_valid;
  logic         south_next_valid;
  logic [115:0] north_next;
  logic [115:0] south_next;
  logic         north_next_clk;
  logic         south_next_clk;

  assign deal_hit = pair_valid && pair_index == 2'(COLUMN);

  always_ff @(posedge clk) begin
    if (reset) begin
      north_next_valid <= 1'b0;
      south_next_valid <= 1'b0;
    end
    else if (deal_hit) begin
      north_next_valid <= pair_even_valid;
      south_next_valid <= pair_odd_valid;
    end
  end

  clock_gate u_north_next_gate (
    .clk         (clk),
    .enable      ((deal_hit && pair_even_valid) || reset),
    .test_enable (scan_en),
    .gated_clk   (north_next_clk)
  );

  clock_gate u_south_next_gate (
    .clk         (clk),
    .enable      ((deal_hit && pair_odd_valid) || reset),
    .test_enable (scan_en),
    .gated_clk   (south_next_clk)
  );

  always_ff @(posedge north_next_clk) begin
    north_next <= pair_even;
  end

  always_ff @(posedge south_next_clk) begin
    south_next <= pair_odd;
  end

  // SOURCE PORT REGISTERS
  // Only at V = 4 does the next round's first pair arrive in the cycle that
  // the round starts, so only then is a second register needed.
  if (TARGETS < 5) begin : g_source_port
    logic source_port_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        north_src_valid <= 1'b0;
        south_src_valid <= 1'b0;
      end
      else if (bus_source_load) begin
        north_src_valid <= north_next_valid;
        south_src_valid <= south_next_valid;
      end
    end

    clock_gate u_source_port_gate (
      .clk         (clk),
      .enable      (bus_source_load | reset),
      .test_enable (scan_en),
      .gated_clk   (source_port_clk)
    );

    always_ff @(posedge source_port_clk) begin
      north_source <= north_next;
      south_source <= south_next;
    end
  end
  else begin : g_source_direct
    assign north_src_valid = north_next_valid;
    assign south_src_valid = south_next_valid;
    assign north_source    = north_next;
    assign south_source    = south_next;
  end

  // TARGET, STROBE AND CONFIGURATION REGISTERS
  logic target_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      tgt_valid  <= 1'b0;
      pass_start <= 1'b0;
      src_load   <= 1'b0;
    end
    else begin
      tgt_valid  <= bus_target_valid;
      pass_start <= bus_pass_start;
      src_load   <= bus_source_load;
    end
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= !reset;
  end

  // The configuration follows config_staged one cycle later, as if loaded every cycle, because config_staged
  // only moves under reset or in the cycle before config_moved.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_moved | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    {cfg_scale_pot, cfg_scale_acc, cfg_softening} <= config_staged;
  end

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (bus_target_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    tgt_x <= bus_x;
    tgt_y <= bus_y;
    tgt_z <= bus_z;
  end

  // TERM REGISTERS
  // Each register also takes the zero that follows its last valid term, so
  // it holds zero while idle and the adders need no masks.
  logic                   north_valid_q;
  logic                   south_valid_q;
  logic [4*TERM_BITS-1:0] north_terms_q;
  logic [4*TERM_BITS-1:0] south_terms_q;
  logic                   north_term_clk;
  logic                   south_term_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      north_valid_q <= 1'b0;
      south_valid_q <= 1'b0;
    end
    else begin
      north_valid_q <= north_term_valid;
      south_valid_q <= south_term_valid;
    end
  end

  clock_gate u_north_term_gate (
    .clk         (clk),
    .enable      (north_term_valid | north_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (north_term_clk)
  );

  clock_gate u_south_term_gate (
    .clk         (clk),
    .enable      (south_term_valid | south_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (south_term_clk)
  );

  always_ff @(posedge north_term_clk) begin
    north_terms_q <= north_terms;
  end

  always_ff @(posedge south_term_clk) begin
    south_terms_q <= south_terms;
  end

  // COLUMN ADDER
  logic sum_clk;
  logic sum_in_valid;

  assign sum_in_valid = north_valid_q | south_valid_q;

  always_ff @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= sum_in_valid;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_in_valid | sum_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int component = 0; component < 4; component++) begin
      sum[component*(TERM_BITS+1) +: TERM_BITS+1] <=
          {north_terms_q[component*TERM_BITS + TERM_BITS-1], north_terms_q[component*TERM_BITS +: TERM_BITS]}
        + {south_terms_q[component*TERM_BITS + TERM_BITS-1], south_terms_q[component*TERM_BITS +: TERM_BITS]};
    end
  end

endmodule
