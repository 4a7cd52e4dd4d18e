// Bench of the finalize pass against vectors computed from the specification's formulas.
`timescale 1ns/1ps
module finalize_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        read_valid = 1'b0;
  logic [24:0] read_signal;
  logic [14:0] read_sideband_hits;
  logic [14:0] read_signal_area;
  logic [14:0] read_sideband_area;
  logic        read_overflow;
  logic        missing;
  logic [7:0]  read_ident;
  logic        result_valid;
  logic [39:0] result;

  // A missing record makes the track late, like a lost word of its event.
  abe_finalize dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_valid         (read_valid),
    .read_signal        (read_signal),
    .read_sideband_hits (read_sideband_hits),
    .read_signal_area   (read_signal_area),
    .read_sideband_area (read_sideband_area),
    .read_overflow      (read_overflow),
    .read_targets       ({3'd0, missing}),
    .read_received      (4'd0),
    .read_ident         (read_ident),
    .event_lost         (1'b0),
    .result_valid       (result_valid),
    .result             (result)
  );

  always #5 clk = !clk;

  logic [39:0] expected [$];
  int          errors = 0;
  int          count = 0;

  always @(posedge clk) begin
    if (result_valid) begin
      logic [39:0] wanted;
      wanted = expected.pop_front();
      count++;
      if (result !== wanted) begin
        errors++;
        if (errors <= 10) $display("ERROR got %h, expected %h", result, wanted);
      end
    end
  end

  initial begin
    string       path;
    int          file;
    logic [63:0] fields [8];
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "give +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    #20 rst_n = 1'b1;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                   fields[4], fields[5], fields[6], fields[7]) == 8) begin
      @(negedge clk);
      read_valid = 1'b1;
      read_signal = fields[0][24:0];
      read_sideband_hits = fields[1][14:0];
      read_signal_area = fields[2][14:0];
      read_sideband_area = fields[3][14:0];
      read_overflow = fields[4][0];
      missing = fields[5][0];
      read_ident = fields[6][7:0];
      expected.push_back(fields[7][39:0]);
    end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (expected.size() != 0) errors++;
    $display("%0d vectors", count);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
