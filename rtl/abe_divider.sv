// Radix-4 pipelined divider of 16 x product by a 15-bit divisor, quotient saturating at 2^14.
module abe_divider #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [28:0]          in_product,
  input  logic [14:0]          in_divisor,
  input  logic [15:0]          in_triple,     // 3 x divisor
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [13:0]          out_quotient,
  output logic                 out_saturated,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // The numerator is 16 x product. Once the quotient is known to be below 2^14, every
  // partial remainder is below the divisor, so each radix-4 step works on 16 bits.
  function automatic logic [15:0] divide_step(
    input logic [15:0] partial,
    input logic [14:0] divisor,
    input logic [15:0] triple
  );
    logic [16:0] minus_one;
    logic [16:0] minus_two;
    logic [16:0] minus_three;
    minus_one = {1'b0, partial} - {2'b00, divisor};
    minus_two = {1'b0, partial} - {1'b0, divisor, 1'b0};
    minus_three = {1'b0, partial} - {1'b0, triple};
    if (!minus_three[16]) begin
      return {2'd3, minus_three[13:0]};
    end else if (!minus_two[16]) begin
      return {2'd2, minus_two[13:0]};
    end else if (!minus_one[16]) begin
      return {2'd1, minus_one[13:0]};
    end
    return {2'd0, partial[13:0]};
  endfunction

  // STAGE 1: SATURATION AND QUOTIENT BITS 13:10
  logic [15:0] step1;
  logic [15:0] step2;

  assign step1 = divide_step(in_product[23:8], in_divisor, in_triple);
  assign step2 = divide_step({step1[13:0], in_product[7:6]}, in_divisor, in_triple);

  logic                 first_valid;
  logic [13:0]          first_remainder;
  logic [3:0]           first_quotient;
  logic [5:0]           first_product;
  logic [14:0]          first_divisor;
  logic [15:0]          first_triple;
  logic                 first_saturated;
  logic [TAG_WIDTH-1:0] first_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_remainder <= 14'd0;
      first_quotient <= 4'd0;
      first_product <= 6'd0;
      first_divisor <= 15'd0;
      first_triple <= 16'd0;
      first_saturated <= 1'b0;
      first_tag <= '0;
    end else begin
      first_valid <= in_valid;
      first_remainder <= step2[13:0];
      first_quotient <= {step1[15:14], step2[15:14]};
      first_product <= in_product[5:0];
      first_divisor <= in_divisor;
      first_triple <= in_triple;
      first_saturated <= {4'd0, in_product[28:10]} >= {8'd0, in_divisor};
      first_tag <= in_tag;
    end
  end

  // STAGE 2: QUOTIENT BITS 9:6
  logic [15:0] step3;
  logic [15:0] step4;

  assign step3 = divide_step({first_remainder, first_product[5:4]}, first_divisor, first_triple);
  assign step4 = divide_step({step3[13:0], first_product[3:2]}, first_divisor, first_triple);

  logic                 second_valid;
  logic [13:0]          second_remainder;
  logic [7:0]           second_quotient;
  logic [1:0]           second_product;
  logic [14:0]          second_divisor;
  logic [15:0]          second_triple;
  logic                 second_saturated;
  logic [TAG_WIDTH-1:0] second_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_remainder <= 14'd0;
      second_quotient <= 8'd0;
      second_product <= 2'd0;
      second_divisor <= 15'd0;
      second_triple <= 16'd0;
      second_saturated <= 1'b0;
      second_tag <= '0;
    end else begin
      second_valid <= first_valid;
      second_remainder <= step4[13:0];
      second_quotient <= {first_quotient, step3[15:14], step4[15:14]};
      second_product <= first_product[1:0];
      second_divisor <= first_divisor;
      second_triple <= first_triple;
      second_saturated <= first_saturated;
      second_tag <= first_tag;
    end
  end

  // STAGE 3: QUOTIENT BITS 5:2
  logic [15:0] step5;
  logic [15:0] step6;

  assign step5 = divide_step({second_remainder, second_product}, second_divisor, second_triple);
  assign step6 = divide_step({step5[13:0], 2'b00}, second_divisor, second_triple);

  logic                 third_valid;
  logic [13:0]          third_remainder;
  logic [11:0]          third_quotient;
  logic [14:0]          third_divisor;
  logic [15:0]          third_triple;
  logic                 third_saturated;
  logic [TAG_WIDTH-1:0] third_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_valid <= 1'b0;
      third_remainder <= 14'd0;
      third_quotient <= 12'd0;
      third_divisor <= 15'd0;
      third_triple <= 16'd0;
      third_saturated <= 1'b0;
      third_tag <= '0;
    end else begin
      third_valid <= second_valid;
      third_remainder <= step6[13:0];
      third_quotient <= {second_quotient, step5[15:14], step6[15:14]};
      third_divisor <= second_divisor;
      third_triple <= second_triple;
      third_saturated <= second_saturated;
      third_tag <= second_tag;
    end
  end

  // LAST STEP: QUOTIENT BITS 1:0
  logic [15:0] last_partial;
  logic [1:0]  last_digit;

  assign last_partial = {third_remainder, 2'b00};

  always_comb begin
    if (last_partial >= third_triple) begin
      last_digit = 2'd3;
    end else if (last_partial >= {third_divisor, 1'b0}) begin
      last_digit = 2'd2;
    end else if (last_partial >= {1'b0, third_divisor}) begin
      last_digit = 2'd1;
    end else begin
      last_digit = 2'd0;
    end
  end

  assign out_valid = third_valid;
  assign out_quotient = {third_quotient, last_digit};
  assign out_saturated = third_saturated;
  assign out_tag = third_tag;

endmodule
