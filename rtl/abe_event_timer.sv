// East slot timer that closes the record window, runs the finalize pass and starts the output.
module abe_event_timer
  import abe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slot_start,
  input  logic [4:0] slot_seeds,
  input  logic       slot_lost,

  output logic       window_open,
  output logic       finalize_active,
  output logic [3:0] finalize_index,
  output logic       output_start,
  output logic [4:0] event_seeds,
  output logic       event_lost
);

  localparam int TIMER_WIDTH = $clog2(SLOT_CYCLES);

  // SLOT CYCLES
  // The timer reads c - (T0 + S) in cycle c. The slot start reaches it two cycles late,
  // after the west and middle register groups of the spine.
  localparam int ARRIVAL = 3;
  // A record sampled at the boundary waits up to four cycles for its turn at the port,
  // so the window closes that much before the deadline.
  localparam int WINDOW_LAST = SLOT_CYCLES - DEADLINE - 5;
  localparam int FINALIZE_FIRST = SLOT_CYCLES - DEADLINE + 1;
  // Result 0 enters the output register one cycle before T0 + 2S.
  localparam int OUTPUT_FIRST = SLOT_CYCLES - 2;

  logic [TIMER_WIDTH-1:0] timer;
  logic [4:0]             finalize_count;

  // The timer rests at its last value between slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= TIMER_WIDTH'(SLOT_CYCLES - 1);
    end else if (slot_start) begin
      timer <= TIMER_WIDTH'(ARRIVAL);
    end else if (timer != TIMER_WIDTH'(SLOT_CYCLES - 1)) begin
      timer <= timer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      event_seeds <= 5'd0;
      event_lost <= 1'b0;
    end else if (slot_start) begin
      window_open <= 1'b1;
      event_seeds <= slot_seeds;
      event_lost <= slot_lost;
    end else if (timer == TIMER_WIDTH'(WINDOW_LAST)) begin
      window_open <= 1'b0;
    end
  end

  // FINALIZE PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalize_count <= 5'd16;
    end else if (timer == TIMER_WIDTH'(FINALIZE_FIRST - 1)) begin
      finalize_count <= 5'd0;
    end else if (!finalize_count[4]) begin
      finalize_count <= finalize_count + 1'b1;
    end
  end

  assign finalize_active = !finalize_count[4];
  assign finalize_index = finalize_count[3:0];
  assign output_start = timer == TIMER_WIDTH'(OUTPUT_FIRST);

endmodule
