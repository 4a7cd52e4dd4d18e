// Walks the tiles of the queue's head group in column order, one tile a cycle.
module abe_tile_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             head_valid,
  output logic             head_pop,
  input  logic             head_context,
  input  logic [4:0]       head_row,
  input  logic             head_half,
  input  logic [2:0]       head_a_start,
  input  logic [2:0]       head_a_end,
  input  logic             head_b_valid,
  input  logic [2:0]       head_b_start,
  input  logic [2:0]       head_b_end,
  input  logic [1:0][31:0] head_hits,

  output logic             tile_valid,
  input  logic             tile_ready,
  output logic             tile_context,
  output logic [4:0]       tile_row,
  output logic [3:0]       tile_column,
  output logic [7:0]       tile_hits
);

  logic       started;
  logic       in_b;
  logic [2:0] position;
  logic [2:0] column;
  logic [2:0] segment_end;
  logic       at_end;
  logic       last;
  logic       step;

  assign column = started ? position : head_a_start;
  assign segment_end = in_b ? head_b_end : head_a_end;
  assign at_end = column == segment_end;
  assign last = at_end && (in_b || !head_b_valid);
  assign step = head_valid && tile_ready;

  // TILE OUT
  assign tile_valid = head_valid;
  assign tile_context = head_context;
  assign tile_row = head_row;
  assign tile_column = {head_half, column};
  assign tile_hits = {head_hits[1][4*column +: 4], head_hits[0][4*column +: 4]};
  assign head_pop = step && last;

  // POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_b <= 1'b0;
      position <= '0;
    end else if (flush) begin
      started <= 1'b0;
      in_b <= 1'b0;
    end else if (step) begin
      if (last) begin
        started <= 1'b0;
        in_b <= 1'b0;
      end else if (at_end) begin
        started <= 1'b1;
        in_b <= 1'b1;
        position <= head_b_start;
      end else begin
        started <= 1'b1;
        position <= column + 3'd1;
      end
    end
  end

endmodule
