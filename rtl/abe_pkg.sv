// Sizes and formats shared by the top level and the sector partition.
package abe_pkg;

  // SIZING
  localparam int RASTERIZERS = 1;
  localparam int SLOT_CYCLES = 4096 / RASTERIZERS;
  localparam int MAX_TRACKS = 16;
  localparam int SKEW_WINDOW = 64;
  localparam int DEADLINE = 64;                  // cycles before the slot end
  localparam int FINISH = 40;                    // cycles before the slot end

  // PORT FORMATS
  localparam int HIT_WIDTH = 41;
  localparam int SEED_WIDTH = 37;
  localparam int RESULT_WIDTH = 40;

  // SECTOR BUSES
  localparam int SECTOR_SEED_WIDTH = 31;
  localparam int SIGNAL_SUM_WIDTH = 23;
  localparam int COUNT_WIDTH = 13;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BANDS = 16'h0001;
  localparam logic [15:0] ADDR_SLOT = 16'h0002;
  localparam logic [15:0] ADDR_EVENTS = 16'h0003;
  localparam logic [15:0] ADDR_DROPPED = 16'h0004;
  localparam logic [15:0] ADDR_EARLY = 16'h0005;
  localparam logic [15:0] ADDR_LATE = 16'h0006;
  localparam logic [31:0] BLOCK_ID = 32'h0ABE_0100;
  localparam logic [3:0] RESET_SIGNAL_WIDTH = 4'd1;
  localparam logic [3:0] RESET_SIDEBAND_WIDTH = 4'd3;

  // SECTOR INTERNALS
  localparam int REQUESTER_WIDTH = (RASTERIZERS > 1) ? $clog2(RASTERIZERS) : 1;
  localparam int CLAIM_START = 32;               // cycles after the slot start
  localparam int GROUP_SLOTS = 3;                // hit groups buffered per rasterizer
  localparam int SQUARE_WIDTH = 15;              // squared distances up to 142^2

endpackage
