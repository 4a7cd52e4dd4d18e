// Queue of tile-row groups for one rasterizer, each fetching its two hit-map words.
module abe_group_queue
  import abe_pkg::*;
#(
  parameter int REQUESTER = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic                             flush,
  input  logic                             collect,

  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic                             in_context,
  input  logic [4:0]                       in_row,
  input  logic                             in_half,
  input  logic [2:0]                       in_a_start,
  input  logic [2:0]                       in_a_end,
  input  logic                             in_b_valid,
  input  logic [2:0]                       in_b_start,
  input  logic [2:0]                       in_b_end,

  output logic                             head_valid,
  input  logic                             head_pop,
  output logic                             head_context,
  output logic [4:0]                       head_row,
  output logic                             head_half,
  output logic [2:0]                       head_a_start,
  output logic [2:0]                       head_a_end,
  output logic                             head_b_valid,
  output logic [2:0]                       head_b_start,
  output logic [2:0]                       head_b_end,
  output logic [1:0][31:0]                 head_hits,

  output logic                             fetch_valid,
  output logic [6:0]                       fetch_address,
  output logic [2:0]                       fetch_tag,
  input  logic                             fetch_grant,

  input  logic [1:0]                       load_valid,
  input  logic [1:0][REQUESTER_WIDTH-1:0]  load_requester,
  input  logic [1:0][2:0]                  load_tag,
  input  logic [1:0][31:0]                 load_data,

  output logic [1:0]                       context_busy
);

  typedef struct packed {
    logic       track_context;
    logic [4:0] row;
    logic       half;
    logic [2:0] a_start;
    logic [2:0] a_end;
    logic       b_valid;
    logic [2:0] b_start;
    logic [2:0] b_end;
  } group_t;

  group_t [GROUP_SLOTS-1:0]               entry;
  logic [GROUP_SLOTS-1:0]                 entry_valid;
  logic [GROUP_SLOTS-1:0][1:0]            requested;
  logic [GROUP_SLOTS-1:0][1:0]            loaded;
  logic [GROUP_SLOTS-1:0][1:0][31:0]      hits;
  logic [1:0]                             head;
  logic [1:0]                             tail;

  function automatic logic [1:0] following(input logic [1:0] slot);
    return (int'(slot) == GROUP_SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  // PUSH AND POP
  logic push;

  // Pointers never reach GROUP_SLOTS; each read below defaults to the last slot.
  logic tail_valid;

  always_comb begin
    tail_valid = entry_valid[GROUP_SLOTS-1];
    for (int slot = 0; slot < GROUP_SLOTS - 1; slot++) begin
      if (int'(tail) == slot) begin
        tail_valid = entry_valid[slot];
      end
    end
  end

  assign in_ready = !tail_valid;
  assign push = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= following(tail);
      end
      if (head_pop) begin
        head <= following(head);
      end
    end
  end

  for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : g_slot
    logic   fill;
    logic   entry_clock;
    group_t held_entry;

    assign fill = push && int'(tail) == slot;

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_entry <= '0;
      end else begin
        held_entry <= '{track_context: in_context, row: in_row, half: in_half, a_start: in_a_start, a_end: in_a_end,
                        b_valid: in_b_valid, b_start: in_b_start, b_end: in_b_end};
      end
    end

    assign entry[slot] = held_entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[slot] <= 1'b0;
      end else if (flush) begin
        entry_valid[slot] <= 1'b0;
      end else if (fill) begin
        entry_valid[slot] <= 1'b1;
      end else if (head_pop && int'(head) == slot) begin
        entry_valid[slot] <= 1'b0;
      end
    end
  end

  // HIT FETCH
  // Words are fetched in queue order, row 2t before row 2t + 1.
  logic [1:0] fetch_slot;
  logic       fetch_word;

  always_comb begin
    fetch_valid = 1'b0;
    fetch_slot = head;
    for (int offset = GROUP_SLOTS - 1; offset >= 0; offset--) begin
      for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
        if ((int'(head) + offset) % GROUP_SLOTS == slot && collect && entry_valid[slot] && requested[slot] != 2'b11) begin
          fetch_valid = 1'b1;
          fetch_slot = 2'(slot);
        end
      end
    end
  end

  logic [4:0] fetch_row;
  logic       fetch_half;

  always_comb begin
    fetch_row = entry[GROUP_SLOTS-1].row;
    fetch_half = entry[GROUP_SLOTS-1].half;
    fetch_word = requested[GROUP_SLOTS-1][0];
    for (int slot = 0; slot < GROUP_SLOTS - 1; slot++) begin
      if (int'(fetch_slot) == slot) begin
        fetch_row = entry[slot].row;
        fetch_half = entry[slot].half;
        fetch_word = requested[slot][0];
      end
    end
  end

  assign fetch_address = {fetch_row, fetch_word, fetch_half};
  assign fetch_tag = {fetch_slot, fetch_word};

  for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : g_fetch
    for (genvar word = 0; word < 2; word++) begin : g_word
      logic       match_a;
      logic       match_b;
      logic       word_clock;
      logic [31:0] stored;

      assign match_a = load_valid[0] && int'(load_requester[0]) == REQUESTER && load_tag[0] == {2'(slot), 1'(word)};
      assign match_b = load_valid[1] && int'(load_requester[1]) == REQUESTER && load_tag[1] == {2'(slot), 1'(word)};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          requested[slot][word] <= 1'b0;
          loaded[slot][word] <= 1'b0;
        end else if (push && int'(tail) == slot) begin
          requested[slot][word] <= 1'b0;
          loaded[slot][word] <= 1'b0;
        end else begin
          if (fetch_grant && int'(fetch_slot) == slot && int'(fetch_word) == word) begin
            requested[slot][word] <= 1'b1;
          end
          if (match_a || match_b) begin
            loaded[slot][word] <= 1'b1;
          end
        end
      end

      abe_clock_gate u_gate (
        .clk       (clk),
        .enable    (match_a || match_b),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_gated (word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= match_a ? load_data[0] : load_data[1];
        end
      end

      assign hits[slot][word] = stored;
    end
  end

  // HEAD
  group_t     head_entry;
  logic       head_filled;
  logic [1:0] head_loaded;

  always_comb begin
    head_entry = entry[GROUP_SLOTS-1];
    head_filled = entry_valid[GROUP_SLOTS-1];
    head_loaded = loaded[GROUP_SLOTS-1];
    head_hits = hits[GROUP_SLOTS-1];
    for (int slot = 0; slot < GROUP_SLOTS - 1; slot++) begin
      if (int'(head) == slot) begin
        head_entry = entry[slot];
        head_filled = entry_valid[slot];
        head_loaded = loaded[slot];
        head_hits = hits[slot];
      end
    end
  end

  assign head_valid = head_filled && (!collect || head_loaded == 2'b11);
  assign head_context = head_entry.track_context;
  assign head_row = head_entry.row;
  assign head_half = head_entry.half;
  assign head_a_start = head_entry.a_start;
  assign head_a_end = head_entry.a_end;
  assign head_b_valid = head_entry.b_valid;
  assign head_b_start = head_entry.b_start;
  assign head_b_end = head_entry.b_end;

  always_comb begin
    context_busy = '0;
    for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
      if (entry_valid[slot]) begin
        context_busy[entry[slot].track_context] = 1'b1;
      end
    end
  end

endmodule
