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

  // PORT REGISTERS
  logic                         hit_valid_q;
  logic                         hit_buffer_q;
  logic [6:0]                   hit_addr_q;
  logic [31:0]                  hit_bitmap_q;
  logic                         trk_valid_q;
  logic [3:0]                   trk_index_q;
  logic [SECTOR_SEED_WIDTH-1:0] trk_seed_q;
  logic                         slot_start_q;
  logic                         slot_buffer_q;
  logic [3:0]                   slot_signal_width_q;
  logic [3:0]                   slot_sideband_width_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hit_valid_q <= 1'b0;
      hit_buffer_q <= 1'b0;
      hit_addr_q <= '0;
      hit_bitmap_q <= '0;
      trk_valid_q <= 1'b0;
      trk_index_q <= '0;
      trk_seed_q <= '0;
      slot_start_q <= 1'b0;
      slot_buffer_q <= 1'b0;
      slot_signal_width_q <= '0;
      slot_sideband_width_q <= '0;
    end else begin
      hit_valid_q <= hit_valid;
      hit_buffer_q <= hit_buffer;
      hit_addr_q <= hit_addr;
      hit_bitmap_q <= hit_bitmap;
      trk_valid_q <= trk_valid;
      trk_index_q <= trk_index;
      trk_seed_q <= trk_seed;
      slot_start_q <= slot_start;
      slot_buffer_q <= slot_buffer;
      slot_signal_width_q <= slot_signal_width;
      slot_sideband_width_q <= slot_sideband_width;
    end
  end

  // The flow inserts both scan chains.
  assign scan_out = 2'b00;

  // TRACK STORE
  logic [RASTERIZERS-1:0][3:0]                   seed_index;
  logic [RASTERIZERS-1:0][SECTOR_SEED_WIDTH-1:0] seed;
  logic [MAX_TRACKS-1:0]                         received;
  logic [3:0]                                    signal_width;
  logic [3:0]                                    union_width;

  abe_track_store u_track_store (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .slot_start          (slot_start_q),
    .slot_signal_width   (slot_signal_width_q),
    .slot_sideband_width (slot_sideband_width_q),
    .write               (trk_valid_q),
    .write_index         (trk_index_q),
    .write_seed          (trk_seed_q),
    .read_index          (seed_index),
    .read_seed           (seed),
    .received            (received),
    .signal_width        (signal_width),
    .union_width         (union_width)
  );

  // CONTROL
  logic                   pass_active;
  logic                   collect;
  logic [RASTERIZERS-1:0] want;
  logic [RASTERIZERS-1:0] idle;
  logic [RASTERIZERS-1:0] assign_valid;
  logic [3:0]             assign_index;
  logic [1:0]             bank_busy;

  abe_sector_control u_control (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .slot_start   (slot_start_q),
    .received     (received),
    .want         (want),
    .idle         (idle),
    .banks_busy   (|bank_busy),
    .pass_active  (pass_active),
    .collect      (collect),
    .assign_valid (assign_valid),
    .assign_index (assign_index)
  );

  // HIT MAP
  logic [RASTERIZERS-1:0]                fetch_valid;
  logic [RASTERIZERS-1:0][6:0]           fetch_address;
  logic [RASTERIZERS-1:0][2:0]           fetch_tag;
  logic [RASTERIZERS-1:0]                fetch_grant;
  logic [1:0]                            load_valid;
  logic [1:0][REQUESTER_WIDTH-1:0]       load_requester;
  logic [1:0][2:0]                       load_tag;
  logic [1:0][31:0]                      load_data;
  logic                                  hit_a_enable;
  logic                                  hit_a_write;
  logic                                  hit_a_read;
  logic [7:0]                            hit_a_address;
  logic [31:0]                           hit_a_write_data;
  logic [31:0]                           hit_a_bit_mask;
  logic [31:0]                           hit_a_read_data;
  logic                                  hit_b_enable;
  logic [7:0]                            hit_b_address;
  logic [31:0]                           hit_b_read_data;

  abe_hit_map u_hit_map (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .hit_valid      (hit_valid_q),
    .hit_buffer     (hit_buffer_q),
    .hit_addr       (hit_addr_q),
    .hit_bitmap     (hit_bitmap_q),
    .slot_start     (slot_start_q),
    .slot_buffer    (slot_buffer_q),
    .fetch_valid    (fetch_valid),
    .fetch_address  (fetch_address),
    .fetch_tag      (fetch_tag),
    .fetch_grant    (fetch_grant),
    .load_valid     (load_valid),
    .load_requester (load_requester),
    .load_tag       (load_tag),
    .load_data      (load_data),
    .a_enable       (hit_a_enable),
    .a_write        (hit_a_write),
    .a_read         (hit_a_read),
    .a_address      (hit_a_address),
    .a_write_data   (hit_a_write_data),
    .a_bit_mask     (hit_a_bit_mask),
    .a_read_data    (hit_a_read_data),
    .b_enable       (hit_b_enable),
    .b_address      (hit_b_address),
    .b_read_data    (hit_b_read_data)
  );

  abe_sram_2p u_hit_memory (
    .clk          (clk_core),
    .a_enable     (hit_a_enable),
    .a_write      (hit_a_write),
    .a_read       (hit_a_read),
    .a_address    (hit_a_address),
    .a_write_data (hit_a_write_data),
    .a_bit_mask   (hit_a_bit_mask),
    .a_read_data  (hit_a_read_data),
    .b_enable     (hit_b_enable),
    .b_write      (1'b0),
    .b_read       (hit_b_enable),
    .b_address    (hit_b_address),
    .b_write_data (32'd0),
    .b_bit_mask   (32'd0),
    .b_read_data  (hit_b_read_data)
  );

  // RASTERIZERS
  logic [RASTERIZERS-1:0]                       request_valid;
  logic [RASTERIZERS-1:0]                       request_pair;
  logic [RASTERIZERS-1:0][7:0]                  request_address;
  logic [RASTERIZERS-1:0][7:0]                  request_mask;
  logic [RASTERIZERS-1:0][7:0]                  request_weight;
  logic [RASTERIZERS-1:0]                       request_context;
  logic [RASTERIZERS-1:0]                       request_grant;
  logic [1:0]                                   deliver_valid;
  logic [1:0][REQUESTER_WIDTH-1:0]              deliver_requester;
  logic [1:0][7:0]                              deliver_mask;
  logic [1:0]                                   deliver_context;
  logic [1:0][63:0]                             deliver_data;
  logic [1:0][RASTERIZERS-1:0][1:0]             pending;
  logic [RASTERIZERS-1:0]                       record_valid;
  logic [RASTERIZERS-1:0]                       record_taken;
  logic [RASTERIZERS-1:0][3:0]                  record_index;
  logic [RASTERIZERS-1:0][7:0]                  record_weight;
  logic [RASTERIZERS-1:0][SIGNAL_SUM_WIDTH-2:0] record_signal_sum;
  logic [RASTERIZERS-1:0][COUNT_WIDTH-1:0]      record_sideband_hits;
  logic [RASTERIZERS-1:0][COUNT_WIDTH-1:0]      record_signal_area;
  logic [RASTERIZERS-1:0][COUNT_WIDTH-1:0]      record_sideband_area;
  logic [RASTERIZERS-1:0]                       record_overflow;

  for (genvar index = 0; index < RASTERIZERS; index++) begin : g_rasterizer
    abe_rasterizer #(
      .REQUESTER (index)
    ) u_rasterizer (
      .clk                  (clk_core),
      .rst_n                (rst_core_n),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .flush                (slot_start_q),
      .pass_active          (pass_active),
      .collect              (collect),
      .want                 (want[index]),
      .assign_valid         (assign_valid[index]),
      .assign_index         (assign_index),
      .idle                 (idle[index]),
      .seed_index           (seed_index[index]),
      .seed                 (seed[index]),
      .signal_width         (signal_width),
      .union_width          (union_width),
      .fetch_valid          (fetch_valid[index]),
      .fetch_address        (fetch_address[index]),
      .fetch_tag            (fetch_tag[index]),
      .fetch_grant          (fetch_grant[index]),
      .load_valid           (load_valid),
      .load_requester       (load_requester),
      .load_tag             (load_tag),
      .load_data            (load_data),
      .request_valid        (request_valid[index]),
      .request_pair         (request_pair[index]),
      .request_address      (request_address[index]),
      .request_mask         (request_mask[index]),
      .request_weight       (request_weight[index]),
      .request_context      (request_context[index]),
      .request_grant        (request_grant[index]),
      .deliver_valid        (deliver_valid),
      .deliver_requester    (deliver_requester),
      .deliver_mask         (deliver_mask),
      .deliver_context      (deliver_context),
      .deliver_data         (deliver_data),
      .pending              (pending[0][index] | pending[1][index]),
      .record_valid         (record_valid[index]),
      .record_taken         (record_taken[index]),
      .record_index         (record_index[index]),
      .record_weight        (record_weight[index]),
      .record_signal_sum    (record_signal_sum[index]),
      .record_sideband_hits (record_sideband_hits[index]),
      .record_signal_area   (record_signal_area[index]),
      .record_sideband_area (record_sideband_area[index]),
      .record_overflow      (record_overflow[index])
    );
  end

  // OWNERSHIP BANKS
  // Pair p holds the tiles with x[2] = p: bank p for even rows and bank 2 + p for odd rows.
  logic [1:0][RASTERIZERS-1:0] pair_grant;
  logic [1:0]                  bank_enable;
  logic [1:0]                  bank_write;
  logic [1:0]                  bank_read;
  logic [1:0][7:0]             bank_address;
  logic [1:0][63:0]            bank_data;
  logic [1:0][63:0]            bank_read_data;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [RASTERIZERS-1:0] pair_request;

    for (genvar index = 0; index < RASTERIZERS; index++) begin : g_request
      assign pair_request[index] = request_valid[index] && request_pair[index] == 1'(pair);
    end

    abe_claim_bank u_claim_bank (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .slot_start        (slot_start_q),
      .collect           (collect),
      .request_valid     (pair_request),
      .request_address   (request_address),
      .request_mask      (request_mask),
      .request_weight    (request_weight),
      .request_context   (request_context),
      .grant             (pair_grant[pair]),
      .deliver_valid     (deliver_valid[pair]),
      .deliver_requester (deliver_requester[pair]),
      .deliver_mask      (deliver_mask[pair]),
      .deliver_context   (deliver_context[pair]),
      .deliver_data      (deliver_data[pair]),
      .pending           (pending[pair]),
      .busy              (bank_busy[pair]),
      .memory_enable     (bank_enable[pair]),
      .memory_write      (bank_write[pair]),
      .memory_read       (bank_read[pair]),
      .memory_address    (bank_address[pair]),
      .memory_data       (bank_data[pair]),
      .memory_read_data  (bank_read_data[pair])
    );
  end

  assign request_grant = pair_grant[0] | pair_grant[1];

  abe_sram_1p u_bank0 (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0][31:0]),
    .bit_mask   (32'hffff_ffff),
    .read_data  (bank_read_data[0][31:0])
  );

  abe_sram_1p u_bank1 (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1][31:0]),
    .bit_mask   (32'hffff_ffff),
    .read_data  (bank_read_data[1][31:0])
  );

  abe_sram_1p u_bank2 (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0][63:32]),
    .bit_mask   (32'hffff_ffff),
    .read_data  (bank_read_data[0][63:32])
  );

  abe_sram_1p u_bank3 (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1][63:32]),
    .bit_mask   (32'hffff_ffff),
    .read_data  (bank_read_data[1][63:32])
  );

  // SUM BUS
  abe_sum_output u_sum_output (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .flush                (slot_start_q),
    .record_valid         (record_valid),
    .record_taken         (record_taken),
    .record_index         (record_index),
    .record_weight        (record_weight),
    .record_signal_sum    (record_signal_sum),
    .record_sideband_hits (record_sideband_hits),
    .record_signal_area   (record_signal_area),
    .record_sideband_area (record_sideband_area),
    .record_overflow      (record_overflow),
    .sum_valid            (sum_valid),
    .sum_index            (sum_index),
    .sum_signal           (sum_signal),
    .sum_sideband_hits    (sum_sideband_hits),
    .sum_signal_area      (sum_signal_area),
    .sum_sideband_area    (sum_sideband_area),
    .sum_overflow         (sum_overflow)
  );

endmodule
