// Exact reciprocal q = floor(2^23 / a) of a normalized 12-bit a, over three stages.
// We run a radix-4 restoring division, two quotient digits a stage, from the partial
// remainder 2048 (the dividend bits above quotient bit 11). The remainder stays below a,
// so it needs 12 bits. a = 2048 is the one input whose quotient needs bit 12.
module chan_recip (
  input  wire        stage_clk,
  input  wire [11:0] divisor,
  output wire [12:0] quotient
);

  function [13:0] divide_step;
    input [11:0] remainder;
    input [11:0] single;
    input [13:0] triple;
    reg   [13:0] scaled;
    reg   [14:0] less_one;
    reg   [14:0] less_two;
    reg   [14:0] less_three;
    begin
      scaled = {remainder, 2'b00};
      less_one = {1'b0, scaled} - {3'b000, single};
      less_two = {1'b0, scaled} - {2'b00, single, 1'b0};
      less_three = {1'b0, scaled} - {1'b0, triple};
      if (!less_three[14])
        divide_step = {2'd3, less_three[11:0]};
      else if (!less_two[14])
        divide_step = {2'd2, less_two[11:0]};
      else if (!less_one[14])
        divide_step = {2'd1, less_one[11:0]};
      else
        divide_step = {2'd0, scaled[11:0]};
    end
  endfunction

  // first stage
  wire [13:0] triple_first = {2'b00, divisor} + {1'b0, divisor, 1'b0};
  wire        small_divisor = divisor <= 12'd2730;
  wire [13:0] first_subtrahend = small_divisor ? triple_first : {1'b0, divisor, 1'b0};
  wire [13:0] first_remainder = 14'd8192 - first_subtrahend;
  wire [1:0]  first_digit = small_divisor ? 2'd3 : 2'd2;
  wire [13:0] second_step = divide_step(first_remainder[11:0], divisor, triple_first);

  reg  [11:0] divisor_one;
  reg  [13:0] triple_one;
  reg  [11:0] remainder_one;
  reg  [3:0]  digits_one;
  reg         exact_one;

  always @(posedge stage_clk) begin
    divisor_one <= divisor;
    triple_one <= triple_first;
    remainder_one <= second_step[11:0];
    digits_one <= {first_digit, second_step[13:12]};
    exact_one <= divisor == 12'd2048;
  end

  // second stage
  wire [13:0] third_step = divide_step(remainder_one, divisor_one, triple_one);
  wire [13:0] fourth_step = divide_step(third_step[11:0], divisor_one, triple_one);

  reg  [11:0] divisor_two;
  reg  [13:0] triple_two;
  reg  [11:0] remainder_two;
  reg  [7:0]  digits_two;
  reg         exact_two;

  always @(posedge stage_clk) begin
    divisor_two <= divisor_one;
    triple_two <= triple_one;
    remainder_two <= fourth_step[11:0];
    digits_two <= {digits_one, third_step[13:12], fourth_step[13:12]};
    exact_two <= exact_one;
  end

  // third stage
  wire [13:0] fifth_step = divide_step(remainder_two, divisor_two, triple_two);
  wire [13:0] sixth_step = divide_step(fifth_step[11:0], divisor_two, triple_two);

  reg  [12:0] quotient_three;

  always @(posedge stage_clk) begin
    if (exact_two)
      quotient_three <= 13'd4096;
    else
      quotient_three <= {1'b0, digits_two, fifth_step[13:12], sixth_step[13:12]};
  end

  assign quotient = quotient_three;

endmodule
