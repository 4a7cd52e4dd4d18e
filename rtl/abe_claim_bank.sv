// One pair of ownership banks: claim read-modify-write with bypass, and collect reads.
module abe_claim_bank
  import abe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic                                  slot_start,
  input  logic                                  collect,

  input  logic [RASTERIZERS-1:0]                request_valid,
  input  logic [RASTERIZERS-1:0][7:0]           request_address,
  input  logic [RASTERIZERS-1:0][7:0]           request_mask,
  input  logic [RASTERIZERS-1:0][7:0]           request_weight,
  input  logic [RASTERIZERS-1:0]                request_context,
  output logic [RASTERIZERS-1:0]                grant,

  output logic                                  deliver_valid,
  output logic [REQUESTER_WIDTH-1:0]            deliver_requester,
  output logic [7:0]                            deliver_mask,
  output logic                                  deliver_context,
  output logic [63:0]                           deliver_data,
  output logic [RASTERIZERS-1:0][1:0]           pending,
  output logic                                  busy,

  output logic                                  memory_enable,
  output logic                                  memory_write,
  output logic                                  memory_read,
  output logic [7:0]                            memory_address,
  output logic [63:0]                           memory_data,
  input  logic [63:0]                           memory_read_data
);

  // Byte k of a word is pixel k of the tile: row in bit 2, column in bits 1:0.
  function automatic logic [63:0] add_weight(input logic [63:0] word, input logic [7:0] mask, input logic [7:0] weight);
    logic [63:0] result;
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [8:0] sum;
      sum = {1'b0, word[8*pixel +: 8]} + {1'b0, mask[pixel] ? weight : 8'd0};
      result[8*pixel +: 8] = sum[8] ? 8'hff : sum[7:0];
    end
    return result;
  endfunction

  logic [255:0]               touched;
  logic                       stage3_valid;
  logic                       stage3_modify;
  logic [REQUESTER_WIDTH-1:0] stage3_requester;
  logic [7:0]                 stage3_mask;
  logic [7:0]                 stage3_weight;
  logic [7:0]                 stage3_address;
  logic                       stage3_context;

  // ARBITER
  // A modify in stage 3 writes in the next cycle, and that write owns the port.
  logic                       blocked;
  logic                       found;
  logic [REQUESTER_WIDTH-1:0] choice;
  logic [REQUESTER_WIDTH-1:0] pointer;

  assign blocked = stage3_valid && stage3_modify;

  always_comb begin
    found = 1'b0;
    choice = '0;
    for (int offset = 0; offset < RASTERIZERS; offset++) begin
      logic [REQUESTER_WIDTH-1:0] candidate;
      candidate = REQUESTER_WIDTH'((int'(pointer) + offset) % RASTERIZERS);
      if (!found && request_valid[candidate] && !blocked) begin
        found = 1'b1;
        choice = candidate;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[choice] = found;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (found) begin
      pointer <= (int'(choice) == RASTERIZERS - 1) ? '0 : choice + 1'b1;
    end
  end

  // FIRST-TOUCH FLAGS
  logic [7:0] granted_address;
  logic [7:0] granted_mask;
  logic [7:0] granted_weight;
  logic       first_touch;

  assign granted_address = request_address[choice];
  assign granted_mask = request_mask[choice];
  assign granted_weight = request_weight[choice];
  assign first_touch = !collect && !touched[granted_address];

  // The flags load only on a grant or a slot start, so each block of 32 has a
  // clock gate. Its enable leaves out the first-touch test to keep the path
  // short, and a grant to a flag that is already set loads the same value.
  // As in the hit map, the gates stay open from a core reset to the first
  // edge after it.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  for (genvar block = 0; block < 8; block++) begin : g_touched
    logic        flag_clock;
    logic        flag_enable;
    logic [31:0] flags;

    assign flag_enable = !running || slot_start || (found && granted_address[7:5] == 3'(block));

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (flag_enable),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (flag_clock)
    );

    always_ff @(posedge flag_clock or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else if (slot_start) begin
        flags <= '0;
      end else if (found && first_touch && granted_address[7:5] == 3'(block)) begin
        flags[granted_address[4:0]] <= 1'b1;
      end
    end

    assign touched[32 * block +: 32] = flags;
  end

  // STAGE 1: ACCESS
  logic                       stage1_valid;
  logic                       stage1_modify;
  logic [REQUESTER_WIDTH-1:0] stage1_requester;
  logic [7:0]                 stage1_mask;
  logic [7:0]                 stage1_weight;
  logic                       stage1_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_modify <= 1'b0;
      stage1_requester <= '0;
      stage1_mask <= '0;
      stage1_weight <= '0;
      stage1_context <= 1'b0;
    end else begin
      stage1_valid <= found && !first_touch && !slot_start;
      stage1_modify <= !collect;
      stage1_requester <= choice;
      stage1_mask <= granted_mask;
      stage1_weight <= granted_weight;
      stage1_context <= request_context[choice];
    end
  end

  // STAGE 2: READ
  logic                       stage2_valid;
  logic                       stage2_modify;
  logic [REQUESTER_WIDTH-1:0] stage2_requester;
  logic [7:0]                 stage2_mask;
  logic [7:0]                 stage2_weight;
  logic [7:0]                 stage2_address;
  logic                       stage2_context;
  logic [63:0]                read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_modify <= 1'b0;
      stage2_requester <= '0;
      stage2_mask <= '0;
      stage2_weight <= '0;
      stage2_address <= '0;
      stage2_context <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && !slot_start;
      stage2_modify <= stage1_modify;
      stage2_requester <= stage1_requester;
      stage2_mask <= stage1_mask;
      stage2_weight <= stage1_weight;
      stage2_address <= memory_address;
      stage2_context <= stage1_context;
    end
  end

  logic read_clock;

  abe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= memory_read_data;
    end
  end

  // STAGE 3: MODIFY
  logic        last_valid;
  logic [7:0]  last_address;
  logic [63:0] last_word;
  logic [63:0] source_word;
  logic [63:0] modified_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_modify <= 1'b0;
      stage3_requester <= '0;
      stage3_mask <= '0;
      stage3_weight <= '0;
      stage3_address <= '0;
      stage3_context <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !slot_start;
      stage3_modify <= stage2_modify;
      stage3_requester <= stage2_requester;
      stage3_mask <= stage2_mask;
      stage3_weight <= stage2_weight;
      stage3_address <= stage2_address;
      stage3_context <= stage2_context;
    end
  end

  // Claims granted one and two cycles earlier write after this claim read,
  // so the youngest of them that hit the same word supplies the sum.
  always_comb begin
    if (memory_write && memory_address == stage3_address) begin
      source_word = memory_data;
    end else if (last_valid && last_address == stage3_address) begin
      source_word = last_word;
    end else begin
      source_word = read_word;
    end
  end

  assign modified_word = add_weight(source_word, stage3_mask, stage3_weight);

  logic last_clock;

  abe_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (memory_write),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (last_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= memory_write;
    end
  end

  always_ff @(posedge last_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_address <= '0;
      last_word <= '0;
    end else begin
      last_address <= memory_address;
      last_word <= memory_data;
    end
  end

  // MEMORY INPUTS
  logic access_clock;

  abe_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (blocked || found),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (access_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      memory_enable <= (blocked || found) && !slot_start;
      memory_write <= (blocked || (found && first_touch)) && !slot_start;
      memory_read <= !blocked && found && !first_touch && !slot_start;
    end
  end

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= '0;
      memory_data <= '0;
    end else if (blocked) begin
      memory_address <= stage3_address;
      memory_data <= modified_word;
    end else begin
      memory_address <= granted_address;
      memory_data <= add_weight(64'd0, granted_mask, granted_weight);
    end
  end

  // DELIVERY TO THE COLLECT LANES
  assign deliver_valid = stage3_valid && !stage3_modify;
  assign deliver_requester = stage3_requester;
  assign deliver_mask = stage3_mask;
  assign deliver_context = stage3_context;
  assign deliver_data = read_word;

  always_comb begin
    pending = '0;
    if (stage1_valid) begin
      pending[stage1_requester][stage1_context] = 1'b1;
    end
    if (stage2_valid) begin
      pending[stage2_requester][stage2_context] = 1'b1;
    end
    if (stage3_valid) begin
      pending[stage3_requester][stage3_context] = 1'b1;
    end
  end

  assign busy = stage1_valid || stage2_valid || stage3_valid || memory_write;

endmodule
