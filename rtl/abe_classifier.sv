// Classifies the eight pixels of a tile by squared distance: signal band, sideband or outside.
module abe_classifier
  import abe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,

  input  logic signed [7:0]       centre_row,
  input  logic signed [7:0]       centre_column,
  input  logic [SQUARE_WIDTH-1:0] signal_low,
  input  logic [SQUARE_WIDTH-1:0] signal_high,
  input  logic [SQUARE_WIDTH-1:0] union_low,
  input  logic [SQUARE_WIDTH-1:0] union_high,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [4:0]              in_row,
  input  logic [3:0]              in_column,
  input  logic [7:0]              in_hits,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [4:0]              out_row,
  output logic [3:0]              out_column,
  output logic [7:0]              out_hits,
  output logic [7:0]              out_signal,
  output logic [7:0]              out_sideband,

  output logic                    busy
);

  function automatic logic [6:0] distance(input logic [5:0] pixel, input logic signed [7:0] centre);
    logic signed [8:0] difference;
    difference = signed'({3'b000, pixel}) - 9'(centre);
    return difference[8] ? 7'(-difference) : difference[6:0];
  endfunction

  logic [2:0]                   valid;
  logic [2:0]                   ready;
  logic [2:0][4:0]              row;
  logic [2:0][3:0]              column;
  logic [2:0][7:0]              hits;

  assign ready[2] = !valid[2] || out_ready;
  assign ready[1] = !valid[1] || ready[2];
  assign ready[0] = !valid[0] || ready[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      row <= '0;
      column <= '0;
      hits <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      if (ready[0]) begin
        valid[0] <= in_valid;
        row[0] <= in_row;
        column[0] <= in_column;
        hits[0] <= in_hits;
      end
      for (int stage = 1; stage < 3; stage++) begin
        if (ready[stage]) begin
          valid[stage] <= valid[stage-1];
          row[stage] <= row[stage-1];
          column[stage] <= column[stage-1];
          hits[stage] <= hits[stage-1];
        end
      end
    end
  end

  // STAGE 1: DISTANCES
  logic [3:0][6:0]  column_distance;
  logic [1:0][6:0]  row_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_distance <= '0;
      row_distance <= '0;
    end else if (ready[0]) begin
      for (int offset = 0; offset < 4; offset++) begin
        column_distance[offset] <= distance({in_column, 2'(offset)}, centre_column);
      end
      for (int offset = 0; offset < 2; offset++) begin
        row_distance[offset] <= distance({in_row, 1'(offset)}, centre_row);
      end
    end
  end

  // STAGE 2: SQUARES
  logic [3:0][13:0] column_square;
  logic [1:0][13:0] row_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_square <= '0;
      row_square <= '0;
    end else if (ready[1]) begin
      for (int offset = 0; offset < 4; offset++) begin
        column_square[offset] <= column_distance[offset] * column_distance[offset];
      end
      for (int offset = 0; offset < 2; offset++) begin
        row_square[offset] <= row_distance[offset] * row_distance[offset];
      end
    end
  end

  // STAGE 3: BANDS
  // Pixel index is row offset times four plus column offset.
  logic [7:0] signal;
  logic [7:0] sideband;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [SQUARE_WIDTH-1:0] square;
      logic                    in_signal;
      logic                    in_union;
      square = {1'b0, column_square[pixel % 4]} + {1'b0, row_square[pixel / 4]};
      in_signal = square >= signal_low && square <= signal_high;
      in_union = square >= union_low && square <= union_high;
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
  assign out_row = row[2];
  assign out_column = column[2];
  assign out_hits = hits[2];
  assign busy = |valid;

endmodule
