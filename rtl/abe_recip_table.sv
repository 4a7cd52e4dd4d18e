// Reciprocal of a claim sum in units of 2^-10, rounded to nearest.
module abe_recip_table (
  input  logic [7:0]  claim_sum,
  output logic [10:0] reciprocal
);

  function automatic logic [10:0] entry(input int sum);
    if (sum == 0) begin
      return 11'd0;
    end
    return 11'((1024 + sum / 2) / sum);
  endfunction

  // CONSTANT TABLE
  logic [10:0] table_values [256];

  for (genvar sum = 0; sum < 256; sum++) begin : g_entry
    assign table_values[sum] = entry(sum);
  end

  assign reciprocal = table_values[claim_sum];

endmodule
