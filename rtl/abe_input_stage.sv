// West input stage: port registers, event framing, slot timer and error counters.
module abe_input_stage
  import abe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  hit_valid,
  input  logic                  hit_sof,
  input  logic [HIT_WIDTH-1:0]  hit_data,
  input  logic                  trk_valid,
  input  logic                  trk_sof,
  input  logic [SEED_WIDTH-1:0] trk_data,

  input  logic [3:0]            signal_width,
  input  logic [3:0]            sideband_width,
  input  logic                  clear_events,
  input  logic                  clear_dropped,
  input  logic                  clear_early,
  output logic [15:0]           events,
  output logic [15:0]           dropped,
  output logic [15:0]           early,

  output logic                  accepted_hit_valid,
  output logic                  accepted_hit_buffer,
  output logic [HIT_WIDTH-1:0]  accepted_hit_data,

  output logic                  seed_write,
  output logic [SEED_WIDTH-1:0] seed_data,
  output logic                  write_buffer,
  output logic                  slot_buffer,

  output logic                  slot_start,
  output logic [4:0]            slot_seeds,
  output logic                  slot_lost,
  output logic [3:0]            slot_signal_width,
  output logic [3:0]            slot_sideband_width
);

  localparam int TIMER_WIDTH = $clog2(SLOT_CYCLES);
  localparam int QUIET_CYCLES = 64;
  localparam int HIT_BUS = 0;
  localparam int TRK_BUS = 1;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ACTIVE,
    BUS_BLOCKED
  } bus_state_t;

  // PORT REGISTERS
  logic                  hit_valid_port;
  logic                  hit_sof_port;
  logic [HIT_WIDTH-1:0]  hit_data_port;
  logic                  trk_valid_port;
  logic                  trk_sof_port;
  logic [SEED_WIDTH-1:0] trk_data_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_port <= 1'b0;
      hit_sof_port <= 1'b0;
      hit_data_port <= '0;
      trk_valid_port <= 1'b0;
      trk_sof_port <= 1'b0;
      trk_data_port <= '0;
    end else begin
      hit_valid_port <= hit_valid;
      trk_valid_port <= trk_valid;
      if (hit_valid) begin
        hit_sof_port <= hit_sof;
        hit_data_port <= hit_data;
      end
      if (trk_valid) begin
        trk_sof_port <= trk_sof;
        trk_data_port <= trk_data;
      end
    end
  end

  // FRAMING
  logic                   slot_active;
  logic [TIMER_WIDTH-1:0] slot_count;
  bus_state_t             bus_state [2];
  logic [4:0]             seed_count;
  logic                   event_lost;

  logic [1:0]  word_valid;
  logic [1:0]  word_sof;
  logic        quiet;
  logic        opening;
  logic        in_slot;
  logic        in_window;
  logic        closing;
  logic [1:0]  word_taken;
  logic [1:0]  word_dropped;
  logic [1:0]  word_early;
  bus_state_t  bus_next [2];
  logic        seed_accept;
  logic        seed_refused;
  logic [4:0]  seed_count_next;
  logic        event_lost_next;

  assign word_valid = {trk_valid_port, hit_valid_port};
  assign word_sof = word_valid & {trk_sof_port, hit_sof_port};

  assign opening = !slot_active && !quiet && (word_sof != 2'b00);
  assign in_slot = slot_active || opening;
  assign in_window = slot_count < TIMER_WIDTH'(SKEW_WINDOW);
  assign closing = slot_active && (slot_count == TIMER_WIDTH'(SLOT_CYCLES - 1));

  always_comb begin
    for (int bus = 0; bus < 2; bus++) begin
      word_taken[bus] = 1'b0;
      word_dropped[bus] = 1'b0;
      word_early[bus] = 1'b0;
      bus_next[bus] = bus_state[bus];
      if (word_valid[bus]) begin
        case (bus_state[bus])
          BUS_IDLE: begin
            if (word_sof[bus] && in_slot && in_window) begin
              word_taken[bus] = 1'b1;
              bus_next[bus] = BUS_ACTIVE;
            end else if (word_sof[bus]) begin
              word_dropped[bus] = 1'b1;
              bus_next[bus] = BUS_BLOCKED;
            end else begin
              word_dropped[bus] = 1'b1;
            end
          end
          BUS_ACTIVE: begin
            if (word_sof[bus]) begin
              word_dropped[bus] = 1'b1;
              word_early[bus] = 1'b1;
              bus_next[bus] = BUS_BLOCKED;
            end else begin
              word_taken[bus] = 1'b1;
            end
          end
          default: begin
            word_dropped[bus] = 1'b1;
          end
        endcase
      end
    end
  end

  // Seeds past the sixteenth are dropped like any other word
  assign seed_accept = word_taken[TRK_BUS] && !seed_count[4];
  assign seed_refused = word_taken[TRK_BUS] && seed_count[4];
  assign seed_count_next = seed_count + 5'(seed_accept);
  assign event_lost_next = event_lost || (word_dropped != 2'b00) || seed_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_count <= '0;
      bus_state[HIT_BUS] <= BUS_IDLE;
      bus_state[TRK_BUS] <= BUS_IDLE;
      seed_count <= 5'd0;
      event_lost <= 1'b0;
    end else if (closing) begin
      slot_active <= 1'b0;
      slot_count <= '0;
      bus_state[HIT_BUS] <= BUS_IDLE;
      bus_state[TRK_BUS] <= BUS_IDLE;
      seed_count <= 5'd0;
      event_lost <= 1'b0;
    end else if (in_slot) begin
      slot_active <= 1'b1;
      slot_count <= slot_count + 1'b1;
      bus_state[HIT_BUS] <= bus_next[HIT_BUS];
      bus_state[TRK_BUS] <= bus_next[TRK_BUS];
      seed_count <= seed_count_next;
      event_lost <= event_lost_next;
    end
  end

  // QUIET WINDOW
  // The count starts one above the window because the port registers first
  // sample a word at the edge after this stage leaves reset.
  logic [6:0] quiet_left;
  logic       start_dropped;

  assign quiet = quiet_left != 7'd0;
  assign start_dropped = (word_dropped & word_sof) != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_left <= 7'(QUIET_CYCLES + 1);
    end else if (start_dropped) begin
      quiet_left <= 7'(QUIET_CYCLES);
    end else if (quiet) begin
      quiet_left <= quiet_left - 1'b1;
    end
  end

  // SLOT START AND BAND SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      write_buffer <= 1'b0;
      slot_seeds <= 5'd0;
      slot_lost <= 1'b0;
      slot_signal_width <= RESET_SIGNAL_WIDTH;
      slot_sideband_width <= RESET_SIDEBAND_WIDTH;
    end else begin
      slot_start <= closing;
      if (closing) begin
        write_buffer <= !write_buffer;
        slot_seeds <= seed_count_next;
        slot_lost <= event_lost_next;
        slot_signal_width <= signal_width;
        slot_sideband_width <= sideband_width;
      end
    end
  end

  // ACCEPTED WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_hit_valid <= 1'b0;
      accepted_hit_buffer <= 1'b0;
      accepted_hit_data <= '0;
    end else begin
      accepted_hit_valid <= word_taken[HIT_BUS];
      if (word_taken[HIT_BUS]) begin
        accepted_hit_buffer <= write_buffer;
        accepted_hit_data <= hit_data_port;
      end
    end
  end

  // The slot processes the buffer that the closed event wrote
  assign slot_buffer = !write_buffer;

  assign seed_write = seed_accept;
  assign seed_data = trk_data_port;

  // COUNTERS
  abe_counter #(.STEP_WIDTH(1)) u_events (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_events),
    .step  (opening),
    .count (events)
  );

  abe_counter #(.STEP_WIDTH(2)) u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_dropped),
    .step  (2'(word_dropped[HIT_BUS]) + 2'(word_dropped[TRK_BUS] || seed_refused)),
    .count (dropped)
  );

  abe_counter #(.STEP_WIDTH(2)) u_early (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_early),
    .step  (2'(word_early[HIT_BUS]) + 2'(word_early[TRK_BUS])),
    .count (early)
  );

endmodule
