// Target buffer: a queue of groups in two SRAMs, read out two targets a cycle.
module target_buffer
  import hambo_pkg::*;
#(
  parameter int TARGETS = 10
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,              // raw port, gates the ready port
  input  logic                 scan_en,

  input  logic                 tgt_valid,
  output logic                 tgt_ready,
  input  logic [WORD_BITS-1:0] tgt_data,

  output logic                 group_complete,     // one pulse per accepted group
  input  logic                 shadow_release,     // the shadow may take the next group
  input  logic                 shadow_copy,        // the shadow group moves to the broadcast set
  output logic                 shadow_loaded,      // the shadow holds a whole group
  output logic                 shadow_last,        // that group is the last of its list

  output logic                 load_valid,
  output logic [3:0]           load_row,
  output logic [111:0]         load_even_word,     // tag, z, y, x
  output logic [111:0]         load_odd_word,
  output logic                 load_even_valid,
  output logic                 load_odd_valid
);

  localparam int ROWS     = (TARGETS + 1) / 2;
  localparam int END_BIT  = 112;
  localparam int LAST_BIT = 113;

  // FILL SIDE
  logic       ready_q;
  logic       accept;
  logic       group_end;
  logic [3:0] position;
  logic [9:0] write_entry;           // wraps at 1024 so that full and empty differ
  logic [9:0] write_entry_next;
  logic [8:0] read_row;
  logic [9:0] used;
  logic       full_next;
  logic       command_valid_next;

  // The port is gated by the raw reset, but the fill takes its accepts from the
  // registered ready so that the raw reset reaches only its synchronizer. A word
  // taken while the reset is being synchronized is cleared with everything else.
  assign tgt_ready = ready_q & rst_n;
  assign accept    = tgt_valid & ready_q;
  assign group_end = tgt_data[END_BIT] | (position == 4'(TARGETS - 1));

  always_comb begin
    write_entry_next = write_entry;
    if (accept && group_end)
      write_entry_next = (write_entry | 10'd1) + 10'd1;
    else if (accept)
      write_entry_next = write_entry + 10'd1;
  end

  // The buffer is full after this cycle if it is full now or if the word
  // accepted now takes its last entry, with the pad after a group that
  // ends on an even entry. The input arrives late, so it only picks between
  // conditions formed from registers.
  assign used      = write_entry - {read_row, 1'b0};
  assign full_next = used == 10'd512
                   || (accept && used == 10'd511)
                   || (accept && group_end && used == 10'd510 && !write_entry[0]);

  // A load reads both SRAMs, so any load read in the cycle after the next
  // one would meet the write of a word accepted in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q     <= 1'b0;
      position    <= '0;
      write_entry <= '0;
    end
    else begin
      ready_q     <= !full_next && !command_valid_next;
      write_entry <= write_entry_next;
      if (accept)
        position <= group_end ? 4'd0 : position + 4'd1;
    end
  end

  // WRITE REGISTERS
  logic         write_valid_q;
  logic         write_bank_q;
  logic [7:0]   write_address_q;
  logic [113:0] write_data_q;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q  <= 1'b0;
      group_complete <= 1'b0;
    end
    else begin
      write_valid_q  <= accept;
      group_complete <= accept & group_end;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // The V-th word of a group carries the end flag in the buffer whatever its own flag.
  always_ff @(posedge write_clk) begin
    write_bank_q    <= write_entry[0];
    write_address_q <= write_entry[8:1];
    write_data_q    <= {tgt_data[LAST_BIT], group_end, tgt_data[END_BIT-1:0]};
  end

  // LOAD SEQUENCER
  // A load reads every row a group can use and finds the group's end in
  // the data, so its length is never stored apart from the words.
  logic [8:0] groups_waiting;
  logic       shadow_free_q;
  logic       load_go;
  logic       command_valid;
  logic [3:0] command_row;
  logic       cooldown;

  assign load_go = !command_valid && !cooldown && shadow_free_q
                 && (groups_waiting != 0 || group_complete) && !reset;
  assign command_valid_next = load_go || (command_valid && command_row != 4'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      groups_waiting <= '0;
      shadow_free_q  <= 1'b1;
      command_valid  <= 1'b0;
      command_row    <= '0;
      cooldown       <= 1'b0;
    end
    else begin
      groups_waiting <= groups_waiting + 9'(group_complete) - 9'(load_go);
      if (load_go)
        shadow_free_q <= 1'b0;
      else if (shadow_release)
        shadow_free_q <= 1'b1;
      command_valid <= command_valid_next;
      command_row   <= load_go ? 4'd0 : command_row + 4'd1;
      cooldown      <= command_valid && command_row == 4'(ROWS - 1);
    end
  end

  // SRAM PORTS
  logic         load_enable_q;
  logic [7:0]   load_address_q;
  logic         bank_enable [2];
  logic         bank_write [2];
  logic [7:0]   bank_address [2];
  logic [127:0] bank_read_data [2];
  logic [127:0] bank_write_data;

  always_ff @(posedge clk) begin
    if (reset)
      load_enable_q <= 1'b0;
    else
      load_enable_q <= command_valid;
  end

  always_ff @(posedge clk) begin
    load_address_q <= read_row[7:0] + {4'd0, command_row};
  end

  assign bank_write_data = {14'd0, write_data_q};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic write_hit;
      write_hit           = write_valid_q && write_bank_q == 1'(bank);
      bank_enable[bank]   = load_enable_q | write_hit;
      bank_write[bank]    = write_hit & !load_enable_q;
      bank_address[bank]  = load_enable_q ? load_address_q : write_address_q;
    end
  end

  sram_256x128 u_even (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_write_data),
    .rdata  (bank_read_data[0])
  );

  sram_256x128 u_odd (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_write_data),
    .rdata  (bank_read_data[1])
  );

  // LOADED ROWS
  logic [3:0] load_row_q;
  logic       ended_q;
  logic       ended_before;
  logic       even_end;
  logic       odd_end;
  logic       found;
  logic       load_done_q;
  logic       group_loaded_q;
  logic       group_last_q;
  logic [113:0] even_word;
  logic [113:0] odd_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end
    else begin
      load_valid <= load_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    load_row_q <= command_row;
    load_row   <= load_row_q;
  end

  assign even_word      = bank_read_data[0][113:0];
  assign odd_word       = bank_read_data[1][113:0];
  assign load_even_word = even_word[111:0];
  assign load_odd_word  = odd_word[111:0];
  assign even_end       = even_word[END_BIT];
  assign odd_end        = odd_word[END_BIT];
  assign ended_before   = (load_row != 4'd0) && ended_q;
  assign found          = load_valid && !ended_before && (even_end || odd_end);

  assign load_even_valid = load_valid && !ended_before;
  assign load_odd_valid  = load_valid && !ended_before && !even_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      ended_q        <= 1'b0;
      read_row       <= '0;
      load_done_q    <= 1'b0;
      group_loaded_q <= 1'b0;
      group_last_q   <= 1'b0;
    end
    else begin
      if (load_valid)
        ended_q <= ended_before | even_end | odd_end;
      if (found) begin
        read_row     <= read_row + {5'd0, load_row} + 9'd1;
        group_last_q <= even_end ? even_word[LAST_BIT] : odd_word[LAST_BIT];
      end
      load_done_q <= load_valid && load_row == 4'(ROWS - 1);
      if (shadow_copy)
        group_loaded_q <= 1'b0;
      else if (load_done_q)
        group_loaded_q <= 1'b1;
    end
  end

  assign shadow_loaded = group_loaded_q | load_done_q;
  assign shadow_last   = group_last_q;

  // CHECKS
  // The checks wait for the raw reset as well, because the synchronized one is
  // unknown for its first two edges after a random start.
  always_ff @(posedge clk) begin
    if (!reset && rst_n) begin
      a_write_meets_load: assert (!(write_valid_q && load_enable_q));
      a_group_ends_in_load: assert (!(load_valid && load_row == 4'(ROWS - 1)) || ended_before || found);
      a_release_when_busy: assert (!(shadow_release && shadow_free_q));
    end
  end

endmodule
