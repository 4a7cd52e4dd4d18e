// East output stage: holds the finished results of an event and sends result k at T0 + 2S + k.
module abe_output_stage
  import abe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  input  logic                    result_valid,
  input  logic [RESULT_WIDTH-1:0] result,
  input  logic                    output_start,
  input  logic [4:0]              event_seeds,

  output logic                    res_valid,
  output logic                    res_sof,
  output logic [RESULT_WIDTH-1:0] res_data,

  input  logic                    clear_late,
  output logic [15:0]             late
);

  // RESULT QUEUE
  // Finalize shifts all 16 results in at entry 15, so result 0 sits in entry 0 when
  // sending starts. The two uses never overlap in time.
  logic [4:0]              pending;
  logic [4:0]              remaining;
  logic                    sending;
  logic                    queue_clock;
  logic [RESULT_WIDTH-1:0] queue [MAX_TRACKS];

  assign pending = output_start ? event_seeds : remaining;
  assign sending = pending != 5'd0;

  abe_clock_gate u_gate (
    .clk       (clk),
    .enable    (result_valid || sending),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < MAX_TRACKS; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < MAX_TRACKS - 1; entry++) begin
        queue[entry] <= queue[entry + 1];
      end
      queue[MAX_TRACKS - 1] <= result;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 5'd0;
      res_valid <= 1'b0;
      res_sof <= 1'b0;
      res_data <= '0;
    end else begin
      remaining <= pending - 5'(sending);
      res_valid <= sending;
      res_sof <= output_start && sending;
      res_data <= sending ? queue[0] : '0;
    end
  end

  // LATE COUNTER
  abe_counter #(.STEP_WIDTH(1)) u_late (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_late),
    .step  (res_valid && res_data[1]),
    .count (late)
  );

endmodule
