// Scan capture check of the sector netlist around the claim banks' last-word registers.
`timescale 1ns / 1ps

module abe_sector_capture_tb;

  `include "scan_chains.svh"
  `include "capture_pattern.svh"

  // SHIFT CLOCK
  localparam real PERIOD = 50.0;

  logic clk_core = 1'b0;
  always #(PERIOD / 2) clk_core = ~clk_core;

  // PORTS
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  abe_sector dut (
    .clk_core            (clk_core),
    .rst_core_n          (1'b1),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .hit_valid           (1'b0),
    .hit_buffer          (1'b0),
    .hit_addr            (7'd0),
    .hit_bitmap          (32'd0),
    .trk_valid           (1'b0),
    .trk_index           (4'd0),
    .trk_seed            (31'd0),
    .slot_start          (1'b0),
    .slot_buffer         (1'b0),
    .slot_signal_width   (4'd0),
    .slot_sideband_width (4'd0),
    .sum_valid           (),
    .sum_index           (),
    .sum_signal          (),
    .sum_sideband_hits   (),
    .sum_signal_area     (),
    .sum_sideband_area   (),
    .sum_overflow        ()
  );

  `include "scan_capture.svh"

endmodule
