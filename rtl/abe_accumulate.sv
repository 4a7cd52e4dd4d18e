// Track sums: the sectors' record lanes, one accumulation port taken in turn, and the table of 16 tracks.
module abe_accumulate
  import abe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,

  input  logic [3:0]                        sum_valid,
  input  logic [3:0][3:0]                   sum_index,
  input  logic [3:0][SIGNAL_SUM_WIDTH-1:0]  sum_signal,
  input  logic [3:0][COUNT_WIDTH-1:0]       sum_sideband_hits,
  input  logic [3:0][COUNT_WIDTH-1:0]       sum_signal_area,
  input  logic [3:0][COUNT_WIDTH-1:0]       sum_sideband_area,
  input  logic [3:0]                        sum_overflow,
  input  logic                              window_open,

  input  logic [3:0]                        init_targets,
  input  logic [3:0]                        init_index,
  input  logic [7:0]                        init_ident,

  input  logic                              finalize_active,
  input  logic [3:0]                        finalize_index,
  output logic [SIGNAL_SUM_WIDTH+1:0]       read_signal,
  output logic [COUNT_WIDTH+1:0]            read_sideband_hits,
  output logic [COUNT_WIDTH+1:0]            read_signal_area,
  output logic [COUNT_WIDTH+1:0]            read_sideband_area,
  output logic                              read_overflow,
  output logic [3:0]                        read_targets,
  output logic [3:0]                        read_received,
  output logic [7:0]                        read_ident
);

  localparam int TOTAL_WIDTH = COUNT_WIDTH + 2;

  typedef struct packed {
    logic [3:0]                  index;
    logic [SIGNAL_SUM_WIDTH-1:0] signal;
    logic [COUNT_WIDTH-1:0]      sideband_hits;
    logic [COUNT_WIDTH-1:0]      signal_area;
    logic [COUNT_WIDTH-1:0]      sideband_area;
    logic                        overflow;
  } record_t;

  typedef struct packed {
    logic [SIGNAL_SUM_WIDTH+1:0] signal;
    logic [TOTAL_WIDTH-1:0]      sideband_hits;
    logic [TOTAL_WIDTH-1:0]      signal_area;
    logic [TOTAL_WIDTH-1:0]      sideband_area;
    logic                        overflow;
    logic [3:0]                  targets;    // sectors the seed was sent to
    logic [3:0]                  received;   // sectors whose record was taken
    logic [7:0]                  ident;
  } track_t;

  // LANES
  // One boundary register per sector holds its record until the port takes it.
  // A sector sends at most one record every four cycles, so a lane is free again in time.
  logic [1:0] turn;
  logic [3:0] lane_valid;
  logic [3:0] lane_clock;
  record_t    lane_record [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    record_t record;

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (sum_valid[lane]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane] or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= {sum_index[lane], sum_signal[lane], sum_sideband_hits[lane],
                   sum_signal_area[lane], sum_sideband_area[lane], sum_overflow[lane]};
      end
    end

    assign lane_record[lane] = record;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else if (sum_valid[lane] && window_open) begin
        lane_valid[lane] <= 1'b1;
      end else if (turn == 2'(lane)) begin
        lane_valid[lane] <= 1'b0;
      end
    end
  end

  // TAKE
  logic       take_valid;
  logic [1:0] take_lane;
  record_t    take_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
      take_valid <= 1'b0;
      take_lane <= 2'd0;
      take_record <= '0;
    end else begin
      turn <= turn + 1'b1;
      take_valid <= lane_valid[turn];
      if (lane_valid[turn]) begin
        take_lane <= turn;
        take_record <= lane_record[turn];
      end
    end
  end

  // TRACK TABLE
  logic [3:0]  read_index;
  logic [3:0]  write_index;
  logic        init_valid;
  logic        write_enable;
  track_t      current;
  track_t      updated;
  track_t      write_value;
  track_t      tracks [MAX_TRACKS];
  logic [MAX_TRACKS-1:0] track_clock;

  assign init_valid = init_targets != 4'd0;
  assign read_index = finalize_active ? finalize_index : take_record.index;
  assign write_index = init_valid ? init_index : take_record.index;
  assign write_enable = init_valid || take_valid;
  assign current = tracks[read_index];

  always_comb begin
    updated = current;
    updated.signal = current.signal + (SIGNAL_SUM_WIDTH+2)'(take_record.signal);
    updated.sideband_hits = current.sideband_hits + TOTAL_WIDTH'(take_record.sideband_hits);
    updated.signal_area = current.signal_area + TOTAL_WIDTH'(take_record.signal_area);
    updated.sideband_area = current.sideband_area + TOTAL_WIDTH'(take_record.sideband_area);
    updated.overflow = current.overflow || take_record.overflow;
    updated.received = current.received | (4'b0001 << take_lane);
  end

  // Dispatch clears a track as it writes the seed's sectors and ID
  always_comb begin
    write_value = updated;
    if (init_valid) begin
      write_value = '0;
      write_value.targets = init_targets;
      write_value.ident = init_ident;
    end
  end

  for (genvar track = 0; track < MAX_TRACKS; track++) begin : g_track
    track_t entry;

    abe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (write_index == 4'(track))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (track_clock[track])
    );

    always_ff @(posedge track_clock[track] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_value;
      end
    end

    assign tracks[track] = entry;
  end

  assign read_signal = current.signal;
  assign read_sideband_hits = current.sideband_hits;
  assign read_signal_area = current.signal_area;
  assign read_sideband_area = current.sideband_area;
  assign read_overflow = current.overflow;
  assign read_targets = current.targets;
  assign read_received = current.received;
  assign read_ident = current.ident;

endmodule
