// Saturating 16-bit event counter that a register write clears.
module abe_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [15:0] base;
  logic [16:0] sum;

  // A clear keeps the events of its own cycle
  assign base = clear ? 16'd0 : count;
  assign sum = {1'b0, base} + {{(17 - STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
