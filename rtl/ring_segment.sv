// Register ring segment: a 49-cycle delay that serves packets addressed to this cluster.
module ring_segment (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_rst_n,          // raw port, holds the outputs low

  input  logic        ring_in_data,
  input  logic        ring_in_mark,
  output logic        ring_out_data,
  output logic        ring_out_mark,

  input  logic [31:0] pass_count,
  input  logic [3:0]  overflow,
  input  logic        config_request,

  input  logic        transfer_take,
  input  logic        transfer_busy,
  output logic        transfer_pending,
  output logic [41:0] transfer_word      // answer and written flags, clear bits, then scale and softening
);

  localparam int PACKET_BITS = 48;
  localparam int DELAY       = 49;

  localparam logic [3:0] ADDRESS_SOFTENING  = 4'd0;
  localparam logic [3:0] ADDRESS_SCALE      = 4'd1;
  localparam logic [3:0] ADDRESS_PASS_COUNT = 4'd2;
  localparam logic [3:0] ADDRESS_STATUS     = 4'd3;

  // SHIFT REGISTERS
  // Stage 47 holds bit 0 of a packet when the whole packet is inside, and the
  // modified packet moves on to stages 48 down to 1 at the next edge.
  logic [DELAY-1:0]       data_shift;
  logic [DELAY-1:0]       mark_shift;
  logic [PACKET_BITS-1:0] packet;
  logic [PACKET_BITS-1:0] packet_out;
  logic                   packet_here;

  always_comb begin
    for (int bit_index = 0; bit_index < PACKET_BITS; bit_index++)
      packet[bit_index] = data_shift[PACKET_BITS-1-bit_index];
  end

  assign packet_here = mark_shift[PACKET_BITS-1];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_shift <= '0;
      mark_shift <= '0;
    end
    else begin
      data_shift[0] <= ring_in_data;
      mark_shift    <= {mark_shift[DELAY-2:0], ring_in_mark};
      for (int stage = 1; stage < DELAY; stage++) begin
        if (packet_here)
          data_shift[stage] <= packet_out[PACKET_BITS-stage];
        else
          data_shift[stage] <= data_shift[stage-1];
      end
    end
  end

  assign ring_out_data = data_shift[DELAY-1] & ring_rst_n;
  assign ring_out_mark = mark_shift[DELAY-1] & ring_rst_n;

  // PACKET ACCESS
  logic [3:0]  hop_count;
  logic        write;
  logic        done;
  logic [3:0]  address;
  logic [19:0] data;
  logic        access;
  logic [31:0] value;
  logic [19:0] softening;
  logic [15:0] scale;
  logic [3:0]  clear_pending;
  logic        config_written;    // SOFTENING or SCALE written since the last take
  logic        answer_pending;    // a fetch since the last take
  logic        in_flight;

  assign hop_count = packet[3:0];
  assign write     = packet[4];
  assign done      = packet[5];
  assign address   = packet[11:8];
  assign data      = packet[35:16];
  assign access    = packet_here && !done && hop_count == 4'd0;
  assign in_flight = transfer_pending | transfer_busy;

  always_comb begin
    case (address)
      ADDRESS_SOFTENING:  value = {12'd0, write ? data[19:0] : softening};
      ADDRESS_SCALE:      value = {16'd0, write ? data[15:0] : scale};
      ADDRESS_PASS_COUNT: value = pass_count;
      ADDRESS_STATUS:     value = {23'd0, in_flight, 4'd0, overflow};
      default:            value = '0;
    endcase
  end

  always_comb begin
    packet_out = packet;
    if (!done) begin
      if (hop_count == 4'd0) begin
        packet_out[5]     = 1'b1;
        packet_out[47:16] = value;
      end
      else begin
        packet_out[3:0] = hop_count - 4'd1;
      end
    end
  end

  // REGISTERS AND TRANSFER REQUEST
  logic write_config;
  logic write_status;

  assign write_config = access && write && (address == ADDRESS_SOFTENING || address == ADDRESS_SCALE);
  assign write_status = access && write && address == ADDRESS_STATUS;

  // A fetch starts a transfer even while another is in flight, because the compute side takes only a word that
  // was taken after the fetch reached this side.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      softening        <= '0;
      scale            <= '0;
      clear_pending    <= '0;
      config_written   <= 1'b0;
      answer_pending   <= 1'b0;
      transfer_pending <= 1'b0;
    end
    else begin
      if (access && write && address == ADDRESS_SOFTENING)
        softening <= data[19:0];
      if (access && write && address == ADDRESS_SCALE)
        scale <= data[15:0];
      clear_pending  <= (transfer_take ? 4'd0 : clear_pending) | (write_status ? data[3:0] : 4'd0);
      config_written <= (config_written && !transfer_take) || write_config;
      answer_pending <= (answer_pending && !transfer_take) || config_request;
      if (write_config || write_status || config_request)
        transfer_pending <= 1'b1;
      else if (transfer_take)
        transfer_pending <= 1'b0;
    end
  end

  assign transfer_word = {answer_pending, config_written, clear_pending, scale, softening};

endmodule
