localparam int PATTERN = 64;

int errors = 0;
bit stream [CHAINS][$];

function automatic int longest_chain();
  int longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
  end
  return longest;
endfunction

task automatic drive(input int cycle);
  for (int chain = 0; chain < CHAINS; chain++) begin
    bit value;
    value = (cycle == 0) ? 1'b1 : (cycle < PATTERN) ? 1'($urandom) : 1'b0;
    stream[chain].push_back(value);
    scan_in[chain] = value;
  end
endtask

initial begin
  int longest;
  longest = longest_chain();
  scan_in = '0;

  // Flush
  repeat (longest + 2) @(negedge clk_core);

  // Pattern
  drive(0);
  for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
    @(posedge clk_core);
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  entered;
      bit  expected;
      // A bit leaves a chain its length of edges after it entered, inverted
      // when the chain holds an odd number of inversions.
      entered = cycle - (CHAIN_LENGTH[chain] - 1);
      expected = ((entered >= 0) ? stream[chain][entered] : 1'b0) ^ CHAIN_INVERTS[chain];
      if (scan_out[chain] !== expected) begin
        errors++;
        if (errors <= 20) begin
          $error("chain %0d after edge %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end
    drive(cycle + 1);
  end

  // Result
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
  end
  if (errors == 0) begin
    $display("SCAN SHIFT PASS: %0d chains, the pattern arrived intact after exactly each chain's length", CHAINS);
  end else begin
    $display("SCAN SHIFT FAIL: %0d wrong bits", errors);
  end
  $finish;
end
