// Checks that every register of the sector clears within the cycle in which rst_core_n falls.
`timescale 1ns / 1ps

module abe_sector_reset_tb;
  import abe_pkg::*;

  // CLOCK
  localparam real PERIOD = 7.142;
  localparam real RESET_AT = 1.0;                // after the rising edge
  localparam real CHECK_AT = 6.5;                // before the next one
  localparam int  TRIALS = 4;
  localparam int  HUNTS = 1000;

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
  bit hunting = 1'b0;
  int away = 0;                                  // bits off their reset value before a reset
  int missed = 0;                                // bits off their reset value after it
  bit seen_away [string];
  bit listed [string];
  bit hunt_found;
  int hunt_left;                                 // variables the hunt can still see away

  function automatic void visit(input string name, input int domain, input bit held, input int width,
                                input logic [4095:0] actual, input logic [4095:0] expected,
                                input logic [4095:0] mask);
    if (hunting) begin
      if (!seen_away.exists(name)) begin
        hunt_left++;
        if (((actual ^ expected) & mask) !== '0) hunt_found = 1'b1;
      end
      return;
    end
    listed[name] = 1'b1;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (mask[bit_index] && actual[bit_index] !== expected[bit_index]) begin
        if (!checking) begin
          away++;
          seen_away[name] = 1'b1;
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

  // Slots of traffic, the next event's hits in the other buffer
  task automatic run_slots();
    repeat (3) @(negedge clk_core);
    write_hits(1'b0, 40);
    for (int slot = 0; ; slot++) begin
      fork
        begin
          start_slot(1'(slot));
          fork
            send_tracks($urandom_range(4, 16));
            write_hits(1'(slot + 1), 40);
          join
        end
        repeat (SLOT_CYCLES) @(negedge clk_core);
      join
    end
  endtask

  // Called RESET_AT after a rising edge
  task automatic pull_reset(input int trial, input string label);
    int away_at_start;
    int missed_before;
    checking = 1'b0;
    away_at_start = away;
    visit_registers();
    rst_core_n = 1'b0;
    #(CHECK_AT - RESET_AT);
    checking = 1'b1;
    missed_before = missed;
    visit_registers();
    $display("trial %0d%s: %0d register bits away from reset, %0d left after it", trial, label,
             away - away_at_start, missed - missed_before);
  endtask

  task automatic release_reset();
    @(negedge clk_core);
    idle_inputs();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // HUNTS
  // A register that sits at its reset value when the reset falls shows
  // nothing, and the trials above end each slot within 400 cycles of its
  // start. A hunt starts slots of traffic afresh and pulls the reset at the
  // first edge where a register not yet seen away from reset is away. It
  // gives up after two slots, the second of which flushes the first.
  //
  // Each hunt starts looking HUNT_LEAD cycles before the cycle at which the
  // last one pulled, since the traffic repeats its timing. A hunt that gives
  // up lets the next one look from its first cycle. Hunting ends when such a
  // hunt gives up too, after HUNTS pulls or HUNT_BUDGET cycles of hunting,
  // or at the first failed trial. The bounds only bind on the final netlist,
  // in which each flop is a variable of its own.
  localparam int HUNT_CYCLES = 2 * SLOT_CYCLES + 200;
  localparam int HUNT_LEAD = 32;
  localparam int HUNT_BUDGET = 400000;

  typedef enum {HUNT_NONE, HUNT_PULLED, HUNT_GAVE_UP} hunt_result_t;

  int hunt_trials = 0;
  int given_up = 0;
  int hunt_cycles = 0;

  task automatic hunt(input int trial, inout int first_cycle, output hunt_result_t result);
    bit looked;
    result = HUNT_GAVE_UP;
    looked = 1'b0;
    for (int cycle = 0; cycle < HUNT_CYCLES; cycle++) begin
      @(posedge clk_core);
      hunt_cycles++;
      if (looked && cycle < first_cycle) continue;
      looked = 1'b1;
      #(RESET_AT);
      hunt_found = 1'b0;
      hunt_left = 0;
      hunting = 1'b1;
      visit_registers();
      hunting = 1'b0;
      if (hunt_left == 0) begin
        result = HUNT_NONE;
        return;
      end
      if (hunt_found) begin
        result = HUNT_PULLED;
        first_cycle = cycle > HUNT_LEAD ? cycle - HUNT_LEAD : 0;
        pull_reset(trial, $sformatf(" (hunt at cycle %0d)", cycle));
        return;
      end
    end
  endtask

  // SEQUENCE
  // Each trial runs a slot of traffic for a random time, then pulls the
  // reset low just after a rising edge and reads every register just before
  // the next one.
  initial begin
    int first_cycle;
    rst_core_n = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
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
      pull_reset(trial, "");
      release_reset();
    end

    first_cycle = 0;
    while (hunt_trials < HUNTS && hunt_cycles < HUNT_BUDGET && missed == 0) begin
      hunt_result_t result;
      bit from_start;
      from_start = first_cycle == 0;
      fork
        run_slots();
        hunt(TRIALS + hunt_trials, first_cycle, result);
      join_any
      disable fork;
      if (result == HUNT_NONE) break;
      if (result == HUNT_PULLED) begin
        hunt_trials++;
        release_reset();
      end else begin
        given_up++;
        if (from_start) break;
        first_cycle = 0;
        @(negedge clk_core);
        idle_inputs();
      end
    end

    // RESULT
    if (away == 0) begin
      $error("no register left its reset value, so the trials showed nothing");
    end
    $display("%0d of %0d variables were seen away from reset", seen_away.num(), REGISTER_VARIABLES);
    $display("%0d hunts pulled the reset, %0d gave up, %0d cycles of hunting", hunt_trials, given_up, hunt_cycles);
    foreach (listed[name]) begin
      if (!seen_away.exists(name)) $display("never away from reset: %s", name);
    end
    if (missed == 0 && away > 0) begin
      $display("RESET ASSERT PASS: %0d register bits, %0d away from reset over %0d trials (%0d of them hunts), all cleared at once",
               REGISTER_BITS, away, TRIALS + hunt_trials, hunt_trials);
    end else begin
      $display("RESET ASSERT FAIL: %0d register bits not cleared", missed);
    end
    $finish;
  end

endmodule
