// Top level of the annulus background estimator with its four sector partitions.
module abe
  import abe_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,

  input  logic                    hit_valid,
  input  logic                    hit_sof,
  input  logic [HIT_WIDTH-1:0]    hit_data,
  input  logic                    trk_valid,
  input  logic                    trk_sof,
  input  logic [SEED_WIDTH-1:0]   trk_data,

  output logic                    res_valid,
  output logic                    res_sof,
  output logic [RESULT_WIDTH-1:0] res_data,

  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [15:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [8:0]              scan_in,
  output logic [8:0]              scan_out
);

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;

  abe_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  abe_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_n)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [15:0] events;
  logic [15:0] dropped;
  logic [15:0] early;
  logic [15:0] late;
  logic        clear_events;
  logic        clear_dropped;
  logic        clear_early;
  logic        clear_late;
  logic [3:0]  signal_width;
  logic [3:0]  sideband_width;

  abe_cfg_port u_cfg_port (
    .clk             (clk_cfg),
    .rst_n           (cfg_rst_n),
    .core_rst_n      (rst_core_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  abe_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .events          (events),
    .dropped         (dropped),
    .early           (early),
    .late            (late),
    .clear_events    (clear_events),
    .clear_dropped   (clear_dropped),
    .clear_early     (clear_early),
    .clear_late      (clear_late),
    .signal_width    (signal_width),
    .sideband_width  (sideband_width)
  );

  // INPUT STAGE
  logic                  accepted_hit_valid;
  logic                  accepted_hit_buffer;
  logic [HIT_WIDTH-1:0]  accepted_hit_data;
  logic                  seed_write;
  logic [SEED_WIDTH-1:0] seed_data;
  logic                  write_buffer;
  logic                  slot_buffer;
  logic                  slot_start;
  logic [4:0]            slot_seeds;
  logic                  slot_lost;
  logic [3:0]            slot_signal_width;
  logic [3:0]            slot_sideband_width;

  abe_input_stage u_input_stage (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .hit_valid           (hit_valid),
    .hit_sof             (hit_sof),
    .hit_data            (hit_data),
    .trk_valid           (trk_valid),
    .trk_sof             (trk_sof),
    .trk_data            (trk_data),
    .signal_width        (signal_width),
    .sideband_width      (sideband_width),
    .clear_events        (clear_events),
    .clear_dropped       (clear_dropped),
    .clear_early         (clear_early),
    .events              (events),
    .dropped             (dropped),
    .early               (early),
    .accepted_hit_valid  (accepted_hit_valid),
    .accepted_hit_buffer (accepted_hit_buffer),
    .accepted_hit_data   (accepted_hit_data),
    .seed_write          (seed_write),
    .seed_data           (seed_data),
    .write_buffer        (write_buffer),
    .slot_buffer         (slot_buffer),
    .slot_start          (slot_start),
    .slot_seeds          (slot_seeds),
    .slot_lost           (slot_lost),
    .slot_signal_width   (slot_signal_width),
    .slot_sideband_width (slot_sideband_width)
  );

  // TRACK TABLE
  logic [3:0] dispatch_targets;
  logic [3:0] dispatch_index;
  logic [7:0] dispatch_weight;
  logic [6:0] dispatch_radius;
  logic [6:0] dispatch_row;
  logic [6:0] dispatch_column;
  logic [7:0] dispatch_ident;

  abe_track_table u_track_table (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .seed_write          (seed_write),
    .seed_data           (seed_data),
    .write_buffer        (write_buffer),
    .slot_start          (slot_start),
    .slot_seeds          (slot_seeds),
    .slot_signal_width   (slot_signal_width),
    .slot_sideband_width (slot_sideband_width),
    .dispatch_targets    (dispatch_targets),
    .dispatch_index      (dispatch_index),
    .dispatch_weight     (dispatch_weight),
    .dispatch_radius     (dispatch_radius),
    .dispatch_row        (dispatch_row),
    .dispatch_column     (dispatch_column),
    .dispatch_ident      (dispatch_ident)
  );

  // HIT STEERING
  logic [3:0]                        sector_hit_valid;
  logic [3:0]                        sector_hit_buffer;
  logic [3:0][6:0]                   sector_hit_addr;
  logic [3:0][31:0]                  sector_hit_bitmap;
  logic [3:0]                        sector_trk_valid;
  logic [3:0][3:0]                   sector_trk_index;
  logic [3:0][SECTOR_SEED_WIDTH-1:0] sector_trk_seed;
  logic [3:0]                        sector_slot_start;
  logic [3:0]                        sector_slot_buffer;
  logic [3:0][3:0]                   sector_slot_signal_width;
  logic [3:0][3:0]                   sector_slot_sideband_width;
  logic [3:0]                        east_targets;
  logic [3:0]                        east_index;
  logic [7:0]                        east_ident;
  logic                              east_slot_start;
  logic [4:0]                        east_slot_seeds;
  logic                              east_slot_lost;

  abe_hit_steer u_hit_steer (
    .clk                        (clk_core),
    .rst_n                      (core_rst_n),
    .hit_valid                  (accepted_hit_valid),
    .hit_buffer                 (accepted_hit_buffer),
    .hit_data                   (accepted_hit_data),
    .seed_targets               (dispatch_targets),
    .seed_index                 (dispatch_index),
    .seed_weight                (dispatch_weight),
    .seed_radius                (dispatch_radius),
    .seed_row                   (dispatch_row),
    .seed_column                (dispatch_column),
    .seed_ident                 (dispatch_ident),
    .slot_start                 (slot_start),
    .slot_buffer                (slot_buffer),
    .slot_signal_width          (slot_signal_width),
    .slot_sideband_width        (slot_sideband_width),
    .slot_seeds                 (slot_seeds),
    .slot_lost                  (slot_lost),
    .sector_hit_valid           (sector_hit_valid),
    .sector_hit_buffer          (sector_hit_buffer),
    .sector_hit_addr            (sector_hit_addr),
    .sector_hit_bitmap          (sector_hit_bitmap),
    .sector_trk_valid           (sector_trk_valid),
    .sector_trk_index           (sector_trk_index),
    .sector_trk_seed            (sector_trk_seed),
    .sector_slot_start          (sector_slot_start),
    .sector_slot_buffer         (sector_slot_buffer),
    .sector_slot_signal_width   (sector_slot_signal_width),
    .sector_slot_sideband_width (sector_slot_sideband_width),
    .east_targets               (east_targets),
    .east_index                 (east_index),
    .east_ident                 (east_ident),
    .east_slot_start            (east_slot_start),
    .east_slot_seeds            (east_slot_seeds),
    .east_slot_lost             (east_slot_lost)
  );

  // SECTORS
  logic [3:0]                       sum_valid;
  logic [3:0][3:0]                  sum_index;
  logic [3:0][SIGNAL_SUM_WIDTH-1:0] sum_signal;
  logic [3:0][COUNT_WIDTH-1:0]      sum_sideband_hits;
  logic [3:0][COUNT_WIDTH-1:0]      sum_signal_area;
  logic [3:0][COUNT_WIDTH-1:0]      sum_sideband_area;
  logic [3:0]                       sum_overflow;

  abe_sector u_sector0 (
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .hit_valid           (sector_hit_valid[0]),
    .hit_buffer          (sector_hit_buffer[0]),
    .hit_addr            (sector_hit_addr[0]),
    .hit_bitmap          (sector_hit_bitmap[0]),
    .trk_valid           (sector_trk_valid[0]),
    .trk_index           (sector_trk_index[0]),
    .trk_seed            (sector_trk_seed[0]),
    .slot_start          (sector_slot_start[0]),
    .slot_buffer         (sector_slot_buffer[0]),
    .slot_signal_width   (sector_slot_signal_width[0]),
    .slot_sideband_width (sector_slot_sideband_width[0]),
    .sum_valid           (sum_valid[0]),
    .sum_index           (sum_index[0]),
    .sum_signal          (sum_signal[0]),
    .sum_sideband_hits   (sum_sideband_hits[0]),
    .sum_signal_area     (sum_signal_area[0]),
    .sum_sideband_area   (sum_sideband_area[0]),
    .sum_overflow        (sum_overflow[0])
  );

  abe_sector u_sector1 (
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .hit_valid           (sector_hit_valid[1]),
    .hit_buffer          (sector_hit_buffer[1]),
    .hit_addr            (sector_hit_addr[1]),
    .hit_bitmap          (sector_hit_bitmap[1]),
    .trk_valid           (sector_trk_valid[1]),
    .trk_index           (sector_trk_index[1]),
    .trk_seed            (sector_trk_seed[1]),
    .slot_start          (sector_slot_start[1]),
    .slot_buffer         (sector_slot_buffer[1]),
    .slot_signal_width   (sector_slot_signal_width[1]),
    .slot_sideband_width (sector_slot_sideband_width[1]),
    .sum_valid           (sum_valid[1]),
    .sum_index           (sum_index[1]),
    .sum_signal          (sum_signal[1]),
    .sum_sideband_hits   (sum_sideband_hits[1]),
    .sum_signal_area     (sum_signal_area[1]),
    .sum_sideband_area   (sum_sideband_area[1]),
    .sum_overflow        (sum_overflow[1])
  );

  abe_sector u_sector2 (
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .hit_valid           (sector_hit_valid[2]),
    .hit_buffer          (sector_hit_buffer[2]),
    .hit_addr            (sector_hit_addr[2]),
    .hit_bitmap          (sector_hit_bitmap[2]),
    .trk_valid           (sector_trk_valid[2]),
    .trk_index           (sector_trk_index[2]),
    .trk_seed            (sector_trk_seed[2]),
    .slot_start          (sector_slot_start[2]),
    .slot_buffer         (sector_slot_buffer[2]),
    .slot_signal_width   (sector_slot_signal_width[2]),
    .slot_sideband_width (sector_slot_sideband_width[2]),
    .sum_valid           (sum_valid[2]),
    .sum_index           (sum_index[2]),
    .sum_signal          (sum_signal[2]),
    .sum_sideband_hits   (sum_sideband_hits[2]),
    .sum_signal_area     (sum_signal_area[2]),
    .sum_sideband_area   (sum_sideband_area[2]),
    .sum_overflow        (sum_overflow[2])
  );

  abe_sector u_sector3 (
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .hit_valid           (sector_hit_valid[3]),
    .hit_buffer          (sector_hit_buffer[3]),
    .hit_addr            (sector_hit_addr[3]),
    .hit_bitmap          (sector_hit_bitmap[3]),
    .trk_valid           (sector_trk_valid[3]),
    .trk_index           (sector_trk_index[3]),
    .trk_seed            (sector_trk_seed[3]),
    .slot_start          (sector_slot_start[3]),
    .slot_buffer         (sector_slot_buffer[3]),
    .slot_signal_width   (sector_slot_signal_width[3]),
    .slot_sideband_width (sector_slot_sideband_width[3]),
    .sum_valid           (sum_valid[3]),
    .sum_index           (sum_index[3]),
    .sum_signal          (sum_signal[3]),
    .sum_sideband_hits   (sum_sideband_hits[3]),
    .sum_signal_area     (sum_signal_area[3]),
    .sum_sideband_area   (sum_sideband_area[3]),
    .sum_overflow        (sum_overflow[3])
  );

  // Chain 8 holds only clk_cfg registers and is stitched by the flow.
  assign scan_out[8] = 1'b0;

  // ACCUMULATION
  logic                        window_open;
  logic                        finalize_active;
  logic [3:0]                  finalize_index;
  logic                        output_start;
  logic [4:0]                  event_seeds;
  logic                        event_lost;
  logic [SIGNAL_SUM_WIDTH+1:0] read_signal;
  logic [COUNT_WIDTH+1:0]      read_sideband_hits;
  logic [COUNT_WIDTH+1:0]      read_signal_area;
  logic [COUNT_WIDTH+1:0]      read_sideband_area;
  logic                        read_overflow;
  logic [3:0]                  read_targets;
  logic [3:0]                  read_received;
  logic [7:0]                  read_ident;

  abe_event_timer u_event_timer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .slot_start      (east_slot_start),
    .slot_seeds      (east_slot_seeds),
    .slot_lost       (east_slot_lost),
    .window_open     (window_open),
    .finalize_active (finalize_active),
    .finalize_index  (finalize_index),
    .output_start    (output_start),
    .event_seeds     (event_seeds),
    .event_lost      (event_lost)
  );

  abe_accumulate u_accumulate (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .sum_valid          (sum_valid),
    .sum_index          (sum_index),
    .sum_signal         (sum_signal),
    .sum_sideband_hits  (sum_sideband_hits),
    .sum_signal_area    (sum_signal_area),
    .sum_sideband_area  (sum_sideband_area),
    .sum_overflow       (sum_overflow),
    .window_open        (window_open),
    .init_targets       (east_targets),
    .init_index         (east_index),
    .init_ident         (east_ident),
    .finalize_active    (finalize_active),
    .finalize_index     (finalize_index),
    .read_signal        (read_signal),
    .read_sideband_hits (read_sideband_hits),
    .read_signal_area   (read_signal_area),
    .read_sideband_area (read_sideband_area),
    .read_overflow      (read_overflow),
    .read_targets       (read_targets),
    .read_received      (read_received),
    .read_ident         (read_ident)
  );

  // FINALIZE AND OUTPUT
  logic                    result_valid;
  logic [RESULT_WIDTH-1:0] result;

  abe_finalize u_finalize (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .read_valid         (finalize_active),
    .read_signal        (read_signal),
    .read_sideband_hits (read_sideband_hits),
    .read_signal_area   (read_signal_area),
    .read_sideband_area (read_sideband_area),
    .read_overflow      (read_overflow),
    .read_targets       (read_targets),
    .read_received      (read_received),
    .read_ident         (read_ident),
    .event_lost         (event_lost),
    .result_valid       (result_valid),
    .result             (result)
  );

  abe_output_stage u_output_stage (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .result_valid (result_valid),
    .result       (result),
    .output_start (output_start),
    .event_seeds  (event_seeds),
    .res_valid    (res_valid),
    .res_sof      (res_sof),
    .res_data     (res_data),
    .clear_late   (clear_late),
    .late         (late)
  );

endmodule
