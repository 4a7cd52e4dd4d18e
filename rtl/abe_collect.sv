// Claim and collect requests of one rasterizer, its two reciprocal lanes and the sums of its two track contexts.
module abe_collect
  import abe_pkg::*;
#(
  parameter int REQUESTER = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic                                  flush,
  input  logic                                  collect,
  input  logic [1:0]                            clear,

  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  logic                                  in_context,
  input  logic [4:0]                            in_row,
  input  logic [3:0]                            in_column,
  input  logic [7:0]                            in_hits,
  input  logic [7:0]                            in_signal,
  input  logic [7:0]                            in_sideband,

  output logic                                  request_valid,
  output logic                                  request_context,
  output logic                                  request_pair,
  output logic [7:0]                            request_address,
  output logic [7:0]                            request_mask,
  input  logic                                  request_grant,

  input  logic [1:0]                            deliver_valid,
  input  logic [1:0][REQUESTER_WIDTH-1:0]       deliver_requester,
  input  logic [1:0][7:0]                       deliver_mask,
  input  logic [1:0]                            deliver_context,
  input  logic [1:0][63:0]                      deliver_data,
  input  logic [1:0]                            pending,

  output logic [1:0][SIGNAL_SUM_WIDTH-2:0]      signal_sum,
  output logic [1:0][COUNT_WIDTH-1:0]           sideband_hits,
  output logic [1:0][COUNT_WIDTH-1:0]           signal_area,
  output logic [1:0][COUNT_WIDTH-1:0]           sideband_area,
  output logic [1:0]                            overflow,

  output logic [1:0]                            context_busy
);

  function automatic logic [3:0] population(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      count = count + {3'd0, bits[pixel]};
    end
    return count;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  // TILE STAGE
  // A collect tile sends its signal-band hits two at a time, one bank read each.
  logic       started;
  logic [7:0] remaining;
  logic [7:0] wanted;
  logic [7:0] chunk;
  logic       request_ready;
  logic       send;
  logic       done;

  assign wanted = !collect ? in_signal : (started ? remaining : (in_signal & in_hits));
  assign chunk = !collect ? wanted : (lowest(wanted) | lowest(wanted & ~lowest(wanted)));
  assign request_ready = !request_valid || request_grant;
  assign send = in_valid && wanted != 8'd0 && request_ready;
  assign done = in_valid && (wanted == 8'd0 || (send && (wanted & ~chunk) == 8'd0));
  assign in_ready = done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      remaining <= '0;
    end else if (flush || done) begin
      started <= 1'b0;
    end else if (send) begin
      started <= 1'b1;
      remaining <= wanted & ~chunk;
    end
  end

  // REQUEST
  logic request_clock;

  abe_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_ready || flush),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_context <= 1'b0;
      request_pair <= 1'b0;
      request_address <= '0;
      request_mask <= '0;
    end else begin
      request_valid <= send && !flush;
      request_context <= in_context;
      request_pair <= in_column[0];
      request_address <= {in_row, in_column[3:1]};
      request_mask <= chunk;
    end
  end

  // LANE SELECT
  logic        take;
  logic        take_context;
  logic [7:0]  take_mask;
  logic [63:0] take_data;
  logic [2:0]  first_pixel;
  logic [2:0]  second_pixel;

  always_comb begin
    take = 1'b0;
    take_context = deliver_context[0];
    take_mask = deliver_mask[0];
    take_data = deliver_data[0];
    for (int pair = 0; pair < 2; pair++) begin
      if (deliver_valid[pair] && int'(deliver_requester[pair]) == REQUESTER) begin
        take = 1'b1;
        take_context = deliver_context[pair];
        take_mask = deliver_mask[pair];
        take_data = deliver_data[pair];
      end
    end
  end

  always_comb begin
    first_pixel = '0;
    second_pixel = '0;
    for (int pixel = 7; pixel >= 0; pixel--) begin
      if (take_mask[pixel]) begin
        first_pixel = 3'(pixel);
      end
    end
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (take_mask[pixel]) begin
        second_pixel = 3'(pixel);
      end
    end
  end

  // LANE STAGE 1: CLAIM SUMS
  logic       sums_valid;
  logic       sums_context;
  logic [7:0] first_sum;
  logic [7:0] second_sum;
  logic       second_valid;

  logic sums_clock;

  abe_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (sums_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= take && !flush;
    end
  end

  always_ff @(posedge sums_clock or negedge rst_n) begin
    if (!rst_n) begin
      sums_context <= 1'b0;
      first_sum <= '0;
      second_sum <= '0;
      second_valid <= 1'b0;
    end else begin
      sums_context <= take_context;
      first_sum <= take_data[8*first_pixel +: 8];
      second_sum <= take_data[8*second_pixel +: 8];
      second_valid <= first_pixel != second_pixel;
    end
  end

  // LANE STAGE 2: RECIPROCALS
  logic [10:0] first_reciprocal;
  logic [10:0] second_reciprocal;
  logic        shares_valid;
  logic        shares_context;
  logic [11:0] shares;
  logic        saturated;

  abe_recip_table u_first_table (
    .claim_sum  (first_sum),
    .reciprocal (first_reciprocal)
  );

  abe_recip_table u_second_table (
    .claim_sum  (second_sum),
    .reciprocal (second_reciprocal)
  );

  logic shares_clock;

  abe_clock_gate u_shares_gate (
    .clk       (clk),
    .enable    (sums_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (shares_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shares_valid <= 1'b0;
    end else begin
      shares_valid <= sums_valid && !flush;
    end
  end

  always_ff @(posedge shares_clock or negedge rst_n) begin
    if (!rst_n) begin
      shares_context <= 1'b0;
      shares <= '0;
      saturated <= 1'b0;
    end else begin
      shares_context <= sums_context;
      shares <= {1'b0, first_reciprocal} + (second_valid ? {1'b0, second_reciprocal} : 12'd0);
      saturated <= first_sum == 8'hff || (second_valid && second_sum == 8'hff);
    end
  end

  // TRACK SUMS
  // One adder per sum serves both contexts, since a cycle adds to one context only.
  logic [SIGNAL_SUM_WIDTH-2:0] next_signal_sum;
  logic [COUNT_WIDTH-1:0]      next_sideband_hits;
  logic [COUNT_WIDTH-1:0]      next_signal_area;
  logic [COUNT_WIDTH-1:0]      next_sideband_area;
  logic                        counted;

  assign counted = done && collect;
  assign next_signal_sum = signal_sum[shares_context] + (SIGNAL_SUM_WIDTH-1)'(shares);
  assign next_signal_area = signal_area[in_context] + COUNT_WIDTH'(population(in_signal));
  assign next_sideband_area = sideband_area[in_context] + COUNT_WIDTH'(population(in_sideband));
  assign next_sideband_hits = sideband_hits[in_context] + COUNT_WIDTH'(population(in_sideband & in_hits));

  for (genvar track = 0; track < 2; track++) begin : g_sums
    logic                        share_clock;
    logic                        count_clock;
    logic [SIGNAL_SUM_WIDTH-2:0] held_signal_sum;
    logic                        held_overflow;
    logic [COUNT_WIDTH-1:0]      held_sideband_hits;
    logic [COUNT_WIDTH-1:0]      held_signal_area;
    logic [COUNT_WIDTH-1:0]      held_sideband_area;

    abe_clock_gate u_share_gate (
      .clk       (clk),
      .enable    (clear[track] || (shares_valid && shares_context == 1'(track))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (share_clock)
    );

    abe_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (clear[track] || (counted && in_context == 1'(track))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (count_clock)
    );

    always_ff @(posedge share_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_signal_sum <= '0;
        held_overflow <= 1'b0;
      end else if (clear[track]) begin
        held_signal_sum <= '0;
        held_overflow <= 1'b0;
      end else begin
        held_signal_sum <= next_signal_sum;
        held_overflow <= held_overflow || saturated;
      end
    end

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_sideband_hits <= '0;
        held_signal_area <= '0;
        held_sideband_area <= '0;
      end else if (clear[track]) begin
        held_sideband_hits <= '0;
        held_signal_area <= '0;
        held_sideband_area <= '0;
      end else begin
        held_sideband_hits <= next_sideband_hits;
        held_signal_area <= next_signal_area;
        held_sideband_area <= next_sideband_area;
      end
    end

    assign signal_sum[track] = held_signal_sum;
    assign overflow[track] = held_overflow;
    assign sideband_hits[track] = held_sideband_hits;
    assign signal_area[track] = held_signal_area;
    assign sideband_area[track] = held_sideband_area;
  end

  always_comb begin
    context_busy = pending;
    if (in_valid) begin
      context_busy[in_context] = 1'b1;
    end
    if (request_valid) begin
      context_busy[request_context] = 1'b1;
    end
    if (sums_valid) begin
      context_busy[sums_context] = 1'b1;
    end
    if (shares_valid) begin
      context_busy[shares_context] = 1'b1;
    end
  end

endmodule
