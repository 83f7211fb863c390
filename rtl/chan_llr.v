// Max-log LLRs of the whitened bin, scaled by the reciprocal whitened variance.
// The variance reciprocal q2 runs while the whitening finishes. With S = gain * q2 the scaled
// Gray PAM distances follow p_1 = -x' * S and p_k = |p_(k-1)| - (S << (11-k)), the same
// integers as d_k * S. The signs of p_k are those of the short distances d_k, which we form
// early from x', so the p chain stays in carry-save form and each p_k takes one adder in its
// rounding. At one tap the chain takes two slots a stage over three stages; with more taps it
// is packed into two stages, and the reciprocal into three.
module chan_llr #(
  parameter WINDOW_TAPS = 1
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
  localparam SPREAD = (WINDOW_TAPS == 1);
  localparam RECIP_STAGES = SPREAD ? 5 : 3;
  localparam WIDTH = 36;

  wire stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // variance reciprocal
  wire [12:0] variance_quotient;

  chan_recip #(
    .STAGES (RECIP_STAGES)
  ) u_variance_recip (
    .stage_clk (stage_clk),
    .divisor   (variance_divisor),
    .quotient  (variance_quotient)
  );

  reg [5*RECIP_STAGES-1:0] lead_line;
  reg [3*RECIP_STAGES-1:0] exponent_line;

  always @(posedge stage_clk) begin
    lead_line <= {lead_line[5*RECIP_STAGES-6:0], variance_lead};
    exponent_line <= {exponent_line[3*RECIP_STAGES-4:0], exponent};
  end

  wire [4:0] lead_q = lead_line[5*RECIP_STAGES-5 +: 5];
  wire [2:0] exponent_q = exponent_line[3*RECIP_STAGES-3 +: 3];

  // first distances times gain, m_1 = -x' * gain
  // x' = -4096 gives -x' = -4096 in 13 bits, as d_1 is defined.
  wire        [12:0] i_negated = -whitened[12:0];
  wire        [12:0] q_negated = -whitened[25:13];
  wire signed [8:0]  gain_signed = {1'b0, gain};
  wire signed [21:0] i_gain = $signed(i_negated) * gain_signed;
  wire signed [21:0] q_gain = $signed(q_negated) * gain_signed;

  // One step of the short distances, d_k = |d_(k-1)| - 2^(11-k). Only d_1 wraps in 13 bits,
  // so the later steps run in 14 bits and stay exact.
  function [13:0] distance_step;
    input [13:0]  value;
    input integer slot;
    begin
      distance_step = (value ^ {14{value[13]}}) + value[13] - (14'd1 << (11 - slot));
    end
  endfunction

  wire [13:0] i_distance_one = {i_negated[12], i_negated};
  wire [13:0] q_distance_one = {q_negated[12], q_negated};
  wire [13:0] i_distance_two = distance_step(i_distance_one, 2);
  wire [13:0] q_distance_two = distance_step(q_distance_one, 2);

  reg signed [21:0] i_gain_q;
  reg signed [21:0] q_gain_q;
  reg        [3:0]  qam_q;
  reg        [13:0] i_distance_q;
  reg        [13:0] q_distance_q;
  reg        [1:0]  i_sign_q;
  reg        [1:0]  q_sign_q;

  always @(posedge stage_clk) begin
    i_gain_q <= i_gain;
    q_gain_q <= q_gain;
    qam_q <= qam_whitened;
    i_distance_q <= i_distance_two;
    q_distance_q <= q_distance_two;
    i_sign_q <= {i_distance_two[13], i_distance_one[13]};
    q_sign_q <= {q_distance_two[13], q_distance_one[13]};
  end

  // Q: S = gain * q2, -S, and the partial products of m_1 * q2
  wire signed [7:0]  quotient_low = {1'b0, variance_quotient[6:0]};
  wire signed [6:0]  quotient_high = {1'b0, variance_quotient[12:7]};
  wire signed [13:0] quotient_signed = {1'b0, variance_quotient};
  wire signed [8:0]  gain_negative = -gain_signed;
  wire signed [22:0] scale_negative = gain_negative * quotient_signed;
  wire signed [29:0] i_low = i_gain_q * quotient_low;
  wire signed [28:0] i_high = i_gain_q * quotient_high;
  wire signed [29:0] q_low = q_gain_q * quotient_low;
  wire signed [28:0] q_high = q_gain_q * quotient_high;

  // later distance signs
  wire [13:0] i_distance_three = distance_step(i_distance_q, 3);
  wire [13:0] q_distance_three = distance_step(q_distance_q, 3);
  wire [13:0] i_distance_four = distance_step(i_distance_three, 4);
  wire [13:0] q_distance_four = distance_step(q_distance_three, 4);
  wire [13:0] i_distance_five = distance_step(i_distance_four, 5);
  wire [13:0] q_distance_five = distance_step(q_distance_four, 5);

  // Rounding shifts, sh = 14 + ES*E + k2 - beff. Every |p_k| is below 2^33, so any shift
  // above 34 rounds to 0 exactly as 34 does, and the clamp keeps p + 2^(sh-1) in 36 bits.
  wire [2:0] bits_i_q = (qam_q + 4'd1) >> 1;
  wire [2:0] bits_q_q = qam_q >> 1;
  wire [5:0] exponent_term = 6'd14 + EXP_SCALE * exponent_q + lead_q;
  wire [5:0] shift_i = exponent_term - bits_i_q;
  wire [5:0] shift_q = exponent_term - ({bits_i_q, 1'b0} - bits_q_q);
  wire [5:0] shift_i_clamped = (shift_i > 6'd34) ? 6'd34 : shift_i;
  wire [5:0] shift_q_clamped = (shift_q > 6'd34) ? 6'd34 : shift_q;
  wire [WIDTH-1:0] half_i = {{(WIDTH-1){1'b0}}, 1'b1} << (shift_i_clamped - 6'd1);
  wire [WIDTH-1:0] half_q = {{(WIDTH-1){1'b0}}, 1'b1} << (shift_q_clamped - 6'd1);

  reg signed [22:0] scale_one;
  reg signed [29:0] i_low_one;
  reg signed [28:0] i_high_one;
  reg signed [29:0] q_low_one;
  reg signed [28:0] q_high_one;
  reg        [4:0]  i_sign_one;
  reg        [4:0]  q_sign_one;
  reg        [5:0]  shift_i_one;
  reg        [5:0]  shift_q_one;
  reg  [WIDTH-1:0]  half_i_one;
  reg  [WIDTH-1:0]  half_q_one;
  reg        [3:0]  qam_one;

  always @(posedge stage_clk) begin
    scale_one <= scale_negative;
    i_low_one <= i_low;
    i_high_one <= i_high;
    q_low_one <= q_low;
    q_high_one <= q_high;
    i_sign_one <= {i_distance_five[13], i_distance_four[13], i_distance_three[13], i_sign_q};
    q_sign_one <= {q_distance_five[13], q_distance_four[13], q_distance_three[13], q_sign_q};
    shift_i_one <= shift_i_clamped;
    shift_q_one <= shift_q_clamped;
    half_i_one <= half_i;
    half_q_one <= half_q;
    qam_one <= qam_q;
  end

  // One fold in carry-save form, p_k = |p_(k-1)| - (S << (11-k)). A negative p is inverted
  // in both rows, and its +2 sits in bit 1 of the shifted -S row, which is always 0 there.
  function [2*WIDTH-1:0] fold;
    input [2*WIDTH-1:0] value;
    input [22:0]        scale_value;
    input               negative;
    input integer       slot;
    reg   [WIDTH-1:0]   sum_row;
    reg   [WIDTH-1:0]   carry_row;
    reg   [WIDTH-1:0]   scale_row;
    begin
      sum_row = value[WIDTH-1:0] ^ {WIDTH{negative}};
      carry_row = value[WIDTH +: WIDTH] ^ {WIDTH{negative}};
      scale_row = {{(WIDTH-23){scale_value[22]}}, scale_value} << (11 - slot);
      scale_row[1] = negative;
      fold[WIDTH-1:0] = sum_row ^ carry_row ^ scale_row;
      fold[WIDTH +: WIDTH] = ((sum_row & carry_row) | (sum_row & scale_row) | (carry_row & scale_row)) << 1;
    end
  endfunction

  // Rounding rshr(p, sh) saturated to +-31, with the half added in the carry-save rows ahead
  // of the one adder. The saturation is read from the bits above sh+4.
  function [5:0] round_llr;
    input [2*WIDTH-1:0] value;
    input [WIDTH-1:0]   half;
    input [5:0]         shift;
    reg   [WIDTH-1:0]   mask;
    reg   [WIDTH-1:0]   sum_row;
    reg   [WIDTH-1:0]   carry_row;
    reg   [WIDTH-1:0]   total;
    reg   [WIDTH+5:0]   extended;
    reg   [5:0]         rounded;
    begin
      mask = {WIDTH{1'b1}} << (shift + 6'd5);
      sum_row = value[WIDTH-1:0] ^ value[WIDTH +: WIDTH] ^ half;
      carry_row = ((value[WIDTH-1:0] & value[WIDTH +: WIDTH]) | (value[WIDTH-1:0] & half) | (value[WIDTH +: WIDTH] & half)) << 1;
      total = sum_row + carry_row;
      extended = {{6{total[WIDTH-1]}}, total};
      rounded = extended >> shift;
      if (!total[WIDTH-1] && |(total & mask))
        round_llr = 6'd31;
      else if (total[WIDTH-1] && !(&(total | ~mask)))
        round_llr = 6'b100001;
      else if (rounded == 6'b100000)
        round_llr = 6'b100001;
      else
        round_llr = rounded;
    end
  endfunction

  // Q+1: rounding of p_1 and p_2, p_1 as its two product rows
  wire [WIDTH-1:0]   i_high_row = {{(WIDTH-29){i_high_one[28]}}, i_high_one} << 7;
  wire [WIDTH-1:0]   q_high_row = {{(WIDTH-29){q_high_one[28]}}, q_high_one} << 7;
  wire [2*WIDTH-1:0] i_first = {i_high_row, {{(WIDTH-30){i_low_one[29]}}, i_low_one}};
  wire [2*WIDTH-1:0] q_first = {q_high_row, {{(WIDTH-30){q_low_one[29]}}, q_low_one}};
  wire [2*WIDTH-1:0] i_second = fold(i_first, scale_one, i_sign_one[0], 2);
  wire [2*WIDTH-1:0] q_second = fold(q_first, scale_one, q_sign_one[0], 2);
  wire [2*WIDTH-1:0] i_third_next = fold(i_second, scale_one, i_sign_one[1], 3);
  wire [2*WIDTH-1:0] q_third_next = fold(q_second, scale_one, q_sign_one[1], 3);
  wire [11:0]        i_early_next = {round_llr(i_second, half_i_one, shift_i_one), round_llr(i_first, half_i_one, shift_i_one)};
  wire [11:0]        q_early_next = {round_llr(q_second, half_q_one, shift_q_one), round_llr(q_first, half_q_one, shift_q_one)};

  // The register after Q+1, and the one after Q+3, exist only in the spread chain.
  reg [2*WIDTH-1:0] i_third;
  reg [2*WIDTH-1:0] q_third;
  reg [11:0]        i_early_two;
  reg [11:0]        q_early_two;
  reg [22:0]        scale_two;
  reg [4:0]         i_sign_two;
  reg [4:0]         q_sign_two;
  reg [5:0]         shift_i_two;
  reg [5:0]         shift_q_two;
  reg [WIDTH-1:0]   half_i_two;
  reg [WIDTH-1:0]   half_q_two;
  reg [3:0]         qam_two;

  generate
    if (SPREAD) begin : register_two
      always @(posedge stage_clk) begin
        i_third <= i_third_next;
        q_third <= q_third_next;
        i_early_two <= i_early_next;
        q_early_two <= q_early_next;
        scale_two <= scale_one;
        i_sign_two <= i_sign_one;
        q_sign_two <= q_sign_one;
        shift_i_two <= shift_i_one;
        shift_q_two <= shift_q_one;
        half_i_two <= half_i_one;
        half_q_two <= half_q_one;
        qam_two <= qam_one;
      end
    end else begin : pass_two
      always @* begin
        i_third = i_third_next;
        q_third = q_third_next;
        i_early_two = i_early_next;
        q_early_two = q_early_next;
        scale_two = scale_one;
        i_sign_two = i_sign_one;
        q_sign_two = q_sign_one;
        shift_i_two = shift_i_one;
        shift_q_two = shift_q_one;
        half_i_two = half_i_one;
        half_q_two = half_q_one;
        qam_two = qam_one;
      end
    end
  endgenerate

  // Q+2: rounding of p_3 and p_4
  wire [2*WIDTH-1:0] i_fourth = fold(i_third, scale_two, i_sign_two[2], 4);
  wire [2*WIDTH-1:0] q_fourth = fold(q_third, scale_two, q_sign_two[2], 4);
  wire [2*WIDTH-1:0] i_fifth_next = fold(i_fourth, scale_two, i_sign_two[3], 5);
  wire [2*WIDTH-1:0] q_fifth_next = fold(q_fourth, scale_two, q_sign_two[3], 5);

  reg [2*WIDTH-1:0] i_fifth;
  reg [2*WIDTH-1:0] q_fifth;
  reg [23:0]        i_early_three;
  reg [23:0]        q_early_three;
  reg [22:0]        scale_three;
  reg               i_sign_three;
  reg               q_sign_three;
  reg [5:0]         shift_i_three;
  reg [5:0]         shift_q_three;
  reg [WIDTH-1:0]   half_i_three;
  reg [WIDTH-1:0]   half_q_three;
  reg [3:0]         qam_three;

  always @(posedge stage_clk) begin
    i_fifth <= i_fifth_next;
    q_fifth <= q_fifth_next;
    i_early_three <= {round_llr(i_fourth, half_i_two, shift_i_two), round_llr(i_third, half_i_two, shift_i_two), i_early_two};
    q_early_three <= {round_llr(q_fourth, half_q_two, shift_q_two), round_llr(q_third, half_q_two, shift_q_two), q_early_two};
    scale_three <= scale_two;
    i_sign_three <= i_sign_two[4];
    q_sign_three <= q_sign_two[4];
    shift_i_three <= shift_i_two;
    shift_q_three <= shift_q_two;
    half_i_three <= half_i_two;
    half_q_three <= half_q_two;
    qam_three <= qam_two;
  end

  // Q+3: rounding of p_5 and p_6
  wire [2*WIDTH-1:0] i_sixth = fold(i_fifth, scale_three, i_sign_three, 6);
  wire [2*WIDTH-1:0] q_sixth = fold(q_fifth, scale_three, q_sign_three, 6);
  wire [35:0]        i_llr_next = {round_llr(i_sixth, half_i_three, shift_i_three), round_llr(i_fifth, half_i_three, shift_i_three), i_early_three};
  wire [35:0]        q_llr_next = {round_llr(q_sixth, half_q_three, shift_q_three), round_llr(q_fifth, half_q_three, shift_q_three), q_early_three};

  reg [35:0] llr_i;
  reg [35:0] llr_q;
  reg [3:0]  qam_four;

  generate
    if (SPREAD) begin : register_four
      always @(posedge stage_clk) begin
        llr_i <= i_llr_next;
        llr_q <= q_llr_next;
        qam_four <= qam_three;
      end
    end else begin : pass_four
      always @* begin
        llr_i = i_llr_next;
        llr_q = q_llr_next;
        qam_four = qam_three;
      end
    end
  endgenerate

  // Q+4: slot order
  wire [2:0]  bits_i_four = (qam_four + 4'd1) >> 1;
  wire [2:0]  bits_q_four = qam_four >> 1;
  integer k;
  integer j;

  always @* begin
    llr_word = 72'd0;
    for (j = 0; j < 12; j = j + 1) begin
      for (k = 0; k < 6; k = k + 1) begin
        if (j == k && k < bits_i_four)
          llr_word[6*j +: 6] = llr_i[6*k +: 6];
        if (j == bits_i_four + k && k < bits_q_four)
          llr_word[6*j +: 6] = llr_q[6*k +: 6];
      end
    end
  end

endmodule
