// Pipelined integer square root, two result bits a stage, with a pass-through tag.
module abe_square_root #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 flush,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [15:0]          in_radicand,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [7:0]           out_root,
  output logic [TAG_WIDTH-1:0] out_tag,

  output logic [1:0]           context_busy    // by the tag's top bit
);

  typedef struct packed {
    logic [9:0] remainder;
    logic [7:0] root;
  } partial_t;

  // One restoring step: brings down two radicand bits and decides one root bit.
  function automatic partial_t root_step(input partial_t previous, input logic [1:0] bits);
    partial_t    next;
    logic [10:0] extended;
    logic [10:0] trial;
    extended = {previous.remainder[8:0], bits};
    trial = {1'b0, previous.root, 2'b01};
    if (extended >= trial) begin
      next.remainder = 10'(extended - trial);
      next.root = {previous.root[6:0], 1'b1};
    end else begin
      next.remainder = extended[9:0];
      next.root = {previous.root[6:0], 1'b0};
    end
    return next;
  endfunction

  // STAGE CONTROL
  logic [4:0]                valid;
  logic [4:0]                ready;
  logic [4:0][TAG_WIDTH-1:0] tag;
  logic [4:0]                stage_clock;

  assign ready[4] = !valid[4] || out_ready;
  for (genvar stage = 0; stage < 4; stage++) begin : g_ready
    assign ready[stage] = !valid[stage] || ready[stage+1];
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    logic                 held_valid;
    logic [TAG_WIDTH-1:0] held_tag;
    logic                 next_valid;
    logic [TAG_WIDTH-1:0] next_tag;

    if (stage == 0) begin : g_first
      assign next_valid = in_valid;
      assign next_tag = in_tag;
    end else begin : g_later
      assign next_valid = valid[stage-1];
      assign next_tag = tag[stage-1];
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
        held_tag <= '0;
      end else begin
        held_valid <= next_valid && !flush;
        held_tag <= next_tag;
      end
    end

    assign valid[stage] = held_valid;
    assign tag[stage] = held_tag;
  end

  // ROOT STEPS
  logic [15:0] radicand;
  logic [2:0]  remainder1;
  logic [1:0]  root1;
  logic [11:0] rest1;
  logic [4:0]  remainder2;
  logic [3:0]  root2;
  logic [7:0]  rest2;
  logic [6:0]  remainder3;
  logic [5:0]  root3;
  logic [3:0]  rest3;
  logic [7:0]  root4;
  partial_t    step1a;
  partial_t    step1b;
  partial_t    step2a;
  partial_t    step2b;
  partial_t    step3a;
  partial_t    step3b;
  partial_t    step4a;
  logic [7:0]  final_root;

  assign step1a = root_step('0, radicand[15:14]);
  assign step1b = root_step(step1a, radicand[13:12]);
  assign step2a = root_step({7'd0, remainder1, 6'd0, root1}, rest1[11:10]);
  assign step2b = root_step(step2a, rest1[9:8]);
  assign step3a = root_step({5'd0, remainder2, 4'd0, root2}, rest2[7:6]);
  assign step3b = root_step(step3a, rest2[5:4]);
  assign step4a = root_step({3'd0, remainder3, 2'd0, root3}, rest3[3:2]);
  assign final_root = root_step(step4a, rest3[1:0]).root;

  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= '0;
    end else begin
      radicand <= in_radicand;
    end
  end

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      remainder1 <= '0;
      root1 <= '0;
      rest1 <= '0;
    end else begin
      remainder1 <= step1b.remainder[2:0];
      root1 <= step1b.root[1:0];
      rest1 <= radicand[11:0];
    end
  end

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      remainder2 <= '0;
      root2 <= '0;
      rest2 <= '0;
    end else begin
      remainder2 <= step2b.remainder[4:0];
      root2 <= step2b.root[3:0];
      rest2 <= rest1[7:0];
    end
  end

  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      remainder3 <= '0;
      root3 <= '0;
      rest3 <= '0;
    end else begin
      remainder3 <= step3b.remainder[6:0];
      root3 <= step3b.root[5:0];
      rest3 <= rest2[3:0];
    end
  end

  always_ff @(posedge stage_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      root4 <= '0;
    end else begin
      root4 <= final_root;
    end
  end

  assign in_ready = ready[0];
  assign out_valid = valid[4];
  assign out_root = root4;
  assign out_tag = tag[4];

  always_comb begin
    context_busy = '0;
    for (int stage = 0; stage < 5; stage++) begin
      if (valid[stage]) begin
        context_busy[tag[stage][TAG_WIDTH-1]] = 1'b1;
      end
    end
  end

endmodule
