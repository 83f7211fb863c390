// Max-log LLRs of the whitened bin, scaled by the reciprocal whitened variance.
// The variance reciprocal runs while the whitening finishes. The Gray PAM distances
// d_k are folded one bit at a time, multiplied by gain * q2, rounded by a shift that
// holds the record exponent and both leading-one positions, and saturated to 6 bits.
// Slot j carries I bits first, MSB first, then the Q bits.
module chan_llr #(
  parameter WINDOW_TAPS = 2
) (
  input  wire        clk,
  input  wire        advance,
  input  wire        test_enable,
  input  wire [7:0]  gain,
  input  wire [11:0] variance_divisor,
  input  wire [4:0]  variance_lead,
  input  wire [2:0]  exponent,
  input  wire [25:0] whitened,
  input  wire [3:0]  qam_whitened,
  output reg  [71:0] llr_word
);

  localparam EXP_SCALE = (WINDOW_TAPS == 3) ? 2 : 1;

  wire stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // variance reciprocal, three stages
  wire [12:0] variance_quotient;

  chan_recip u_variance_recip (
    .stage_clk (stage_clk),
    .divisor   (variance_divisor),
    .quotient  (variance_quotient)
  );

  reg [4:0] lead_one;
  reg [4:0] lead_two;
  reg [4:0] lead_three;
  reg [2:0] exponent_one;
  reg [2:0] exponent_two;
  reg [2:0] exponent_three;

  always @(posedge stage_clk) begin
    lead_one <= variance_lead;
    lead_two <= lead_one;
    lead_three <= lead_two;
    exponent_one <= exponent;
    exponent_two <= exponent_one;
    exponent_three <= exponent_two;
  end

  // Distance folding, d_k = |d_(k-1)| - 2^(11-k).
  function [13:0] fold;
    input signed [13:0] distance;
    input        [3:0]  bit_index;
    reg   signed [13:0] magnitude;
    begin
      magnitude = distance[13] ? -distance : distance;
      fold = magnitude - (14'sd1 <<< (4'd11 - bit_index));
    end
  endfunction

  // first fold stage: d1 to d3, d1 * gain
  // d1 = -x' is kept to 13 bits, so x' = -4096 gives d1 = -4096.
  wire        [12:0] i_negated = -whitened[12:0];
  wire        [12:0] q_negated = -whitened[25:13];
  wire signed [13:0] i_first = {i_negated[12], i_negated};
  wire signed [13:0] q_first = {q_negated[12], q_negated};
  wire signed [13:0] i_second = fold(i_first, 4'd2);
  wire signed [13:0] q_second = fold(q_first, 4'd2);
  wire signed [13:0] i_third = fold(i_second, 4'd3);
  wire signed [13:0] q_third = fold(q_second, 4'd3);
  wire signed [8:0]  gain_signed = {1'b0, gain};
  wire signed [21:0] i_first_gain = i_first * gain_signed;
  wire signed [21:0] q_first_gain = q_first * gain_signed;

  reg signed [13:0] i_third_one;
  reg signed [13:0] q_third_one;
  reg        [1:0]  i_negative_one;
  reg        [1:0]  q_negative_one;
  reg signed [21:0] i_first_gain_one;
  reg signed [21:0] q_first_gain_one;
  reg        [3:0]  qam_one;

  always @(posedge stage_clk) begin
    i_third_one <= i_third;
    q_third_one <= q_third;
    i_negative_one <= {i_second[13], i_first[13]};
    q_negative_one <= {q_second[13], q_first[13]};
    i_first_gain_one <= i_first_gain;
    q_first_gain_one <= q_first_gain;
    qam_one <= qam_whitened;
  end

  // second fold stage: signs of d3 to d5, d1 * gain * q2, gain * q2
  wire signed [13:0] i_fourth = fold(i_third_one, 4'd4);
  wire signed [13:0] q_fourth = fold(q_third_one, 4'd4);
  wire signed [13:0] i_fifth = fold(i_fourth, 4'd5);
  wire signed [13:0] q_fifth = fold(q_fourth, 4'd5);
  wire signed [13:0] quotient_signed = {1'b0, variance_quotient};
  wire signed [34:0] i_first_product = i_first_gain_one * quotient_signed;
  wire signed [34:0] q_first_product = q_first_gain_one * quotient_signed;
  wire signed [21:0] scale = gain_signed * quotient_signed;
  wire signed [21:0] scale_negative = -gain_signed * quotient_signed;

  // scale factor and rounding shifts
  wire [2:0]  bits_i_one = (qam_one + 4'd1) >> 1;
  wire [2:0]  bits_q_one = qam_one >> 1;
  wire [5:0]  exponent_term = 6'd30 + EXP_SCALE * exponent_three - lead_three;
  wire [5:0]  shift_i = exponent_term - bits_i_one;
  wire [5:0]  shift_q = exponent_term - ({bits_i_one, 1'b0} - bits_q_one);

  reg signed [34:0] i_first_two;
  reg signed [34:0] q_first_two;
  reg        [4:0]  i_negative_two;
  reg        [4:0]  q_negative_two;
  reg signed [21:0] scale_two;
  reg signed [21:0] scale_negative_two;
  reg        [5:0]  shift_i_two;
  reg        [5:0]  shift_q_two;
  reg        [3:0]  qam_two;

  always @(posedge stage_clk) begin
    i_first_two <= i_first_product;
    q_first_two <= q_first_product;
    i_negative_two <= {i_fifth[13], i_fourth[13], i_third_one[13], i_negative_one};
    q_negative_two <= {q_fifth[13], q_fourth[13], q_third_one[13], q_negative_one};
    scale_two <= scale;
    scale_negative_two <= scale_negative;
    shift_i_two <= shift_i;
    shift_q_two <= shift_q;
    qam_two <= qam_one;
  end

  // Products d_k * gain * q2. Folding gives d_k = (+-d_1) + sum over j of (+-2^(11-j)), with
  // the signs taken from the signs of d_1 to d_(k-1), so each product is +-M_1 plus shifted
  // copies of +-gain*q2. The +1 of negating M_1 goes into a zero low bit of the last copy.
  function [34:0] slot_product;
    input signed [34:0] first;
    input        [4:0]  negative;
    input signed [21:0] scale_positive;
    input signed [21:0] scale_negated;
    input integer       slot;
    reg                 flip;
    reg          [34:0] sum;
    reg          [34:0] row;
    integer             j;
    integer             i;
    begin
      flip = 1'b0;
      for (i = 1; i < slot; i = i + 1)
        flip = flip ^ negative[i - 1];
      sum = flip ? ~first : first;
      for (j = 2; j <= slot; j = j + 1) begin
        flip = 1'b0;
        for (i = j; i < slot; i = i + 1)
          flip = flip ^ negative[i - 1];
        row = flip ? {{13{scale_positive[21]}}, scale_positive} : {{13{scale_negated[21]}}, scale_negated};
        row = row << (11 - j);
        if (j == slot) begin
          flip = 1'b0;
          for (i = 1; i < slot; i = i + 1)
            flip = flip ^ negative[i - 1];
          row[0] = flip;
        end
        sum = sum + row;
      end
      slot_product = sum;
    end
  endfunction

  reg [12*35-1:0] product;
  integer p;

  always @* begin
    for (p = 0; p < 6; p = p + 1) begin
      product[35*p +: 35] = slot_product(i_first_two, i_negative_two, scale_two, scale_negative_two, p + 1);
      product[35*(p+6) +: 35] = slot_product(q_first_two, q_negative_two, scale_two, scale_negative_two, p + 1);
    end
  end

  reg [12*35-1:0] product_three;
  reg [5:0]       shift_i_three;
  reg [5:0]       shift_q_three;
  reg [3:0]       qam_three;

  always @(posedge stage_clk) begin
    product_three <= product;
    shift_i_three <= shift_i_two;
    shift_q_three <= shift_q_two;
    qam_three <= qam_two;
  end

  // rounding, saturation and slot order
  function [5:0] round_llr;
    input signed [34:0] value;
    input        [5:0]  shift;
    reg   signed [45:0] rounded;
    begin
      rounded = value;
      rounded = (rounded + (46'sd1 <<< (shift - 1))) >>> shift;
      if (rounded > 46'sd31)
        round_llr = 6'd31;
      else if (rounded < -46'sd31)
        round_llr = 6'b100001;
      else
        round_llr = rounded[5:0];
    end
  endfunction

  wire [2:0] bits_i_three = (qam_three + 4'd1) >> 1;
  wire [2:0] bits_q_three = qam_three >> 1;
  reg  [35:0] llr_i;
  reg  [35:0] llr_q;
  integer k;
  integer j;

  always @* begin
    for (k = 0; k < 6; k = k + 1) begin
      llr_i[6*k +: 6] = round_llr(product_three[35*k +: 35], shift_i_three);
      llr_q[6*k +: 6] = round_llr(product_three[35*(k+6) +: 35], shift_q_three);
    end
    llr_word = 72'd0;
    for (j = 0; j < 12; j = j + 1) begin
      for (k = 0; k < 6; k = k + 1) begin
        if (j == k && k < bits_i_three)
          llr_word[6*j +: 6] = llr_i[6*k +: 6];
        if (j == bits_i_three + k && k < bits_q_three)
          llr_word[6*j +: 6] = llr_q[6*k +: 6];
      end
    end
  end

endmodule
