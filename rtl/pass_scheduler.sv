// Pass and round schedule: when passes start, which sources are read and when targets are sent.
module pass_scheduler
  import hambo_pkg::*;
#(
  parameter int TARGETS = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,   // raw port, for the checks only

  input  logic [1:0]  list_done,
  input  logic [9:0]  list_length [2],
  input  logic [1:0]  list_short,      // the list has at most eight sources
  output logic        release_valid,
  output logic        release_buffer,

  output logic        read_buffer,
  output logic        read_even,
  output logic        read_odd,
  output logic [7:0]  read_address,

  input  logic        group_complete,
  input  logic        shadow_loaded,
  input  logic        shadow_last,
  output logic        shadow_release,
  output logic        shadow_copy,

  input  logic        config_arrived,
  input  logic [35:0] config_received,
  output logic [35:0] config_staged,
  output logic        config_moved,    // config_staged loaded in the cycle before
  output logic        config_loaded,   // a configuration has arrived since reset

  output logic        deal_valid,
  output logic [1:0]  deal_pair,

  output logic        slot_valid,      // broadcast stage, READ_AHEAD - 2 cycles after the read
  output logic [3:0]  slot_index,
  output logic        slot_first,
  output logic        slot_final,
  output logic        slot_pass_start,
  output logic        slot_round_start,
  output logic        slot_pass_end
);

  localparam int LAST_SLOT        = TARGETS - 1;
  localparam int WINDOW_LAST      = MIN_PASS_SPACING - 1;
  // The tiles take the configuration up to 22 cycles after a pass start,
  // so a new one may be staged only for a pass at least 23 cycles later.
  localparam int CONFIG_SPACING   = 22;
  localparam int BROADCAST_STAGE  = READ_AHEAD - 2;
  localparam int RELEASE_STAGE    = 3;
  localparam int COPY_STAGE       = BROADCAST_STAGE - 1;

  // ROUND STATE
  logic       active;
  logic       in_round;
  logic       first_round;
  logic       final_round;
  logic [3:0] slot;
  logic [9:0] sources_left;
  logic [3:0] round_left;
  logic [7:0] address;
  logic [4:0] since_start;
  logic       pass_list;
  logic       apply_config;

  logic       window_end;
  logic       start;
  logic       next_list;
  logic [9:0] start_length;
  logic       start_short;
  logic [1:0] read_count;
  logic [9:0] sources_after;

  assign read_even    = round_left != 4'd0;
  assign read_odd     = round_left >= 4'd2;
  assign read_buffer  = pass_list;
  assign read_address = address;
  assign read_count   = {read_odd, read_even & !read_odd};
  assign sources_after = sources_left - {8'd0, read_count};

  // Registered comparisons of the pass age keep the start decision shallow.
  logic window_age;
  logic config_age;

  assign window_end = active && window_age
                    && (!in_round || (final_round && slot == 4'(LAST_SLOT)));

  // GROUP LAST FLAG OF THE RUNNING PASS
  // Until the pass's group is copied to the broadcast set, the shadow flags are its own.
  logic last_known;
  logic last_group;
  logic last_known_now;
  logic last_group_now;

  assign last_known_now = last_known || (since_start <= 5'(COPY_STAGE) && shadow_loaded);
  assign last_group_now = last_known ? last_group : shadow_last;

  // A pass can start no earlier than eight cycles after the one before, by
  // which time the group flag is held in last_group.
  assign next_list    = pass_list ^ (last_known & last_group);
  assign start_length = list_length[next_list];
  assign start_short  = list_short[next_list];

  // PASS START
  logic [8:0] groups_ready;
  logic       config_valid;
  logic       config_pending;

  assign start = (!active || window_end)
               && list_done[next_list]
               && groups_ready != 0
               && config_valid
               && (!config_pending || config_age)
               && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 1'b0;
      in_round     <= 1'b0;
      first_round  <= 1'b0;
      final_round  <= 1'b0;
      slot         <= '0;
      sources_left <= '0;
      round_left   <= '0;
      address      <= '0;
      since_start  <= '1;
      window_age   <= 1'b1;
      config_age   <= 1'b1;
      pass_list    <= 1'b0;
      apply_config <= 1'b0;
    end
    else if (start) begin
      active       <= 1'b1;
      in_round     <= 1'b1;
      first_round  <= 1'b1;
      final_round  <= start_short;
      slot         <= '0;
      sources_left <= start_length;
      round_left   <= start_short ? start_length[3:0] : 4'd8;
      address      <= '0;
      since_start  <= '0;
      window_age   <= 1'b0;
      config_age   <= 1'b0;
      pass_list    <= next_list;
      apply_config <= config_pending;
    end
    else begin
      if (window_end)
        active <= 1'b0;
      if (since_start != '1)
        since_start <= since_start + 5'd1;
      if (since_start >= 5'(WINDOW_LAST - 1))
        window_age <= 1'b1;
      if (since_start >= 5'(CONFIG_SPACING - 1))
        config_age <= 1'b1;
      if (in_round) begin
        sources_left <= sources_after;
        round_left   <= round_left - {2'd0, read_count};
        address      <= address + {7'd0, read_even};
        if (slot == 4'(LAST_SLOT)) begin
          slot <= '0;
          if (final_round) begin
            in_round <= 1'b0;
          end
          else begin
            first_round <= 1'b0;
            final_round <= sources_after <= 10'd8;
            round_left  <= (sources_after <= 10'd8) ? sources_after[3:0] : 4'd8;
          end
        end
        else begin
          slot <= slot + 4'd1;
        end
      end
    end
  end

  // LIST RELEASE
  logic last_read;
  logic release_pending;

  assign last_read      = read_even && sources_left <= 10'd2;
  assign release_valid  = (last_read || release_pending) && last_known_now && last_group_now;
  assign release_buffer = pass_list;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_known      <= 1'b0;
      last_group      <= 1'b0;
      release_pending <= 1'b0;
    end
    else if (start) begin
      last_known      <= 1'b0;
      last_group      <= 1'b0;
      release_pending <= 1'b0;
    end
    else begin
      last_known      <= last_known_now;
      last_group      <= last_group_now;
      release_pending <= (release_pending || last_read) && !last_known_now;
    end
  end

  // GROUP COUNT AND CONFIGURATION
  always_ff @(posedge clk) begin
    if (reset) begin
      groups_ready   <= '0;
      config_valid   <= 1'b0;
      config_pending <= 1'b0;
    end
    else begin
      groups_ready <= groups_ready + 9'(group_complete) - 9'(start);
      if (config_arrived)
        config_valid <= 1'b1;
      if (config_arrived)
        config_pending <= 1'b1;
      else if (start)
        config_pending <= 1'b0;
    end
  end

  assign config_loaded = config_valid;

  // SLOT PIPELINE
  // Fields: valid, index, first, final, pass start, round start, pass end, apply.
  localparam int SLOT_BITS = 11;

  logic [SLOT_BITS-1:0] slot_now;
  logic [SLOT_BITS-1:0] slot_delay [1:BROADCAST_STAGE];

  assign slot_now = {
    in_round,
    slot,
    first_round,
    final_round,
    in_round && first_round && slot == 4'd0,
    in_round && slot == 4'd0,
    in_round && final_round && slot == 4'(LAST_SLOT),
    apply_config
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= BROADCAST_STAGE; stage++)
        slot_delay[stage] <= '0;
    end
    else begin
      slot_delay[1] <= slot_now;
      for (int stage = 2; stage <= BROADCAST_STAGE; stage++)
        slot_delay[stage] <= slot_delay[stage-1];
    end
  end

  assign deal_valid = in_round && slot < 4'd4;
  assign deal_pair  = slot[1:0];

  assign shadow_release = slot_delay[RELEASE_STAGE][3];
  assign shadow_copy    = slot_delay[COPY_STAGE][3];

  assign {slot_valid, slot_index, slot_first, slot_final,
          slot_pass_start, slot_round_start, slot_pass_end} = slot_delay[BROADCAST_STAGE][SLOT_BITS-1:1];

  // STAGED CONFIGURATION
  // Loaded one cycle before the pass's first target reaches the column
  // registers, so the tile ports change in the strobe's own cycle.
  always_ff @(posedge clk) begin
    if (reset)
      config_staged <= '0;
    else if (slot_delay[BROADCAST_STAGE][3] && slot_delay[BROADCAST_STAGE][0])
      config_staged <= config_received;
  end

  always_ff @(posedge clk) begin
    if (reset)
      config_moved <= 1'b0;
    else
      config_moved <= slot_delay[BROADCAST_STAGE][3] && slot_delay[BROADCAST_STAGE][0];
  end

  // CHECKS
  // The checks wait for the raw reset as well, because the synchronized one is
  // unknown for its first two edges after a random start.
  always_ff @(posedge clk) begin
    if (!reset && rst_n) begin
      a_group_flag_in_time: assert (!(start && active && !last_known));
      a_window_age: assert (window_age == (since_start >= 5'(WINDOW_LAST)));
      a_config_age: assert (config_age == (since_start >= 5'(CONFIG_SPACING)));
      a_release_before_start: assert (!(start && active && release_pending));
      a_list_present: assert (!(in_round && read_even && !list_done[pass_list]));
    end
  end

endmodule
