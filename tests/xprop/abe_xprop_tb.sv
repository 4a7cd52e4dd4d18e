// Four-state run of the top that flags any unknown control output after reset.
`timescale 1ns / 1ps

module abe_xprop_tb;
  import abe_pkg::*;

  // CLOCKS
  localparam real CORE_HALF = 3.571;
  localparam real CFG_HALF = 20.0;
  localparam real RESET_LENGTH = 200.0;          // above the 160 ns minimum

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  // PORTS
  logic                    rst_core_n;
  logic                    rst_cfg_n;
  logic                    hit_valid;
  logic                    hit_sof;
  logic [HIT_WIDTH-1:0]    hit_data;
  logic                    trk_valid;
  logic                    trk_sof;
  logic [SEED_WIDTH-1:0]   trk_data;
  logic                    res_valid;
  logic                    res_sof;
  logic [RESULT_WIDTH-1:0] res_data;
  logic                    cfg_req;
  logic                    cfg_we;
  logic [15:0]             cfg_addr;
  logic [31:0]             cfg_wdata;
  logic                    cfg_ack;
  logic [31:0]             cfg_rdata;
  logic                    scan_en;
  logic                    test_mode;
  logic [8:0]              scan_in;
  logic [8:0]              scan_out;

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

  // CHECKS
  // Armed once the first reset has been held for its minimum length, and
  // never disarmed, so the resets applied later are covered as well.
  logic armed = 1'b0;
  int   unknowns = 0;
  int   results = 0;
  int   acknowledges = 0;

  always @(res_valid or res_sof or cfg_ack) begin
    if (armed && $isunknown({res_valid, res_sof, cfg_ack})) begin
      unknowns++;
      $error("unknown control output at %0t: res_valid %b res_sof %b cfg_ack %b", $time, res_valid, res_sof, cfg_ack);
    end
  end

  always @(posedge clk_core) begin
    if (armed && res_valid === 1'b1) begin
      results++;
      if ($isunknown(res_data)) begin
        unknowns++;
        $error("unknown res_data at %0t while res_valid is high: %h", $time, res_data);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (armed && cfg_ack === 1'b1) begin
      acknowledges++;
      if ($isunknown(cfg_rdata)) begin
        unknowns++;
        $error("unknown cfg_rdata at %0t while cfg_ack is high: %h", $time, cfg_rdata);
      end
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 100) begin
        $fatal(1, "no acknowledge for address %h", address);
      end
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
    end
  endtask

  // EVENTS
  // One event of a few seeds and hit words on both buses, opened on both in
  // its first cycle.
  task automatic send_event(input int seeds, input int hits);
    for (int cycle = 0; cycle < ((seeds > hits) ? seeds : hits); cycle++) begin
      @(negedge clk_core);
      hit_valid = cycle < hits;
      hit_sof = cycle == 0;
      hit_data = {2'($urandom_range(3)), 6'($urandom_range(63)), 1'($urandom), 32'($urandom)};
      trk_valid = cycle < seeds;
      trk_sof = cycle == 0;
      trk_data = {8'(cycle), 8'($urandom_range(255)), 7'($urandom_range(12, 32)),
                  7'($urandom_range(127)), 7'($urandom_range(127))};
    end
    @(negedge clk_core);
    hit_valid = 1'b0;
    hit_sof = 1'b0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    trk_data = '0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // SEQUENCE
  logic [31:0] read_data;

  initial begin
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

    // Both domains from unknown state
    #160.0;
    armed = 1'b1;
    if ($isunknown({res_valid, res_sof, cfg_ack})) begin
      unknowns++;
      $error("control outputs still unknown after 160 ns of reset");
    end
    #(RESET_LENGTH - 160.0);
    rst_cfg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(4);

    // Registers
    access(1'b0, ADDR_ID, '0, read_data);
    if (read_data !== BLOCK_ID) begin
      $error("ID reads %h", read_data);
    end
    access(1'b1, ADDR_BANDS, 32'h0000_0402, read_data);
    access(1'b0, ADDR_BANDS, '0, read_data);
    access(1'b0, ADDR_SLOT, '0, read_data);

    // Two events a slot apart, and a register read while they run
    send_event(4, 24);
    core_cycles(SLOT_CYCLES - 20);
    send_event(3, 16);
    access(1'b0, ADDR_EVENTS, '0, read_data);
    core_cycles(2 * SLOT_CYCLES + 40);
    access(1'b0, ADDR_LATE, '0, read_data);

    // Register-port reset alone, in the middle of an access
    // The request stays up through the reset, which repeats it.
    fork
      begin
        access(1'b0, ADDR_DROPPED, '0, read_data);
      end
      begin
        repeat (3) @(posedge clk_cfg);
        #3.0;
        rst_cfg_n = 1'b0;
        #(RESET_LENGTH);
        rst_cfg_n = 1'b1;
      end
    join

    // Core reset alone, with an event in flight
    send_event(2, 8);
    core_cycles(SLOT_CYCLES + 100);
    #2.0;
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    // No event starts in the quiet window after a core reset.
    core_cycles(70);
    send_event(2, 8);
    access(1'b0, ADDR_EVENTS, '0, read_data);
    core_cycles(2 * SLOT_CYCLES + 40);

    // RESULT
    if (results == 0 || acknowledges == 0) begin
      $error("the data checks did not run: %0d results, %0d acknowledges", results, acknowledges);
    end
    if (unknowns == 0 && results > 0 && acknowledges > 0) begin
      $display("XPROP PASS: %0d result cycles and %0d acknowledge cycles, no unknown output", results, acknowledges);
    end else begin
      $display("XPROP FAIL: %0d unknown outputs, %0d result cycles, %0d acknowledge cycles", unknowns, results, acknowledges);
    end
    $finish;
  end

  // TIME LIMIT
  initial begin
    #2ms;
    $fatal(1, "XPROP FAIL: time limit reached");
  end

endmodule
