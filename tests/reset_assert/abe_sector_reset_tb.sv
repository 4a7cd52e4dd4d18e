// Checks that every register of the sector clears within the cycle in which rst_core_n falls.
`timescale 1ns / 1ps

module abe_sector_reset_tb;
  import abe_pkg::*;

  // CLOCK
  localparam real PERIOD = 7.142;
  localparam real RESET_AT = 1.0;                // after the rising edge
  localparam real CHECK_AT = 6.5;                // before the next one
  localparam int  TRIALS = 4;

  logic clk_core = 1'b0;
  always #(PERIOD / 2) clk_core = ~clk_core;

  // PORTS
  logic                         rst_core_n;
  logic                         hit_valid;
  logic                         hit_buffer;
  logic [6:0]                   hit_addr;
  logic [31:0]                  hit_bitmap;
  logic                         trk_valid;
  logic [3:0]                   trk_index;
  logic [SECTOR_SEED_WIDTH-1:0] trk_seed;
  logic                         slot_start;
  logic                         slot_buffer;
  logic [3:0]                   slot_signal_width;
  logic [3:0]                   slot_sideband_width;
  logic [1:0]                   scan_out;
  logic                         sum_valid;
  logic [3:0]                   sum_index;
  logic [SIGNAL_SUM_WIDTH-1:0]  sum_signal;
  logic [COUNT_WIDTH-1:0]       sum_sideband_hits;
  logic [COUNT_WIDTH-1:0]       sum_signal_area;
  logic [COUNT_WIDTH-1:0]       sum_sideband_area;
  logic                         sum_overflow;

  abe_sector dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out),
    .hit_valid           (hit_valid),
    .hit_buffer          (hit_buffer),
    .hit_addr            (hit_addr),
    .hit_bitmap          (hit_bitmap),
    .trk_valid           (trk_valid),
    .trk_index           (trk_index),
    .trk_seed            (trk_seed),
    .slot_start          (slot_start),
    .slot_buffer         (slot_buffer),
    .slot_signal_width   (slot_signal_width),
    .slot_sideband_width (slot_sideband_width),
    .sum_valid           (sum_valid),
    .sum_index           (sum_index),
    .sum_signal          (sum_signal),
    .sum_sideband_hits   (sum_sideband_hits),
    .sum_signal_area     (sum_signal_area),
    .sum_sideband_area   (sum_sideband_area),
    .sum_overflow        (sum_overflow)
  );

  // REGISTER VISITS
  // The list of registers and their reset values is written from the
  // elaborated RTL or the final netlist before the run.
  bit checking = 1'b0;
  int away = 0;                                  // bits off their reset value before a reset
  int missed = 0;                                // bits off their reset value after it

  function automatic void visit(input string name, input int domain, input bit held, input int width,
                                input logic [4095:0] actual, input logic [4095:0] expected,
                                input logic [4095:0] mask);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (mask[bit_index] && actual[bit_index] !== expected[bit_index]) begin
        if (!checking) begin
          away++;
        end else begin
          missed++;
          if (missed <= 20) begin
            $error("%s[%0d] is %b, not its reset value %b, %0.1f ns after rst_core_n fell",
                   name, bit_index, actual[bit_index], expected[bit_index], CHECK_AT - RESET_AT);
          end
        end
      end
    end
  endfunction

  `include "reset_registers.svh"

  // TRAFFIC
  task automatic idle_inputs();
    hit_valid = 1'b0;
    hit_buffer = 1'b0;
    hit_addr = '0;
    hit_bitmap = '0;
    trk_valid = 1'b0;
    trk_index = '0;
    trk_seed = '0;
    slot_start = 1'b0;
    slot_buffer = 1'b0;
    slot_signal_width = '0;
    slot_sideband_width = '0;
  endtask

  task automatic write_hits(input logic buffer, input int words);
    repeat (words) begin
      @(negedge clk_core);
      hit_valid = 1'b1;
      hit_buffer = buffer;
      hit_addr = 7'($urandom);
      hit_bitmap = $urandom();
      @(negedge clk_core);
      hit_valid = 1'b0;
    end
  endtask

  task automatic send_tracks(input int count);
    for (int track = 0; track < count; track++) begin
      @(negedge clk_core);
      trk_valid = 1'b1;
      trk_index = 4'(track);
      trk_seed = {8'($urandom_range(1, 255)), 7'($urandom_range(8, 32)), 8'($urandom_range(0, 63)),
                  8'($urandom_range(0, 63))};
    end
    @(negedge clk_core);
    trk_valid = 1'b0;
  endtask

  task automatic start_slot(input logic buffer);
    @(negedge clk_core);
    slot_start = 1'b1;
    slot_buffer = buffer;
    slot_signal_width = 4'($urandom_range(0, 3));
    slot_sideband_width = 4'($urandom_range(2, 6));
    @(negedge clk_core);
    slot_start = 1'b0;
  endtask

  // SEQUENCE
  // Each trial runs a slot of traffic for a random time, then pulls the
  // reset low just after a rising edge and reads every register just before
  // the next one.
  initial begin
    int errors_before;
    rst_core_n = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      int away_at_start;
      repeat (3) @(negedge clk_core);
      write_hits(1'b0, 40);
      start_slot(1'b0);
      fork
        send_tracks($urandom_range(4, 16));
        write_hits(1'b1, 40);
      join
      repeat ($urandom_range(20, 400)) @(negedge clk_core);

      @(posedge clk_core);
      #(RESET_AT);
      checking = 1'b0;
      away_at_start = away;
      visit_registers();
      rst_core_n = 1'b0;
      #(CHECK_AT - RESET_AT);
      checking = 1'b1;
      errors_before = missed;
      visit_registers();
      $display("trial %0d: %0d register bits away from reset, %0d left after it", trial, away - away_at_start,
               missed - errors_before);
      @(negedge clk_core);
      idle_inputs();
      repeat (4) @(negedge clk_core);
      rst_core_n = 1'b1;
    end

    // RESULT
    if (away == 0) begin
      $error("no register left its reset value, so the trials showed nothing");
    end
    if (missed == 0 && away > 0) begin
      $display("RESET ASSERT PASS: %0d register bits, %0d away from reset over %0d trials, all cleared at once",
               REGISTER_BITS, away, TRIALS);
    end else begin
      $display("RESET ASSERT FAIL: %0d register bits not cleared", missed);
    end
    $finish;
  end

endmodule
