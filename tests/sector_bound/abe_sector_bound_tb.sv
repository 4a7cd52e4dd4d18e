// Sector testbench for the finish-cycle bound, which logs every slot's port traffic.
module abe_sector_bound_tb;
  import abe_pkg::*;

  localparam int MAX_EVENTS = 64;

  // A slot start is held back until every record of the event is in, for at most this many cycles.
  localparam int HOLD_LIMIT = 4 * SLOT_CYCLES;

  // RUN OPTIONS
  // +sector=S (0 to 3), +events=N, +seed=N, +mode=workload, centred or random, +dense for hit
  // writes in every cycle of the slot, +signal_width=N and +sideband_width=N (1 and 3 unless given).
  int    sector = 0;
  int    event_count = 12;
  int    seed = 0;
  string mode = "workload";
  bit    dense = 1'b0;
  int    signal_width = 1;
  int    sideband_width = 3;

  // The top's spine brings the slot start to sectors 0 and 2 two cycles late and to sectors 1 and
  // 3 three cycles late. Record cycles are given on the top's count, as the sector unit test does.
  int spine_delay = 2;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_core = !clk_core;

  logic                         hit_valid = 1'b0;
  logic                         hit_buffer = 1'b0;
  logic [6:0]                   hit_addr = '0;
  logic [31:0]                  hit_bitmap = '0;
  logic                         trk_valid = 1'b0;
  logic [3:0]                   trk_index = '0;
  logic [SECTOR_SEED_WIDTH-1:0] trk_seed = '0;
  logic                         slot_start = 1'b0;
  logic                         slot_buffer = 1'b0;
  logic [3:0]                   slot_signal_width = '0;
  logic [3:0]                   slot_sideband_width = '0;
  logic [1:0]                   scan_out;
  logic                         sum_valid;
  logic [3:0]                   sum_index;
  logic [SIGNAL_SUM_WIDTH-1:0]  sum_signal;
  logic [COUNT_WIDTH-1:0]       sum_sideband_hits;
  logic [COUNT_WIDTH-1:0]       sum_signal_area;
  logic [COUNT_WIDTH-1:0]       sum_sideband_area;
  logic                         sum_overflow;

  abe_sector dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out),
    .hit_valid           (hit_valid),
    .hit_buffer          (hit_buffer),
    .hit_addr            (hit_addr),
    .hit_bitmap          (hit_bitmap),
    .trk_valid           (trk_valid),
    .trk_index           (trk_index),
    .trk_seed            (trk_seed),
    .slot_start          (slot_start),
    .slot_buffer         (slot_buffer),
    .slot_signal_width   (slot_signal_width),
    .slot_sideband_width (slot_sideband_width),
    .sum_valid           (sum_valid),
    .sum_index           (sum_index),
    .sum_signal          (sum_signal),
    .sum_sideband_hits   (sum_sideband_hits),
    .sum_signal_area     (sum_signal_area),
    .sum_sideband_area   (sum_sideband_area),
    .sum_overflow        (sum_overflow)
  );

  // EVENT CONTENTS
  typedef struct {
    int        kind;
    int        count;
    bit        sent [16];
    int        weight [16];
    int        radius [16];
    int        row [16];
    int        column [16];
    bit [31:0] words [128];
    bit        written [128];
  } event_t;

  typedef struct {
    longint signal;
    int     sideband_hits;
    int     signal_area;
    int     sideband_area;
    bit     overflow;
  } record_t;

  event_t    events [MAX_EVENTS + 1];
  record_t   expected [16];
  bit        outstanding [16];
  int        errors = 0;
  int        slot_cycle = 0;

  function automatic int reciprocal(input int sum);
    return (sum == 0) ? 0 : (1024 + sum / 2) / sum;
  endfunction

  function automatic bit in_band(input int square, input int radius, input int width);
    int inner;
    inner = (radius > width) ? radius - width : 0;
    return square >= inner * inner && square <= (radius + width) * (radius + width);
  endfunction

  // REFERENCE MODEL
  // Loop bounds are variables so that the simulator does not unroll the model.
  int side = 64;
  int tracks = 16;
  int claim [64][64];

  task automatic model(input event_t slot_event);
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        claim[y][x] = 0;
        for (int track = 0; track < tracks; track++) begin
          if (slot_event.sent[track]) begin
            int square;
            square = (x - slot_event.column[track]) ** 2 + (y - slot_event.row[track]) ** 2;
            if (in_band(square, slot_event.radius[track], signal_width)) begin
              claim[y][x] += slot_event.weight[track];
            end
          end
        end
        if (claim[y][x] > 255) begin
          claim[y][x] = 255;
        end
      end
    end
    for (int track = 0; track < tracks; track++) begin
      longint reciprocal_sum;
      record_t record;
      reciprocal_sum = 0;
      record = '{default: 0};
      outstanding[track] = slot_event.sent[track];
      if (slot_event.sent[track]) begin
        for (int y = 0; y < side; y++) begin
          for (int x = 0; x < side; x++) begin
            int  square;
            bit  signal;
            bit  sideband;
            bit  hit;
            square = (x - slot_event.column[track]) ** 2 + (y - slot_event.row[track]) ** 2;
            signal = in_band(square, slot_event.radius[track], signal_width);
            sideband = !signal && in_band(square, slot_event.radius[track], sideband_width);
            hit = slot_event.written[2 * y + x / 32] && slot_event.words[2 * y + x / 32][x % 32];
            record.signal_area += int'(signal);
            record.sideband_area += int'(sideband);
            record.sideband_hits += int'(sideband && hit);
            if (signal && hit) begin
              reciprocal_sum += reciprocal(claim[y][x]);
              record.overflow |= claim[y][x] == 255;
            end
          end
        end
        record.signal = reciprocal_sum * slot_event.weight[track];
      end
      expected[track] = record;
    end
  endtask

  // EVENT GENERATION
  localparam int WORKLOAD = 0;
  localparam int SPARSE = 1;
  localparam int HEAVY = 2;
  localparam int CENTRED = 3;

  function automatic event_t make_event(input int kind, input int centre_sector);
    event_t made;
    bit     workload;
    int     reach;
    made = '{default: 0};
    made.kind = kind;
    workload = kind == WORKLOAD || kind == CENTRED;
    reach = (sideband_width > signal_width) ? sideband_width : signal_width;
    for (int track = 0; track < 16; track++) begin
      int global_row;
      int global_column;
      made.weight[track] = (kind == HEAVY) ? $urandom_range(150, 255) : $urandom_range(0, 255);
      made.radius[track] = workload ? $urandom_range(12, 32) : $urandom_range(0, 50);
      if (kind == CENTRED) begin
        global_row = 64 * (centre_sector / 2) + $urandom_range(16, 48);
        global_column = 64 * (centre_sector % 2) + $urandom_range(16, 48);
      end else begin
        global_row = $urandom_range(0, 127);
        global_column = $urandom_range(0, 127);
      end
      made.row[track] = global_row - 64 * (sector / 2);
      made.column[track] = global_column - 64 * (sector % 2);
      made.sent[track] = made.row[track] - made.radius[track] - reach <= 63
                      && made.row[track] + made.radius[track] + reach >= 0
                      && made.column[track] - made.radius[track] - reach <= 63
                      && made.column[track] + made.radius[track] + reach >= 0
                      && (kind != SPARSE || $urandom_range(0, 2) != 0);
      made.count += int'(made.sent[track]);
    end
    for (int word = 0; word < 128; word++) begin
      made.words[word] = (kind == SPARSE) ? $urandom() & $urandom() : $urandom();
      made.written[word] = workload || $urandom_range(0, 3) != 0;
    end
    return made;
  endfunction

  // SUM BUS CHECK
  int last_record = -10;

  always @(posedge clk_core) begin
    if (sum_valid) begin
      int track;
      track = int'(sum_index);
      if (slot_cycle - last_record < 4) begin
        $display("ERROR: records %0d cycles apart", slot_cycle - last_record);
        errors++;
      end
      last_record = slot_cycle;
      if (!outstanding[track]) begin
        $display("ERROR: unexpected record for track %0d", track);
        errors++;
      end else if (longint'(sum_signal) != expected[track].signal
                   || int'(sum_sideband_hits) != expected[track].sideband_hits
                   || int'(sum_signal_area) != expected[track].signal_area
                   || int'(sum_sideband_area) != expected[track].sideband_area
                   || sum_overflow != expected[track].overflow) begin
        $display("ERROR: track %0d got %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", track,
                 sum_signal, sum_sideband_hits, sum_signal_area, sum_sideband_area, sum_overflow,
                 expected[track].signal, expected[track].sideband_hits, expected[track].signal_area,
                 expected[track].sideband_area, expected[track].overflow);
        errors++;
      end
      outstanding[track] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    slot_cycle <= slot_start ? 0 : slot_cycle + 1;
    if (slot_start) begin
      last_record = -10;
    end
  end

  // PORT MONITOR
  // The bound's inputs come from this log alone: the widths and the hit map at each slot start,
  // every seed, and every record with the hit writes seen from the slot start up to it. A slot
  // start clears the buffer that it does not read, as the hit map does.
  int        slot_index = -1;
  int        hit_cycles = 0;
  int        seeds_seen = 0;
  bit [31:0] hit_words [2][128];
  bit [31:0] slot_map [128];

  initial begin
    for (int word = 0; word < 128; word++) begin
      hit_words[0][word] = '0;
      hit_words[1][word] = '0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (slot_start) begin
        string line;
        slot_index++;
        hit_cycles = 0;
        seeds_seen = 0;
        line = "";
        for (int word = 0; word < 128; word++) begin
          slot_map[word] = hit_words[slot_buffer][word];
          hit_words[!slot_buffer][word] = '0;
          line = {line, $sformatf(" %08h", slot_map[word])};
        end
        $display("slot %0d buffer %0d widths %0d %0d", slot_index, slot_buffer, slot_signal_width,
                 slot_sideband_width);
        $display("map %0d%s", slot_index, line);
      end
      if (hit_valid) begin
        hit_cycles++;
        hit_words[hit_buffer][hit_addr] |= hit_bitmap;
      end
      if (trk_valid) begin
        seeds_seen++;
        $display("seed %0d %0d %08h", slot_index, trk_index, trk_seed);
      end
      if (sum_valid) begin
        $display("record %0d %0d %0d %0d", slot_index, sum_index, slot_cycle + spine_delay, hit_cycles);
      end
    end
  end

  // DRIVERS
  bit closing = 1'b0;

  task automatic write_hits(input event_t made, input logic buffer, input int spread);
    for (int word = 0; word < 128; word++) begin
      if (made.written[word]) begin
        bit [31:0] first;
        first = made.words[word] & $urandom();
        @(negedge clk_core);
        hit_valid = 1'b1;
        hit_buffer = buffer;
        hit_addr = 7'(word);
        hit_bitmap = first;
        @(negedge clk_core);
        hit_bitmap = made.words[word] & ~first;
        @(negedge clk_core);
        hit_valid = 1'b0;
        repeat ($urandom_range(0, spread)) @(negedge clk_core);
      end
    end
  endtask

  // Dense runs write whole words again in every cycle until the slot closes. An OR of the same
  // bitmap changes nothing in the map, so the expected records stay the same.
  task automatic repeat_hits(input event_t made, input logic buffer);
    while (!closing) begin
      int word;
      word = $urandom_range(0, 127);
      @(negedge clk_core);
      hit_valid = made.written[word];
      hit_buffer = buffer;
      hit_addr = 7'(word);
      hit_bitmap = made.words[word];
    end
    hit_valid = 1'b0;
  endtask

  task automatic send_tracks(input event_t made);
    for (int track = 0; track < 16; track++) begin
      if (made.sent[track]) begin
        @(negedge clk_core);
        trk_valid = 1'b1;
        trk_index = 4'(track);
        trk_seed = {8'(made.weight[track]), 7'(made.radius[track]), 8'(made.row[track]), 8'(made.column[track])};
      end
    end
    @(negedge clk_core);
    trk_valid = 1'b0;
  endtask

  // RUN
  initial begin
    logic buffer;
    buffer = 1'b0;
    void'($value$plusargs("sector=%d", sector));
    void'($value$plusargs("events=%d", event_count));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("signal_width=%d", signal_width));
    void'($value$plusargs("sideband_width=%d", sideband_width));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    dense = $test$plusargs("dense");
    if (sector < 0 || sector > 3 || event_count < 1 || event_count > MAX_EVENTS
        || !(mode == "workload" || mode == "centred" || mode == "random")
        || signal_width < 0 || signal_width > 15 || sideband_width < 0 || sideband_width > 15) begin
      $fatal(1, "give +sector=0 to 3, +events=1 to %0d, +mode=workload, centred or random, and widths of 0 to 15",
             MAX_EVENTS);
    end
    spine_delay = 2 + sector % 2;
    $display("bench sector %0d rasterizers %0d slot %0d mode %s dense %0d seed %0d events %0d", sector,
             RASTERIZERS, SLOT_CYCLES, mode, dense, seed, event_count);
    for (int index = 0; index <= event_count; index++) begin
      events[index] = make_event(mode == "centred" ? CENTRED : mode == "workload" ? WORKLOAD : index % 3, index % 4);
    end
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);

    write_hits(events[0], buffer, 2);
    for (int index = 0; index < event_count; index++) begin
      @(negedge clk_core);
      model(events[index]);
      slot_start = 1'b1;
      slot_buffer = buffer;
      slot_signal_width = 4'(signal_width);
      slot_sideband_width = 4'(sideband_width);
      @(negedge clk_core);
      slot_start = 1'b0;
      buffer = !buffer;
      closing = 1'b0;
      fork
        send_tracks(events[index]);
        begin
          write_hits(events[index + 1], buffer, dense ? 0 : 10);
          if (dense) begin
            repeat_hits(events[index + 1], buffer);
          end
        end
        begin
          while ((slot_cycle < SLOT_CYCLES - 2 || outstanding.or()) && slot_cycle < HOLD_LIMIT) begin
            @(negedge clk_core);
          end
          closing = 1'b1;
        end
      join

      // PORT LOG CHECK
      for (int track = 0; track < 16; track++) begin
        if (outstanding[track]) begin
          $display("ERROR: event %0d track %0d sent no record within %0d cycles", index, track, HOLD_LIMIT);
          errors++;
          outstanding[track] = 1'b0;
        end
      end
      if (seeds_seen != events[index].count) begin
        $display("ERROR: event %0d has %0d seeds at the port, %0d sent", index, seeds_seen, events[index].count);
        errors++;
      end
      for (int word = 0; word < 128; word++) begin
        if (slot_map[word] != (events[index].written[word] ? events[index].words[word] : 32'd0)) begin
          $display("ERROR: event %0d hit word %0d is %08h at the port", index, word, slot_map[word]);
          errors++;
        end
      end
      $display("end %0d", index);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
