// Fixed delay held in a circular buffer, so that one entry is clocked in a cycle instead of every stage.
module delay_buffer #(
  parameter int WIDTH   = 1,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] value_in,
  output logic [WIDTH-1:0] value_out   // value_in of ENTRIES cycles earlier
);

  if (ENTRIES < 2) begin : g_too_short
    $error("delay_buffer: at least two entries are needed");
  end

  // POINTER
  // After a scan load the pointer may have no bit or several bits set, so only a reset makes the delay right again.
  // It moves every cycle, written or not, so the delay is a fixed number of cycles.
  logic [ENTRIES-1:0] pointer;

  always_ff @(posedge clk) begin
    if (reset)
      pointer <= ENTRIES'(1);
    else
      pointer <= {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  end

  // ENTRIES
  // The entry under the pointer is read in the cycle that overwrites it. The read masks every other entry, so an
  // entry not yet written after reset stays out of it.
  logic [ENTRIES-1:0][WIDTH-1:0] selected;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pointer[index] & write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= value_in;
    end

    assign selected[index] = value & {WIDTH{pointer[index]}};
  end

  // READ
  always_comb begin
    value_out = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      value_out = value_out | selected[index];
    end
  end

endmodule
