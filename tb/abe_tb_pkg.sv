// Reference model and stimulus generator of the estimator testbench.
package abe_tb_pkg;

  localparam int PLANE = 128;
  localparam int TRACKS = 16;
  localparam int SKEW = 64;
  localparam int QUIET = 64;
  localparam int CLAIM_MAX = 255;
  localparam longint SIGNAL_MAX = 65535;
  localparam longint BACKGROUND_MAX = 16383;
  localparam longint COUNT_MAX = 65535;
  localparam int HISTORY = 4096;
  localparam int MESSAGE_LIMIT = 40;

  localparam int EVENTS_INDEX = 0;
  localparam int DROPPED_INDEX = 1;
  localparam int EARLY_INDEX = 2;
  localparam int LATE_INDEX = 3;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_BANDS = 16'h0001;
  localparam logic [15:0] ADDRESS_SLOT = 16'h0002;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h0003;
  localparam logic [15:0] ADDRESS_LATE = 16'h0006;
  localparam logic [31:0] ID_VALUE = 32'h0ABE_0100;
  localparam logic [11:0] BANDS_RESET = 12'h301;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_LATE_SEEDS = 1;
  localparam int FAULT_LATE_HITS = 2;
  localparam int FAULT_NO_HIT_START = 3;
  localparam int FAULT_NO_SEED_START = 4;
  localparam int FAULT_SEVENTEEN = 5;
  localparam int FAULT_DOUBLE_HIT = 6;
  localparam int FAULT_DOUBLE_SEED = 7;
  localparam int FAULT_STRAY_SEED = 8;
  localparam int FAULT_KINDS = 9;

  // REPORTING
  int errors = 0;
  longint now_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, now_cycle, message);
  endfunction

  function automatic string result_text(input logic [39:0] word);
    return $sformatf("id %02h signal %04h background %04h late %0b overflow %0b",
                     word[39:32], word[31:16], word[15:2], word[1], word[0]);
  endfunction

  // WORD FORMATS
  function automatic logic [36:0] seed_word(input int ident, input int weight, input int radius,
                                            input int row, input int col);
    return {ident[7:0], weight[7:0], radius[6:0], row[6:0], col[6:0]};
  endfunction

  function automatic logic [40:0] hit_word(input int sector, input int row, input int half,
                                           input logic [31:0] bitmap);
    return {sector[1:0], row[5:0], half[0], bitmap};
  endfunction

  function automatic logic [39:0] late_word(input logic [36:0] seed);
    return {seed[36:29], 30'd0, 1'b1, 1'b0};
  endfunction

  function automatic logic [31:0] bands_register(input logic [11:0] bands);
    return {20'd0, bands[11:8], 4'd0, bands[3:0]};
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint saturate(input longint value);
    return (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

  typedef struct packed {
    longint cycle;
    longint start;
    int serial;
    int track;
    int choices;
    logic sof;
    logic must_late;
    logic may_late;
    logic [2:0][39:0] exact;
  } expect_t;

  typedef struct packed {
    longint start;
    int count;
    logic [15:0][39:0] results;
  } file_event_t;

  typedef struct packed {
    logic valid;
    logic sof;
    logic [40:0] data;
  } bus_word_t;

  // ARITHMETIC OF ONE EVENT
  class abe_arithmetic;
    logic [127:0] plane [PLANE];
    logic [36:0] seeds [TRACKS];
    int seed_count;
    int claim [PLANE][PLANE];
    logic [39:0] results [TRACKS];

    function void clear();
      for (int row = 0; row < PLANE; row++) plane[row] = '0;
      for (int k = 0; k < TRACKS; k++) seeds[k] = '0;
      seed_count = 0;
    endfunction

    function void add_hit(input logic [40:0] word);
      int row;
      int first;
      row = 64 * int'(word[40]) + int'(word[38:33]);
      first = 64 * int'(word[39]) + 32 * int'(word[32]);
      plane[row][first +: 32] = plane[row][first +: 32] | word[31:0];
    endfunction

    function void add_seed(input logic [36:0] word);
      seeds[seed_count] = word;
      seed_count++;
    endfunction

    static function int recip(input int sum);
      if (sum == 0) return 0;
      return (1024 + sum / 2) / sum;
    endfunction

    function void evaluate(input int signal_width, input int sideband_width);
      int width;
      width = max_int(signal_width, sideband_width);
      for (int row = 0; row < PLANE; row++)
        for (int col = 0; col < PLANE; col++)
          claim[row][col] = 0;

      // claim pass
      for (int k = 0; k < seed_count; k++) begin
        int weight;
        int radius;
        int centre_row;
        int centre_col;
        int inner;
        int outer;
        weight = int'(seeds[k][28:21]);
        radius = int'(seeds[k][20:14]);
        centre_row = int'(seeds[k][13:7]);
        centre_col = int'(seeds[k][6:0]);
        inner = max_int(radius - signal_width, 0) * max_int(radius - signal_width, 0);
        outer = (radius + signal_width) * (radius + signal_width);
        for (int row = max_int(centre_row - radius - width, 0);
             row <= min_int(centre_row + radius + width, PLANE - 1); row++)
          for (int col = max_int(centre_col - radius - width, 0);
               col <= min_int(centre_col + radius + width, PLANE - 1); col++) begin
            int d2;
            d2 = (col - centre_col) * (col - centre_col) + (row - centre_row) * (row - centre_row);
            if (d2 >= inner && d2 <= outer) claim[row][col] += weight;
          end
      end

      // collect pass
      for (int k = 0; k < seed_count; k++) begin
        int weight;
        int radius;
        int centre_row;
        int centre_col;
        int inner;
        int outer;
        int side_inner;
        int side_outer;
        longint collected;
        longint signal_area;
        longint sideband_area;
        longint sideband_hits;
        longint signal_raw;
        longint background_raw;
        bit saturated;
        bit overflow;
        weight = int'(seeds[k][28:21]);
        radius = int'(seeds[k][20:14]);
        centre_row = int'(seeds[k][13:7]);
        centre_col = int'(seeds[k][6:0]);
        inner = max_int(radius - signal_width, 0) * max_int(radius - signal_width, 0);
        outer = (radius + signal_width) * (radius + signal_width);
        side_inner = max_int(radius - sideband_width, 0) * max_int(radius - sideband_width, 0);
        side_outer = (radius + sideband_width) * (radius + sideband_width);
        collected = 0;
        signal_area = 0;
        sideband_area = 0;
        sideband_hits = 0;
        saturated = 1'b0;
        for (int row = max_int(centre_row - radius - width, 0);
             row <= min_int(centre_row + radius + width, PLANE - 1); row++)
          for (int col = max_int(centre_col - radius - width, 0);
               col <= min_int(centre_col + radius + width, PLANE - 1); col++) begin
            int d2;
            d2 = (col - centre_col) * (col - centre_col) + (row - centre_row) * (row - centre_row);
            if (d2 >= inner && d2 <= outer) begin
              signal_area++;
              if (plane[row][col]) begin
                int sum;
                sum = min_int(claim[row][col], CLAIM_MAX);
                collected += longint'(weight * recip(sum));
                if (sum == CLAIM_MAX) saturated = 1'b1;
              end
            end else if (d2 >= side_inner && d2 <= side_outer) begin
              sideband_area++;
              if (plane[row][col]) sideband_hits++;
            end
          end
        signal_raw = (collected + 8) / 16;
        background_raw = (sideband_area == 0) ? 0 : (16 * sideband_hits * signal_area) / sideband_area;
        overflow = saturated || signal_raw > SIGNAL_MAX || background_raw > BACKGROUND_MAX ||
                   sideband_area == 0;
        if (signal_raw > SIGNAL_MAX) signal_raw = SIGNAL_MAX;
        if (background_raw > BACKGROUND_MAX) background_raw = BACKGROUND_MAX;
        results[k] = {seeds[k][36:29], signal_raw[15:0], background_raw[13:0], 1'b0, overflow};
      end
    endfunction
  endclass

  // FRAMING, RESULTS, COUNTERS AND REGISTERS
  class abe_reference;
    int slot;
    int rasterizers;
    abe_arithmetic event_sums;

    // framing
    bit slot_open;
    longint slot_start;
    bit part_started [2];
    bit part_blocked [2];
    bit slot_lost;
    longint quiet_last;                 // last cycle of the quiet window
    bit quiet_pending;                  // a window opens at the first sampled cycle

    // result schedule
    expect_t expect_queue [$];
    int event_choices [int];
    logic [2:0][11:0] event_bands [int];    // band settings that each event's snapshot may take
    int event_serial;
    longint late_allowed_until;
    bit late_allowed [longint];             // by T0: events whose results may be late
    logic [TRACKS-1:0] late_expected [longint];  // by T0: tracks whose results must be late
    longint max_latency;
    int late_results;
    int results_checked;

    // counters
    longint count_low [4];
    longint count_high [4];
    longint count_total [4];
    longint history_low [4][HISTORY];
    longint history_high [4][HISTORY];
    longint history_total [4][HISTORY];

    // registers
    logic [11:0] bands_choices [$];
    bit pending_bands;
    logic [11:0] pending_value;
    realtime pending_time;
    realtime ack_rise_time;
    longint ack_rise_cycle;
    realtime core_reset_time;
    longint core_reset_cycle;
    longint core_release_cycle;
    int core_resets;
    realtime request_time;
    longint request_cycle;
    int resets_at_request;
    logic [11:0] choices_at_request [$];

    // case file
    file_event_t file_events [$];
    bit file_mode;

    function new();
      slot = 0;
      rasterizers = 0;
      event_sums = new();
      event_sums.clear();
      slot_open = 1'b0;
      slot_start = 0;
      part_started[0] = 1'b0;
      part_started[1] = 1'b0;
      part_blocked[0] = 1'b0;
      part_blocked[1] = 1'b0;
      slot_lost = 1'b0;
      quiet_last = -1;
      quiet_pending = 1'b1;
      event_serial = 0;
      late_allowed_until = 0;
      max_latency = 0;
      late_results = 0;
      results_checked = 0;
      for (int i = 0; i < 4; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
        count_total[i] = 0;
        for (int j = 0; j < HISTORY; j++) begin
          history_low[i][j] = 0;
          history_high[i][j] = 0;
          history_total[i][j] = 0;
        end
      end
      bands_choices.push_back(BANDS_RESET);
      pending_bands = 1'b0;
      pending_value = '0;
      pending_time = 0.0;
      ack_rise_time = 0.0;
      ack_rise_cycle = 0;
      core_reset_time = -1.0;
      core_reset_cycle = 0;
      core_release_cycle = 0;
      core_resets = 0;
      request_time = 0.0;
      request_cycle = 0;
      resets_at_request = 0;
      file_mode = 1'b0;
    endfunction

    // COUNTERS
    function void count_add(input int index, input int amount);
      count_total[index] += amount;
      count_low[index] = saturate(count_low[index] + amount);
      count_high[index] = saturate(count_high[index] + amount);
    endfunction

    function void record_history(input longint cycle);
      for (int i = 0; i < 4; i++) begin
        history_low[i][cycle % HISTORY] = count_low[i];
        history_high[i][cycle % HISTORY] = count_high[i];
        history_total[i][cycle % HISTORY] = count_total[i];
      end
    endfunction

    function void core_reset(input realtime now);
      slot_open = 1'b0;
      expect_queue.delete();
      for (int i = 0; i < 4; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      bands_choices.delete();
      bands_choices.push_back(BANDS_RESET);
      quiet_pending = 1'b1;
      core_reset_time = now;
      core_reset_cycle = now_cycle;
      core_resets++;
    endfunction

    // FRAMING
    function void open_slot(input longint cycle);
      slot_open = 1'b1;
      slot_start = cycle;
      part_started[0] = 1'b0;
      part_started[1] = 1'b0;
      part_blocked[0] = 1'b0;
      part_blocked[1] = 1'b0;
      slot_lost = 1'b0;
      event_sums.clear();
      count_add(EVENTS_INDEX, 1);
    endfunction

    function void drop_word();
      count_add(DROPPED_INDEX, 1);
      if (slot_open) slot_lost = 1'b1;
    endfunction

    function void accept_word(input int bus, input logic [40:0] data);
      if (bus == 0) event_sums.add_hit(data);
      else if (event_sums.seed_count < TRACKS) event_sums.add_seed(data[36:0]);
      else drop_word();
    endfunction

    // Band settings that the snapshot may take, by the rule for writes near the slot start.
    function void snapshot_choices(input bit ack_high, output logic [11:0] snapshot [$]);
      snapshot = bands_choices;
      if (!pending_bands) return;
      if (ack_high && ack_rise_time >= pending_time && ack_rise_time > core_reset_time) begin
        snapshot.delete();
        snapshot.push_back(pending_value);
        return;
      end
      foreach (snapshot[i]) if (snapshot[i] == pending_value) return;
      snapshot.push_back(pending_value);
    endfunction

    function void close_slot(input bit ack_high);
      logic [11:0] snapshot [$];
      logic [2:0][11:0] bands_list;
      logic [2:0][39:0] exact [TRACKS];
      expect_t entry;
      snapshot_choices(ack_high, snapshot);
      if (snapshot.size() > 3) fail("more than three band settings are possible at one snapshot");
      event_serial++;
      for (int k = 0; k < TRACKS; k++) exact[k] = '0;
      for (int c = 0; c < snapshot.size() && c < 3; c++) begin
        if (event_sums.seed_count > 0 && !slot_lost)
          event_sums.evaluate(int'(snapshot[c][3:0]), int'(snapshot[c][11:8]));
        for (int k = 0; k < event_sums.seed_count; k++)
          exact[k][c] = slot_lost ? late_word(event_sums.seeds[k]) : event_sums.results[k];
      end
      event_choices[event_serial] = (1 << snapshot.size()) - 1;
      bands_list = '0;
      for (int c = 0; c < snapshot.size() && c < 3; c++) bands_list[c] = snapshot[c];
      event_bands[event_serial] = bands_list;
      for (int k = 0; k < event_sums.seed_count; k++) begin
        entry.cycle = slot_start + 2 * slot + k;
        entry.start = slot_start;
        entry.serial = event_serial;
        entry.track = k;
        entry.choices = snapshot.size();
        entry.sof = (k == 0);
        entry.must_late = slot_lost || (late_expected.exists(slot_start) && late_expected[slot_start][k]);
        entry.may_late = slot_start < late_allowed_until || late_allowed.exists(slot_start);
        entry.exact = exact[k];
        expect_queue.push_back(entry);
      end
      if (file_mode) check_file_event(snapshot.size(), exact);
      slot_open = 1'b0;
    endfunction

    function void check_file_event(input int choices, input logic [2:0][39:0] exact [TRACKS]);
      file_event_t expected;
      if (file_events.size() == 0) begin
        fail($sformatf("model framed an event at cycle %0d that the case file does not list", slot_start));
        return;
      end
      expected = file_events.pop_front();
      if (expected.start != slot_start || expected.count != event_sums.seed_count) begin
        fail($sformatf("case file has an event at cycle %0d with %0d seeds, model at %0d with %0d",
                       expected.start, expected.count, slot_start, event_sums.seed_count));
        return;
      end
      if (choices != 1) begin
        fail("case event has an ambiguous band snapshot");
        return;
      end
      for (int k = 0; k < event_sums.seed_count; k++)
        if (expected.results[k] != exact[k][0])
          fail($sformatf("model and case file differ at cycle %0d track %0d: file %s, model %s",
                         slot_start, k, result_text(expected.results[k]), result_text(exact[k][0])));
    endfunction

    // One sampling edge of the input buses, from the third edge after the core reset.
    function void framing_step(input longint cycle, input bit ack_high, input bit hit_valid,
                               input bit hit_sof, input logic [40:0] hit_data, input bit trk_valid,
                               input bit trk_sof, input logic [36:0] trk_data);
      bit valid [2];
      bit sof [2];
      bit handled [2];
      bit start_dropped;
      logic [40:0] data [2];
      valid[0] = hit_valid;
      sof[0] = hit_sof;
      data[0] = hit_data;
      valid[1] = trk_valid;
      sof[1] = trk_sof;
      data[1] = {4'd0, trk_data};
      handled[0] = 1'b0;
      handled[1] = 1'b0;
      start_dropped = 1'b0;
      if (quiet_pending) begin
        quiet_last = cycle + QUIET - 1;
        quiet_pending = 1'b0;
      end
      if (slot_open && cycle >= slot_start + slot) close_slot(ack_high);

      // opening, outside a quiet window
      if (!slot_open && cycle > quiet_last && ((valid[0] && sof[0]) || (valid[1] && sof[1]))) begin
        open_slot(cycle);
        for (int bus = 0; bus < 2; bus++)
          if (valid[bus] && sof[bus]) begin
            part_started[bus] = 1'b1;
            accept_word(bus, data[bus]);
            handled[bus] = 1'b1;
          end
      end

      // words of an open slot or of none
      for (int bus = 0; bus < 2; bus++) begin
        if (!valid[bus] || handled[bus]) continue;
        if (!slot_open || part_blocked[bus]) begin
          drop_word();
          if (sof[bus]) start_dropped = 1'b1;
        end else if (part_started[bus]) begin
          if (sof[bus]) begin
            count_add(EARLY_INDEX, 1);
            part_blocked[bus] = 1'b1;
            drop_word();
            start_dropped = 1'b1;
          end else begin
            accept_word(bus, data[bus]);
          end
        end else if (sof[bus] && cycle <= slot_start + SKEW - 1) begin
          part_started[bus] = 1'b1;
          accept_word(bus, data[bus]);
        end else begin
          if (sof[bus]) begin
            part_blocked[bus] = 1'b1;
            start_dropped = 1'b1;
          end
          drop_word();
        end
      end

      // A dropped start opens a new window from the next cycle, in or out of a slot.
      if (start_dropped) quiet_last = cycle + QUIET;
    endfunction

    // OUTPUT CHECKS
    function void check_idle(input string where, input logic res_valid, input logic res_sof,
                             input logic [39:0] res_data);
      if (res_valid !== 1'b0 || res_sof !== 1'b0 || res_data !== 40'd0)
        fail($sformatf("result bus not idle %s: valid %b sof %b data %h", where, res_valid, res_sof,
                       res_data));
    endfunction

    function void check_outputs(input longint cycle, input logic res_valid, input logic res_sof,
                                input logic [39:0] res_data);
      expect_t entry;
      logic [39:0] late;
      int allowed;
      int matched;
      bit ok;
      while (expect_queue.size() > 0 && expect_queue[0].cycle < cycle) begin
        fail("result schedule passed without a check");
        void'(expect_queue.pop_front());
      end
      if (expect_queue.size() == 0 || expect_queue[0].cycle != cycle) begin
        check_idle("between results", res_valid, res_sof, res_data);
        return;
      end
      entry = expect_queue.pop_front();
      results_checked++;
      late = {entry.exact[0][39:32], 30'd0, 1'b1, 1'b0};
      if (res_valid !== 1'b1 || res_sof !== entry.sof) begin
        fail($sformatf("event %0d (T0 %0d) result %0d: valid %b sof %b, expected valid 1 sof %b",
                       entry.serial, entry.start, entry.track, res_valid, res_sof, entry.sof));
        return;
      end
      ok = 1'b0;
      if (entry.must_late) begin
        ok = (res_data === late);
      end else begin
        allowed = event_choices[entry.serial];
        matched = 0;
        for (int c = 0; c < entry.choices; c++)
          if (allowed[c] && res_data === entry.exact[c]) matched |= 1 << c;
        if (matched != 0) begin
          event_choices[entry.serial] = matched;
          ok = 1'b1;
        end else if (entry.may_late && res_data === late) begin
          ok = 1'b1;
        end
      end
      if (!ok) begin
        fail($sformatf("event %0d (T0 %0d) result %0d: got %s, expected %s%s%s", entry.serial,
                       entry.start, entry.track, result_text(res_data),
                       result_text(entry.must_late ? late : entry.exact[0]),
                       entry.choices > 1 ? $sformatf(" or %s", result_text(entry.exact[1])) : "",
                       entry.may_late && !entry.must_late ? " or late" : ""));
        return;
      end
      if (res_data[1]) begin
        late_results++;
        count_add(LATE_INDEX, 1);
      end
      if (entry.sof && cycle - entry.start > max_latency) max_latency = cycle - entry.start;
    endfunction

    // REGISTER MODEL
    function void add_choice(input logic [11:0] bands);
      foreach (bands_choices[i]) if (bands_choices[i] == bands) return;
      bands_choices.push_back(bands);
    endfunction

    function void request_raised(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, input realtime now, input longint cycle);
      request_time = now;
      request_cycle = cycle;
      resets_at_request = core_resets;
      choices_at_request = bands_choices;
      if (write && address == ADDRESS_BANDS) begin
        pending_bands = 1'b1;
        pending_value = {data[11:8], 4'd0, data[3:0]};
        pending_time = now;
      end
    endfunction

    function void request_abandoned();
      if (pending_bands) add_choice(pending_value);
      pending_bands = 1'b0;
    endfunction

    function int late_soon(input longint horizon);
      int count;
      count = 0;
      foreach (expect_queue[i])
        if (expect_queue[i].cycle <= horizon && (expect_queue[i].must_late || expect_queue[i].may_late))
          count++;
      return count;
    endfunction

    // A counter read falls between the counts when the request rose and when the acknowledge rose.
    function void check_counter(input int index, input logic [31:0] read_data, input bit reset_inside,
                                input longint cycle);
      longint first;
      longint low;
      longint high;
      string names [4];
      names = '{"EVENTS", "DROPPED", "EARLY", "LATE"};
      first = reset_inside ? core_release_cycle : request_cycle - 8;
      if (cycle - first >= HISTORY - 4 || first < 1) return;
      low = reset_inside ? 0 : history_low[index][first % HISTORY];
      high = history_high[index][ack_rise_cycle % HISTORY];
      if (index == LATE_INDEX) high += late_soon(ack_rise_cycle + 80);
      high = saturate(high);

      // A read that the core performed just before a core reset returns a count from before it.
      if (reset_inside && (longint'(read_data) < low || longint'(read_data) > high) &&
          request_cycle - 8 >= 1 && cycle - request_cycle < HISTORY - 4) begin
        low = history_low[index][(request_cycle - 8) % HISTORY];
        high = saturate(history_high[index][(core_reset_cycle - 1) % HISTORY] +
                        ((index == LATE_INDEX) ? late_soon(core_reset_cycle + 80) : 0));
      end
      if (read_data[31:16] !== 16'd0 || longint'(read_data) < low || longint'(read_data) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[index], read_data, low, high));
    endfunction

    // A clear keeps the counts from the cycle that it lands in, somewhere in the access.
    function void clear_counter(input int index, input bit reset_inside, input longint cycle);
      longint first;
      if (core_reset_time > ack_rise_time) return;
      first = reset_inside ? core_release_cycle : request_cycle - 8;
      if (cycle - first >= HISTORY - 4 || first < 2) begin
        count_low[index] = 0;
        return;
      end
      count_low[index] = saturate(count_total[index] - history_total[index][(ack_rise_cycle - 1) % HISTORY]);
      count_high[index] = saturate(count_total[index] - history_total[index][(first - 1) % HISTORY]);
    endfunction

    function void register_done(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [31:0] read_data, input longint cycle);
      bit reset_inside;
      reset_inside = core_resets != resets_at_request && core_reset_time < ack_rise_time;
      if (write) begin
        if (address == ADDRESS_BANDS) begin
          // A write that the core performed just before a core reset may still be acknowledged
          // after it, with the value from before. The reset has then cleared the write.
          bit performed_before;
          bit reset_value_before;
          reset_value_before = 1'b0;
          foreach (choices_at_request[i]) if (choices_at_request[i] == BANDS_RESET) reset_value_before = 1'b1;
          performed_before = reset_inside && read_data !== bands_register(BANDS_RESET);
          if (ack_rise_time > core_reset_time && !performed_before) begin
            if (reset_inside && reset_value_before) begin
              add_choice({data[11:8], 4'd0, data[3:0]});
            end else begin
              bands_choices.delete();
              bands_choices.push_back({data[11:8], 4'd0, data[3:0]});
            end
          end
          pending_bands = 1'b0;
        end else if (address >= ADDRESS_EVENTS && address <= ADDRESS_LATE) begin
          clear_counter(int'(address) - int'(ADDRESS_EVENTS), reset_inside, cycle);
        end
        return;
      end
      if (address == ADDRESS_ID) begin
        if (read_data !== ID_VALUE) fail($sformatf("ID reads %h", read_data));
      end else if (address == ADDRESS_SLOT && slot == 0) begin
        if (read_data[31:20] !== 12'd0 || read_data[19:16] < 4'd1 || read_data[19:16] > 4'd3 ||
            int'(read_data[15:0]) != 4096 / int'(read_data[19:16]))
          fail($sformatf("SLOT reads %h, which breaks the sizing rule", read_data));
        rasterizers = int'(read_data[19:16]);
        slot = (rasterizers == 0) ? 0 : 4096 / rasterizers;
      end else if (address == ADDRESS_SLOT) begin
        if (read_data !== {12'd0, 4'(rasterizers), 16'(slot)}) fail($sformatf("SLOT reads %h", read_data));
      end else if (address == ADDRESS_BANDS) begin
        bit known;
        known = 1'b0;
        foreach (choices_at_request[i]) if (read_data === bands_register(choices_at_request[i])) known = 1'b1;
        foreach (bands_choices[i]) if (read_data === bands_register(bands_choices[i])) known = 1'b1;
        if (!known)
          fail($sformatf("BANDS reads %h, expected %h", read_data, bands_register(bands_choices[0])));
      end else if (address >= ADDRESS_EVENTS && address <= ADDRESS_LATE) begin
        check_counter(int'(address) - int'(ADDRESS_EVENTS), read_data, reset_inside, cycle);
      end else if (read_data !== 32'd0) begin
        fail($sformatf("unlisted address %04h reads %h", address, read_data));
      end
    endfunction
  endclass

  // EVENT SHAPES
  typedef struct {
    int tracks;
    int radius_low;
    int radius_high;
    int big_percent;
    int extreme_percent;
    int hit_words;
    bit full_plane;
    int density;
    int hit_window;
    int seed_window;
    int skew;
    int fault;
    int signal_width;
    int sideband_width;
    bit check_load;
    int first_ident;
  } shape_t;

  // STIMULUS
  class abe_stimulus;
    int slot;
    int rasterizers;
    int load_limit;
    longint unsigned state;
    bus_word_t hit_plan [longint];
    bus_word_t trk_plan [longint];
    logic [36:0] trial_seeds [TRACKS];
    int trial_count;
    bit tile_signal [64][32];
    bit tile_band [64][32];

    function new(input int seed);
      set_slot(4096, 1);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h1000_0000_01B3);
      trial_count = 0;
      for (int k = 0; k < TRACKS; k++) trial_seeds[k] = '0;
    endfunction

    function void set_slot(input int slot_cycles, input int rasterizer_count);
      slot = slot_cycles;
      rasterizers = (rasterizer_count < 1) ? 1 : rasterizer_count;
      load_limit = (slot_cycles - 100) * 6 / 10;
    endfunction

    // RANDOM NUMBERS
    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int pick(input int low, input int high);
      int unsigned span;
      span = unsigned'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(input int percent);
      return pick(0, 99) < percent;
    endfunction

    function logic [31:0] bits(input int density);
      logic [31:0] value;
      if (density >= 256) return '1;
      if (density <= 0) return '0;
      value = '0;
      for (int i = 0; i < 32; i++) value[i] = pick(0, 255) < density;
      return value;
    endfunction

    // WORD PLAN
    function bit planned(input bit track_bus, input longint at);
      return track_bus ? trk_plan.exists(at) : hit_plan.exists(at);
    endfunction

    function void plan_word(input bit track_bus, input longint at, input bit sof,
                            input logic [40:0] data, input longint cycle);
      bus_word_t word;
      word.valid = 1'b1;
      word.sof = sof;
      word.data = data;
      if (at <= cycle + 1) fail($sformatf("word planned for cycle %0d is in the past", at));
      if (track_bus) trk_plan[at] = word;
      else hit_plan[at] = word;
    endfunction

    function longint free_cycle(input bit track_bus, input longint at);
      while (planned(track_bus, at)) at++;
      return at;
    endfunction

    function bus_word_t take(input bit track_bus, input longint at);
      bus_word_t word;
      word = '0;
      if (track_bus && trk_plan.exists(at)) begin
        word = trk_plan[at];
        trk_plan.delete(at);
      end else if (!track_bus && hit_plan.exists(at)) begin
        word = hit_plan[at];
        hit_plan.delete(at);
      end
      return word;
    endfunction

    function longint last_planned(input longint cycle);
      longint last;
      longint index;
      last = cycle;
      index = 0;
      if (hit_plan.last(index) != 0 && index > last) last = index;
      if (trk_plan.last(index) != 0 && index > last) last = index;
      return last;
    endfunction

    function void forget();
      hit_plan.delete();
      trk_plan.delete();
    endfunction

    // LOAD OF THE BUSIEST SECTOR
    // Rough cycles: one claim tile a cycle, band tiles shared by the rasterizers, and a fixed
    // cost per track. Ordinary events are kept well under the slot with it.
    function int sector_load(input int signal_width, input int sideband_width);
      int claim_tiles [4];
      int band_tiles [4];
      int width;
      int busiest;
      width = max_int(signal_width, sideband_width);
      for (int s = 0; s < 4; s++) begin
        claim_tiles[s] = 0;
        band_tiles[s] = 0;
      end
      for (int k = 0; k < trial_count; k++) begin
        int radius;
        int centre_row;
        int centre_col;
        int inner;
        int outer;
        int side_inner;
        int side_outer;
        int top;
        int bottom;
        int left;
        int right;
        radius = int'(trial_seeds[k][20:14]);
        centre_row = int'(trial_seeds[k][13:7]);
        centre_col = int'(trial_seeds[k][6:0]);
        inner = max_int(radius - signal_width, 0) * max_int(radius - signal_width, 0);
        outer = (radius + signal_width) * (radius + signal_width);
        side_inner = max_int(radius - sideband_width, 0) * max_int(radius - sideband_width, 0);
        side_outer = (radius + sideband_width) * (radius + sideband_width);
        top = max_int(centre_row - radius - width, 0);
        bottom = min_int(centre_row + radius + width, PLANE - 1);
        left = max_int(centre_col - radius - width, 0);
        right = min_int(centre_col + radius + width, PLANE - 1);
        for (int tile_row = top / 2; tile_row <= bottom / 2; tile_row++)
          for (int tile_col = left / 4; tile_col <= right / 4; tile_col++) begin
            tile_signal[tile_row][tile_col] = 1'b0;
            tile_band[tile_row][tile_col] = 1'b0;
          end
        for (int row = top; row <= bottom; row++)
          for (int col = left; col <= right; col++) begin
            int d2;
            d2 = (col - centre_col) * (col - centre_col) + (row - centre_row) * (row - centre_row);
            if (d2 >= inner && d2 <= outer) begin
              tile_signal[row / 2][col / 4] = 1'b1;
              tile_band[row / 2][col / 4] = 1'b1;
            end else if (d2 >= side_inner && d2 <= side_outer) begin
              tile_band[row / 2][col / 4] = 1'b1;
            end
          end
        for (int tile_row = top / 2; tile_row <= bottom / 2; tile_row++)
          for (int tile_col = left / 4; tile_col <= right / 4; tile_col++) begin
            int sector;
            sector = 2 * (tile_row / 32) + tile_col / 16;
            if (tile_signal[tile_row][tile_col]) claim_tiles[sector]++;
            if (tile_band[tile_row][tile_col]) band_tiles[sector]++;
          end
      end
      busiest = 0;
      for (int s = 0; s < 4; s++)
        busiest = max_int(busiest, claim_tiles[s] + band_tiles[s] / rasterizers + 16 * trial_count);
      return busiest;
    endfunction

    // EVENT GENERATION
    function shape_t ordinary_shape();
      shape_t shape;
      shape.tracks = 16;
      shape.radius_low = 12;
      shape.radius_high = 32;
      shape.big_percent = 0;
      shape.extreme_percent = 0;
      shape.hit_words = 512;
      shape.full_plane = 1'b1;
      shape.density = 128;
      shape.hit_window = slot - 1;
      shape.seed_window = slot - 1;
      shape.skew = 0;
      shape.fault = FAULT_NONE;
      shape.signal_width = 1;
      shape.sideband_width = 3;
      shape.check_load = 1'b0;
      shape.first_ident = 0;
      return shape;
    endfunction

    function int edge_coordinate();
      int choices [12];
      choices = '{0, 1, 2, 31, 32, 62, 63, 64, 65, 95, 126, 127};
      return choices[pick(0, 11)];
    endfunction

    function logic [36:0] random_seed(input shape_t shape, input int index);
      int weight;
      int radius;
      int row;
      int col;
      weight = pick(1, 254);
      if (chance(shape.extreme_percent)) weight = chance(50) ? 0 : 255;
      radius = chance(shape.big_percent) ? pick(33, 127) : pick(shape.radius_low, shape.radius_high);
      row = chance(15) ? edge_coordinate() : pick(0, 127);
      col = chance(15) ? edge_coordinate() : pick(0, 127);
      return seed_word((shape.first_ident + index) % 256, weight, radius, row, col);
    endfunction

    // Spread words over distinct cycles of one bus, the first at start and none after last.
    function void plan_bus(input bit track_bus, input longint start, input longint last,
                           input logic [40:0] words [$], input bit first_sof, input int second_sof,
                           input longint cycle);
      longint at;
      for (int i = 0; i < words.size(); i++) begin
        at = (i == 0) ? start : start + 1 + pick(0, (last > start + 1) ? int'(last - start - 1) : 0);
        at = free_cycle(track_bus, at);
        if (at > last && i > 0) at = free_cycle(track_bus, start + 1);
        plan_word(track_bus, at, (i == 0) ? first_sof : (i == second_sof), words[i], cycle);
      end
    endfunction

    function void plan_event(input longint start, input shape_t shape, input longint cycle);
      logic [40:0] hits [$];
      logic [40:0] tracks [$];
      longint hit_start;
      longint seed_start;
      int count;
      int second_hit;
      int second_seed;

      // seeds under the load limit
      count = (shape.fault == FAULT_SEVENTEEN) ? TRACKS + 1 : shape.tracks;
      trial_count = min_int(count, TRACKS);
      for (int k = 0; k < trial_count; k++) trial_seeds[k] = random_seed(shape, k);
      if (shape.check_load) begin
        while (trial_count > 0 && sector_load(shape.signal_width, shape.sideband_width) > load_limit) begin
          int largest;
          largest = 0;
          for (int k = 1; k < trial_count; k++)
            if (trial_seeds[k][20:14] > trial_seeds[largest][20:14]) largest = k;
          if (trial_seeds[largest][20:14] > 8) trial_seeds[largest][20:14] = trial_seeds[largest][20:14] / 2;
          else trial_count--;
        end
        if (count <= TRACKS) count = trial_count;
      end
      for (int k = 0; k < count; k++)
        tracks.push_back({4'd0, (k < trial_count) ? trial_seeds[k] : random_seed(shape, k)});

      // hit words
      if (shape.full_plane) begin
        for (int sector = 0; sector < 4; sector++)
          for (int row = 0; row < 64; row++)
            for (int half = 0; half < 2; half++)
              hits.push_back(hit_word(sector, row, half, bits(shape.density)));
        for (int i = hits.size() - 1; i > 0; i--) begin
          int j;
          logic [40:0] swap;
          j = pick(0, i);
          swap = hits[i];
          hits[i] = hits[j];
          hits[j] = swap;
        end
      end else begin
        for (int i = 0; i < shape.hit_words; i++)
          hits.push_back(hit_word(pick(0, 3), pick(0, 63), pick(0, 1), bits(shape.density)));
      end

      // start cycles of the two buses
      hit_start = start + ((shape.skew < 0) ? -shape.skew : 0);
      seed_start = start + ((shape.skew > 0) ? shape.skew : 0);
      if (shape.fault == FAULT_LATE_SEEDS) seed_start = start + SKEW + pick(0, 12);
      if (shape.fault == FAULT_LATE_HITS) hit_start = start + SKEW + pick(0, 12);
      if (hits.size() == 0) seed_start = start;
      if (tracks.size() == 0) hit_start = start;
      second_hit = (shape.fault == FAULT_DOUBLE_HIT) ? pick(1, 3) : -1;
      second_seed = (shape.fault == FAULT_DOUBLE_SEED) ? pick(1, 3) : -1;
      if (shape.fault == FAULT_STRAY_SEED && tracks.size() > 0) begin
        plan_word(1'b1, free_cycle(1'b1, seed_start + 1), 1'b0, {4'd0, random_seed(shape, 99)}, cycle);
        seed_start = seed_start + 4;
      end
      if (hits.size() > 0)
        plan_bus(1'b0, free_cycle(1'b0, hit_start), start + shape.hit_window, hits,
                 shape.fault != FAULT_NO_HIT_START, second_hit, cycle);
      if (tracks.size() > 0)
        plan_bus(1'b1, free_cycle(1'b1, seed_start), start + shape.seed_window, tracks,
                 shape.fault != FAULT_NO_SEED_START, second_seed, cycle);
    endfunction

    // Seeds given in full, three cycles apart, with the whole plane hit at half density.
    function void plan_given_event(input longint start, input logic [36:0] seeds [TRACKS], input int count,
                                   input longint cycle);
      logic [40:0] hits [$];
      for (int part = 0; part < 4; part++)
        for (int row = 0; row < 64; row++)
          for (int half = 0; half < 2; half++)
            hits.push_back(hit_word(part, row, half, bits(128)));
      plan_bus(1'b0, start, start + slot - 1, hits, 1'b1, -1, cycle);
      for (int k = 0; k < count; k++)
        plan_word(1'b1, start + 3 * k, k == 0, {4'd0, seeds[k]}, cycle);
    endfunction

    // Seeds on consecutive cycles, with every pixel of the plane hit.
    function void plan_full_event(input longint start, input logic [36:0] seeds [TRACKS], input int count,
                                  input longint cycle);
      for (int k = 0; k < count; k++) plan_word(1'b1, start + k, k == 0, {4'd0, seeds[k]}, cycle);
      for (int word = 0; word < 512; word++)
        plan_word(1'b0, start + word, word == 0, hit_word(word / 128, (word / 2) % 64, word % 2, 32'hFFFF_FFFF),
                  cycle);
    endfunction

    // Three tracks in each sector whose claims meet on one tile, given per sector as tile row, tile
    // column, radius and far. A dot claims the tile first, so that the next two claims on it are
    // read-modify-writes. Then a ring of the given radius whose lowest row is one pixel on the tile,
    // which makes the tile its last claim, and a small ring below it whose first claim is the tile,
    // or with far set its second. Only the two half-rows of each tile are hit.
    function void plan_meeting_event(input longint start, input int first_ident, input int meetings [4][4],
                                     input int signal_width, input longint cycle);
      int outer;
      int reach;
      outer = 5 + signal_width;
      reach = 0;
      while ((reach + 1) * (reach + 1) <= 2 * outer - 1) reach++;
      for (int sector = 0; sector < 4; sector++) begin
        logic [36:0] seeds [3];
        int row;
        int col;
        int ident;
        row = 64 * (sector / 2) + 2 * meetings[sector][0];
        col = 64 * (sector % 2) + 4 * meetings[sector][1];
        ident = first_ident + 3 * sector;
        seeds[0] = seed_word(ident, 40, 1, row, col + 2);
        seeds[1] = seed_word(ident + 1, 60, meetings[sector][2], row - meetings[sector][2] - signal_width, col + 1);
        if (meetings[sector][3] != 0) seeds[2] = seed_word(ident + 2, 80, 5, row + outer, col - 1 + reach);
        else seeds[2] = seed_word(ident + 2, 80, 5, row + 1 + outer, col + 1);
        for (int k = 0; k < 3; k++) plan_word(1'b1, start + 3 * sector + k, sector == 0 && k == 0, {4'd0, seeds[k]}, cycle);
        for (int k = 0; k < 2; k++)
          plan_word(1'b0, start + 2 * sector + k, sector == 0 && k == 0,
                    hit_word(sector, 2 * meetings[sector][0] + k, meetings[sector][1] / 8, 32'hFFFF_FFFF), cycle);
      end
    endfunction

    // Sixteen budget tracks packed into one sector, drawn from their own pattern number so that they
    // do not depend on the stimulus before them: radius 12 to radius_high, centres in rows and columns
    // 16 to 48 of the sector, three cycles apart, and the sector's 128 half-rows on consecutive cycles
    // at the given density. The first extra half-rows that are not full get their lowest clear pixel.
    function void plan_packed_event(input longint start, input int pattern, input int sector, input int density,
                                    input int extra, input longint cycle, input int radius_high = 32);
      longint unsigned saved;
      int more;
      saved = state;
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(pattern + 1) * 64'h1000_0000_01B3);

      // The first draw is skipped to keep the seeds that were measured.
      void'(next());
      for (int k = 0; k < TRACKS; k++) begin
        int weight;
        int radius;
        int row;
        int col;
        col = 64 * (sector % 2) + pick(16, 48);
        row = 64 * (sector / 2) + pick(16, 48);
        radius = pick(12, radius_high);
        weight = pick(1, 254);
        plan_word(1'b1, start + 3 * k, k == 0, {4'd0, seed_word(k, weight, radius, row, col)}, cycle);
      end
      more = extra;
      for (int row = 0; row < 64; row++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] bitmap;
          bitmap = bits(density);
          if (more > 0 && bitmap != '1) begin
            bitmap = bitmap | (~bitmap & (bitmap + 32'd1));
            more--;
          end
          plan_word(1'b0, start + 2 * row + half, row == 0 && half == 0, hit_word(sector, row, half, bitmap), cycle);
        end
      state = saved;
    endfunction

    // Random words on both buses, starts of event included, from first to last.
    function void plan_noise(input longint first, input longint last, input longint cycle);
      for (longint at = first; at <= last; at++) begin
        if (chance(40))
          plan_word(1'b0, at, chance(3), hit_word(pick(0, 3), pick(0, 63), pick(0, 1), bits(128)), cycle);
        if (chance(20))
          plan_word(1'b1, at, chance(3),
                    {4'd0, seed_word(pick(0, 255), pick(0, 255), pick(0, 127), pick(0, 127), pick(0, 127))},
                    cycle);
      end
    endfunction

    // Words without start-of-event on one or both buses in every cycle from first to last.
    function void plan_drops(input longint first, input longint last, input bit both, input longint cycle);
      for (longint at = first; at <= last; at++) begin
        plan_word(1'b0, at, 1'b0, hit_word(int'(at % 4), int'(at % 64), 0, 32'h1), cycle);
        if (both) plan_word(1'b1, at, 1'b0, {4'd0, seed_word(int'(at % 256), 1, 1, 1, 1)}, cycle);
      end
    endfunction
  endclass

endpackage
