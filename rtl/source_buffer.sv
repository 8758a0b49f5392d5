// Source list buffer: two lists in turn, each split into an even and an odd bank.
module source_buffer
  import hambo_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,              // raw port, gates the ready port
  input  logic                 scan_en,

  input  logic                 src_valid,
  output logic                 src_ready,
  input  logic [WORD_BITS-1:0] src_data,

  output logic [1:0]           list_done,          // per buffer, complete and not released
  output logic [9:0]           list_length [2],
  output logic [1:0]           list_short,         // at most eight sources
  input  logic                 release_valid,
  input  logic                 release_buffer,

  input  logic                 read_buffer,
  input  logic                 read_even,
  input  logic                 read_odd,
  input  logic [7:0]           read_address,

  output logic                 capture_even_valid,
  output logic                 capture_odd_valid,
  output logic [115:0]         capture_even,
  output logic [115:0]         capture_odd
);

  localparam int SOURCE_BITS = 3 * COORD_BITS + MASS_BITS;   // 116

  // FILL SIDE
  logic       ready_q;
  logic       accept;
  logic       list_end;
  logic       fill_buffer;
  logic [8:0] fill_index;
  logic [1:0] lists_held;
  logic       list_closed;

  // The port is gated by the raw reset, but the fill takes its accepts from the
  // registered ready so that the raw reset reaches only its synchronizer. A word
  // taken while the reset is being synchronized is cleared with everything else.
  assign src_ready   = ready_q & rst_n;
  assign accept      = src_valid & ready_q;
  assign list_end    = src_data[WORD_BITS-1] | (fill_index == 9'd511);
  assign list_closed = accept & list_end;

  // Ready is held low for a cycle after a release so that the first fill
  // write lands two cycles after the last read of the released list.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q     <= 1'b0;
      fill_buffer <= 1'b0;
      fill_index  <= '0;
      lists_held  <= '0;
    end
    else begin
      ready_q    <= (lists_held + 2'(list_closed)) < 2'd2;
      lists_held <= lists_held + 2'(list_closed) - 2'(release_valid);
      if (list_closed) begin
        fill_buffer <= !fill_buffer;
        fill_index  <= '0;
      end
      else if (accept) begin
        fill_index <= fill_index + 9'd1;
      end
    end
  end

  // WRITE REGISTERS
  logic                   write_valid_q;
  logic                   write_end_q;
  logic                   write_buffer_q;
  logic                   write_bank_q;
  logic [7:0]             write_address_q;
  logic [9:0]             write_length_q;
  logic [SOURCE_BITS-1:0] write_data_q;
  logic                   write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      write_end_q   <= 1'b0;
    end
    else begin
      write_valid_q <= accept;
      write_end_q   <= list_closed;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer_q  <= fill_buffer;
    write_bank_q    <= fill_index[0];
    write_address_q <= fill_index[8:1];
    write_length_q  <= {1'b0, fill_index} + 10'd1;
    write_data_q    <= src_data[SOURCE_BITS-1:0];
  end

  // LIST STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      list_done <= '0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (write_valid_q && write_end_q && write_buffer_q == 1'(buffer))
          list_done[buffer] <= 1'b1;
        else if (release_valid && release_buffer == 1'(buffer))
          list_done[buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (write_valid_q && write_end_q && write_buffer_q == 1'(buffer)) begin
        list_length[buffer] <= write_length_q;
        list_short[buffer]  <= write_length_q <= 10'd8;
      end
    end
  end

  // SRAM PORTS
  // Index 2 * buffer + bank: list 0 even, list 0 odd, list 1 even, list 1 odd.
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [7:0]           bank_address [4];
  logic [WORD_BITS-1:0] bank_read_data [4];
  logic [WORD_BITS-1:0] bank_write_data;

  assign bank_write_data = {{(WORD_BITS - SOURCE_BITS){1'b0}}, write_data_q};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic read_hit;
      logic write_hit;
      read_hit  = (read_buffer == 1'(bank / 2)) && (bank % 2 == 1 ? read_odd : read_even);
      write_hit = write_valid_q && write_buffer_q == 1'(bank / 2) && write_bank_q == 1'(bank % 2);
      bank_enable[bank]  = read_hit | write_hit;
      bank_write[bank]   = write_hit;
      bank_address[bank] = write_hit ? write_address_q : read_address;
    end
  end

  sram_256x128 u_list0_even (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_write_data),
    .rdata  (bank_read_data[0])
  );

  sram_256x128 u_list0_odd (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_write_data),
    .rdata  (bank_read_data[1])
  );

  sram_256x128 u_list1_even (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  (bank_write_data),
    .rdata  (bank_read_data[2])
  );

  sram_256x128 u_list1_odd (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_address[3]),
    .wdata  (bank_write_data),
    .rdata  (bank_read_data[3])
  );

  // OUTPUT CAPTURE
  logic read_buffer_q;
  logic read_even_q;
  logic read_odd_q;
  logic capture_even_clk;
  logic capture_odd_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_even_q        <= 1'b0;
      read_odd_q         <= 1'b0;
      capture_even_valid <= 1'b0;
      capture_odd_valid  <= 1'b0;
    end
    else begin
      read_even_q        <= read_even;
      read_odd_q         <= read_odd;
      capture_even_valid <= read_even_q;
      capture_odd_valid  <= read_odd_q;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer_q <= read_buffer;
  end

  clock_gate u_capture_even_gate (
    .clk         (clk),
    .enable      (read_even_q | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_even_clk)
  );

  clock_gate u_capture_odd_gate (
    .clk         (clk),
    .enable      (read_odd_q | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_odd_clk)
  );

  always_ff @(posedge capture_even_clk) begin
    capture_even <= read_buffer_q ? bank_read_data[2][SOURCE_BITS-1:0] : bank_read_data[0][SOURCE_BITS-1:0];
  end

  always_ff @(posedge capture_odd_clk) begin
    capture_odd <= read_buffer_q ? bank_read_data[3][SOURCE_BITS-1:0] : bank_read_data[1][SOURCE_BITS-1:0];
  end

  // CHECKS
  // The checks wait for the raw reset as well, because the synchronized one is
  // unknown for its first two edges after a random start.
  always_ff @(posedge clk) begin
    if (!reset && rst_n) begin
      for (int bank = 0; bank < 4; bank++)
        a_fill_meets_read: assert (!(bank_write[bank] && (read_buffer == 1'(bank / 2)) && (bank % 2 == 1 ? read_odd : read_even)));
    end
  end

endmodule
