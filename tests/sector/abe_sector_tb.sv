// Smoke test of one sector: random, workload and centred events against a pixel-by-pixel model.
module abe_sector_tb;
  import abe_pkg::*;

  localparam int MAX_EVENTS = 64;

  // Run options: +sector=S (0 to 3), +events=N, +seed=N, +workload for the sustained workload
  // only, +centred for workload events whose sixteen tracks are all centred in rows and columns
  // 16 to 48 of sector N % 4 in event N.
  int sector = 0;
  int event_count = 12;
  int seed = 0;
  bit workload_only = 1'b0;
  bit centred_only = 1'b0;

  // TOP'S SLOT
  // The top's spine brings the slot start to sectors 0 and 2 two cycles late and to sectors 1 and
  // 3 three cycles late, and the top takes a record sampled at or before cycle S - 69 of its slot.
  // Cycles of this bench are reported on the top's count so that they compare with the deadline.
  localparam int WINDOW_LAST = SLOT_CYCLES - DEADLINE - 5;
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
    int       kind;
    int       count;
    int       key;                // same in every sector's run of one seed
    bit       sent [16];
    int       weight [16];
    int       radius [16];
    int       row [16];
    int       column [16];
    int       signal_width;
    int       sideband_width;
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

  event_t  events [MAX_EVENTS + 1];
  record_t expected [16];
  bit      outstanding [16];
  int      errors = 0;
  int      finish = 0;
  int      late = 0;
  int      slot_cycle = 0;
  bit [15:0] late_tracks = '0;
  int      first_cycle = -1;
  int      last_cycle = -1;
  int      fewest_late = -1;
  int      most_late = -1;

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
            if (in_band(square, slot_event.radius[track], slot_event.signal_width)) begin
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
            signal = in_band(square, slot_event.radius[track], slot_event.signal_width);
            sideband = !signal && in_band(square, slot_event.radius[track], slot_event.sideband_width);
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
    made = '{default: 0};
    made.kind = kind;
    workload = kind == WORKLOAD || kind == CENTRED;
    made.signal_width = workload ? 1 : $urandom_range(0, 6);
    made.sideband_width = workload ? 3 : $urandom_range(0, 9);
    for (int track = 0; track < 16; track++) begin
      int global_row;
      int global_column;
      int reach;
      made.weight[track] = (kind == HEAVY) ? $urandom_range(150, 255) : $urandom_range(0, 255);
      made.radius[track] = workload ? $urandom_range(12, 32) : $urandom_range(0, 50);
      if (kind == CENTRED) begin
        global_row = 64 * (centre_sector / 2) + $urandom_range(16, 48);
        global_column = 64 * (centre_sector % 2) + $urandom_range(16, 48);
      end else begin
        global_row = $urandom_range(0, 127);
        global_column = $urandom_range(0, 127);
      end
      made.key = made.key * 31 + ((made.weight[track] * 128 + made.radius[track]) * 128 + global_row) * 128
               + global_column;
      reach = made.radius[track] + ((made.sideband_width > made.signal_width) ? made.sideband_width : made.signal_width);
      made.row[track] = global_row - 64 * (sector / 2);
      made.column[track] = global_column - 64 * (sector % 2);
      made.sent[track] = made.row[track] - reach <= 63 && made.row[track] + reach >= 0
                      && made.column[track] - reach <= 63 && made.column[track] + reach >= 0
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
      if (slot_cycle + spine_delay > WINDOW_LAST) begin
        late_tracks[track] = 1'b1;
      end
      outstanding[track] = 1'b0;
      finish = slot_cycle;
    end
  end

  // HIT-MAP FETCHES
  // Every row fetch is checked against the event whose buffer it reads. When both rasterizers
  // fetch in a cycle without a hit write, port B serves one and port A the other. Seen to fail
  // on copies of the RTL whose port A reads port B's address or never reads.
  typedef struct packed {
    int event_index;
    int tag;
    int address;
  } fetch_t;

  // A ring of fetches per rasterizer, since an array of one queue loses pushes in Verilator.
  localparam int FETCH_DEPTH = 64;

  fetch_t fetches [RASTERIZERS][FETCH_DEPTH];
  int     fetch_head [RASTERIZERS];
  int     fetch_tail [RASTERIZERS];
  int     reading = 0;
  int     starting = 0;
  int     fetch_errors = 0;
  int     fetches_checked = 0;
  int     double_fetches = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int port = 0; port < 2; port++) begin
        if (dut.load_valid[port]) begin
          int     requester;
          fetch_t fetch;
          requester = int'(dut.load_requester[port]);
          if (fetch_head[requester] == fetch_tail[requester]) begin
            $display("ERROR: port %0d loads a row that rasterizer %0d did not fetch", port, requester);
            fetch_errors++;
          end else begin
            logic [31:0] word;
            fetch = fetches[requester][fetch_head[requester] % FETCH_DEPTH];
            fetch_head[requester]++;
            word = events[fetch.event_index].written[fetch.address] ? events[fetch.event_index].words[fetch.address] : '0;
            if (int'(dut.load_tag[port]) != fetch.tag || dut.load_data[port] !== word) begin
              $display("ERROR: rasterizer %0d loaded %h with tag %0d from port %0d, expected %h with tag %0d",
                       requester, dut.load_data[port], dut.load_tag[port], port, word, fetch.tag);
              fetch_errors++;
            end
            fetches_checked++;
          end
        end
      end
      if (RASTERIZERS > 1 && &dut.fetch_valid && !dut.u_hit_map.hit_valid) begin
        if (!(&dut.fetch_grant)) begin
          $display("ERROR: both rasterizers fetch without a hit write, granted %b", dut.fetch_grant);
          fetch_errors++;
        end
      end
      if ($countones(dut.fetch_grant) == 2) double_fetches++;
      for (int requester = 0; requester < RASTERIZERS; requester++) begin
        if (dut.fetch_grant[requester]) begin
          fetches[requester][fetch_tail[requester] % FETCH_DEPTH] =
            '{reading, int'(dut.fetch_tag[requester]), int'(dut.fetch_address[requester])};
          fetch_tail[requester]++;
        end
      end
      if (slot_start) reading = starting;
    end
  end

  // DRIVERS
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

  task automatic send_tracks(input event_t made);
    int sent;
    sent = 0;
    for (int track = 0; track < 16; track++) begin
      if (made.sent[track]) begin
        @(negedge clk_core);
        trk_valid = 1'b1;
        trk_index = 4'(track);
        trk_seed = {8'(made.weight[track]), 7'(made.radius[track]), 8'(made.row[track]), 8'(made.column[track])};
        sent++;
      end
    end
    @(negedge clk_core);
    trk_valid = 1'b0;
  endtask

  always @(posedge clk_core) begin
    slot_cycle <= slot_start ? 0 : slot_cycle + 1;
    if (slot_start) begin
      last_record = -10;
    end
  end

  initial begin
    logic buffer;
    buffer = 1'b0;
    for (int requester = 0; requester < RASTERIZERS; requester++) begin
      fetch_head[requester] = 0;
      fetch_tail[requester] = 0;
    end
    void'($value$plusargs("sector=%d", sector));
    void'($value$plusargs("events=%d", event_count));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    workload_only = $test$plusargs("workload");
    centred_only = $test$plusargs("centred");
    if (sector < 0 || sector > 3 || event_count < 1 || event_count > MAX_EVENTS || (workload_only && centred_only)) begin
      $fatal(1, "give +sector=0 to 3, +events=1 to %0d, and at most one of +workload and +centred", MAX_EVENTS);
    end
    spine_delay = 2 + sector % 2;
    for (int index = 0; index <= event_count; index++) begin
      events[index] = make_event(centred_only ? CENTRED : workload_only ? WORKLOAD : index % 3, index % 4);
    end
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);

    write_hits(events[0], buffer, 2);
    for (int index = 0; index < event_count; index++) begin
      bit counted;
      int record_cycle;
      int late_count;
      @(negedge clk_core);
      model(events[index]);
      starting = index;
      finish = -1;
      late_tracks = '0;
      slot_start = 1'b1;
      slot_buffer = buffer;
      slot_signal_width = 4'(events[index].signal_width);
      slot_sideband_width = 4'(events[index].sideband_width);
      @(negedge clk_core);
      slot_start = 1'b0;
      buffer = !buffer;
      fork
        send_tracks(events[index]);
        write_hits(events[index + 1], buffer, 10);
      join
      while (slot_cycle < SLOT_CYCLES - 2) begin
        @(negedge clk_core);
      end

      // Centred events hold the next slot start until their last record, up to a second slot,
      // because they are expected to run past the deadline and their finish is the figure wanted.
      if (events[index].kind == CENTRED) begin
        while (outstanding.or() && slot_cycle < 2 * SLOT_CYCLES) begin
          @(negedge clk_core);
        end
      end

      // A sector still busy at the slot end is late, which only the sustained workload must never be.
      for (int track = 0; track < 16; track++) begin
        if (outstanding[track]) begin
          if ((dut.u_control.state == 0 && events[index].kind != WORKLOAD) || events[index].kind == CENTRED) begin
            $display("ERROR: event %0d track %0d sent no record", index, track);
            errors++;
          end else if (events[index].kind == WORKLOAD) begin
            $display("ERROR: workload event %0d track %0d sent no record in its slot", index, track);
            errors++;
          end else begin
            late++;
          end
          late_tracks[track] = 1'b1;
          outstanding[track] = 1'b0;
        end
      end
      late_count = $countones(late_tracks);
      if (events[index].kind == WORKLOAD && late_count != 0) begin
        $display("ERROR: workload event %0d has %0d tracks past cycle %0d", index, late_count, WINDOW_LAST);
        errors++;
      end

      // The summary takes workload events, and in a centred run only those centred in this sector.
      counted = events[index].kind == WORKLOAD || (events[index].kind == CENTRED && index % 4 == sector);
      record_cycle = (finish < 0) ? -1 : finish + spine_delay;
      $display("event %0d: kind %0d, key %08h, %0d tracks, last record at cycle %0d, %0d late (%04h)", index,
               events[index].kind, events[index].key, events[index].count, record_cycle, late_count, late_tracks);
      if (counted && record_cycle >= 0) begin
        first_cycle = (first_cycle < 0 || record_cycle < first_cycle) ? record_cycle : first_cycle;
        last_cycle = (record_cycle > last_cycle) ? record_cycle : last_cycle;
      end
      if (counted) begin
        fewest_late = (fewest_late < 0 || late_count < fewest_late) ? late_count : fewest_late;
        most_late = (late_count > most_late) ? late_count : most_late;
      end
    end
    $display("late tracks of heavier events: %0d", late);
    $display("summary of sector %0d at %0d rasterizers, %0s events: last record at cycle %0d to %0d, %0d to %0d tracks late",
             sector, RASTERIZERS, centred_only ? "centred" : "workload", first_cycle, last_cycle, fewest_late,
             most_late);
    $display("hit-map fetches: %0d rows checked, %0d cycles with both rasterizers granted", fetches_checked,
             double_fetches);
    if (fetch_errors != 0 || fetches_checked == 0 || (RASTERIZERS > 1 && double_fetches == 0)) begin
      $display("ERROR: %0d fetch errors", fetch_errors);
      errors++;
    end
    if (errors == 0) begin
      $display("SECTOR TEST PASS");
    end else begin
      $display("SECTOR TEST FAIL");
    end
    $finish;
  end

endmodule
