// Unit test of one ownership bank pair: same-word claims from every rasterizer at short distances.
module abe_claim_bank_tb;
  import abe_pkg::*;

  localparam int CLAIMS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_start = 1'b0;
  logic collect = 1'b0;

  always #5 clk = !clk;

  logic [RASTERIZERS-1:0]          request_valid;
  logic [RASTERIZERS-1:0][7:0]     request_address;
  logic [RASTERIZERS-1:0][7:0]     request_mask;
  logic [RASTERIZERS-1:0][7:0]     request_weight;
  logic [RASTERIZERS-1:0]          request_context;
  logic [RASTERIZERS-1:0]          grant;
  logic                            deliver_valid;
  logic [REQUESTER_WIDTH-1:0]      deliver_requester;
  logic [7:0]                      deliver_mask;
  logic                            deliver_context;
  logic [63:0]                     deliver_data;
  logic [RASTERIZERS-1:0][1:0]     pending;
  logic                            busy;
  logic                            memory_enable;
  logic                            memory_write;
  logic                            memory_read;
  logic [7:0]                      memory_address;
  logic [63:0]                     memory_data;
  logic [63:0]                     memory_read_data;

  abe_claim_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .slot_start        (slot_start),
    .collect           (collect),
    .request_valid     (request_valid),
    .request_address   (request_address),
    .request_mask      (request_mask),
    .request_weight    (request_weight),
    .request_context   (request_context),
    .grant             (grant),
    .deliver_valid     (deliver_valid),
    .deliver_requester (deliver_requester),
    .deliver_mask      (deliver_mask),
    .deliver_context   (deliver_context),
    .deliver_data      (deliver_data),
    .pending           (pending),
    .busy              (busy),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_read       (memory_read),
    .memory_address    (memory_address),
    .memory_data       (memory_data),
    .memory_read_data  (memory_read_data)
  );

  for (genvar row = 0; row < 2; row++) begin : g_bank
    abe_sram_1p u_bank (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .read       (memory_read),
      .address    (memory_address),
      .write_data (memory_data[32*row +: 32]),
      .bit_mask   ('1),
      .read_data  (memory_read_data[32*row +: 32])
    );
  end

  // REFERENCE SUMS
  int unsigned expected [256][8];
  bit          claimed [256];

  function automatic void reference_clear();
    for (int word = 0; word < 256; word++) begin
      claimed[word] = 1'b0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        expected[word][pixel] = 0;
      end
    end
  endfunction

  function automatic void reference_add(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] weight);
    claimed[address] = 1'b1;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (mask[pixel]) begin
        expected[address][pixel] = expected[address][pixel] + weight;
        if (expected[address][pixel] > 255) begin
          expected[address][pixel] = 255;
        end
      end
    end
  endfunction

  // CLAIM SCRIPTS
  typedef struct packed {
    logic       idle;
    logic [7:0] address;
    logic [7:0] mask;
    logic [7:0] weight;
  } claim_t;

  // Scripts are fixed arrays with head and tail counts, because Verilator
  // 5.046 loses pushes into an array of one queue (one rasterizer).
  localparam int SCRIPT_DEPTH = 16384;

  claim_t script [RASTERIZERS][SCRIPT_DEPTH];
  int     script_head [RASTERIZERS];
  int     script_tail [RASTERIZERS];
  int     overflows = 0;

  function automatic void push_claim(input int requester, input claim_t claim);
    if (script_tail[requester] == SCRIPT_DEPTH) begin
      overflows++;
    end else begin
      script[requester][script_tail[requester]] = claim;
      script_tail[requester]++;
    end
  endfunction

  function automatic bit scripts_done();
    for (int requester = 0; requester < RASTERIZERS; requester++) begin
      if (script_head[requester] != script_tail[requester]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic claim_t make_claim(input logic [7:0] address, input logic [7:0] weight);
    claim_t claim;
    claim.idle = 1'b0;
    claim.address = address;
    claim.mask = 8'($urandom_range(1, 255));
    claim.weight = weight;
    return claim;
  endfunction

  // Same word at distances 1, 2 and 3 claims, with other words between.
  task automatic directed_scripts();
    for (int round = 0; round < 40; round++) begin
      for (int requester = 0; requester < RASTERIZERS; requester++) begin
        logic [7:0] word;
        word = 8'($urandom_range(0, 7));
        push_claim(requester, make_claim(word, 8'($urandom_range(0, 40))));
        push_claim(requester, make_claim(word, 8'($urandom_range(0, 40))));
        push_claim(requester, make_claim(word + 8'd8, 8'($urandom_range(0, 40))));
        push_claim(requester, make_claim(word, 8'($urandom_range(0, 40))));
        push_claim(requester, make_claim(word + 8'd16, 8'($urandom_range(0, 40))));
        push_claim(requester, make_claim(word + 8'd24, 8'($urandom_range(0, 40))));
        push_claim(requester, make_claim(word, 8'($urandom_range(0, 40))));
      end
    end
  endtask

  task automatic random_scripts(input int words, input int weight_limit);
    for (int index = 0; index < CLAIMS; index++) begin
      for (int requester = 0; requester < RASTERIZERS; requester++) begin
        claim_t claim;
        claim = make_claim(8'($urandom_range(0, words - 1)), 8'($urandom_range(0, weight_limit)));
        claim.idle = ($urandom_range(0, 3) == 0);
        push_claim(requester, claim);
      end
    end
  endtask

  // REQUEST DRIVERS
  logic [7:0] read_order [$];

  always @(posedge clk) begin
    for (int requester = 0; requester < RASTERIZERS; requester++) begin
      if (grant[requester] && !collect) begin
        reference_add(request_address[requester], request_mask[requester], request_weight[requester]);
      end
      if (grant[requester] && collect) begin
        read_order.push_back(request_address[requester]);
      end
      if (!request_valid[requester] || grant[requester]) begin
        request_valid[requester] <= 1'b0;
        if (script_head[requester] != script_tail[requester]) begin
          claim_t claim;
          claim = script[requester][script_head[requester]];
          script_head[requester]++;
          request_valid[requester] <= !claim.idle;
          request_address[requester] <= claim.address;
          request_mask[requester] <= claim.mask;
          request_weight[requester] <= claim.weight;
          request_context[requester] <= claim.address[0];
        end
      end
    end
  end

  // READ-BACK CHECK
  int checked = 0;
  int errors = 0;
  int stalls = 0;

  always @(posedge clk) begin
    if (deliver_valid) begin
      logic [7:0] word;
      word = read_order.pop_front();
      if (deliver_context != word[0]) begin
        $display("ERROR: word %0d delivered with the wrong context", word);
        errors <= errors + 1;
      end
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (int'(deliver_data[8*pixel +: 8]) != expected[word][pixel]) begin
          $display("ERROR: word %0d pixel %0d holds %0d, expected %0d", word, pixel, deliver_data[8*pixel +: 8], expected[word][pixel]);
          errors <= errors + 1;
        end
      end
      checked <= checked + 1;
    end
  end

  // BYPASS COVERAGE
  int near_bypasses = 0;
  int far_bypasses = 0;

  always @(posedge clk) begin
    if (dut.stage3_valid && dut.stage3_modify) begin
      if (dut.memory_write && dut.memory_address == dut.stage3_address) begin
        near_bypasses <= near_bypasses + 1;
      end else if (dut.last_valid && dut.last_address == dut.stage3_address) begin
        far_bypasses <= far_bypasses + 1;
      end
    end
  end

  // ARBITRATION
  // Every cycle the pair grants the first requesting rasterizer at or after the one that
  // follows its last grant, and nothing while a modify in stage 3 owns the next cycle.
  typedef struct packed {
    int unsigned cycle;
    int          requester;
    logic [7:0]  address;
  } grant_t;

  typedef struct packed {
    int requester;
    int path;                                // 0 read data, 1 write stage, 2 last write
  } source_t;

  int unsigned now = 0;
  int          next_turn = 0;
  int          waiting [RASTERIZERS];
  int          longest_wait = 0;
  int          order_errors = 0;
  int          latency_errors = 0;
  int unsigned modify_grants [$];
  grant_t      grant_log [$];
  source_t     source_log [$];

  always @(negedge clk) now <= now + 1;

  always @(posedge clk) begin
    if (rst_n) begin
      logic                     blocked;
      logic [RASTERIZERS-1:0]   expected_grant;
      expected_grant = '0;
      blocked = dut.stage3_valid && dut.stage3_modify;
      for (int offset = 0; offset < RASTERIZERS; offset++) begin
        int candidate;
        candidate = (next_turn + offset) % RASTERIZERS;
        if (!blocked && expected_grant == '0 && request_valid[candidate]) expected_grant[candidate] = 1'b1;
      end
      if (grant !== expected_grant) begin
        if (order_errors < 10)
          $display("ERROR: cycle %0d requests %b granted %b, expected %b", now, request_valid, grant, expected_grant);
        order_errors++;
      end
      for (int requester = 0; requester < RASTERIZERS; requester++) begin
        if (grant[requester]) begin
          next_turn = (requester + 1) % RASTERIZERS;
          if (waiting[requester] > longest_wait) longest_wait = waiting[requester];
          waiting[requester] = 0;
          grant_log.push_back('{now, requester, request_address[requester]});
          if (!collect && !dut.first_touch) modify_grants.push_back(now);
        end else if (request_valid[requester]) begin
          waiting[requester]++;
        end
      end

      // A read-modify-write writes in the cycle after stage 3, at most five cycles after its request.
      if (blocked) begin
        int path;
        path = (dut.memory_write && dut.memory_address == dut.stage3_address) ? 1 :
               (dut.last_valid && dut.last_address == dut.stage3_address) ? 2 : 0;
        source_log.push_back('{int'(dut.stage3_requester), path});
        if (modify_grants.size() == 0 || now + 1 - modify_grants[0] + 1 > 5) begin
          $display("ERROR: a read-modify-write writes in cycle %0d, granted in cycle %0d", now + 1,
                   (modify_grants.size() == 0) ? 0 : modify_grants[0]);
          latency_errors++;
        end
        if (modify_grants.size() != 0) void'(modify_grants.pop_front());
      end
    end
  end

  // CHECKS
  task automatic run_claims();
    int cycles;
    cycles = 0;
    while (cycles < 200000) begin
      @(posedge clk);
      cycles++;
      if (scripts_done() && request_valid == '0 && !busy) begin
        break;
      end
    end
    if (cycles >= 200000) begin
      $display("ERROR: claims did not finish");
      stalls++;
    end
  endtask

  task automatic check_sums(input string name);
    int previous;
    int words;
    previous = checked;
    words = 0;
    @(negedge clk);
    collect = 1'b1;
    for (int word = 0; word < 256; word++) begin
      if (claimed[word]) begin
        claim_t claim;
        claim = make_claim(8'(word), 8'd0);
        push_claim(word % RASTERIZERS, claim);
        words++;
      end
    end
    run_claims();
    repeat (4) @(posedge clk);
    @(negedge clk);
    collect = 1'b0;
    $display("%s: %0d words checked", name, checked - previous);
    if (checked - previous != words || read_order.size() != 0) begin
      $display("ERROR: %s read back %0d of %0d claimed words", name, checked - previous, words);
      stalls++;
    end
  endtask

  task automatic new_slot();
    @(negedge clk);
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
    reference_clear();
  endtask

  // TWO RASTERIZERS ON ONE WORD
  // The first claim from one rasterizer reads a touched word, and the other claims the same
  // pixels one or two cycles later, so its sum must come through the bypass from the write
  // stage or from the last write. Seen to fail on a copy of the RTL whose claim bank selects
  // read_word in place of either bypass word.
  function automatic claim_t full_claim(input logic [7:0] address, input logic [7:0] weight);
    claim_t claim;
    claim.idle = 1'b0;
    claim.address = address;
    claim.mask = 8'hff;
    claim.weight = weight;
    return claim;
  endfunction

  int meeting_errors = 0;

  task automatic meeting(input int first, input int distance, input logic [7:0] word);
    int     other;
    claim_t idle;
    other = (first + 1) % RASTERIZERS;
    idle = '0;
    idle.idle = 1'b1;
    push_claim(other, full_claim(word, 8'd3));
    run_claims();
    grant_log.delete();
    source_log.delete();
    push_claim(first, full_claim(word, 8'(10 + distance)));
    for (int gap = 0; gap < distance; gap++) push_claim(other, idle);
    push_claim(other, full_claim(word, 8'(20 + first)));
    run_claims();
    if (grant_log.size() != 2 || grant_log[0].requester != first || grant_log[1].requester != other ||
        grant_log[1].cycle - grant_log[0].cycle != distance || grant_log[1].address != word) begin
      $display("ERROR: claims of rasterizers %0d and %0d on word %0d were not granted %0d cycles apart",
               first, other, word, distance);
      meeting_errors++;
    end else if (source_log.size() != 2 || source_log[1].requester != other || source_log[1].path != distance) begin
      $display("ERROR: the claim of rasterizer %0d on word %0d did not take the bypass %0d cycles after the first",
               other, word, distance);
      meeting_errors++;
    end
  endtask

  // Both rasterizers claim one pair's words in every cycle for a long run, half of the
  // claims on four words, so that most of them are read-modify-writes.
  task automatic contention(input int claims);
    for (int requester = 0; requester < RASTERIZERS; requester++) begin
      script_head[requester] = 0;
      script_tail[requester] = 0;
    end
    for (int index = 0; index < claims; index++) begin
      for (int requester = 0; requester < RASTERIZERS; requester++) begin
        logic [7:0] word;
        word = ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 3)) : 8'($urandom_range(0, 255));
        push_claim(requester, make_claim(word, 8'($urandom_range(0, 12))));
      end
    end
  endtask

  initial begin
    request_valid = '0;
    request_address = '0;
    request_mask = '0;
    request_weight = '0;
    request_context = '0;
    reference_clear();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    directed_scripts();
    run_claims();
    check_sums("directed");

    new_slot();
    random_scripts(6, 30);
    run_claims();
    check_sums("dense");

    new_slot();
    random_scripts(40, 255);
    run_claims();
    check_sums("saturating");

    new_slot();
    random_scripts(256, 8);
    run_claims();
    check_sums("spread");

    if (RASTERIZERS > 1) begin
      new_slot();
      for (int word = 0; word < 8; word++) begin
        meeting(word % 2, 1 + word / 4, 8'(37 * word));
      end
      check_sums("meetings");
      $display("meetings: %0d pairs of claims from two rasterizers, one and two cycles apart", 8);

      new_slot();
      contention(5000);
      run_claims();
      check_sums("contention");
    end
    $display("longest wait for a grant: %0d cycles", longest_wait);

    $display("bypass from the write stage %0d, from the last write %0d", near_bypasses, far_bypasses);
    if (overflows != 0) begin
      $display("ERROR: %0d claims did not fit the scripts", overflows);
      stalls++;
    end
    if (near_bypasses == 0 || far_bypasses == 0) begin
      $display("ERROR: a bypass path was never used");
      stalls++;
    end
    if (order_errors != 0 || latency_errors != 0 || meeting_errors != 0) begin
      $display("ERROR: %0d grants out of order, %0d late writes, %0d meetings missed", order_errors, latency_errors,
               meeting_errors);
      stalls++;
    end
    if (errors == 0 && stalls == 0) begin
      $display("BANK TEST PASS");
    end else begin
      $display("BANK TEST FAIL");
    end
    $finish;
  end

endmodule
