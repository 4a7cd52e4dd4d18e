// Sum bus driver: scales each record by its track weight and sends it from registers.
module abe_sum_output
  import abe_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         test_mode,
  input  logic                                         flush,

  input  logic [RASTERIZERS-1:0]                       record_valid,
  output logic [RASTERIZERS-1:0]                       record_taken,
  input  logic [RASTERIZERS-1:0][3:0]                  record_index,
  input  logic [RASTERIZERS-1:0][7:0]                  record_weight,
  input  logic [RASTERIZERS-1:0][SIGNAL_SUM_WIDTH-2:0] record_signal_sum,
  input  logic [RASTERIZERS-1:0][COUNT_WIDTH-1:0]      record_sideband_hits,
  input  logic [RASTERIZERS-1:0][COUNT_WIDTH-1:0]      record_signal_area,
  input  logic [RASTERIZERS-1:0][COUNT_WIDTH-1:0]      record_sideband_area,
  input  logic [RASTERIZERS-1:0]                       record_overflow,

  output logic                                         sum_valid,
  output logic [3:0]                                   sum_index,
  output logic [SIGNAL_SUM_WIDTH-1:0]                  sum_signal,
  output logic [COUNT_WIDTH-1:0]                       sum_sideband_hits,
  output logic [COUNT_WIDTH-1:0]                       sum_signal_area,
  output logic [COUNT_WIDTH-1:0]                       sum_sideband_area,
  output logic                                         sum_overflow
);

  logic                          busy;
  logic                          load;
  logic [2:0]                    step;
  logic [7:0]                    multiplier;
  logic [SIGNAL_SUM_WIDTH-2:0]   multiplicand;

  // RECORD CHOICE
  logic                          found;
  logic [REQUESTER_WIDTH-1:0]    choice;

  always_comb begin
    found = 1'b0;
    choice = '0;
    for (int requester = RASTERIZERS - 1; requester >= 0; requester--) begin
      if (record_valid[requester]) begin
        found = 1'b1;
        choice = REQUESTER_WIDTH'(requester);
      end
    end
  end

  always_comb begin
    record_taken = '0;
    record_taken[choice] = load;
  end

  // SERIAL PRODUCT
  // The weight multiplies the reciprocal sum one bit a cycle, high bit first,
  // which also spaces the records at least nine cycles apart.
  logic record_clock;
  logic product_clock;

  assign load = found && !busy && !flush;

  abe_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (record_clock)
  );

  abe_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load || busy),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      sum_valid <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      sum_valid <= 1'b0;
    end else if (busy) begin
      step <= step + 3'd1;
      busy <= step != 3'd7;
      sum_valid <= step == 3'd7;
    end else begin
      sum_valid <= 1'b0;
      busy <= found;
      step <= '0;
    end
  end

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      sum_index <= '0;
      sum_sideband_hits <= '0;
      sum_signal_area <= '0;
      sum_sideband_area <= '0;
      sum_overflow <= 1'b0;
    end else begin
      multiplicand <= record_signal_sum[choice];
      sum_index <= record_index[choice];
      sum_sideband_hits <= record_sideband_hits[choice];
      sum_signal_area <= record_signal_area[choice];
      sum_sideband_area <= record_sideband_area[choice];
      sum_overflow <= record_overflow[choice];
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
      sum_signal <= '0;
    end else if (busy) begin
      sum_signal <= {sum_signal[SIGNAL_SUM_WIDTH-2:0], 1'b0} + (multiplier[7] ? {1'b0, multiplicand} : '0);
      multiplier <= {multiplier[6:0], 1'b0};
    end else begin
      multiplier <= record_weight[choice];
      sum_signal <= '0;
    end
  end

endmodule
