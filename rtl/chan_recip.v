// Exact reciprocal q = floor(2^23 / a) of a normalized 12-bit a, over STAGES stages (3 or 5).
// We run a radix-4 restoring division of six quotient digits. The first two digits come from
// compares of a with constants in the first stage, and the later stages take two digits each
// at three stages or one each at five.
// The remainder stays below a, so it needs 12 bits. a = 2048 is the one input whose quotient
// needs bit 12.
module chan_recip #(
  parameter STAGES = 3
) (
  input  wire        stage_clk,
  input  wire [11:0] divisor,
  output wire [12:0] quotient
);

  localparam DIGITS = (STAGES == 3) ? 2 : 1;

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

  // First stage: the first two digits D = floor(2^15 / a) come from compares with constants,
  // and the remainder is 2^15 - D*a.
  reg  [2:0]  multiple;
  integer     m;

  always @* begin
    multiple = 3'd0;
    for (m = 9; m < 16; m = m + 1)
      if (divisor <= 32768 / m)
        multiple = multiple + 3'd1;
  end

  wire [15:0] base_remainder = 16'd32768 - {divisor, 3'b000};
  wire [15:0] first_remainder = base_remainder - ({16{multiple[0]}} & {4'b0000, divisor})
                                - ({16{multiple[1]}} & {3'b000, divisor, 1'b0})
                                - ({16{multiple[2]}} & {2'b00, divisor, 2'b00});
  wire [13:0] triple_first = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  wire [11:0] divisor_line [1:STAGES];
  wire [13:0] triple_line [1:STAGES];
  wire [11:0] remainder_line [1:STAGES];
  wire [11:0] digits_line [1:STAGES];
  wire        exact_line [1:STAGES];

  reg  [11:0] divisor_one;
  reg  [13:0] triple_one;
  reg  [11:0] remainder_one;
  reg  [11:0] digits_one;
  reg         exact_one;

  always @(posedge stage_clk) begin
    divisor_one <= divisor;
    triple_one <= triple_first;
    remainder_one <= first_remainder[11:0];
    digits_one <= {8'd0, 1'b1, multiple};
    exact_one <= divisor == 12'd2048;
  end

  assign divisor_line[1] = divisor_one;
  assign triple_line[1] = triple_one;
  assign remainder_line[1] = remainder_one;
  assign digits_line[1] = digits_one;
  assign exact_line[1] = exact_one;

  // later stages
  genvar stage;
  genvar digit;

  generate
    for (stage = 1; stage < STAGES; stage = stage + 1) begin : digit_stage
      wire [11:0] remainder_chain [0:DIGITS];
      wire [11:0] digits_chain [0:DIGITS];

      assign remainder_chain[0] = remainder_line[stage];
      assign digits_chain[0] = digits_line[stage];

      for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digit_step
        wire [13:0] step = divide_step(remainder_chain[digit], divisor_line[stage], triple_line[stage]);

        assign remainder_chain[digit + 1] = step[11:0];
        assign digits_chain[digit + 1] = {digits_chain[digit][9:0], step[13:12]};
      end

      reg [11:0] divisor_reg;
      reg [13:0] triple_reg;
      reg [11:0] remainder_reg;
      reg [11:0] digits_reg;
      reg        exact_reg;

      always @(posedge stage_clk) begin
        divisor_reg <= divisor_line[stage];
        triple_reg <= triple_line[stage];
        remainder_reg <= remainder_chain[DIGITS];
        digits_reg <= digits_chain[DIGITS];
        exact_reg <= exact_line[stage];
      end

      assign divisor_line[stage + 1] = divisor_reg;
      assign triple_line[stage + 1] = triple_reg;
      assign remainder_line[stage + 1] = remainder_reg;
      assign digits_line[stage + 1] = digits_reg;
      assign exact_line[stage + 1] = exact_reg;
    end
  endgenerate

  assign quotient = exact_line[STAGES] ? 13'd4096 : {1'b0, digits_line[STAGES]};

endmodule
