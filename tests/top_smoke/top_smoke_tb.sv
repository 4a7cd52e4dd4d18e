// Smoke bench of the top with stand-in sectors, driven by the directed case files.
`timescale 1ns/1ps
module top_smoke_tb;
  import abe_pkg::*;

  localparam int S = 4096 / RASTERIZERS;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        hit_valid = 1'b0;
  logic        hit_sof = 1'b0;
  logic [40:0] hit_data = '0;
  logic        trk_valid = 1'b0;
  logic        trk_sof = 1'b0;
  logic [36:0] trk_data = '0;
  logic        res_valid;
  logic        res_sof;
  logic [39:0] res_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  abe dut (.*);

  always #3.571 clk_core = !clk_core;
  always #20.0 clk_cfg = !clk_cfg;

  typedef struct {
    longint     cycle;
    bit         track_bus;
    bit         sof;
    logic [40:0] data;
  } word_t;

  typedef struct {
    longint      cycle;
    logic [39:0] data;
    bit          sof;
  } expect_t;

  word_t   words [$];
  word_t   plan [$];
  expect_t expected [$];
  longint  cycle = -1000000;
  bit      running = 1'b0;
  int      errors = 0;
  int      checked = 0;
  int      signal_width;
  int      sideband_width;
  int      record_delay = 100;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %s", message);
  endfunction

  // RESULT OF THE STAND-IN SECTORS
  function automatic logic [39:0] stand_in_result(logic [36:0] seed);
    int     weight;
    int     radius;
    int     row;
    int     column;
    int     reach;
    longint signal;
    longint sideband_hits;
    longint signal_area;
    longint sideband_area;
    longint rounded;
    longint background;
    bit     overflow;
    weight = seed[28:21];
    radius = seed[20:14];
    row = seed[13:7];
    column = seed[6:0];
    reach = radius + ((signal_width > sideband_width) ? signal_width : sideband_width);
    signal = 0;
    sideband_hits = 0;
    signal_area = 0;
    sideband_area = 0;
    overflow = 1'b0;
    for (int sector = 0; sector < 4; sector++) begin
      int top;
      int left;
      top = 64 * (sector / 2);
      left = 64 * (sector % 2);
      if (row - reach <= top + 63 && row + reach >= top && column - reach <= left + 63 && column + reach >= left) begin
        signal += weight * 300 + row * 7 + column;
        sideband_hits += (row + column) % 1024;
        signal_area += radius * 8 + sector + 1;
        sideband_area += column * 3 + 5;
        overflow |= (weight == 255) && (sector == 0);
      end
    end
    rounded = (signal + 8) / 16;
    background = 16 * sideband_hits * signal_area / sideband_area;
    if (rounded > 65535) begin
      rounded = 65535;
      overflow = 1'b1;
    end
    if (background > 16383) begin
      background = 16383;
      overflow = 1'b1;
    end
    return {seed[36:29], 16'(rounded), 14'(background), 1'b0, overflow};
  endfunction

  // DRIVE AND CHECK
  always @(negedge clk_core) begin
    hit_valid = 1'b0;
    trk_valid = 1'b0;
    while (running && plan.size() > 0 && plan[0].cycle == cycle + 1) begin
      if (plan[0].track_bus) begin
        trk_valid = 1'b1;
        trk_sof = plan[0].sof;
        trk_data = plan[0].data[36:0];
      end else begin
        hit_valid = 1'b1;
        hit_sof = plan[0].sof;
        hit_data = plan[0].data;
      end
      void'(plan.pop_front());
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (running) begin
      while (expected.size() > 0 && expected[0].cycle < cycle) begin
        fail($sformatf("no result at cycle %0d", expected[0].cycle));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].cycle == cycle) begin
        checked++;
        if (res_valid !== 1'b1 || res_sof !== expected[0].sof || res_data !== expected[0].data)
          fail($sformatf("cycle %0d: valid %b sof %b data %h, expected sof %b data %h", cycle, res_valid,
                         res_sof, res_data, expected[0].sof, expected[0].data));
        void'(expected.pop_front());
      end else if (res_valid !== 1'b0 || res_sof !== 1'b0 || res_data !== 40'd0) begin
        fail($sformatf("cycle %0d: result bus not idle (valid %b data %h)", cycle, res_valid, res_data));
      end
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do @(negedge clk_cfg); while (!cfg_ack);
    read = cfg_rdata;
    cfg_req = 1'b0;
    do @(negedge clk_cfg); while (cfg_ack);
    if (cfg_rdata !== 32'd0) fail("cfg_rdata not zero after the acknowledge");
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read;
    access(1'b0, address, 32'd0, read);
    if (read !== value) fail($sformatf("%s reads %h, expected %h", name, read, value));
  endtask

  // CASES
  task automatic run_case(input string name, input longint span, input int counts [4]);
    logic [31:0] read;
    int first;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (30) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    expect_register("ID", 16'h0000, 32'h0ABE_0100);
    expect_register("SLOT", 16'h0002, {12'd0, 4'(RASTERIZERS), 16'(S)});
    expect_register("an unlisted address", 16'h8001, 32'd0);
    access(1'b1, 16'h0001, {20'd0, 4'(sideband_width), 4'd0, 4'(signal_width)}, read);
    expect_register("BANDS", 16'h0001, {20'd0, 4'(sideband_width), 4'd0, 4'(signal_width)});
    plan = words;
    plan.sort() with (item.cycle);
    first = checked;
    @(negedge clk_core);
    cycle = -3;
    running = 1'b1;
    while (cycle < span + 2 * S + 40) @(posedge clk_core);
    running = 1'b0;
    if (expected.size() != 0) fail($sformatf("%s: %0d results never came", name, expected.size()));
    expect_register("EVENTS", 16'h0003, counts[0]);
    expect_register("DROPPED", 16'h0004, counts[1]);
    expect_register("EARLY", 16'h0005, counts[2]);
    expect_register("LATE", 16'h0006, counts[3]);
    access(1'b1, 16'h0006, 32'd0, read);
    expect_register("LATE after a clear", 16'h0006, 32'd0);
    $display("case %s: %0d results", name, checked - first);
  endtask

  initial begin
    string  path;
    string  line;
    string  kind;
    string  name;
    int     file;
    int     fields;
    int     sof;
    int     track;
    longint at;
    longint span;
    longint start;
    logic [63:0] value;
    bit     used [$];
    int     counts [4];
    if ($value$plusargs("record_delay=%d", record_delay)) begin end
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "give +cases=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%s", kind);
      if (kind == "slot") begin
        int length;
        fields = $sscanf(line, "slot %d", length);
        if (length != S) $fatal(1, "%s is written for a slot of %0d cycles, not %0d", path, length, S);
      end else if (kind == "case") begin
        fields = $sscanf(line, "case %s", name);
        words.delete();
        expected.delete();
        used.delete();
      end else if (kind == "bands") begin
        fields = $sscanf(line, "bands %d %d", signal_width, sideband_width);
      end else if (kind == "span") begin
        fields = $sscanf(line, "span %d", span);
      end else if (kind == "hit" || kind == "trk") begin
        fields = $sscanf(line, "%s %d %d %h", kind, at, sof, value);
        words.push_back('{at, kind == "trk", sof[0], value[40:0]});
        used.push_back(1'b0);
      end else if (kind == "event") begin
        fields = $sscanf(line, "event %d %d", start, track);
        track = 0;
      end else if (kind == "result") begin
        logic [39:0] result;
        fields = $sscanf(line, "result %h", value);
        result = value[39:0];
        // A result that is not late takes the stand-in's sums of the event's seed with that ID.
        if (!result[1]) begin
          int found;
          found = -1;
          foreach (words[i]) begin
            if (found < 0 && !used[i] && words[i].track_bus && words[i].cycle >= start
                && words[i].data[36:29] == result[39:32]) found = i;
          end
          if (found < 0) $fatal(1, "case %s: no seed with ID %h", name, result[39:32]);
          used[found] = 1'b1;
          result = stand_in_result(words[found].data[36:0]);
        end
        expected.push_back('{start + 2 * S + track, result, track == 0});
        track++;
      end else if (kind == "counts") begin
        fields = $sscanf(line, "counts %d %d %d %d", counts[0], counts[1], counts[2], counts[3]);
        run_case(name, span, counts);
      end
    end
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
