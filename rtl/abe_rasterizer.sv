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
  output logic                             request_context,
  input  logic                             request_grant,
  input  logic [1:0]                       deliver_valid,
  input  logic [1:0][REQUESTER_WIDTH-1:0]  deliver_requester,
  input  logic [1:0][7:0]                  deliver_mask,
  input  logic [1:0]                       deliver_context,
  input  logic [1:0][63:0]                 deliver_data,
  input  logic [1:0]                       pending,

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

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SQUARE,
    RANGE,
    OFFSET,
    ORIGIN,
    FOLLOW,
    ROWS
  } state_t;

  typedef enum logic [1:0] {
    FREE,
    FRONT,
    DRAIN,
    RECORD
  } phase_t;

  // TRACK CONTEXTS
  // The front end sets up and issues the rows of one context while the other drains.
  state_t                  state;
  logic                    front;
  logic                    record_context;
  phase_t                  phase [2];
  logic [1:0]              context_busy;
  logic [1:0]              step;
  logic [6:0]              radius;
  logic [3:0]              track_index [2];
  logic [7:0]              weight [2];
  logic signed [7:0]       centre_row [2];
  logic signed [7:0]       centre_column [2];
  logic [SQUARE_WIDTH-1:0] signal_low [2];
  logic [SQUARE_WIDTH-1:0] signal_high [2];
  logic [SQUARE_WIDTH-1:0] union_low [2];
  logic [SQUARE_WIDTH-1:0] union_high [2];

  // SETUP SQUARES
  logic [7:0]              square_operand;
  logic [SQUARE_WIDTH-1:0] square_result;
  logic [7:0]              signal_inner;
  logic [7:0]              signal_outer;
  logic [7:0]              union_inner;
  logic [7:0]              union_outer;

  assign signal_inner = (radius > 7'(signal_width)) ? 8'(radius - 7'(signal_width)) : 8'd0;
  assign signal_outer = {1'b0, radius} + {4'd0, signal_width};
  assign union_inner = (radius > 7'(union_width)) ? 8'(radius - 7'(union_width)) : 8'd0;
  assign union_outer = {1'b0, radius} + {4'd0, union_width};

  // ROW SEQUENCER
  logic [4:0]         row;
  logic [4:0]         last_row;
  logic signed [8:0]  offset;
  logic [13:0]        offset_square;
  logic [13:0]        following_square;
  logic               inner_phase;
  logic [13:0]        near_square;
  logic [13:0]        far_square;
  logic [15:0]        outer_value;
  logic signed [16:0] inner_value;
  logic [15:0]        radicand;
  logic               issue;
  logic               root_ready;

  // The union bounds are squared first so that the claim pass, which needs the
  // signal band only, can start at step 2.
  always_comb begin
    case (step)
      2'd0: square_operand = union_inner;
      2'd1: square_operand = union_outer;
      2'd2: square_operand = signal_inner;
      default: square_operand = signal_outer;
    endcase
    if (state == ORIGIN) begin
      square_operand = offset[8] ? 8'(-offset) : offset[7:0];
    end
    if (state == FOLLOW) begin
      square_operand = offset[8] ? 8'(-offset - 9'sd1) : 8'(offset + 9'sd1);
    end
  end

  assign square_result = SQUARE_WIDTH'(square_operand * square_operand);

  // Rows 2t and 2t + 1: the nearer one bounds the outer edge, the farther one the inner edge.
  assign near_square = offset[8] ? following_square : offset_square;
  assign far_square = offset[8] ? offset_square : following_square;
  assign outer_value = (collect ? {1'b0, union_high[front]} : {1'b0, signal_high[front]}) - {2'b00, near_square};
  assign inner_value = signed'({2'b00, collect ? union_low[front] : signal_low[front]}) - signed'({3'b000, far_square});
  assign radicand = inner_phase ? (inner_value[16] ? 16'd0 : inner_value[15:0]) : outer_value;
  assign issue = state == ROWS && root_ready;

  // SETUP SEQUENCE
  logic [7:0]        outer_radius;
  logic signed [9:0] low_row;
  logic signed [9:0] high_row;
  logic              handed_over;
  logic [3:0]        index;

  assign outer_radius = collect ? union_outer : signal_outer;
  assign low_row = 10'(centre_row[front]) - signed'({2'b00, outer_radius});
  assign high_row = 10'(centre_row[front]) + signed'({2'b00, outer_radius});
  assign handed_over = (state == RANGE && (low_row > 63 || high_row < 0))
                    || (issue && inner_phase && row == last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      front <= 1'b0;
      step <= '0;
      index <= '0;
      radius <= '0;
      inner_phase <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      front <= 1'b0;
      inner_phase <= 1'b0;
    end else begin
      if (handed_over) begin
        front <= !front;
        state <= IDLE;
      end
      case (state)
        IDLE: begin
          if (assign_valid) begin
            index <= assign_index;
            state <= LOAD;
          end
        end
        LOAD: begin
          radius <= seed[22:16];
          step <= collect ? 2'd0 : 2'd2;
          state <= SQUARE;
        end
        SQUARE: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          if (!handed_over) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state <= ORIGIN;
        end
        ORIGIN: begin
          state <= FOLLOW;
        end
        FOLLOW: begin
          inner_phase <= 1'b0;
          state <= ROWS;
        end
        ROWS: begin
          if (issue) begin
            inner_phase <= !inner_phase;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROW REGISTERS
  logic row_clock;

  abe_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (state == RANGE || state == OFFSET || state == ORIGIN || state == FOLLOW || (issue && inner_phase)),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      last_row <= '0;
      offset <= '0;
      offset_square <= '0;
      following_square <= '0;
    end else begin
      case (state)
        RANGE: begin
          row <= low_row < 0 ? 5'd0 : low_row[5:1];
          last_row <= high_row > 63 ? 5'd31 : high_row[5:1];
        end
        OFFSET: begin
          offset <= signed'({3'b000, row, 1'b0}) - 9'(centre_row[front]);
        end
        ORIGIN: begin
          offset_square <= square_result[13:0];
        end
        FOLLOW: begin
          following_square <= square_result[13:0];
        end
        default: begin
          row <= row + 5'd1;
          offset <= offset + 9'sd2;
          offset_square <= 14'(signed'({1'b0, offset_square}) + 15'(offset) * 15'sd4 + 15'sd4);
          following_square <= 14'(signed'({1'b0, following_square}) + 15'(offset) * 15'sd4 + 15'sd8);
        end
      endcase
    end
  end

  // CONTEXT PARAMETERS
  // Bounds shift in as they are squared: union low, union high, signal low, signal high.
  for (genvar track = 0; track < 2; track++) begin : g_context
    logic                         seed_clock;
    logic                         bound_clock;
    logic [3:0][SQUARE_WIDTH-1:0] bound;
    logic [3:0]                   held_index;
    logic [7:0]                   held_weight;
    logic [7:0]                   held_row;
    logic [7:0]                   held_column;

    abe_clock_gate u_seed_gate (
      .clk       (clk),
      .enable    (state == LOAD && front == 1'(track)),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (seed_clock)
    );

    abe_clock_gate u_bound_gate (
      .clk       (clk),
      .enable    (state == SQUARE && front == 1'(track)),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (bound_clock)
    );

    always_ff @(posedge seed_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_index <= '0;
        held_weight <= '0;
        held_row <= '0;
        held_column <= '0;
      end else begin
        held_index <= index;
        held_weight <= seed[30:23];
        held_row <= seed[15:8];
        held_column <= seed[7:0];
      end
    end

    assign track_index[track] = held_index;
    assign weight[track] = held_weight;
    assign centre_row[track] = held_row;
    assign centre_column[track] = held_column;

    always_ff @(posedge bound_clock or negedge rst_n) begin
      if (!rst_n) begin
        bound <= '0;
      end else begin
        bound <= {bound[2:0], square_result};
      end
    end

    assign union_low[track] = bound[3];
    assign union_high[track] = bound[2];
    assign signal_low[track] = bound[1];
    assign signal_high[track] = bound[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[track] <= FREE;
      end else if (flush) begin
        phase[track] <= FREE;
      end else begin
        case (phase[track])
          FREE: begin
            if (front == 1'(track) && state == IDLE && assign_valid) begin
              phase[track] <= FRONT;
            end
          end
          FRONT: begin
            if (front == 1'(track) && handed_over) begin
              phase[track] <= DRAIN;
            end
          end
          DRAIN: begin
            if (!context_busy[track]) begin
              phase[track] <= collect ? RECORD : FREE;
            end
          end
          default: begin
            if (record_taken && record_context == 1'(track)) begin
              phase[track] <= FREE;
            end
          end
        endcase
      end
    end
  end

  assign want = state == IDLE && phase[front] == FREE && pass_active;
  assign idle = state == IDLE && phase[0] == FREE && phase[1] == FREE;
  assign seed_index = index;

  // SQUARE ROOT
  logic        root_valid;
  logic [7:0]  root;
  logic [6:0]  root_tag;
  logic        bounds_ready;
  logic [1:0]  root_busy;

  abe_square_root #(
    .TAG_WIDTH (7)
  ) u_square_root (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .flush       (flush),
    .in_valid    (issue),
    .in_ready    (root_ready),
    .in_radicand (radicand),
    .in_tag      ({front, inner_phase, row}),
    .out_valid   (root_valid),
    .out_ready   (bounds_ready),
    .out_root    (root),
    .out_tag     (root_tag),
    .context_busy (root_busy)
  );

  // SPAN BOUNDS
  logic       group_valid;
  logic       group_ready;
  logic       group_context;
  logic [4:0] group_row;
  logic       group_half;
  logic [2:0] group_a_start;
  logic [2:0] group_a_end;
  logic       group_b_valid;
  logic [2:0] group_b_start;
  logic [2:0] group_b_end;
  logic [1:0] bounds_busy;

  abe_span_bounds u_span_bounds (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .flush         (flush),
    .centre_column (centre_column),
    .in_valid      (root_valid),
    .in_ready      (bounds_ready),
    .in_root       (root),
    .in_inner      (root_tag[5]),
    .in_context    (root_tag[6]),
    .in_row        (root_tag[4:0]),
    .out_valid     (group_valid),
    .out_ready     (group_ready),
    .out_context   (group_context),
    .out_row       (group_row),
    .out_half      (group_half),
    .out_a_start   (group_a_start),
    .out_a_end     (group_a_end),
    .out_b_valid   (group_b_valid),
    .out_b_start   (group_b_start),
    .out_b_end     (group_b_end),
    .context_busy  (bounds_busy)
  );

  // GROUP QUEUE
  logic            head_valid;
  logic            head_pop;
  logic            head_context;
  logic [4:0]      head_row;
  logic            head_half;
  logic [2:0]      head_a_start;
  logic [2:0]      head_a_end;
  logic            head_b_valid;
  logic [2:0]      head_b_start;
  logic [2:0]      head_b_end;
  logic [1:0][31:0] head_hits;
  logic [1:0]      queue_busy;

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
    .in_context     (group_context),
    .in_row         (group_row),
    .in_half        (group_half),
    .in_a_start     (group_a_start),
    .in_a_end       (group_a_end),
    .in_b_valid     (group_b_valid),
    .in_b_start     (group_b_start),
    .in_b_end       (group_b_end),
    .head_valid     (head_valid),
    .head_pop       (head_pop),
    .head_context   (head_context),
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
    .context_busy   (queue_busy)
  );

  // TILE WALKER
  logic       tile_valid;
  logic       tile_ready;
  logic       tile_context;
  logic [4:0] tile_row;
  logic [3:0] tile_column;
  logic [7:0] tile_hits;

  abe_tile_walker u_tile_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .head_valid   (head_valid),
    .head_pop     (head_pop),
    .head_context (head_context),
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
    .tile_context (tile_context),
    .tile_row     (tile_row),
    .tile_column  (tile_column),
    .tile_hits    (tile_hits)
  );

  // CLASSIFIER
  logic       class_valid;
  logic       class_ready;
  logic       class_context;
  logic [4:0] class_row;
  logic [3:0] class_column;
  logic [7:0] class_hits;
  logic [7:0] class_signal;
  logic [7:0] class_sideband;
  logic [1:0] classifier_busy;

  abe_classifier u_classifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .flush         (flush),
    .centre_row    (centre_row),
    .centre_column (centre_column),
    .signal_low    (signal_low),
    .signal_high   (signal_high),
    .union_low     (union_low),
    .union_high    (union_high),
    .in_valid      (tile_valid),
    .in_ready      (tile_ready),
    .in_context    (tile_context),
    .in_row        (tile_row),
    .in_column     (tile_column),
    .in_hits       (tile_hits),
    .out_valid     (class_valid),
    .out_ready     (class_ready),
    .out_context   (class_context),
    .out_row       (class_row),
    .out_column    (class_column),
    .out_hits      (class_hits),
    .out_signal    (class_signal),
    .out_sideband  (class_sideband),
    .context_busy  (classifier_busy)
  );

  // REQUESTS AND LANES
  logic [1:0]                           collect_busy;
  logic [1:0][SIGNAL_SUM_WIDTH-2:0]     signal_sum;
  logic [1:0][COUNT_WIDTH-1:0]          sideband_hits;
  logic [1:0][COUNT_WIDTH-1:0]          signal_area;
  logic [1:0][COUNT_WIDTH-1:0]          sideband_area;
  logic [1:0]                           overflow;
  logic [1:0]                           clear;

  assign clear[0] = assign_valid && !front;
  assign clear[1] = assign_valid && front;

  abe_collect #(
    .REQUESTER (REQUESTER)
  ) u_collect (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .flush             (flush),
    .collect           (collect),
    .clear             (clear),
    .in_valid          (class_valid),
    .in_ready          (class_ready),
    .in_context        (class_context),
    .in_row            (class_row),
    .in_column         (class_column),
    .in_hits           (class_hits),
    .in_signal         (class_signal),
    .in_sideband       (class_sideband),
    .request_valid     (request_valid),
    .request_context   (request_context),
    .request_pair      (request_pair),
    .request_address   (request_address),
    .request_mask      (request_mask),
    .request_grant     (request_grant),
    .deliver_valid     (deliver_valid),
    .deliver_requester (deliver_requester),
    .deliver_mask      (deliver_mask),
    .deliver_context   (deliver_context),
    .deliver_data      (deliver_data),
    .pending           (pending),
    .signal_sum        (signal_sum),
    .sideband_hits     (sideband_hits),
    .signal_area       (signal_area),
    .sideband_area     (sideband_area),
    .overflow          (overflow),
    .context_busy      (collect_busy)
  );

  assign context_busy = root_busy | bounds_busy | queue_busy | classifier_busy | collect_busy;

  // RECORD
  assign record_context = phase[0] != RECORD;
  assign record_valid = phase[0] == RECORD || phase[1] == RECORD;
  assign request_weight = weight[request_context];
  assign record_index = track_index[record_context];
  assign record_weight = weight[record_context];
  assign record_signal_sum = signal_sum[record_context];
  assign record_sideband_hits = sideband_hits[record_context];
  assign record_signal_area = signal_area[record_context];
  assign record_sideband_area = sideband_area[record_context];
  assign record_overflow = overflow[record_context];

endmodule
