// Stand-in sector for the top-level smoke test, answering each seed with a record made from its centre.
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

  // The record of sector s for a seed of weight w, radius r and global centre (y, x) is
  // signal w * 300 + 7y + x, sideband hits (y + x) mod 1024, signal area 8r + s + 1 and
  // sideband area 3x + 5; overflow is set by sector 0 for weight 255. The bench adds
  // these up over the sectors that the seed's box touches.
  localparam int RECORD_WIDTH = 4 + SIGNAL_SUM_WIDTH + 3 * COUNT_WIDTH + 1;

  int sector;
  int delay;
  longint cycle;
  longint last_sent;
  longint due [MAX_TRACKS];
  logic [RECORD_WIDTH-1:0] record [MAX_TRACKS];

  initial begin
    string name;
    name = $sformatf("%m");
    sector = -1;
    for (int i = 0; i + 8 < name.len(); i++) begin
      if (name.substr(i, i + 7) == "u_sector") sector = name[i + 8] - "0";
    end
    if (sector < 0) $fatal(1, "stand-in sector cannot tell its index from %s", name);
    delay = 100;
    if ($value$plusargs("record_delay=%d", delay)) begin end
  end

  assign scan_out = scan_in;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycle <= 0;
      last_sent <= -100;
      sum_valid <= 1'b0;
      {sum_index, sum_signal, sum_sideband_hits, sum_signal_area, sum_sideband_area, sum_overflow} <= '0;
      for (int i = 0; i < MAX_TRACKS; i++) due[i] <= -1;
    end else begin
      cycle <= cycle + 1;
      sum_valid <= 1'b0;

      // a slot start drops the records of the last slot
      if (slot_start) begin
        for (int i = 0; i < MAX_TRACKS; i++) due[i] <= -1;
        if (trk_valid) $error("sector %0d: seed in the cycle of the slot start", sector);
      end

      if (trk_valid) begin
        int weight;
        int radius;
        int row;
        int column;
        weight = trk_seed[30:23];
        radius = trk_seed[22:16];
        row = $signed(trk_seed[15:8]) + 64 * (sector / 2);
        column = $signed(trk_seed[7:0]) + 64 * (sector % 2);
        due[trk_index] <= cycle + delay + 3 * trk_index;
        record[trk_index] <= {trk_index, SIGNAL_SUM_WIDTH'(weight * 300 + row * 7 + column),
                              COUNT_WIDTH'((row + column) % 1024), COUNT_WIDTH'(radius * 8 + sector + 1),
                              COUNT_WIDTH'(column * 3 + 5), 1'((weight == 255) && (sector == 0))};
      end

      // at most one record every four cycles
      if (cycle - last_sent >= 4) begin
        for (int i = 0; i < MAX_TRACKS; i++) begin
          if (due[i] >= 0 && cycle >= due[i]) begin
            {sum_index, sum_signal, sum_sideband_hits, sum_signal_area, sum_sideband_area, sum_overflow} <= record[i];
            sum_valid <= 1'b1;
            due[i] <= -1;
            last_sent <= cycle;
            break;
          end
        end
      end
    end
  end

endmodule
