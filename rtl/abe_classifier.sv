// Classifies the eight pixels of a tile by squared distance: signal band, sideband or outside.
module abe_classifier
  import abe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      stage_context <= '0;
      row <= '0;
      column <= '0;
      hits <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      if (ready[0]) begin
        valid[0] <= in_valid;
        stage_context[0] <= in_context;
        row[0] <= in_row;
        column[0] <= in_column;
        hits[0] <= in_hits;
      end
      for (int stage = 1; stage < 3; stage++) begin
        if (ready[stage]) begin
          valid[stage] <= valid[stage-1];
          stage_context[stage] <= stage_context[stage-1];
          row[stage] <= row[stage-1];
          column[stage] <= column[stage-1];
          hits[stage] <= hits[stage-1];
        end
      end
    end
  end

  // STAGE 1: CORNER OFFSETS
  // Only the tile's first pixel is squared; the other seven add linear terms to it.
  logic signed [8:0] column_offset;
  logic signed [8:0] row_offset;
  logic [6:0]        column_distance;
  logic [6:0]        row_distance;
  logic              column_negative;
  logic              row_negative;

  assign column_offset = signed'({3'b000, in_column, 2'b00}) - 9'(centre_column[in_context]);
  assign row_offset = signed'({3'b000, in_row, 1'b0}) - 9'(centre_row[in_context]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_distance <= '0;
      row_distance <= '0;
      column_negative <= 1'b0;
      row_negative <= 1'b0;
    end else if (ready[0]) begin
      column_distance <= column_offset[8] ? 7'(-column_offset) : column_offset[6:0];
      row_distance <= row_offset[8] ? 7'(-row_offset) : row_offset[6:0];
      column_negative <= column_offset[8];
      row_negative <= row_offset[8];
    end
  end

  // STAGE 2: CORNER SQUARE AND STEPS
  // Column step j is 2 j dx + j^2, row step is 2 dy + 1, with dx and dy signed.
  logic [SQUARE_WIDTH-1:0]  corner_square;
  logic [3:1][10:0]         column_step;
  logic [9:0]               row_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_square <= '0;
      column_step <= '0;
      row_step <= '0;
    end else if (ready[1]) begin
      corner_square <= SQUARE_WIDTH'(column_distance * column_distance) + SQUARE_WIDTH'(row_distance * row_distance);
      for (int offset = 1; offset < 4; offset++) begin
        logic [10:0] linear;
        linear = 11'(2 * offset) * {4'd0, column_distance};
        column_step[offset] <= (column_negative ? -linear : linear) + 11'(offset * offset);
      end
      row_step <= (row_negative ? -{2'b00, row_distance, 1'b0} : {2'b00, row_distance, 1'b0}) + 10'd1;
    end
  end

  // STAGE 3: BANDS
  // Pixel index is row offset times four plus column offset.
  logic [7:0] signal;
  logic [7:0] sideband;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [16:0]             total;
      logic [SQUARE_WIDTH-1:0] square;
      logic                    in_signal;
      logic                    in_union;
      total = {2'b00, corner_square};
      if (pixel % 4 != 0) begin
        total = total + {{6{column_step[pixel % 4][10]}}, column_step[pixel % 4]};
      end
      if (pixel / 4 != 0) begin
        total = total + {{7{row_step[9]}}, row_step};
      end
      square = total[SQUARE_WIDTH-1:0];
      in_signal = square >= signal_low[stage_context[1]] && square <= signal_high[stage_context[1]];
      in_union = square >= union_low[stage_context[1]] && square <= union_high[stage_context[1]];
      signal[pixel] = in_signal;
      sideband[pixel] = in_union && !in_signal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_signal <= '0;
      out_sideband <= '0;
    end else if (ready[2]) begin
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
