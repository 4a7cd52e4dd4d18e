// Turns a tile row's outer and inner roots into the tile ranges of each half of the sector.
module abe_span_bounds (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic signed [7:0] centre_column [2],

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [7:0]        in_root,
  input  logic              in_inner,
  input  logic              in_context,
  input  logic [4:0]        in_row,

  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_context,
  output logic [4:0]        out_row,
  output logic              out_half,
  output logic [2:0]        out_a_start,
  output logic [2:0]        out_a_end,
  output logic              out_b_valid,
  output logic [2:0]        out_b_start,
  output logic [2:0]        out_b_end,

  output logic [1:0]        context_busy
);

  function automatic logic [5:0] clip(input logic signed [9:0] column);
    if (column < 0) begin
      return 6'd0;
    end
    if (column > 63) begin
      return 6'd63;
    end
    return column[5:0];
  endfunction

  logic [7:0] outer_root;
  logic       span_valid;
  logic       span_context;
  logic [4:0] span_row;
  logic [3:0] span_a_start;
  logic [3:0] span_a_end;
  logic       span_b_valid;
  logic [3:0] span_b_start;
  logic [3:0] span_b_end;
  logic       high_phase;

  // COLUMN BOUNDS
  logic signed [9:0] left_low;
  logic signed [9:0] left_high;
  logic signed [9:0] right_low;
  logic signed [9:0] right_high;
  logic              left_valid;
  logic              right_valid;
  logic [3:0]        left_start;
  logic [3:0]        left_end;
  logic [3:0]        right_start;
  logic [3:0]        right_end;
  logic [4:0]        after_left;
  logic [4:0]        merged_start;

  logic signed [9:0] centre;

  assign centre = 10'(centre_column[in_context]);
  assign left_low = centre - signed'({2'b00, outer_root});
  assign left_high = centre - signed'({2'b00, in_root});
  assign right_low = centre + signed'({2'b00, in_root});
  assign right_high = centre + signed'({2'b00, outer_root});

  assign left_valid = left_high >= 0 && left_low <= 63;
  assign right_valid = right_low <= 63 && right_high >= 0;

  assign left_start = clip(left_low)[5:2];
  assign left_end = clip(left_high)[5:2];
  assign right_start = clip(right_low)[5:2];
  assign right_end = clip(right_high)[5:2];

  // The right segment starts after the last tile of the left one.
  assign after_left = {1'b0, left_end} + 5'd1;
  assign merged_start = ({1'b0, right_start} > after_left) ? {1'b0, right_start} : after_left;

  // HALF SPLIT
  logic has_low;
  logic has_high;
  logic half;
  logic low_b_valid;
  logic high_a_valid;
  logic high_b_valid;
  logic done;

  assign has_low = !span_a_start[3];
  assign has_high = span_b_valid ? span_b_end[3] : span_a_end[3];
  assign half = high_phase || !has_low;
  assign low_b_valid = span_b_valid && !span_b_start[3];
  assign high_a_valid = span_a_end[3];
  assign high_b_valid = span_b_valid && span_b_end[3];
  assign done = out_ready && (half || !has_high);

  always_comb begin
    out_context = span_context;
    out_row = span_row;
    out_half = half;
    if (!half) begin
      out_a_start = span_a_start[2:0];
      out_a_end = span_a_end[3] ? 3'd7 : span_a_end[2:0];
      out_b_valid = low_b_valid;
      out_b_start = span_b_start[2:0];
      out_b_end = span_b_end[3] ? 3'd7 : span_b_end[2:0];
    end else if (high_a_valid) begin
      out_a_start = span_a_start[3] ? span_a_start[2:0] : 3'd0;
      out_a_end = span_a_end[2:0];
      out_b_valid = high_b_valid;
      out_b_start = span_b_start[3] ? span_b_start[2:0] : 3'd0;
      out_b_end = span_b_end[2:0];
    end else begin
      out_a_start = span_b_start[3] ? span_b_start[2:0] : 3'd0;
      out_a_end = span_b_end[2:0];
      out_b_valid = 1'b0;
      out_b_start = span_b_start[2:0];
      out_b_end = span_b_end[2:0];
    end
  end

  assign out_valid = span_valid;
  assign in_ready = !in_inner || !span_valid || done;

  // SPAN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_root <= '0;
      span_valid <= 1'b0;
      span_context <= 1'b0;
      span_row <= '0;
      span_a_start <= '0;
      span_a_end <= '0;
      span_b_valid <= 1'b0;
      span_b_start <= '0;
      span_b_end <= '0;
      high_phase <= 1'b0;
    end else if (flush) begin
      span_valid <= 1'b0;
      high_phase <= 1'b0;
    end else begin
      if (in_valid && !in_inner) begin
        outer_root <= in_root;
      end
      if (span_valid && out_ready) begin
        high_phase <= !done;
      end
      if (in_valid && in_inner && in_ready) begin
        span_valid <= left_valid || right_valid;
        span_context <= in_context;
        span_row <= in_row;
        if (left_valid) begin
          span_a_start <= left_start;
          span_a_end <= left_end;
          span_b_valid <= right_valid && merged_start <= {1'b0, right_end};
          span_b_start <= merged_start[3:0];
        end else begin
          span_a_start <= right_start;
          span_a_end <= right_end;
          span_b_valid <= 1'b0;
          span_b_start <= right_start;
        end
        span_b_end <= right_end;
      end else if (done) begin
        span_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    context_busy = '0;
    context_busy[span_context] = span_valid;
  end

endmodule
