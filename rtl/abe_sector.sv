// Sector partition: hit map, ownership banks, rasterizers and collect lanes for one 64 x 64 quarter.
module abe_sector
  import abe_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out,

  input  logic                         hit_valid,
  input  logic                         hit_buffer,
  input  logic [6:0]                   hit_addr,
  input  logic [31:0]                  hit_bitmap,

  input  logic                         trk_valid,
  input  logic [3:0]                   trk_index,
  input  logic [SECTOR_SEED_WIDTH-1:0] trk_seed,

  input  logic                         slot_start,
  input  logic                         slot_buffer,
  input  logic [3:0]                   slot_signal_width,
  input  logic [3:0]                   slot_sideband_width,

  output logic                         sum_valid,
  output logic [3:0]                   sum_index,
  output logic [SIGNAL_SUM_WIDTH-1:0]  sum_signal,
  output logic [COUNT_WIDTH-1:0]       sum_sideband_hits,
  output logic [COUNT_WIDTH-1:0]       sum_signal_area,
  output logic [COUNT_WIDTH-1:0]       sum_sideband_area,
  output logic                         sum_overflow
);

  // PORT SKELETON: the sector author replaces this body.

endmodule
