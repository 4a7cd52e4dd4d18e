int wrong [];
int unknown [];
bit unload [CHAINS][SHIFT];
logic [CHAINS-1:0] observed [SHIFT];

initial begin
  int errors;
  int checked;
  string summary;
  wrong = new[GROUPS];
  unknown = new[GROUPS];
  scan_en = 1'b1;
  test_mode = 1'b1;
  scan_in = '0;

  // Load
  for (int edge_number = 0; edge_number < SHIFT; edge_number++) begin
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = SCAN_LOAD[chain][edge_number];
    end
  end

  // Capture
  // Exactly one edge with scan_en low. test_mode stays high, so the top's
  // resets bypass their synchronizers and stay deasserted.
  @(negedge clk_core);
  scan_in = '0;
  scan_en = 1'b0;
  @(negedge clk_core);
  scan_en = 1'b1;

  // Unload
  for (int step = 0; step < SHIFT; step++) begin
    if (step > 0) begin
      @(negedge clk_core);
    end
    observed[step] = scan_out;
  end

  // Check
  errors = 0;
  for (int check = 0; check < CHECKS; check++) begin
    logic value;
    value = observed[CHECK_STEP[check]][CHECK_CHAIN[check]];
    if (value === CHECK_VALUE[check]) begin
      continue;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[CHECK_GROUP[check]]++;
    end else begin
      wrong[CHECK_GROUP[check]]++;
    end
    errors++;
    if (errors <= 20) begin
      $error("%s: chain %0d unload step %0d is %b, expected %b", GROUP_NAME[CHECK_GROUP[check]],
             CHECK_CHAIN[check], CHECK_STEP[check], value, CHECK_VALUE[check]);
    end
  end

  // Result
  summary = "";
  for (int group = 0; group < GROUPS; group++) begin
    int bits;
    bits = 0;
    for (int check = 0; check < CHECKS; check++) begin
      bits += (CHECK_GROUP[check] == group);
    end
    $display("%s %s: %0d bits, %0d wrong, %0d unknown", GROUP_HOLDS[group] ? "hold" : "load",
             GROUP_NAME[group], bits, wrong[group], unknown[group]);
    summary = {summary, (group > 0) ? ", " : "", $sformatf("%s %s (%0d bits)", GROUP_HOLDS[group] ? "held" : "loaded",
               GROUP_NAME[group], bits)};
  end
  if (errors == 0) begin
    $display("SCAN CAPTURE PASS: %0d bits after one capture edge with scan_en low and test_mode high: %s",
             CHECKS, summary);
  end else begin
    $display("SCAN CAPTURE FAIL: %0d of %0d bits wrong after one capture edge with scan_en low and test_mode high: %s",
             errors, CHECKS, summary);
  end
  $finish;
end
