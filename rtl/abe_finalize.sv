// Finalize pass: one track a cycle through rounding, the background divider, saturation and formatting.
module abe_finalize
  import abe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          read_valid,
  input  logic [SIGNAL_SUM_WIDTH+1:0]   read_signal,
  input  logic [COUNT_WIDTH+1:0]        read_sideband_hits,
  input  logic [COUNT_WIDTH+1:0]        read_signal_area,
  input  logic [COUNT_WIDTH+1:0]        read_sideband_area,
  input  logic                          read_overflow,
  input  logic [3:0]                    read_targets,
  input  logic [3:0]                    read_received,
  input  logic [7:0]                    read_ident,
  input  logic                          event_lost,

  output logic                          result_valid,
  output logic [RESULT_WIDTH-1:0]       result
);

  // READ REGISTERS
  logic                        track_valid;
  logic [SIGNAL_SUM_WIDTH+1:0] track_signal;
  logic [14:0]                 track_sideband_hits;
  logic [14:0]                 track_signal_area;
  logic [14:0]                 track_sideband_area;
  logic                        track_overflow;
  logic                        track_late;
  logic [7:0]                  track_ident;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_signal <= '0;
      track_sideband_hits <= 15'd0;
      track_signal_area <= 15'd0;
      track_sideband_area <= 15'd0;
      track_overflow <= 1'b0;
      track_late <= 1'b0;
      track_ident <= 8'd0;
    end else begin
      track_valid <= read_valid;
      track_signal <= read_signal;
      track_sideband_hits <= read_sideband_hits;
      track_signal_area <= read_signal_area;
      track_sideband_area <= read_sideband_area;
      track_overflow <= read_overflow;
      track_late <= event_lost || ((read_targets & ~read_received) != 4'd0);
      track_ident <= read_ident;
    end
  end

  // PRODUCT AND SIGNAL ROUNDING
  // Counts over the plane are at most 2^14, so the product fits 29 bits.
  logic [28:0]                 product;
  logic [SIGNAL_SUM_WIDTH+2:0] signal_rounded;
  logic                        signal_saturated;

  assign product = {14'd0, track_sideband_hits} * {14'd0, track_signal_area};
  assign signal_rounded = {1'b0, track_signal} + (SIGNAL_SUM_WIDTH+3)'(8);
  assign signal_saturated = signal_rounded[SIGNAL_SUM_WIDTH+2:20] != '0;

  typedef struct packed {
    logic [7:0]  ident;
    logic [15:0] signal;
    logic        overflow;
    logic        late;
    logic        divisor_zero;
  } tag_t;

  logic        scaled_valid;
  logic [28:0] scaled_product;
  logic [14:0] scaled_divisor;
  logic [15:0] scaled_triple;
  tag_t        scaled_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_product <= 29'd0;
      scaled_divisor <= 15'd0;
      scaled_triple <= 16'd0;
      scaled_tag <= '0;
    end else begin
      scaled_valid <= track_valid;
      scaled_product <= product;
      scaled_divisor <= track_sideband_area;
      scaled_triple <= {1'b0, track_sideband_area} + {track_sideband_area, 1'b0};
      scaled_tag.ident <= track_ident;
      scaled_tag.signal <= signal_saturated ? 16'hFFFF : signal_rounded[19:4];
      scaled_tag.overflow <= track_overflow || signal_saturated;
      scaled_tag.late <= track_late;
      scaled_tag.divisor_zero <= track_sideband_area == 15'd0;
    end
  end

  // BACKGROUND
  logic        divided_valid;
  logic [13:0] quotient;
  logic        quotient_saturated;
  tag_t        divided_tag;

  abe_divider #(.TAG_WIDTH($bits(tag_t))) u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (scaled_valid),
    .in_product    (scaled_product),
    .in_divisor    (scaled_divisor),
    .in_triple     (scaled_triple),
    .in_tag        (scaled_tag),
    .out_valid     (divided_valid),
    .out_quotient  (quotient),
    .out_saturated (quotient_saturated),
    .out_tag       (divided_tag)
  );

  // FORMAT
  // A zero sideband area also reads as saturated, since any numerator is then at least 2^14 x 0.
  logic [13:0] background;

  always_comb begin
    if (divided_tag.divisor_zero) begin
      background = 14'd0;
    end else if (quotient_saturated) begin
      background = 14'h3FFF;
    end else begin
      background = quotient;
    end
  end

  assign result_valid = divided_valid;

  always_comb begin
    if (divided_tag.late) begin
      result = {divided_tag.ident, 30'd0, 1'b1, 1'b0};
    end else begin
      result = {divided_tag.ident, divided_tag.signal, background, 1'b0,
                divided_tag.overflow || quotient_saturated};
    end
  end

endmodule
