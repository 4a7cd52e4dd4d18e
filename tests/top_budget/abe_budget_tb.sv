// Late results of back-to-back events at the top level, each other result held to the model's value.
`timescale 1ns/1ps

module abe_budget_tb;

  localparam real CFG_PERIOD = 40.0;
  localparam real CFG_PHASE = 3.3;
  localparam real RESET_LENGTH = 200.0;
  localparam int ACK_TIMEOUT = 40;
  localparam int FIRST_EVENT = 200;           // cycles after the register reads
  localparam int DRAIN = 40;                  // cycles after the last result
  localparam int TRACKS = 16;
  localparam logic [31:0] BANDS_RESET = 32'h0000_0301;

  localparam logic [15:0] ADDRESS_BANDS = 16'h0001;
  localparam logic [15:0] ADDRESS_SLOT = 16'h0002;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h0003;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0004;
  localparam logic [15:0] ADDRESS_EARLY = 16'h0005;
  localparam logic [15:0] ADDRESS_LATE = 16'h0006;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_sof = 1'b0;
  logic [40:0] hit_data = '0;
  logic trk_valid = 1'b0;
  logic trk_sof = 1'b0;
  logic [36:0] trk_data = '0;
  logic res_valid;
  logic res_sof;
  logic [39:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;

  abe dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .hit_valid  (hit_valid),
    .hit_sof    (hit_sof),
    .hit_data   (hit_data),
    .trk_valid  (trk_valid),
    .trk_sof    (trk_sof),
    .trk_data   (trk_data),
    .res_valid  (res_valid),
    .res_sof    (res_sof),
    .res_data   (res_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // RUN STATE
  typedef struct packed {
    logic valid;
    logic sof;
    logic [40:0] data;
  } word_t;

  real core_period = 7.142;
  longint cycle = 0;
  longint base = 0;
  longint finish_cycle = 0;
  int slot = 0;
  int busy_sector = 0;
  bit running = 1'b0;
  int errors = 0;
  int wrong_result = -1;                      // the Nth exact result is compared with a wrong value

  word_t hit_plan [longint];
  word_t trk_plan [longint];
  longint event_start [$];
  int event_count [$];
  string event_group [$];
  logic [TRACKS-1:0][39:0] event_results [$];

  // per event
  int current = 0;
  int track = 0;
  int late_count [$];
  logic [TRACKS-1:0] late_mask [$];
  int record_count [$];
  longint last_record [$];
  int refused_count [$];
  int refused_writing [$];
  int results_checked = 0;
  int results_exact = 0;
  int results_late = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("MISMATCH at cycle %0d: %s", cycle, message);
  endfunction

  function automatic string result_text(input logic [39:0] word);
    return $sformatf("id %02h signal %04h background %04h late %0b overflow %0b",
                     word[39:32], word[31:16], word[15:2], word[1], word[0]);
  endfunction

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 1.0) core_period = 7.142;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      #(CFG_PERIOD / 2.0);
      clk_cfg = !clk_cfg;
    end
  end

  // BUS DRIVERS
  always @(negedge clk_core) begin
    word_t hit;
    word_t seed;
    hit = '0;
    seed = '0;
    if (running && hit_plan.exists(cycle + 1)) hit = hit_plan[cycle + 1];
    if (running && trk_plan.exists(cycle + 1)) seed = trk_plan[cycle + 1];
    hit_valid = hit.valid;
    hit_sof = hit.sof;
    hit_data = hit.data;
    trk_valid = seed.valid;
    trk_sof = seed.sof;
    trk_data = seed.data[36:0];
  end

  // RESULT CHECK
  // Result k of an event is due in cycle T0 + 2S + k. It must be the model's
  // value or the late word, which keeps the ID and clears every other field.
  task automatic check_result();
    logic [39:0] expected;
    logic [39:0] late;
    expected = event_results[current][track];
    late = {expected[39:32], 30'd0, 1'b1, 1'b0};
    results_checked++;
    if (res_valid !== 1'b1 || res_sof !== (track == 0)) begin
      fail($sformatf("event %0d result %0d: valid %b sof %b, expected valid 1 sof %b", current, track,
                     res_valid, res_sof, track == 0));
    end else if (res_data === late) begin
      results_late++;
      late_count[current]++;
      late_mask[current][track] = 1'b1;
    end else begin
      if (results_exact == wrong_result) begin
        expected[16] = !expected[16];
        $display("BUDGET wrong expected value planted in event %0d result %0d", current, track);
      end
      results_exact++;
      if (res_data !== expected)
        fail($sformatf("event %0d result %0d: got %s, expected %s or late", current, track,
                       result_text(res_data), result_text(expected)));
    end
    track++;
    if (track == event_count[current]) begin
      $display("BUDGET event %0d group %s t0 %0d late %0d mask %04h records %0d last_record %0d refused %0d writing %0d",
               current, event_group[current], event_start[current], late_count[current], late_mask[current],
               record_count[current], last_record[current], refused_count[current], refused_writing[current]);
      current++;
      track = 0;
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (running) begin
      if (current < event_start.size() && cycle == base + event_start[current] + 2 * slot + track) begin
        check_result();
      end else if (res_valid !== 1'b0 || res_sof !== 1'b0 || res_data !== 40'd0) begin
        fail($sformatf("result bus not idle: valid %b sof %b data %h", res_valid, res_sof, res_data));
      end
    end
  end

  // BUSY SECTOR'S RECORDS
  // A record that the top samples in cycle c belongs to the event whose slot
  // start (T0 + S) lies less than S cycles before it, give or take the spine's
  // delays. Cycles are counted from that slot start. The sector's record
  // valid is read half a cycle before the top samples it, because a read at
  // the sampling edge gave one cycle less in Verilator than in the other
  // simulator.
  always @(negedge clk_core) begin
    if (running && dut.sum_valid[busy_sector] === 1'b1 && cycle + 1 >= base + slot + 8) begin
      longint index;
      index = (cycle + 1 - base - slot - 8) / slot;
      if (index < event_start.size()) begin
        record_count[index]++;
        last_record[index] = cycle + 1 - base - event_start[index] - slot;
      end
    end
  end

  // REFUSED ROW FETCHES
  // Cycles in which the busy sector's hit map grants no row to a rasterizer
  // that asks for one, and those of them in which port A writes a hit. They
  // are counted per event as the records are.
  logic [3:0] refused;
  logic [3:0] writing;

  assign refused[0] = (dut.u_sector0.fetch_valid & ~dut.u_sector0.fetch_grant) != '0;
  assign refused[1] = (dut.u_sector1.fetch_valid & ~dut.u_sector1.fetch_grant) != '0;
  assign refused[2] = (dut.u_sector2.fetch_valid & ~dut.u_sector2.fetch_grant) != '0;
  assign refused[3] = (dut.u_sector3.fetch_valid & ~dut.u_sector3.fetch_grant) != '0;
  assign writing[0] = dut.u_sector0.u_hit_map.hit_valid;
  assign writing[1] = dut.u_sector1.u_hit_map.hit_valid;
  assign writing[2] = dut.u_sector2.u_hit_map.hit_valid;
  assign writing[3] = dut.u_sector3.u_hit_map.hit_valid;

  always @(negedge clk_core) begin
    if (running && refused[busy_sector] === 1'b1 && cycle + 1 >= base + slot + 8) begin
      longint index;
      index = (cycle + 1 - base - slot - 8) / slot;
      if (index < event_start.size()) begin
        refused_count[index]++;
        if (writing[busy_sector] === 1'b1) refused_writing[index]++;
      end
    end
  end

  // REGISTER PORT
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited;
    data = '0;
    @(negedge clk_cfg);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the read of %04h", address));
        cfg_req = 1'b0;
        return;
      end
    end
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail("cfg_ack stayed high after the request fell");
        return;
      end
    end
  endtask

  // STREAM FILE
  task automatic load_stream(input string path);
    int handle;
    int code;
    int value;
    int count;
    string keyword;
    string group;
    string rest;
    longint offset;
    logic [40:0] data;
    logic [39:0] result;
    logic [TRACKS-1:0][39:0] results;
    word_t word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open the stream ", path});
      return;
    end
    forever begin
      code = $fscanf(handle, "%s", keyword);
      if (code != 1) begin
        fail({"stream ends without done: ", path});
        break;
      end
      if (keyword == "#") begin
        code = $fgets(rest, handle);
      end else if (keyword == "slot") begin
        code = $fscanf(handle, "%d", value);
        if (value != slot) begin
          fail($sformatf("the stream is written for a slot of %0d cycles, SLOT reads %0d", value, slot));
          break;
        end
      end else if (keyword == "case" || keyword == "events") begin
        code = $fscanf(handle, "%s", rest);
      end else if (keyword == "sector") begin
        code = $fscanf(handle, "%d", busy_sector);
      end else if (keyword == "event") begin
        code = $fscanf(handle, "%d %d %s", offset, count, group);
        if (code != 3 || count < 1 || count > TRACKS) fail("bad event line in the stream");
        results = '0;
        for (int k = 0; k < count; k++) begin
          code = $fscanf(handle, "%s %h", keyword, result);
          if (code != 2 || keyword != "result") fail("bad result line in the stream");
          results[k] = result;
        end
        event_start.push_back(offset);
        event_count.push_back(count);
        event_group.push_back(group);
        event_results.push_back(results);
        late_count.push_back(0);
        late_mask.push_back('0);
        record_count.push_back(0);
        last_record.push_back(-1);
        refused_count.push_back(0);
        refused_writing.push_back(0);
      end else if (keyword == "hit" || keyword == "trk") begin
        code = $fscanf(handle, "%d %d %h", offset, value, data);
        if (code != 3) fail("bad word line in the stream");
        word.valid = 1'b1;
        word.sof = value[0];
        word.data = data;
        if (keyword == "hit") hit_plan[base + offset] = word;
        else trk_plan[base + offset] = word;
      end else if (keyword == "done") begin
        break;
      end else begin
        fail({"unknown keyword in the stream: ", keyword});
        break;
      end
    end
    $fclose(handle);
  endtask

  // MAIN
  initial begin
    string path;
    logic [31:0] value;
    logic [31:0] events_read;
    logic [31:0] dropped;
    logic [31:0] early;
    logic [31:0] late_read;
    if (!$value$plusargs("stream=%s", path)) $fatal(1, "give +stream=FILE");
    void'($value$plusargs("wrong_result=%d", wrong_result));

    // reset with both clocks running
    #(RESET_LENGTH);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);

    read_register(ADDRESS_SLOT, value);
    slot = int'(value[15:0]);
    $display("BUDGET slot %0d rasterizers %0d", slot, value[19:16]);
    read_register(ADDRESS_BANDS, value);
    if (value !== BANDS_RESET) fail($sformatf("BANDS reads %h, expected %h", value, BANDS_RESET));

    base = cycle + FIRST_EVENT;
    load_stream(path);
    if (event_start.size() == 0) fail("the stream holds no event");
    if (errors != 0) begin
      $display("BUDGET FAIL");
      $fatal(1, "the stream could not be read");
    end
    finish_cycle = base + event_start[event_start.size() - 1] + 2 * slot + TRACKS + DRAIN;
    running = 1'b1;

    // A result that never comes leaves current short of the events, which the summary reports.
    while (cycle < finish_cycle) @(negedge clk_core);
    running = 1'b0;
    if (current != event_start.size())
      fail($sformatf("%0d of %0d events sent all their results", current, event_start.size()));

    // Lost words would make whole events late, so the counters must show none.
    read_register(ADDRESS_EVENTS, events_read);
    read_register(ADDRESS_DROPPED, dropped);
    read_register(ADDRESS_EARLY, early);
    read_register(ADDRESS_LATE, late_read);
    $display("BUDGET registers events %0d dropped %0d early %0d late %0d", events_read, dropped, early, late_read);
    if (events_read != 32'(event_start.size()) || dropped != 0 || early != 0)
      fail($sformatf("EVENTS, DROPPED and EARLY read %0d, %0d and %0d, expected %0d, 0 and 0", events_read,
                     dropped, early, event_start.size()));
    if (late_read != 32'(results_late))
      fail($sformatf("LATE reads %0d, the bench counted %0d", late_read, results_late));

    $display("BUDGET results %0d checked, %0d exact, %0d late, %0d mismatches", results_checked, results_exact,
             results_late, errors);
    if (errors == 0) begin
      $display("BUDGET PASS");
      $finish;
    end else begin
      $display("BUDGET FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
  end

endmodule
