// Scan capture check of the top netlist around the output queue and the track table banks.
`timescale 1ns / 1ps

module abe_capture_tb;

  `include "scan_chains.svh"
  `include "capture_pattern.svh"

  // SHIFT CLOCK
  // Both clocks shift at the same 50 ns period and phase.
  localparam real PERIOD = 50.0;

  logic clk_core = 1'b0;
  always #(PERIOD / 2) clk_core = ~clk_core;

  // PORTS
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  abe dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_core),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .hit_valid  (1'b0),
    .hit_sof    (1'b0),
    .hit_data   (41'd0),
    .trk_valid  (1'b0),
    .trk_sof    (1'b0),
    .trk_data   (37'd0),
    .res_valid  (),
    .res_sof    (),
    .res_data   (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "scan_capture.svh"

endmodule
