// Classifies the eight pixels of a tile by squared distance: signal band, sideband or outside.
module abe_classifier
  import abe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    flush,

  input  logic signed [7:0]       centre_row [2],
  input  logic signed [7:0]       centre_column [2],
  input  logic [SQUARE_WIDTH-1:0] signal_low [2],
  input  logic [SQUARE_WIDTH-1:0] signal_high [2],
  input  logic [SQUARE_WIDTH-1:0] union_low [2],
  input  logic [SQUARE_WIDTH-1:0] union_high [2],

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_context,
  input  logic [4:0]              in_row,
  input  logic [3:0]              in_column,
  input  logic [7:0]              in_hits,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_context,
  output logic [4:0]              out_row,
  output logic [3:0]              out_column,
  output logic [7:0]              out_hits,
  output logic [7:0]              out_signal,
  output logic [7:0]              out_sideband,

  output logic [1:0]              context_busy
);

  logic [2:0]      valid;
  logic [2:0]      ready;
  logic [2:0]      stage_context;
  logic [2:0][4:0] row;
  logic [2:0][3:0] column;
  logic [2:0][7:0] hits;

  assign ready[2] = !valid[2] || out_ready;
  assign ready[1] = !valid[1] || ready[2];
  assign ready[0] = !valid[0] || ready[1];

  // STAGE CLOCKS AND TILE FIELDS
  logic [2:0] stage_clock;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    logic       held_valid;
    logic       held_context;
    logic [4:0] held_row;
    logic [3:0] held_column;
    logic [7:0] held_hits;
    logic       next_valid;
    logic       next_context;
    logic [4:0] next_row;
    logic [3:0] next_column;
    logic [7:0] next_hits;

    if (stage == 0) begin : g_first
      assign next_valid = in_valid;
      assign next_context = in_context;
      assign next_row = in_row;
      assign next_column = in_column;
      assign next_hits = in_hits;
    end else begin : g_later
      assign next_valid = valid[stage-1];
      assign next_context = stage_context[stage-1];
      assign next_row = row[stage-1];
      assign next_column = column[stage-1];
      assign next_hits = hits[stage-1];
    end

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready[stage] || flush),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (stage_clock[stage])
    );

    always_ff @(posedge stage_clock[stage] or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        held_context <= 1'b0;
        held_row <= '0;
        held_column <= '0;
        held_hits <= '0;
      end else begin
        held_valid <= next_valid && !flush;
        held_context <= next_context;
        held_row <= next_row;
        held_column <= next_column;
        held_hits <= next_hits;
      end
    end

    assign valid[stage] = held_valid;
    assign stage_context[stage] = held_context;
    assign row[stage] = held_row;
    assign column[stage] = held_column;
    assign hits[stage] = held_hits;
  end

  // STAGE 1: DISTANCES
  // Only the first column of the tile is squared; the other three add linear steps to it.
  logic signed [8:0] column_offset;
  logic signed [8:0] row_offset;
  logic [6:0]        column_distance;
  logic              column_negative;
  logic [1:0][6:0]   row_distance;

  assign column_offset = signed'({3'b000, in_column, 2'b00}) - 9'(centre_column[in_context]);
  assign row_offset = signed'({3'b000, in_row, 1'b0}) - 9'(centre_row[in_context]);

  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      column_distance <= '0;
      column_negative <= 1'b0;
      row_distance <= '0;
    end else begin
      column_distance <= column_offset[8] ? 7'(-column_offset) : column_offset[6:0];
      column_negative <= column_offset[8];
      row_distance[0] <= row_offset[8] ? 7'(-row_offset) : row_offset[6:0];
      row_distance[1] <= row_offset[8] ? 7'(-row_offset - 9'sd1) : 7'(row_offset + 9'sd1);
    end
  end

  // STAGE 2: ROW SQUARES AND COLUMN STEPS
  // Column step j is 2 j dx + j^2 with dx signed.
  logic [1:0][SQUARE_WIDTH-1:0] row_square;
  logic [3:1][10:0]             column_step;

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      row_square <= '0;
      column_step <= '0;
    end else begin
      for (int offset = 0; offset < 2; offset++) begin
        row_square[offset] <= SQUARE_WIDTH'(column_distance * column_distance) + SQUARE_WIDTH'(row_distance[offset] * row_distance[offset]);
      end
      for (int offset = 1; offset < 4; offset++) begin
        logic [10:0] linear;
        linear = 11'(2 * offset) * {4'd0, column_distance};
        column_step[offset] <= (column_negative ? -linear : linear) + 11'(offset * offset);
      end
    end
  end

  // STAGE 3: BANDS
  // Each bound less the row square gives the range that a column step must fall in.
  // Pixel index is row offset times four plus column offset.
  logic [7:0] signal;
  logic [7:0] sideband;

  function automatic logic [15:0] limit(input logic [SQUARE_WIDTH-1:0] bound, input logic [SQUARE_WIDTH-1:0] square);
    return {1'b0, bound} - {1'b0, square};
  endfunction

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic signed [15:0] step;
      logic signed [15:0] signal_lower;
      logic signed [15:0] signal_upper;
      logic signed [15:0] union_lower;
      logic signed [15:0] union_upper;
      logic               in_signal;
      logic               in_union;
      step = (pixel % 4 == 0) ? 16'sd0 : 16'(signed'(column_step[pixel % 4]));
      signal_lower = limit(signal_low[stage_context[1]], row_square[pixel / 4]);
      signal_upper = limit(signal_high[stage_context[1]], row_square[pixel / 4]);
      union_lower = limit(union_low[stage_context[1]], row_square[pixel / 4]);
      union_upper = limit(union_high[stage_context[1]], row_square[pixel / 4]);
      in_signal = step >= signal_lower && step <= signal_upper;
      in_union = step >= union_lower && step <= union_upper;
      signal[pixel] = in_signal;
      sideband[pixel] = in_union && !in_signal;
    end
  end

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      out_signal <= '0;
      out_sideband <= '0;
    end else begin
      out_signal <= signal;
      out_sideband <= sideband;
    end
  end

  assign in_ready = ready[0];
  assign out_valid = valid[2];
  assign out_context = stage_context[2];
  assign out_row = row[2];
  assign out_column = column[2];
  assign out_hits = hits[2];

  always_comb begin
    context_busy = '0;
    for (int stage = 0; stage < 3; stage++) begin
      if (valid[stage]) begin
        context_busy[stage_context[stage]] = 1'b1;
      end
    end
  end

endmodule
