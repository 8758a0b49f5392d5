// Data carried unchanged through consecutive pipeline stages, each on its own gated clock.
module force_delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic [STAGES-1:0] stage_clk,   // clock of the first stage in bit 0
  input  logic [WIDTH-1:0]  value_in,
  output logic [WIDTH-1:0]  value_out
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [WIDTH-1:0] value;

    if (stage == 0) begin : gen_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= value_in;
      end
    end else begin : gen_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= gen_stage[stage-1].value;
      end
    end
  end

  assign value_out = gen_stage[STAGES-1].value;

endmodule
