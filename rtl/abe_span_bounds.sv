// Turns a tile row's outer and inner roots into the tile ranges of each half of the sector.
module abe_span_bounds (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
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

  function automatic logic [3:0] tile(input logic signed [9:0] column);
    if (column < 0) begin
      return 4'd0;
    end
    if (column > 63) begin
      return 4'd15;
    end
    return column[5:2];
  endfunction

  logic       span_valid;
  logic       span_context;
  logic [4:0] span_row;
  logic [3:0] span_a_start;
  logic [3:0] span_a_end;
  logic       span_b_valid;
  logic [3:0] span_b_start;
  logic [3:0] span_b_end;
  logic       high_phase;
  logic       span_free;

  // OUTER ROOT
  logic [7:0] outer_root;
  logic       outer_clock;

  abe_clock_gate u_outer_gate (
    .clk       (clk),
    .enable    (in_valid && !in_inner),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (outer_clock)
  );

  always_ff @(posedge outer_clock or negedge rst_n) begin
    if (!rst_n) begin
      outer_root <= '0;
    end else begin
      outer_root <= in_root;
    end
  end

  // EDGE STAGE: COLUMN BOUNDS IN TILES
  logic signed [9:0] centre;
  logic signed [9:0] left_low;
  logic signed [9:0] left_high;
  logic signed [9:0] right_low;
  logic signed [9:0] right_high;
  logic              edge_valid;
  logic              edge_context;
  logic [4:0]        edge_row;
  logic              left_valid;
  logic              right_valid;
  logic [3:0]        left_start;
  logic [3:0]        left_end;
  logic [3:0]        right_start;
  logic [3:0]        right_end;
  logic              edge_ready;
  logic              edge_load;
  logic              edge_clock;

  assign centre = 10'(centre_column[in_context]);
  assign left_low = centre - signed'({2'b00, outer_root});
  assign left_high = centre - signed'({2'b00, in_root});
  assign right_low = centre + signed'({2'b00, in_root});
  assign right_high = centre + signed'({2'b00, outer_root});

  assign edge_ready = !edge_valid || span_free;
  assign edge_load = in_valid && in_inner && edge_ready;
  assign in_ready = !in_inner || edge_ready;

  abe_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (edge_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else if (flush) begin
      edge_valid <= 1'b0;
    end else if (edge_ready) begin
      edge_valid <= edge_load && (left_high >= 0 && left_low <= 63 || right_low <= 63 && right_high >= 0);
    end
  end

  always_ff @(posedge edge_clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_context <= 1'b0;
      edge_row <= '0;
      left_valid <= 1'b0;
      right_valid <= 1'b0;
      left_start <= '0;
      left_end <= '0;
      right_start <= '0;
      right_end <= '0;
    end else begin
      edge_context <= in_context;
      edge_row <= in_row;
      left_valid <= left_high >= 0 && left_low <= 63;
      right_valid <= right_low <= 63 && right_high >= 0;
      left_start <= tile(left_low);
      left_end <= tile(left_high);
      right_start <= tile(right_low);
      right_end <= tile(right_high);
    end
  end

  // SPAN STAGE: MERGED SEGMENTS
  // The right segment starts after the last tile of the left one.
  logic [4:0] after_left;
  logic [4:0] merged_start;
  logic       span_load;
  logic       span_clock;

  assign after_left = {1'b0, left_end} + 5'd1;
  assign merged_start = ({1'b0, right_start} > after_left) ? {1'b0, right_start} : after_left;
  assign span_load = edge_valid && span_free;

  abe_clock_gate u_span_gate (
    .clk       (clk),
    .enable    (span_load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (span_clock)
  );

  always_ff @(posedge span_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_context <= 1'b0;
      span_row <= '0;
      span_a_start <= '0;
      span_a_end <= '0;
      span_b_valid <= 1'b0;
      span_b_start <= '0;
      span_b_end <= '0;
    end else begin
      span_context <= edge_context;
      span_row <= edge_row;
      span_b_end <= right_end;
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
    end
  end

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
  assign span_free = !span_valid || done;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      high_phase <= 1'b0;
    end else if (flush) begin
      span_valid <= 1'b0;
      high_phase <= 1'b0;
    end else begin
      if (span_valid && out_ready) begin
        high_phase <= !done;
      end
      if (span_free) begin
        span_valid <= edge_valid;
      end
    end
  end

  always_comb begin
    context_busy = '0;
    if (edge_valid) begin
      context_busy[edge_context] = 1'b1;
    end
    if (span_valid) begin
      context_busy[span_context] = 1'b1;
    end
  end

endmodule
