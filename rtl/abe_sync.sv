// Two-flop synchronizer for a single-bit level from another clock domain.
module abe_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= level_in;
      second_stage <= first_stage;
    end
  end

  assign level_out = second_stage;

endmodule
