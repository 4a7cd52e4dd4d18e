// Rasterizer: track setup, row spans by square root, tile walk, pixel classes and the track's requests.
module abe_rasterizer
  import abe_pkg::*;
#(
  parameter int REQUESTER = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic                             flush,
  input  logic                             pass_active,
  input  logic                             collect,

  output logic                             want,
  input  logic                             assign_valid,
  input  logic [3:0]                       assign_index,
  output logic                             idle,

  output logic [3:0]                       seed_index,
  input  logic [SECTOR_SEED_WIDTH-1:0]     seed,
  input  logic [3:0]                       signal_width,
  input  logic [3:0]                       union_width,

  output logic                             fetch_valid,
  output logic [6:0]                       fetch_address,
  output logic [2:0]                       fetch_tag,
  input  logic                             fetch_grant,
  input  logic [1:0]                       load_valid,
  input  logic [1:0][REQUESTER_WIDTH-1:0]  load_requester,
  input  logic [1:0][2:0]                  load_tag,
  input  logic [1:0][31:0]                 load_data,

  output logic                             request_valid,
  output logic                             request_pair,
  output logic [7:0]                       request_address,
  output logic [7:0]                       request_mask,
  output logic [7:0]                       request_weight,
  input  logic                             request_grant,
  input  logic [1:0]                       deliver_valid,
  input  logic [1:0][REQUESTER_WIDTH-1:0]  deliver_requester,
  input  logic [1:0][7:0]                  deliver_mask,
  input  logic [1:0][63:0]                 deliver_data,
  input  logic                             pending,

  output logic                             record_valid,
  input  logic                             record_taken,
  output logic [3:0]                       record_index,
  output logic [7:0]                       record_weight,
  output logic [SIGNAL_SUM_WIDTH-2:0]      record_signal_sum,
  output logic [COUNT_WIDTH-1:0]           record_sideband_hits,
  output logic [COUNT_WIDTH-1:0]           record_signal_area,
  output logic [COUNT_WIDTH-1:0]           record_sideband_area,
  output logic                             record_overflow
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SQUARE,
    RANGE,
    OFFSET,
    ORIGIN,
    ROWS,
    DRAIN,
    RECORD
  } state_t;

  state_t                  state;
  logic [1:0]              step;
  logic [3:0]              track_index;
  logic [7:0]              weight;
  logic [6:0]              radius;
  logic signed [7:0]       centre_row;
  logic signed [7:0]       centre_column;
  logic [SQUARE_WIDTH-1:0] signal_low;
  logic [SQUARE_WIDTH-1:0] signal_high;
  logic [SQUARE_WIDTH-1:0] union_low;
  logic [SQUARE_WIDTH-1:0] union_high;

  // SETUP SQUARES
  logic [7:0]  square_operand;
  logic [SQUARE_WIDTH-1:0] square_result;
  logic [7:0]  signal_inner;
  logic [7:0]  signal_outer;
  logic [7:0]  union_inner;
  logic [7:0]  union_outer;

  assign signal_inner = (radius > 7'(signal_width)) ? 8'(radius - 7'(signal_width)) : 8'd0;
  assign signal_outer = {1'b0, radius} + {4'd0, signal_width};
  assign union_inner = (radius > 7'(union_width)) ? 8'(radius - 7'(union_width)) : 8'd0;
  assign union_outer = {1'b0, radius} + {4'd0, union_width};

  // ROW SEQUENCER
  logic [4:0]        row;
  logic [4:0]        last_row;
  logic signed [8:0] offset;
  logic [13:0]       offset_square;
  logic              inner_phase;
  logic [14:0]       next_square;
  logic [13:0]       near_square;
  logic [13:0]       far_square;
  logic [15:0]       outer_value;
  logic signed [16:0] inner_value;
  logic [15:0]       radicand;
  logic              issue;
  logic              root_ready;

  always_comb begin
    case (step)
      2'd0: square_operand = signal_inner;
      2'd1: square_operand = signal_outer;
      2'd2: square_operand = union_inner;
      default: square_operand = union_outer;
    endcase
    if (state == ORIGIN) begin
      square_operand = offset[8] ? 8'(-offset) : offset[7:0];
    end
  end

  assign square_result = SQUARE_WIDTH'(square_operand * square_operand);

  // Rows 2t and 2t + 1: the nearer one bounds the outer edge, the farther one the inner edge.
  assign next_square = 15'(signed'({1'b0, offset_square}) + 15'(offset) + 15'(offset) + 15'sd1);
  assign near_square = offset[8] ? next_square[13:0] : offset_square;
  assign far_square = offset[8] ? offset_square : next_square[13:0];
  assign outer_value = (collect ? {1'b0, union_high} : {1'b0, signal_high}) - {2'b00, near_square};
  assign inner_value = signed'({2'b00, collect ? union_low : signal_low}) - signed'({3'b000, far_square});
  assign radicand = inner_phase ? (inner_value[16] ? 16'd0 : inner_value[15:0]) : outer_value;
  assign issue = state == ROWS && root_ready;

  // SETUP SEQUENCE
  logic [7:0]        outer_radius;
  logic signed [9:0] low_row;
  logic signed [9:0] high_row;
  logic              drained;

  assign outer_radius = collect ? union_outer : signal_outer;
  assign low_row = 10'(centre_row) - signed'({2'b00, outer_radius});
  assign high_row = 10'(centre_row) + signed'({2'b00, outer_radius});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      track_index <= '0;
      weight <= '0;
      radius <= '0;
      centre_row <= '0;
      centre_column <= '0;
      signal_low <= '0;
      signal_high <= '0;
      union_low <= '0;
      union_high <= '0;
      row <= '0;
      last_row <= '0;
      offset <= '0;
      offset_square <= '0;
      inner_phase <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      inner_phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (assign_valid) begin
            track_index <= assign_index;
            state <= LOAD;
          end
        end
        LOAD: begin
          weight <= seed[30:23];
          radius <= seed[22:16];
          centre_row <= seed[15:8];
          centre_column <= seed[7:0];
          step <= '0;
          state <= SQUARE;
        end
        SQUARE: begin
          case (step)
            2'd0: signal_low <= square_result;
            2'd1: signal_high <= square_result;
            2'd2: union_low <= square_result;
            default: union_high <= square_result;
          endcase
          step <= step + 2'd1;
          if (step == 2'd3) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          row <= low_row < 0 ? 5'd0 : low_row[5:1];
          last_row <= high_row > 63 ? 5'd31 : high_row[5:1];
          state <= (low_row > 63 || high_row < 0) ? DRAIN : OFFSET;
        end
        OFFSET: begin
          offset <= signed'({3'b000, row, 1'b0}) - 9'(centre_row);
          state <= ORIGIN;
        end
        ORIGIN: begin
          offset_square <= square_result[13:0];
          inner_phase <= 1'b0;
          state <= ROWS;
        end
        ROWS: begin
          if (issue) begin
            inner_phase <= !inner_phase;
            if (inner_phase) begin
              row <= row + 5'd1;
              offset <= offset + 9'sd2;
              offset_square <= 14'(next_square + 15'(offset) + 15'(offset) + 15'd3);
              if (row == last_row) begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= collect ? RECORD : IDLE;
          end
        end
        RECORD: begin
          if (record_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign want = state == IDLE && pass_active;
  assign idle = state == IDLE;
  assign seed_index = track_index;

  // SQUARE ROOT
  logic        root_valid;
  logic [7:0]  root;
  logic [5:0]  root_tag;
  logic        bounds_ready;
  logic        root_busy;

  abe_square_root #(
    .TAG_WIDTH (6)
  ) u_square_root (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .in_valid    (issue),
    .in_ready    (root_ready),
    .in_radicand (radicand),
    .in_tag      ({inner_phase, row}),
    .out_valid   (root_valid),
    .out_ready   (bounds_ready),
    .out_root    (root),
    .out_tag     (root_tag),
    .busy        (root_busy)
  );

  // SPAN BOUNDS
  logic       group_valid;
  logic       group_ready;
  logic [4:0] group_row;
  logic       group_half;
  logic [2:0] group_a_start;
  logic [2:0] group_a_end;
  logic       group_b_valid;
  logic [2:0] group_b_start;
  logic [2:0] group_b_end;
  logic       bounds_busy;

  abe_span_bounds u_span_bounds (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .centre_column (centre_column),
    .in_valid      (root_valid),
    .in_ready      (bounds_ready),
    .in_root       (root),
    .in_inner      (root_tag[5]),
    .in_row        (root_tag[4:0]),
    .out_valid     (group_valid),
    .out_ready     (group_ready),
    .out_row       (group_row),
    .out_half      (group_half),
    .out_a_start   (group_a_start),
    .out_a_end     (group_a_end),
    .out_b_valid   (group_b_valid),
    .out_b_start   (group_b_start),
    .out_b_end     (group_b_end),
    .busy          (bounds_busy)
  );

  // GROUP QUEUE
  logic            head_valid;
  logic            head_pop;
  logic [4:0]      head_row;
  logic            head_half;
  logic [2:0]      head_a_start;
  logic [2:0]      head_a_end;
  logic            head_b_valid;
  logic [2:0]      head_b_start;
  logic [2:0]      head_b_end;
  logic [1:0][31:0] head_hits;
  logic            queue_busy;

  abe_group_queue #(
    .REQUESTER (REQUESTER)
  ) u_group_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .flush          (flush),
    .collect        (collect),
    .in_valid       (group_valid),
    .in_ready       (group_ready),
    .in_row         (group_row),
    .in_half        (group_half),
    .in_a_start     (group_a_start),
    .in_a_end       (group_a_end),
    .in_b_valid     (group_b_valid),
    .in_b_start     (group_b_start),
    .in_b_end       (group_b_end),
    .head_valid     (head_valid),
    .head_pop       (head_pop),
    .head_row       (head_row),
    .head_half      (head_half),
    .head_a_start   (head_a_start),
    .head_a_end     (head_a_end),
    .head_b_valid   (head_b_valid),
    .head_b_start   (head_b_start),
    .head_b_end     (head_b_end),
    .head_hits      (head_hits),
    .fetch_valid    (fetch_valid),
    .fetch_address  (fetch_address),
    .fetch_tag      (fetch_tag),
    .fetch_grant    (fetch_grant),
    .load_valid     (load_valid),
    .load_requester (load_requester),
    .load_tag       (load_tag),
    .load_data      (load_data),
    .busy           (queue_busy)
  );

  // TILE WALKER
  logic       tile_valid;
  logic       tile_ready;
  logic [4:0] tile_row;
  logic [3:0] tile_column;
  logic [7:0] tile_hits;
  logic       walker_busy;

  abe_tile_walker u_tile_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .head_valid   (head_valid),
    .head_pop     (head_pop),
    .head_row     (head_row),
    .head_half    (head_half),
    .head_a_start (head_a_start),
    .head_a_end   (head_a_end),
    .head_b_valid (head_b_valid),
    .head_b_start (head_b_start),
    .head_b_end   (head_b_end),
    .head_hits    (head_hits),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_row     (tile_row),
    .tile_column  (tile_column),
    .tile_hits    (tile_hits),
    .busy         (walker_busy)
  );

  // CLASSIFIER
  logic       class_valid;
  logic       class_ready;
  logic [4:0] class_row;
  logic [3:0] class_column;
  logic [7:0] class_hits;
  logic [7:0] class_signal;
  logic [7:0] class_sideband;
  logic       classifier_busy;

  abe_classifier u_classifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .centre_row    (centre_row),
    .centre_column (centre_column),
    .signal_low    (signal_low),
    .signal_high   (signal_high),
    .union_low     (union_low),
    .union_high    (union_high),
    .in_valid      (tile_valid),
    .in_ready      (tile_ready),
    .in_row        (tile_row),
    .in_column     (tile_column),
    .in_hits       (tile_hits),
    .out_valid     (class_valid),
    .out_ready     (class_ready),
    .out_row       (class_row),
    .out_column    (class_column),
    .out_hits      (class_hits),
    .out_signal    (class_signal),
    .out_sideband  (class_sideband),
    .busy          (classifier_busy)
  );

  // REQUESTS AND LANES
  logic collect_busy;

  abe_collect #(
    .REQUESTER (REQUESTER)
  ) u_collect (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .collect           (collect),
    .clear             (assign_valid),
    .in_valid          (class_valid),
    .in_ready          (class_ready),
    .in_row            (class_row),
    .in_column         (class_column),
    .in_hits           (class_hits),
    .in_signal         (class_signal),
    .in_sideband       (class_sideband),
    .request_valid     (request_valid),
    .request_pair      (request_pair),
    .request_address   (request_address),
    .request_mask      (request_mask),
    .request_grant     (request_grant),
    .deliver_valid     (deliver_valid),
    .deliver_requester (deliver_requester),
    .deliver_mask      (deliver_mask),
    .deliver_data      (deliver_data),
    .pending           (pending),
    .signal_sum        (record_signal_sum),
    .sideband_hits     (record_sideband_hits),
    .signal_area       (record_signal_area),
    .sideband_area     (record_sideband_area),
    .overflow          (record_overflow),
    .busy              (collect_busy)
  );

  assign drained = !(root_busy || bounds_busy || queue_busy || walker_busy || classifier_busy || collect_busy);
  assign request_weight = weight;
  assign record_valid = state == RECORD;
  assign record_index = track_index;
  assign record_weight = weight;

endmodule
