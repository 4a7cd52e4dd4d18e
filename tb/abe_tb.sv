// Self-checking testbench of the estimator top level.
`timescale 1ns/1ps

module abe_tb;
  import abe_tb_pkg::*;

  localparam int ACK_TIMEOUT = 40;
  localparam real CFG_PERIOD = 40.0;
  localparam real RESET_MINIMUM = 160.0;
  localparam int TRACK_DELAY = 50;           // track start after the hit start in skewed traffic
  localparam int REALIGN_OFFSETS = 70;
  localparam int SOAK_EVENTS = 257;
  localparam int RACE_STEPS = 56;            // clk_core cycles swept from the rise of cfg_req
  localparam int RESET_CFG = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  // Budget events packed into one sector at hs = 2 and hb = 4 (sectors 2, 2, 3, 3). The sector
  // sent its last record 3,960, 3,924, 3,894 and 3,902 cycles after the slot start, 66 to 132
  // cycles before records stop counting, so a loss of a few percent of its throughput shows.
  localparam logic [36:0] BOUND_SEEDS [4][16] = '{
    '{37'h0007736f23, 37'h003614af1c, 37'h0046efb01e, 37'h007676af22, 37'h008f3271a2, 37'h00bb74efa1,
      37'h00da51711e, 37'h00f076ae1e, 37'h0105956f22, 37'h0132ef301e, 37'h01532eefa3, 37'h017c55f1a3,
      37'h0191f170a2, 37'h01a8b270a1, 37'h01da13311e, 37'h01ef33f09f},
    '{37'h0010952ea3, 37'h003c8c719f, 37'h005e137023, 37'h0063cff0a0, 37'h0090f0b0a0, 37'h00b716b0a0,
      37'h00dcb6ae1f, 37'h00e855701d, 37'h011f30ef21, 37'h013b0feea1, 37'h0154af2e1f, 37'h0163d62e9d,
      37'h019b726ea3, 37'h01b4f2701f, 37'h01ded2aea2, 37'h01fa4bf11d},
    '{37'h0015b32f61, 37'h002d33715f, 37'h004e15f0de, 37'h0075f27061, 37'h0089b4ef62, 37'h00acd2f162,
      37'h00d353705e, 37'h00f9d2b062, 37'h0116107161, 37'h0123adaf60, 37'h015fb3aedf, 37'h016eb0afe2,
      37'h01910f2f5e, 37'h01aa1670df, 37'h01c2d4af61, 37'h01e1122f61},
    '{37'h000fadf061, 37'h002cf63160, 37'h0049d62e5e, 37'h0076123062, 37'h008bb32f5c, 37'h00be8f6e60,
      37'h00ce95eedd, 37'h00ec13715e, 37'h01110fae62, 37'h0134946fdd, 37'h015374305e, 37'h016cf67063,
      37'h018831b15c, 37'h01b72e31e0, 37'h01c436b1e1, 37'h01e353f0de}
  };

  // Events packed into one sector at hs = 1 and hb = 3 (pattern, sector, density, added pixels). The
  // pixels were added on the RTL until the sector's last record was sampled at T0 + 2S - 68, the
  // last cycle that counts. One pixel more takes it a cycle later and makes track 15 late.
  localparam int EDGE_EVENTS [4][4] = '{'{72, 0, 182, 32}, '{117, 1, 182, 41}, '{98, 2, 152, 15}, '{55, 3, 203, 5}};
  localparam int OVERRUN_PAIRS = 3;

  // TWO RASTERIZERS
  // The events above end late in the slot of 2,048 cycles, so a second set was measured on the
  // two-rasterizer RTL in the same way. The bound events (hs = 2, hb = 4, centres in sectors 3, 2,
  // 3, 3) had their last record sampled 1,875, 1,866, 1,855 and 1,896 cycles after the slot start,
  // 84 to 125 cycles before the last cycle that counts. Sixteen packed tracks of radius 12 to 32
  // leave 2 to 6 tracks late there at any density, because the claim pass does not speed up, so
  // the edge events draw radii of 12 to 14. One pixel more takes their last record (track 15) one to four cycles
  // past T0 + 2S - 68.
  localparam bit TWO_RASTERIZERS = abe_pkg::RASTERIZERS == 2;
  localparam logic [36:0] BOUND_SEEDS_R2 [4][16] = '{
    '{37'h00114e2064, 37'h00256ebb4b, 37'h0045ce6c5f, 37'h00796c61d7, 37'h009d73627b, 37'h00bdd1f8c0,
      37'h00c232e3d7, 37'h00f531b769, 37'h0110542265, 37'h0123b3ab55, 37'h0155913bde, 37'h016871f05e,
      37'h01886aae7f, 37'h01b2712cc6, 37'h01c4f3abe9, 37'h01f9f0e17f},
    '{37'h000a6d7815, 37'h00310eb8b6, 37'h004f2ef187, 37'h0074cc6726, 37'h0098316b07, 37'h00bd2aa13d,
      37'h00c66cf40d, 37'h00f2edf69b, 37'h010e4cfe1c, 37'h0125aef1b3, 37'h014fb07ea1, 37'h016f8db58b,
      37'h01870c3986, 37'h01b94af8a3, 37'h01dc11af01, 37'h01f98df7b9},
    '{37'h000131a66f, 37'h003e90377d, 37'h004c133f41, 37'h007635e6c0, 37'h008bd636df, 37'h00a6d637e6,
      37'h00c61463e8, 37'h00e1cde7ec, 37'h0112f0ede0, 37'h012cedfb6f, 37'h0142d2f24c, 37'h016aad2e60,
      37'h019a4ef453, 37'h01a1f47264, 37'h01d40de372, 37'h01f48ce8eb},
    '{37'h0013ccba62, 37'h002ab1b37a, 37'h004dcd37fb, 37'h00762d2c4b, 37'h0087f4625b, 37'h00a155e9d1,
      37'h00df75f24b, 37'h00e031fc6c, 37'h01098f6543, 37'h013fcdf2d4, 37'h0142756df3, 37'h01602eef6f,
      37'h018a312e55, 37'h01b5153ded, 37'h01da936dd7, 37'h01e52e686d}
  };
  localparam int EDGE_EVENTS_R2 [4][4] = '{'{72, 0, 185, 61}, '{117, 1, 191, 65}, '{98, 2, 188, 19}, '{55, 3, 206, 67}};
  localparam int EDGE_RADIUS_R2 = 14;

  // Track 1 of a packed event in sector 0, which the second rasterizer takes, is replaced by a
  // ring of radius 127 centred at row 32, column 127, so that the edge of its hole crosses the
  // sector and the hole's span reads a radicand of 8,192 or more. The event ends at 1,809 on the
  // RTL. Clearing bit 13 of the second rasterizer's radicand (sector mutant 17) narrows the hole,
  // walks about 200 more tiles and makes tracks 14 and 15 late.
  localparam int HOLE_EVENT [4] = '{72, 0, 150, 0};
  localparam logic [36:0] HOLE_SEED = 37'h002c9fd07f;

  // Claims that meet in a claim bank (tile row, tile column, radius, far), each sector taking each
  // in turn. Measured on the RTL at hs = 1: without far the second claim on the tile is granted one
  // cycle after the first and takes the bypass from the write stage, with far two cycles after and
  // from the last write. Rings under radius 13 end too soon for the next track to catch up.
  localparam int MEETINGS [4][4] = '{'{24, 7, 20, 0}, '{24, 8, 22, 0}, '{24, 7, 16, 1}, '{24, 8, 18, 1}};

  // PORTS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic hit_valid;
  logic hit_sof;
  logic [40:0] hit_data;
  logic trk_valid;
  logic trk_sof;
  logic [36:0] trk_data;
  logic res_valid;
  logic res_sof;
  logic [39:0] res_data;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  abe_reference model;
  abe_stimulus stimulus;
  bit bench_ready = 1'b0;
  bit checking = 1'b0;
  bit idle_junk = 1'b1;
  string test_name = "workload";
  int slot = 0;
  int seed_value = 1;
  longint cycle = 0;
  int release_edges = 0;
  int cfg_release_edges = 0;
  real core_period = 7.142;
  real cfg_phase = 3.3;
  realtime cfg_edge_time = 0.0;
  realtime core_edge_time = 0.0;
  longint unsigned junk_state = 64'h2545_F491_4F6C_DD1D;

  task automatic finish_run();
    if (model.results_checked < 20 || requests_done < 5)
      fail($sformatf("only %0d results and %0d register accesses were checked", model.results_checked,
                     requests_done));
    $display("test=%s: %0d events framed, %0d results checked, %0d late, %0d register accesses, %0d core resets",
             test_name, model.event_serial, model.results_checked, model.late_results, requests_done,
             model.core_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in test=%s", errors, test_name);
      $display("BENCH FAIL");
      $error("test=%s failed", test_name);
    end
    $finish;
  endtask

  function automatic logic [63:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 1.0) core_period = 7.142;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    if ($value$plusargs("seed=%d", phase_seed)) cfg_phase = 1.3 + real'((phase_seed * 7) % 37);
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // BUS DRIVERS
  always @(negedge clk_core) begin
    if (bench_ready) begin
      bus_word_t hit;
      bus_word_t track;
      logic [63:0] noise;
      noise = junk();
      hit = stimulus.take(1'b0, cycle + 1);
      track = stimulus.take(1'b1, cycle + 1);
      hit_valid = hit.valid;
      trk_valid = track.valid;
      if (hit.valid) begin
        hit_sof = hit.sof;
        hit_data = hit.data;
      end else begin
        hit_sof = idle_junk ? noise[0] : 1'b0;
        if (idle_junk) hit_data = noise[41:1];
      end
      if (track.valid) begin
        trk_sof = track.sof;
        trk_data = track.data[36:0];
      end else begin
        trk_sof = idle_junk ? noise[42] : 1'b0;
        if (idle_junk) trk_data = noise[63:27];
      end
    end
  end

  // CORE DOMAIN
  always @(posedge clk_core) begin
    if (bench_ready) begin
      cycle++;
      now_cycle = cycle;
      core_edge_time = $realtime;
      if (rst_core_n !== 1'b1) begin
        release_edges = 0;
        if (checking) model.check_idle("in reset", res_valid, res_sof, res_data);
      end else begin
        if (release_edges < 1000) release_edges++;
        if (release_edges == 1) model.core_release_cycle = cycle;
        if (checking) model.check_outputs(cycle, res_valid, res_sof, res_data);
        if (release_edges >= 3)
          model.framing_step(cycle, cfg_ack === 1'b1, hit_valid, hit_sof, hit_data, trk_valid, trk_sof,
                             trk_data);
      end
      model.record_history(cycle);
    end
  end

  always @(negedge rst_core_n) begin
    if (bench_ready) begin
      model.core_reset($realtime);
      #0.2;
      if (checking) model.check_idle("at the reset assertion", res_valid, res_sof, res_data);
    end
  end

  // REGISTER PORT MONITOR
  logic ack_sample = 1'b0;
  logic [31:0] rdata_sample = '0;

  int cfg_edges_in_core_reset = 0;

  always @(posedge clk_cfg) begin
    if (bench_ready) begin
      cfg_edge_time = $realtime;
      if (rst_core_n !== 1'b1) cfg_edges_in_core_reset++;
      else cfg_edges_in_core_reset = 0;
      if (rst_cfg_n === 1'b1) begin
        if (cfg_release_edges < 1000) cfg_release_edges++;
      end else begin
        cfg_release_edges = 0;
      end
      if (checking) begin
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack is unknown");
        if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
          fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
        if (cfg_ack === 1'b1 && ack_sample === 1'b1 && cfg_rdata !== rdata_sample)
          fail("cfg_rdata changed while cfg_ack was high");
      end
      ack_sample = cfg_ack;
      rdata_sample = cfg_rdata;
    end
  end

  always @(negedge clk_cfg) begin
    if (bench_ready && checking && cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
  end

  int acks_of_request = 0;

  always @(posedge cfg_ack) begin
    if (bench_ready) begin
      model.ack_rise_time = $realtime;
      model.ack_rise_cycle = cycle;
      acks_of_request++;
      if (checking) begin
        // The front end sees the core reset through a two-flop synchronizer, so an acknowledge
        // that was crossing may still be captured at the first two clk_cfg edges of the reset.
        if (rst_core_n !== 1'b1 && cfg_edges_in_core_reset > 2)
          fail("cfg_ack rose three or more clk_cfg edges into a core reset");
        if (rst_cfg_n !== 1'b1) fail("cfg_ack rose while the register port was in reset");
        if (cfg_req !== 1'b1) fail("cfg_ack rose without a request");
        if (acks_of_request > 1) fail("cfg_ack rose twice for one request");
      end
    end
  end

  // The acknowledge holds until the request falls, through a core reset too
  always @(negedge cfg_ack) begin
    if (bench_ready && checking && cfg_req === 1'b1 && rst_cfg_n === 1'b1)
      fail("cfg_ack fell while the request was still high");
  end

  // REGISTER MASTER
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  request_t requests [$];
  int requests_issued = 0;
  int requests_done = 0;
  logic [31:0] answer_data = '0;
  bit answer_abandoned = 1'b0;
  bit cfg_abandon = 1'b0;

  always @(negedge rst_cfg_n) begin
    if (bench_ready) begin
      cfg_req = 1'b0;
      cfg_abandon = 1'b1;
      #0.2;
      if (checking && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0))
        fail("cfg_ack or cfg_rdata did not clear at once with rst_cfg_n");
    end
  end

  // One access at a time, raised at a falling edge of clk_cfg; a register-port reset abandons it.
  initial begin : master
    request_t request;
    int waited;
    wait (bench_ready);
    forever begin
      @(negedge clk_cfg);
      if (requests.size() == 0) continue;
      while (rst_cfg_n !== 1'b1 || cfg_release_edges < 2 || cfg_ack !== 1'b0) @(negedge clk_cfg);
      request = requests.pop_front();
      answer_data = '0;
      answer_abandoned = 1'b0;
      cfg_abandon = 1'b0;
      cfg_we = request.write;
      cfg_addr = request.address;
      cfg_wdata = request.data;
      cfg_req = 1'b1;
      acks_of_request = 0;
      model.request_raised(request.write, request.address, request.data, $realtime, cycle);

      // acknowledge
      waited = 0;
      while (!cfg_abandon && cfg_ack !== 1'b1 && waited <= ACK_TIMEOUT) begin
        @(posedge clk_cfg);
        if (rst_core_n === 1'b1) waited++;
        else waited = 0;
      end
      if (cfg_abandon || waited > ACK_TIMEOUT) begin
        if (!cfg_abandon) fail($sformatf("no cfg_ack for the access to %04h", request.address));
        cfg_req = 1'b0;
        answer_abandoned = 1'b1;
        model.request_abandoned();
        requests_done++;
        continue;
      end
      answer_data = cfg_rdata;
      model.register_done(request.write, request.address, request.data, cfg_rdata, cycle);

      // release
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      waited = 0;
      while (!cfg_abandon && cfg_ack !== 1'b0 && waited <= ACK_TIMEOUT) begin
        @(posedge clk_cfg);
        if (rst_core_n === 1'b1) waited++;
      end
      if (waited > ACK_TIMEOUT) fail("cfg_ack stayed high after the request fell");
      requests_done++;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit abandoned);
    request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    requests_issued++;
    ticket = requests_issued;
    requests.push_back(request);
    wait (requests_done >= ticket);
    read_data = answer_data;
    abandoned = answer_abandoned;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit abandoned;
    register_access(1'b1, address, data, unused, abandoned);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit abandoned;
    register_access(1'b0, address, '0, data, abandoned);
  endtask

  task automatic read_and_check(input logic [15:0] address);
    logic [31:0] unused;
    read_register(address, unused);
  endtask

  task automatic read_all_registers();
    int address;
    address = 0;
    while (address <= 7) begin
      read_and_check(16'(address));
      address++;
    end
  endtask

  // TIMING HELPERS
  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  // A falling edge of clk_core at least a nanosecond away from any rising edge of clk_cfg
  task automatic wait_release_point();
    forever begin
      @(negedge clk_core);
      if ($realtime - cfg_edge_time > 1.0 && cfg_edge_time + CFG_PERIOD - $realtime > 1.0) break;
    end
  endtask

  task automatic wait_drained();
    wait_cycle(stimulus.last_planned(cycle) + 2);
    while (model.slot_open || model.expect_queue.size() > 0) @(negedge clk_core);
    repeat (8) @(negedge clk_core);
  endtask

  // Asynchronous assertions are kept half a nanosecond clear of rising clock edges, so that
  // the order of a reset and an edge at the same instant never decides a check.
  task automatic clear_of_edges();
    while ($realtime - core_edge_time < 0.5 || core_edge_time + core_period - $realtime < 0.5 ||
           $realtime - cfg_edge_time < 0.5 || cfg_edge_time + CFG_PERIOD - $realtime < 0.5)
      #0.5;
  endtask

  task automatic pulse_core_reset(input real length);
    clear_of_edges();
    rst_core_n = 1'b0;
    #(length);
    wait_release_point();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real length);
    clear_of_edges();
    rst_cfg_n = 1'b0;
    #(length);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // Core reset release with starts in the first cycle that takes them and a decoy one cycle
  // before. The starts fall in the quiet window and open another, so the event follows that.
  task automatic restart_core(input shape_t shape);
    longint released;
    wait_release_point();
    rst_core_n = 1'b1;
    released = cycle;
    stimulus.plan_word(1'b0, released + 2, 1'b1, hit_word(1, 5, 0, 32'hFFFF_FFFF), cycle);
    stimulus.plan_word(1'b1, released + 2, 1'b1, {4'd0, seed_word(8'hEE, 200, 20, 30, 30)}, cycle);
    stimulus.plan_word(1'b0, released + 3, 1'b1, hit_word(2, 6, 1, 32'h8000_0001), cycle);
    stimulus.plan_word(1'b1, released + 3, 1'b1, {4'd0, seed_word(8'hED, 100, 10, 100, 20)}, cycle);
    stimulus.plan_event(released + 3 + QUIET + 1, shape, cycle);
  endtask

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    logic [31:0] slot_value;
    longint start;
    shape_t shape;
    int events;
    events = 12;
    idle_junk = 1'b0;
    read_register(ADDRESS_SLOT, slot_value);
    read_and_check(ADDRESS_BANDS);
    start = cycle + 40;
    shape = stimulus.ordinary_shape();
    for (int e = 0; e < events; e++) begin
      shape.first_ident = 16 * e;
      shape.skew = stimulus.pick(-3, 3);
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    wait_drained();
    read_all_registers();
    if (model.count_high[EVENTS_INDEX] != longint'(events)) fail("workload events were not all opened");
    if (model.late_results != 0 || model.count_high[DROPPED_INDEX] != 0 || model.count_high[EARLY_INDEX] != 0)
      fail("workload lost words or sent late results");
    if (model.results_checked != 16 * events)
      fail($sformatf("workload checked %0d results", model.results_checked));
    $display("FIGURE slot_cycles %0d", slot_value[15:0]);
    $display("FIGURE rasterizers %0d", slot_value[19:16]);
    $display("FIGURE late_tracks %0d", model.late_results);
    $display("FIGURE latency_cycles %0d", model.max_latency);
  endtask

  // DIRECTED CASES
  task automatic run_case_file(input string path);
    int handle;
    int code;
    string keyword;
    string name;
    string rest;
    longint base;
    longint next_base;
    longint span;
    longint offset;
    int value;
    int signal_width;
    int sideband_width;
    logic [40:0] data;
    logic [39:0] result;
    file_event_t expected;
    int counts [4];
    longint totals [4];
    int cases;
    logic [11:0] current_bands;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    for (int i = 0; i < 4; i++) totals[i] = 0;
    model.file_mode = 1'b1;
    cases = 0;
    current_bands = BANDS_RESET;
    next_base = cycle + 60;
    base = next_base;
    signal_width = 1;
    sideband_width = 3;
    span = 0;
    name = "";
    forever begin
      code = $fscanf(handle, "%s", keyword);
      if (code != 1) begin
        fail({"case file ends without done: ", path});
        break;
      end
      if (keyword == "#") begin
        code = $fgets(rest, handle);
      end else if (keyword == "slot") begin
        code = $fscanf(handle, "%d", value);
        if (value != slot) begin
          fail($sformatf("%s was written for a slot of %0d cycles, the design has %0d", path, value, slot));
          break;
        end
      end else if (keyword == "case") begin
        code = $fscanf(handle, "%s", name);
        base = next_base;
      end else if (keyword == "bands") begin
        code = $fscanf(handle, "%d %d", signal_width, sideband_width);
      end else if (keyword == "span") begin
        code = $fscanf(handle, "%d", span);
      end else if (keyword == "hit" || keyword == "trk") begin
        code = $fscanf(handle, "%d %d %h", offset, value, data);
        if (code != 3) fail({"bad word line in ", name});
        stimulus.plan_word(keyword == "trk", base + offset, value[0], data, cycle);
      end else if (keyword == "event") begin
        code = $fscanf(handle, "%d %d", offset, value);
        expected.start = base + offset;
        expected.count = value;
        expected.results = '0;
        for (int k = 0; k < value; k++) begin
          code = $fscanf(handle, "%s %h", keyword, result);
          if (code != 2 || keyword != "result") fail({"bad result line in ", name});
          expected.results[k] = result;
        end
        model.file_events.push_back(expected);
      end else if (keyword == "counts") begin
        code = $fscanf(handle, "%d %d %d %d", counts[0], counts[1], counts[2], counts[3]);
        for (int i = 0; i < 4; i++) totals[i] += counts[i];
      end else if (keyword == "end") begin
        logic [11:0] bands;
        cases++;
        next_base = base + span;
        bands = {4'(sideband_width), 4'd0, 4'(signal_width)};
        wait_cycle(base);
        if (bands != current_bands) begin
          write_register(ADDRESS_BANDS, bands_register(bands));
          current_bands = bands;
        end
        read_and_check(16'(stimulus.pick(0, 7)));
      end else if (keyword == "done") begin
        break;
      end else begin
        fail({"unknown keyword in case file: ", keyword});
        break;
      end
    end
    $fclose(handle);
    wait_drained();
    if (model.file_events.size() != 0)
      fail($sformatf("%0d events of the case file were not framed", model.file_events.size()));
    for (int i = 0; i < 4; i++)
      if (model.count_high[i] != totals[i] || model.count_low[i] != totals[i])
        fail($sformatf("model counter %0d is %0d, the case file gives %0d", i, model.count_high[i], totals[i]));
    read_all_registers();
    model.file_mode = 1'b0;
    $display("%0d cases of %s run", cases, path);
  endtask

  task automatic run_cases(input string default_path);
    string path;
    path = default_path;
    if ($value$plusargs("cases=%s", path)) begin end
    run_case_file(path);
  endtask

  // CLAIMS THAT MEET
  task automatic run_meetings();
    int meetings [4][4];
    longint start;
    write_register(ADDRESS_BANDS, bands_register(BANDS_RESET));
    start = cycle + 40;
    for (int e = 0; e < 4; e++) begin
      for (int sector = 0; sector < 4; sector++) meetings[sector] = MEETINGS[(e + sector) % 4];
      stimulus.plan_meeting_event(start, 200 + 12 * e, meetings, int'(BANDS_RESET[3:0]), cycle);
      start += slot;
    end
    wait_drained();
    read_all_registers();
  endtask

  // SECTORS AT AND PAST THE DEADLINE
  // The first event of a pair loads every sector with 16 tracks on one ring and overruns its slot,
  // so that the next slot start flushes the sectors in the middle of their collect pass. The second
  // has four tracks on the same ring and must be exact: a tile or a claim that outlives the flush
  // adds an overrun track's weight to its claim sums.
  task automatic run_overruns(input longint first);
    logic [36:0] seeds [TRACKS];
    longint start;
    start = first;
    for (int pair = 0; pair < OVERRUN_PAIRS; pair++) begin
      int radius;
      radius = 40 + 3 * pair;
      for (int k = 0; k < TRACKS; k++) seeds[k] = seed_word(16 * pair + k, 40 + 12 * k, radius, 64, 64);
      model.late_allowed[start] = 1'b1;
      stimulus.plan_full_event(start, seeds, TRACKS, cycle);
      start += slot;
      for (int k = 0; k < 4; k++) seeds[k] = seed_word(200 + 4 * pair + k, 20, radius, 64, 64);
      stimulus.plan_full_event(start, seeds, 4, cycle);
      start += slot;
    end
  endtask

  // The edge events go through the sectors in turn, first as measured and then with one pixel more,
  // so that no event's hits reach a sector while it works on the one before. They would take
  // cycles from its hit-map port.
  task automatic run_edge_events(input longint first);
    for (int e = 0; e < 8; e++) begin
      longint start;
      int sector;
      start = first + longint'(e) * slot;
      sector = e % 4;
      if (e >= 4) model.late_expected[start] = 16'h8000;
      if (TWO_RASTERIZERS)
        stimulus.plan_packed_event(start, EDGE_EVENTS_R2[sector][0], EDGE_EVENTS_R2[sector][1],
                                   EDGE_EVENTS_R2[sector][2], EDGE_EVENTS_R2[sector][3] + e / 4, cycle, EDGE_RADIUS_R2);
      else
        stimulus.plan_packed_event(start, EDGE_EVENTS[sector][0], EDGE_EVENTS[sector][1], EDGE_EVENTS[sector][2],
                                   EDGE_EVENTS[sector][3] + e / 4, cycle);
    end
    if (TWO_RASTERIZERS) begin
      longint start;
      start = first + 8 * longint'(slot);
      stimulus.plan_packed_event(start, HOLE_EVENT[0], HOLE_EVENT[1], HOLE_EVENT[2], HOLE_EVENT[3], cycle,
                                 EDGE_RADIUS_R2);
      stimulus.plan_word(1'b1, start + 3, 1'b0, {4'd0, HOLE_SEED}, cycle);
    end
  endtask

  task automatic run_deadline();
    longint start;
    run_cases("tests/cases/deadline.txt");

    write_register(ADDRESS_BANDS, 32'h0000_0604);
    start = cycle + 40;
    run_overruns(start);
    start += longint'(2 * OVERRUN_PAIRS) * slot;
    run_edge_events(start);
    wait_cycle(start + 20);
    write_register(ADDRESS_BANDS, bands_register(BANDS_RESET));
    wait_drained();
    read_all_registers();
  endtask

  // REGISTERS
  task automatic run_registers();
    longint start;
    shape_t shape;
    int offsets [10];
    int bit_index;
    int event_index;

    // reset values and full address decoding
    start = cycle + 20;
    stimulus.plan_drops(start, start + 40, 1'b0, cycle);
    wait_cycle(start + 50);
    read_all_registers();
    bit_index = 3;
    while (bit_index < 16) begin
      read_and_check(16'(1 << bit_index));
      read_and_check(16'((1 << bit_index) | 1));
      read_and_check(16'((1 << bit_index) | 2));
      write_register(16'((1 << bit_index) | 1), 32'h0000_0F0F);
      write_register(16'((1 << bit_index) | 4), 32'h0000_FFFF);
      bit_index++;
    end
    read_and_check(16'hFFFF);
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_SLOT, 32'h0000_0000);
    read_all_registers();
    write_register(ADDRESS_BANDS, 32'hFFFF_FFFF);
    read_and_check(ADDRESS_BANDS);
    bit_index = 0;
    while (bit_index < 4) begin
      write_register(ADDRESS_BANDS, 32'hA5A5_A0F0 | (32'd1 << bit_index) | (32'd1 << (11 - bit_index)));
      read_and_check(ADDRESS_BANDS);
      bit_index++;
    end
    write_register(ADDRESS_BANDS, 32'h0000_0000);
    read_and_check(ADDRESS_BANDS);

    // a counter cleared while it counts, then saturated
    start = cycle + 20;
    stimulus.plan_drops(start, start + 399, 1'b1, cycle);
    wait_cycle(start + 100);
    write_register(ADDRESS_EVENTS + 1, 32'h0);
    wait_cycle(start + 410);
    read_and_check(ADDRESS_EVENTS + 1);
    write_register(ADDRESS_EVENTS + 1, 32'hFFFF_FFFF);
    start = cycle + 20;
    stimulus.plan_drops(start, start + 32770, 1'b1, cycle);
    wait_cycle(start + 32780);
    read_and_check(ADDRESS_EVENTS + 1);
    if (model.count_low[DROPPED_INDEX] != COUNT_MAX) fail("DROPPED model did not reach saturation");
    write_register(ADDRESS_EVENTS + 1, 32'h0);
    read_and_check(ADDRESS_EVENTS + 1);

    // events, early events and late results, then clears
    write_register(ADDRESS_BANDS, bands_register(BANDS_RESET));
    start = cycle + 20;
    shape = stimulus.ordinary_shape();
    shape.tracks = 3;
    shape.hit_words = 40;
    shape.full_plane = 1'b0;
    shape.hit_window = 100;
    shape.seed_window = 100;
    stimulus.plan_event(start, shape, cycle);
    stimulus.plan_word(1'b1, start + slot - 100, 1'b1, {4'd0, seed_word(1, 1, 1, 1, 1)}, cycle);
    shape.fault = FAULT_NO_HIT_START;
    stimulus.plan_event(start + slot, shape, cycle);
    wait_drained();
    read_all_registers();
    for (int address = 3; address <= 6; address++) begin
      write_register(16'(address), 32'h0);
      read_and_check(16'(address));
    end

    // band snapshot near the slot start
    offsets = '{-70, -44, -36, -30, -24, -18, -12, -6, 0, 4};
    start = cycle + 40;
    shape = stimulus.ordinary_shape();
    shape.hit_words = 300;
    shape.full_plane = 1'b0;
    shape.density = 200;
    shape.hit_window = slot - 200;
    shape.seed_window = 200;
    shape.signal_width = 2;
    shape.sideband_width = 7;
    shape.check_load = 1'b1;
    shape.radius_low = 2;
    shape.radius_high = 14;
    for (int e = 0; e < 10; e++) begin
      shape.first_ident = 16 * e;
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    event_index = 0;
    while (event_index < 10) begin
      wait_cycle(start + longint'(event_index) * slot + slot + offsets[event_index]);
      write_register(ADDRESS_BANDS, (event_index % 2 == 0) ? 32'h0000_0702 : 32'h0000_0301);
      event_index++;
    end
    wait_drained();
    read_all_registers();
  endtask

  // RESETS
  task automatic sweep_core_reset();
    int step;
    step = 0;
    while (step < 48) begin
      fork
        begin
          if (step % 3 != 2) write_register(ADDRESS_BANDS, 32'h0000_0100 * (step % 16) + (step % 13));
          else read_and_check(ADDRESS_BANDS);
        end
        begin
          @(posedge cfg_req);
          #(9.7 * step);
          pulse_core_reset(RESET_MINIMUM + 23.0 * (step % 4));
        end
      join
      wait_cycle(cycle + 4);
      read_and_check(ADDRESS_BANDS);
      read_and_check(ADDRESS_ID);
      write_register(ADDRESS_BANDS, 32'h0000_0502 + step % 3);
      step++;
    end
  endtask

  task automatic sweep_cfg_reset();
    int step;
    logic [31:0] data;
    logic [31:0] value;
    bit abandoned;
    step = 0;
    while (step < 40) begin
      data = 32'h0000_0100 * ((step + 3) % 16) + ((step * 5) % 16);
      abandoned = 1'b0;
      fork
        begin
          logic [31:0] unused;
          register_access(1'b1, ADDRESS_BANDS, data, unused, abandoned);
        end
        begin
          @(posedge cfg_req);
          #(11.3 * step);
          pulse_cfg_reset(RESET_MINIMUM + 17.0 * (step % 3));
        end
      join
      if (abandoned) write_register(ADDRESS_BANDS, data);
      read_register(ADDRESS_BANDS, value);
      if (value !== bands_register({data[11:8], 4'd0, data[3:0]})) fail("repeated BANDS write did not land");
      step++;
    end
  endtask

  task automatic run_resets();
    shape_t shape;
    longint start;
    int order;

    // core reset in every phase of a register transfer
    sweep_core_reset();

    // an access in the first cycle after the core reset ends
    clear_of_edges();
    rst_core_n = 1'b0;
    #(RESET_MINIMUM);
    wait_release_point();
    rst_core_n = 1'b1;
    read_and_check(ADDRESS_BANDS);
    clear_of_edges();
    rst_core_n = 1'b0;
    #(RESET_MINIMUM);
    wait_release_point();
    rst_core_n = 1'b1;
    write_register(ADDRESS_BANDS, 32'h0000_0402);
    read_and_check(ADDRESS_BANDS);
    read_and_check(ADDRESS_ID);

    // register-port reset in every phase of a transfer, with events going on
    shape = stimulus.ordinary_shape();
    shape.tracks = 6;
    shape.hit_words = 200;
    shape.full_plane = 1'b0;
    shape.hit_window = 600;
    shape.seed_window = 300;
    shape.signal_width = 15;
    shape.sideband_width = 15;
    shape.check_load = 1'b1;
    start = cycle + 30;
    for (int e = 0; e < 4; e++) begin
      shape.first_ident = 16 * e;
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    sweep_cfg_reset();
    write_register(ADDRESS_BANDS, bands_register(BANDS_RESET));
    wait_drained();
    read_all_registers();

    // core reset alone in mid-traffic, at the minimum length
    shape = stimulus.ordinary_shape();
    shape.check_load = 1'b1;
    shape.signal_width = 2;
    shape.sideband_width = 4;
    start = cycle + 30;
    for (int e = 0; e < 3; e++) begin
      shape.first_ident = 16 * e;
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    write_register(ADDRESS_BANDS, 32'h0000_0402);
    wait_cycle(start + slot + slot / 2);
    clear_of_edges();
    rst_core_n = 1'b0;
    #(RESET_MINIMUM);
    stimulus.forget();
    shape.first_ident = 100;
    restart_core(shape);
    wait_drained();
    read_all_registers();

    // register-port reset alone in mid-traffic
    start = cycle + 30;
    for (int e = 0; e < 2; e++) begin
      shape.first_ident = 16 * e + 7;
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    wait_cycle(start + slot - 300);
    pulse_cfg_reset(RESET_MINIMUM);
    read_all_registers();
    wait_drained();

    // both resets together, released in either order
    order = 0;
    while (order < 2) begin
      start = cycle + 30;
      stimulus.plan_event(start, shape, cycle);
      stimulus.plan_event(start + slot, shape, cycle);
      write_register(ADDRESS_BANDS, 32'h0000_0401);
      wait_cycle(start + slot + 100 + 700 * order);
      clear_of_edges();
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      #(RESET_MINIMUM + 10.0 * order);
      stimulus.forget();
      if (order == 0) begin
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        #(60.0);
        restart_core(shape);
      end else begin
        restart_core(shape);
        #(45.0);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
      read_all_registers();
      wait_drained();
      order++;
    end

    // from a random start state
    model.late_allowed_until = cycle + 4000;
    start = cycle + 10;
    stimulus.plan_noise(start, start + 3000, cycle);
    for (int i = 0; i < 12; i++) begin
      if (stimulus.chance(50)) write_register(16'(stimulus.pick(0, 7)), stimulus.next() | 32'h0000_0101);
      else read_and_check(16'(stimulus.pick(0, 7)));
    end
    wait_cycle(start + 1000 + stimulus.pick(0, 1500));
    clear_of_edges();
    rst_core_n = 1'b0;
    if (stimulus.chance(50)) rst_cfg_n = 1'b0;
    #(RESET_MINIMUM + real'(stimulus.pick(0, 100)));
    stimulus.forget();
    model.late_allowed_until = 0;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    shape = stimulus.ordinary_shape();
    shape.check_load = 1'b1;
    shape.first_ident = 200;
    restart_core(shape);
    read_all_registers();
    wait_drained();
    read_all_registers();
  endtask

  // REGISTER PORT UNDER RESET
  // Resets of the minimum length, released clear of both clocks' rising edges
  task automatic race_reset(input int kind);
    clear_of_edges();
    if (kind != RESET_CORE) rst_cfg_n = 1'b0;
    if (kind != RESET_CFG) rst_core_n = 1'b0;
    #(RESET_MINIMUM);
    clear_of_edges();
    if (kind != RESET_CFG) rst_core_n = 1'b1;
    if (kind != RESET_CORE) rst_cfg_n = 1'b1;
  endtask

  function automatic logic [31:0] random_bands();
    logic [11:0] bands;
    do bands = {4'(stimulus.pick(0, 15)), 4'd0, 4'(stimulus.pick(0, 15))};
    while (bands == BANDS_RESET);
    return bands_register(bands);
  endfunction

  int race_outcomes [3][5];                  // completed, abandoned, captured, served after, abandoned but done

  task automatic race_step(input int kind, input bit write, input int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [31:0] unused;
    bit abandoned;
    bit ignored;
    realtime acknowledged;
    string where;
    where = $sformatf("%s reset %0d cycles into a %s", (kind == RESET_CFG) ? "register-port" :
                      (kind == RESET_CORE) ? "core" : "double", step, write ? "write" : "read");
    reset_value = bands_register(BANDS_RESET);

    // known BANDS, and held request fields and read data left by an access to a random address
    old_value = random_bands();
    write_register(ADDRESS_BANDS, old_value);
    register_access(stimulus.chance(50), 16'(stimulus.pick(2, 65535)), stimulus.next(), unused, ignored);
    do new_value = random_bands();
    while (new_value[3:0] == old_value[3:0] || new_value[11:8] == old_value[11:8]);

    // the access, and a reset asserted step cycles after its request rises
    abandoned = 1'b0;
    read_data = '0;
    after = '0;
    fork
      begin
        register_access(write, ADDRESS_BANDS, write ? new_value : stimulus.next(), read_data, abandoned);
        acknowledged = model.ack_rise_time;
      end
      begin
        @(posedge cfg_req);
        #(core_period * step + 0.3);
        race_reset(kind);
        read_register(ADDRESS_BANDS, after);
      end
    join

    // outcomes
    if (abandoned) race_outcomes[kind][1]++;
    else if (kind == RESET_CORE && read_data === reset_value) race_outcomes[kind][3]++;
    else if (kind == RESET_CORE && acknowledged > model.core_reset_time) race_outcomes[kind][2]++;
    else race_outcomes[kind][0]++;
    case (kind)
      RESET_CFG: begin
        if (!abandoned && read_data !== old_value) fail($sformatf("%s: read %h, expected %h", where, read_data, old_value));
        if (write && !abandoned && after !== new_value) fail($sformatf("%s: BANDS %h after a completed write of %h", where, after, new_value));
        if (write && after !== old_value && after !== new_value)
          fail($sformatf("%s: BANDS %h, neither the old %h nor the new %h", where, after, old_value, new_value));
        if (!write && after !== old_value) fail($sformatf("%s: BANDS %h changed from %h", where, after, old_value));
        if (write && abandoned && after === new_value) race_outcomes[kind][4]++;
        if (write && abandoned) begin
          write_register(ADDRESS_BANDS, new_value);
          read_register(ADDRESS_BANDS, after);
          if (after !== new_value) fail($sformatf("%s: repeated write left BANDS at %h", where, after));
        end
      end
      RESET_CORE: begin
        if (abandoned) fail($sformatf("%s: the access was not served", where));
        if (read_data !== old_value && read_data !== reset_value)
          fail($sformatf("%s: read %h, expected %h before the reset or %h after it", where, read_data, old_value, reset_value));
        if (write && read_data === old_value && after !== reset_value)
          fail($sformatf("%s: write done before the reset, BANDS %h after it", where, after));
        if (write && read_data === reset_value && after !== new_value)
          fail($sformatf("%s: write served after the reset, BANDS %h instead of %h", where, after, new_value));
        if (!write && after !== reset_value) fail($sformatf("%s: BANDS %h after the reset", where, after));
      end
      default: begin
        if (!abandoned && read_data !== old_value) fail($sformatf("%s: read %h, expected %h", where, read_data, old_value));
        if (after !== reset_value) fail($sformatf("%s: BANDS %h, expected the reset value", where, after));
      end
    endcase
  endtask

  task automatic run_reset_race();
    longint start;
    int checked;
    int late;

    // random start state: counters from random traffic, register writes and reads
    model.late_allowed_until = cycle + 2600;
    start = cycle + 10;
    stimulus.plan_noise(start, start + 2000, cycle);
    for (int i = 0; i < 12; i++) begin
      if (stimulus.chance(50)) write_register(16'(stimulus.pick(0, 7)), stimulus.next() | 32'h0000_0101);
      else read_and_check(16'(stimulus.pick(0, 7)));
    end
    wait_drained();
    model.late_allowed_until = 0;
    write_register(ADDRESS_BANDS, random_bands());
    read_all_registers();
    late = model.late_results;

    // the sweep must cover a whole handshake, from the rise of cfg_req to the fall of cfg_ack
    fork
      read_and_check(ADDRESS_ID);
      begin
        realtime raised;
        @(posedge cfg_req);
        raised = $realtime;
        @(negedge cfg_ack);
        if ($realtime - raised > core_period * (RACE_STEPS - 2))
          fail($sformatf("a handshake takes %0.1f ns, longer than the sweep", $realtime - raised));
      end
    join

    // each reset asserted in every clk_core cycle of a write and of a read; the register-port
    // reset comes first, while the counters still hold the traffic's counts and events go on
    checked = model.results_checked;
    start = cycle + 20;
    for (int e = 0; e < 6; e++) begin
      shape_t shape;
      shape = skewed_shape(4, 40);
      shape.first_ident = 16 * e;
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    for (int kind = RESET_CFG; kind <= RESET_BOTH; kind++) begin
      for (int write = 1; write >= 0; write--)
        for (int step = 0; step < RACE_STEPS; step++)
          race_step(kind, write[0], step);
      if (kind == RESET_CFG) begin
        wait_drained();
        if (model.results_checked - checked != 6 * 4 || model.late_results != late)
          fail("events beside the register-port resets were lost or late");
      end
      read_all_registers();
    end
    $display("reset_race: register-port resets %0d after the acknowledge, %0d abandoned (%0d writes of them done)",
             race_outcomes[RESET_CFG][0], race_outcomes[RESET_CFG][1], race_outcomes[RESET_CFG][4]);
    $display("reset_race: core resets %0d after the acknowledge, %0d captured in the reset, %0d served after it",
             race_outcomes[RESET_CORE][0], race_outcomes[RESET_CORE][2], race_outcomes[RESET_CORE][3]);
    $display("reset_race: both resets %0d after the acknowledge, %0d abandoned",
             race_outcomes[RESET_BOTH][0], race_outcomes[RESET_BOTH][1]);
  endtask

  // REALIGNMENT AFTER A CORE RESET
  function automatic shape_t skewed_shape(input int tracks, input int hit_words);
    shape_t shape;
    shape = stimulus.ordinary_shape();
    shape.tracks = tracks;
    shape.hit_words = hit_words;
    shape.full_plane = 1'b0;
    shape.radius_low = 4;
    shape.radius_high = 24;
    shape.hit_window = 400;
    shape.seed_window = 200;
    shape.skew = TRACK_DELAY;
    shape.check_load = 1'b1;
    return shape;
  endfunction

  // A core reset of the minimum length whose release makes first_sampled the first cycle
  // in which words are taken. Both edges fall on clk_core's falling edge so that the cycle
  // is exact; no register access may be open across it.
  task automatic core_reset_until(input longint first_sampled);
    int length;
    realtime asserted;
    length = int'($ceil((RESET_MINIMUM + 2.0) / core_period));
    wait_cycle(first_sampled - 3 - length);
    clear_of_edges();
    rst_core_n = 1'b0;
    asserted = $realtime;
    wait_cycle(first_sampled - 3);
    if ($realtime - asserted < RESET_MINIMUM) fail("core reset shorter than the minimum");
    rst_core_n = 1'b1;
  endtask

  task automatic expect_realigned(input int framed, input int checked, input int late, input int events,
                                  input int results, input string where);
    if (model.event_serial - framed != events || model.results_checked - checked != results ||
        model.late_results != late)
      fail($sformatf("%s: %0d events and %0d results after the reset (%0d late), expected %0d and %0d exact",
                     where, model.event_serial - framed, model.results_checked - checked,
                     model.late_results - late, events, results));
  endtask

  task automatic run_realign();
    shape_t shape;
    longint start;
    int events;
    int framed;
    int checked;
    int late;

    // full-rate skewed traffic, the reset ending between the two starts of event 2
    events = 8;
    shape = skewed_shape(4, 40);
    start = cycle + 40;
    for (int e = 0; e < events; e++) begin
      shape.first_ident = 16 * e;
      stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
    end
    core_reset_until(start + 2 * slot + TRACK_DELAY / 2);
    framed = model.event_serial;
    checked = model.results_checked;
    late = model.late_results;
    wait_drained();
    expect_realigned(framed, checked, late, events - 3, 4 * (events - 3), "reset between the starts");
    read_all_registers();

    // The first cycle that takes words is swept from three cycles before the cut event's hit
    // start to 69 after it, so that both the release edge and that cycle cover the first 70.
    // Both events after each reset are checked by their results and by the counters. The next
    // reset waits for the second event's results, so a step takes four slots.
    shape = skewed_shape(2, 12);
    for (int offset = -3; offset < REALIGN_OFFSETS; offset++) begin
      start = cycle + 40;
      for (int e = 0; e < 3; e++) begin
        shape.first_ident = 3 * e + offset + 3;
        stimulus.plan_event(start + longint'(e) * slot, shape, cycle);
      end
      core_reset_until(start + offset);
      framed = model.event_serial;
      checked = model.results_checked;
      late = model.late_results;
      wait_cycle(start + 4 * slot + 2);
      expect_realigned(framed, checked, late, 2, 4, $sformatf("words taken from T0 + %0d", offset));
      if (model.count_high[EVENTS_INDEX] != 2 || model.count_high[EARLY_INDEX] != 0)
        fail($sformatf("words taken from T0 + %0d: the model counts %0d events", offset, model.count_high[EVENTS_INDEX]));
      for (int address = 3; address <= 5; address++) read_and_check(16'(address));
      wait_cycle(cycle + 20);
    end
    wait_drained();
    read_all_registers();
  endtask

  // SUSTAINED FULL-RATE TRAFFIC
  // Cycle of the last rising clk_core edge at or before a time
  function automatic longint cycle_at(input realtime at);
    return cycle + longint'($floor((at - core_edge_time) / core_period));
  endfunction

  // Plans an event at or after earliest whose band write, raised at a falling edge of clk_cfg,
  // rises offset cycles after the event's slot edge T0 + S. Returns the cycle of the raise.
  function automatic longint plan_edge_event(input longint earliest, input int offset, input int ident,
                                             output longint start);
    realtime raise;
    realtime edge_distance;
    shape_t shape;
    raise = cfg_edge_time + CFG_PERIOD / 2.0;
    forever begin
      edge_distance = raise - core_edge_time - core_period / 2.0;
      edge_distance = edge_distance - core_period * $floor(edge_distance / core_period);
      if (cycle_at(raise) >= earliest + slot + offset && edge_distance > 0.5 &&
          core_period - edge_distance > 0.5) break;
      raise += CFG_PERIOD;
    end
    start = cycle_at(raise) - slot - offset;
    shape = skewed_shape(3, 60);
    shape.first_ident = ident;
    stimulus.plan_event(start, shape, cycle);
    return cycle_at(raise);
  endfunction

  task automatic run_soak();
    logic [36:0] seeds [TRACKS];
    shape_t shape;
    longint next_start;
    longint start;
    longint raise_cycle [$];
    logic [31:0] value;
    int planned;
    int offset;
    string outcome;

    // band writes raised from 30 cycles before to 10 cycles after the slot edge
    planned = 0;
    idle_junk = 1'b0;
    raise_cycle.push_back(plan_edge_event(cycle + 100, -30, 0, start));
    next_start = start + slot;
    planned++;
    for (offset = -30; offset <= 10; offset++) begin
      if (offset < 10) begin
        raise_cycle.push_back(plan_edge_event(next_start, offset + 1, 3 * planned, start));
        next_start = start + slot;
        planned++;
      end
      wait_cycle(raise_cycle[0] - 4);
      write_register(ADDRESS_BANDS, (offset % 2 == 0) ? 32'h0000_0402 : 32'h0000_0301);
      if (model.request_cycle != raise_cycle[0])
        fail($sformatf("band write raised in cycle %0d, planned for %0d", model.request_cycle, raise_cycle[0]));
      void'(raise_cycle.pop_front());
    end

    // deadline-bound events
    write_register(ADDRESS_BANDS, 32'h0000_0402);
    if (next_start < cycle + 20) next_start = cycle + 20;
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < TRACKS; k++) seeds[k] = TWO_RASTERIZERS ? BOUND_SEEDS_R2[e][k] : BOUND_SEEDS[e][k];
      stimulus.plan_given_event(next_start, seeds, TRACKS, cycle);
      next_start += slot;
      planned++;
    end

    // light skewed events until the event counter passes 256, one planned ahead
    shape = skewed_shape(2, 16);
    while (planned < SOAK_EVENTS) begin
      wait_cycle(next_start - slot / 2);
      shape.first_ident = 2 * planned;
      stimulus.plan_event(next_start, shape, cycle);
      next_start += slot;
      planned++;
      if (planned == 256 || planned == SOAK_EVENTS) begin
        wait_cycle(next_start - slot + 20);
        read_register(ADDRESS_EVENTS, value);
        if (value < 32'd256) fail($sformatf("EVENTS reads %0d after %0d events", value, planned));
      end
    end
    wait_drained();
    read_all_registers();

    // The sweep's events are the first 41; each took its own write (n), the one before (o), or
    // either where both give the same results (-).
    outcome = "";
    for (int e = 1; e <= 41; e++) begin
      int mask;
      logic [11:0] written;
      written = (e % 2 == 1) ? 12'h402 : 12'h301;
      mask = model.event_choices.exists(e) ? model.event_choices[e] : 0;
      if (mask == 1 || mask == 2 || mask == 4)
        outcome = {outcome, (model.event_bands[e][$clog2(mask)] == written) ? "n" : "o"};
      else
        outcome = {outcome, "-"};
    end
    $display("soak: band writes raised at T0 + S - 30 to T0 + S + 10 gave %s", outcome);
    begin
      bit straddled;
      straddled = 1'b0;
      for (int i = 0; i < 41; i++) if (outcome[i] == "n") straddled = 1'b1;
      if (!straddled) fail("no band write of the sweep reached its own event: start the sweep earlier");
    end
    if (model.count_high[EVENTS_INDEX] != longint'(SOAK_EVENTS) || model.late_results != 0 ||
        model.count_high[DROPPED_INDEX] != 0 || model.count_high[EARLY_INDEX] != 0)
      fail($sformatf("soak framed %0d events with %0d late results and %0d dropped words",
                     model.count_high[EVENTS_INDEX], model.late_results, model.count_high[DROPPED_INDEX]));
  endtask

  // RANDOM EVENTS AND REGISTER TRAFFIC
  typedef struct {
    longint at;
    logic [11:0] bands;
  } band_write_t;

  task automatic run_random(input bit heavy);
    shape_t shape;
    longint start;
    longint finish;
    band_write_t writes [$];
    band_write_t write;
    logic [11:0] previous;
    logic [11:0] current;
    int events;
    bit chaos;
    bit chaos_done;

    events = heavy ? 6 : 10;
    chaos = !heavy && seed_value >= 2;
    chaos_done = 1'b0;
    start = cycle + 40;
    previous = BANDS_RESET;
    if (heavy) model.late_allowed_until = start + longint'(events - 2) * slot;
    for (int e = 0; e < events; e++) begin
      int signal_width;
      int sideband_width;
      current = previous;
      if (stimulus.chance(50)) begin
        signal_width = stimulus.chance(60) ? stimulus.pick(0, 3) : stimulus.pick(0, 15);
        sideband_width = signal_width + (stimulus.chance(70) ? stimulus.pick(0, 4) : stimulus.pick(0, 15 - signal_width));
        if (sideband_width > 15) sideband_width = 15;
        current = {4'(sideband_width), 4'd0, 4'(signal_width)};
      end
      shape = stimulus.ordinary_shape();
      shape.first_ident = stimulus.pick(0, 255);
      shape.tracks = stimulus.chance(20) ? 16 : stimulus.pick(0, 16);
      shape.radius_low = stimulus.chance(30) ? 0 : stimulus.pick(0, 20);
      shape.radius_high = shape.radius_low + stimulus.pick(0, 40);
      shape.big_percent = stimulus.chance(30) ? 20 : 0;
      shape.extreme_percent = stimulus.chance(50) ? 25 : 5;
      shape.full_plane = stimulus.chance(40);
      shape.hit_words = stimulus.chance(20) ? 0 : stimulus.pick(1, 600);
      case (stimulus.pick(0, 5))
        0: shape.density = 0;
        1: shape.density = 8;
        2: shape.density = 32;
        3: shape.density = 128;
        4: shape.density = 224;
        default: shape.density = 256;
      endcase
      shape.hit_window = stimulus.pick(shape.full_plane ? 600 : min_int(shape.hit_words + 16, slot - 1), slot - 1);
      shape.seed_window = stimulus.pick(100, slot - 1);
      shape.skew = stimulus.chance(30) ? stimulus.pick(-63, 63) : stimulus.pick(-3, 3);
      shape.fault = stimulus.chance(25) ? stimulus.pick(1, FAULT_KINDS - 1) : FAULT_NONE;
      shape.signal_width = max_int(int'(previous[3:0]), int'(current[3:0]));
      shape.sideband_width = max_int(int'(previous[11:8]), int'(current[11:8]));
      shape.check_load = 1'b1;
      if (heavy && e < events - 2) begin
        shape.tracks = 16;
        shape.radius_low = 40;
        shape.radius_high = 127;
        shape.full_plane = 1'b1;
        shape.density = 230;
        shape.fault = FAULT_NONE;
        shape.check_load = 1'b0;
        current = {4'd15, 4'd0, 4'(stimulus.pick(8, 14))};
        shape.signal_width = 15;
        shape.sideband_width = 15;
      end
      stimulus.plan_event(start, shape, cycle);
      if (current != previous) begin
        write.bands = current;
        write.at = stimulus.chance(40) ? start + slot - stimulus.pick(0, 70) : start + stimulus.pick(1, slot - 100);
        if (heavy) write.at = start + 10;
        writes.push_back(write);
      end
      previous = current;
      start = start + slot + (stimulus.chance(70) ? 0 : stimulus.pick(1, 400));
      if (!heavy && stimulus.chance(10)) start = start - stimulus.pick(1, 40);
    end
    finish = start + 2 * slot;

    if (chaos) begin
      fork
        begin
          wait_cycle(cycle + stimulus.pick(slot, 4 * slot));
          clear_of_edges();
          rst_cfg_n = 1'b0;
          #(RESET_MINIMUM + real'(stimulus.pick(0, 200)));
          @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
          wait_cycle(cycle + stimulus.pick(slot, 3 * slot));
          pulse_core_reset(RESET_MINIMUM + real'(stimulus.pick(0, 300)));
          chaos_done = 1'b1;
        end
      join_none
    end

    // register traffic around the band writes
    while (cycle < finish) begin
      if (writes.size() > 0 && cycle + 60 >= writes[0].at) begin
        write = writes.pop_front();
        wait_cycle(write.at);
        write_register(ADDRESS_BANDS, bands_register(write.bands));
      end else if (stimulus.chance(10)) begin
        write_register(16'(int'(ADDRESS_EVENTS) + stimulus.pick(0, 3)), stimulus.next());
      end else begin
        read_and_check(stimulus.chance(20) ? 16'(stimulus.next()) : 16'(stimulus.pick(0, 7)));
        wait_cycle(cycle + stimulus.pick(0, 300));
      end
    end
    while (chaos && !chaos_done) @(negedge clk_core);
    wait_drained();
    read_all_registers();
  endtask

  // MAIN
  initial begin
    longint watchdog;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    hit_valid = 1'b0;
    hit_sof = 1'b0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    trk_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed_value)) begin end
    junk_state = junk_state ^ 64'(seed_value);
    model = new();
    stimulus = new(seed_value);
    bench_ready = 1'b1;
    fork
      begin
        wait_cycle(2000);
        if (slot == 0) begin
          fail("the slot length was not read from SLOT");
          finish_run();
        end
      end
    join_none

    // Power-on reset. Outputs are judged once both clocks have passed two edges in reset,
    // because a reset that is low from time zero acts only at a clock edge.
    repeat (2) @(posedge clk_core);
    repeat (2) @(posedge clk_cfg);
    #0.5;
    checking = 1'b1;
    #(RESET_MINIMUM);
    wait_release_point();
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);

    // slot length and rasterizers, held to S = floor(4096 / RASTERIZERS)
    read_and_check(ADDRESS_SLOT);
    slot = model.slot;
    stimulus.set_slot(model.slot, model.rasterizers);
    if (test_name == "workload") watchdog = 16 * slot;
    else if (test_name == "cases" || test_name == "framing" || test_name == "deadline") watchdog = 40 * slot;
    else if (test_name == "registers") watchdog = 50 * slot;
    else if (test_name == "resets") watchdog = 30 * slot;
    else if (test_name == "realign") watchdog = (16 + 5 * REALIGN_OFFSETS) * slot;
    else if (test_name == "soak") watchdog = (SOAK_EVENTS + 10) * slot;
    // Its register accesses take the same time whatever the slot, about 87,500 cycles.
    else if (test_name == "reset_race") watchdog = 40 * 4096;
    else watchdog = 20 * slot;
    fork
      begin
        wait_cycle(watchdog);
        fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, watchdog));
        finish_run();
      end
    join_none

    if (test_name == "workload") run_workload();
    else if (test_name == "cases") begin
      run_cases("tests/cases/arith.txt");
      run_meetings();
    end
    else if (test_name == "framing") run_cases("tests/cases/framing.txt");
    // Budget events packed into one sector: a sector that only loses cycles shows as late results.
    else if (test_name == "deadline") run_deadline();
    else if (test_name == "registers") run_registers();
    else if (test_name == "resets") run_resets();
    else if (test_name == "realign") run_realign();
    else if (test_name == "soak") run_soak();
    else if (test_name == "reset_race") run_reset_race();
    else if (test_name == "random") run_random(1'b0);
    else if (test_name == "stress") run_random(1'b1);
    else fail({"unknown test ", test_name});
    finish_run();
  end

endmodule
