// Max-log LLRs of the whitened bin, scaled by the reciprocal whitened variance.
// The variance reciprocal q2 runs while the whitening finishes. With S = gain * q2 the scaled
// Gray PAM distances follow p_1 = -x' * S and p_k = |p_(k-1)| - (S << (11-k)), the same
// integers as d_k * S with one multiply per axis. Each p_k is rounded by a shift that holds
// the record exponent and the variance's leading-one position, and saturated to 6 bits.
// At one tap the chain takes two slots a stage over five stages; with more taps it is
// packed into three stages, and the reciprocal into three.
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

  reg signed [21:0] i_gain_q;
  reg signed [21:0] q_gain_q;
  reg        [3:0]  qam_q;

  always @(posedge stage_clk) begin
    i_gain_q <= i_gain;
    q_gain_q <= q_gain;
    qam_q <= qam_whitened;
  end

  // Q: S = gain * q2 and the partial products of m_1 * q2
  wire signed [7:0]  quotient_low = {1'b0, variance_quotient[6:0]};
  wire signed [6:0]  quotient_high = {1'b0, variance_quotient[12:7]};
  wire signed [13:0] quotient_signed = {1'b0, variance_quotient};
  wire signed [22:0] scale = gain_signed * quotient_signed;
  wire signed [29:0] i_low = i_gain_q * quotient_low;
  wire signed [28:0] i_high = i_gain_q * quotient_high;
  wire signed [29:0] q_low = q_gain_q * quotient_low;
  wire signed [28:0] q_high = q_gain_q * quotient_high;

  // rounding shifts, sh = 14 + ES*E + k2 - beff
  wire [2:0] bits_i_q = (qam_q + 4'd1) >> 1;
  wire [2:0] bits_q_q = qam_q >> 1;
  wire [5:0] exponent_term = 6'd14 + EXP_SCALE * exponent_q + lead_q;
  wire [5:0] shift_i = exponent_term - bits_i_q;
  wire [5:0] shift_q = exponent_term - ({bits_i_q, 1'b0} - bits_q_q);

  reg signed [22:0] scale_one;
  reg signed [29:0] i_low_one;
  reg signed [28:0] i_high_one;
  reg signed [29:0] q_low_one;
  reg signed [28:0] q_high_one;
  reg        [5:0]  shift_i_one;
  reg        [5:0]  shift_q_one;
  reg        [3:0]  qam_one;

  always @(posedge stage_clk) begin
    scale_one <= scale;
    i_low_one <= i_low;
    i_high_one <= i_high;
    q_low_one <= q_low;
    q_high_one <= q_high;
    shift_i_one <= shift_i;
    shift_q_one <= shift_q;
    qam_one <= qam_q;
  end

  // One fold, p_k = |p| - (S << (11-k)), as one add with the sign as carry in.
  function [WIDTH-1:0] fold;
    input [WIDTH-1:0] value;
    input [22:0]      scale_value;
    input integer     slot;
    reg   [WIDTH-1:0] negative_row;
    begin
      negative_row = {{(WIDTH-23){scale_value[22]}}, scale_value} << (11 - slot);
      negative_row = ~negative_row + 1'b1;
      fold = (value ^ {WIDTH{value[WIDTH-1]}}) + negative_row + value[WIDTH-1];
    end
  endfunction

  // Rounding rshr(p, sh) = ((p >>> (sh-1)) + 1) >>> 1, saturated to +-31. The saturation
  // is read from the shifted value, t >= 63 or t <= -64, so only its low 7 bits are added.
  function [5:0] round_llr;
    input [WIDTH-1:0] value;
    input [5:0]       shift;
    reg   [WIDTH-1:0] shifted;
    reg   [6:0]       rounded;
    begin
      shifted = $signed(value) >>> (shift - 6'd1);
      rounded = shifted[6:0] + 7'd1;
      if (!shifted[WIDTH-1] && (|shifted[WIDTH-2:6] || &shifted[5:0]))
        round_llr = 6'd31;
      else if (shifted[WIDTH-1] && (!(&shifted[WIDTH-2:6]) || shifted[5:0] == 6'd0))
        round_llr = 6'b100001;
      else
        round_llr = rounded[6:1];
    end
  endfunction

  // Q+1: p_1 and p_2
  wire signed [WIDTH-1:0] i_first = (i_high_one <<< 7) + i_low_one;
  wire signed [WIDTH-1:0] q_first = (q_high_one <<< 7) + q_low_one;
  wire [WIDTH-1:0]        i_second = fold(i_first, scale_one, 2);
  wire [WIDTH-1:0]        q_second = fold(q_first, scale_one, 2);

  // The register after Q+1, and the one after Q+3, exist only in the spread chain.
  reg [2*WIDTH-1:0] i_pair_two;
  reg [2*WIDTH-1:0] q_pair_two;
  reg [22:0]        scale_two;
  reg [5:0]         shift_i_two;
  reg [5:0]         shift_q_two;
  reg [3:0]         qam_two;

  generate
    if (SPREAD) begin : register_two
      always @(posedge stage_clk) begin
        i_pair_two <= {i_second, i_first};
        q_pair_two <= {q_second, q_first};
        scale_two <= scale_one;
        shift_i_two <= shift_i_one;
        shift_q_two <= shift_q_one;
        qam_two <= qam_one;
      end
    end else begin : pass_two
      always @* begin
        i_pair_two = {i_second, i_first};
        q_pair_two = {q_second, q_first};
        scale_two = scale_one;
        shift_i_two = shift_i_one;
        shift_q_two = shift_q_one;
        qam_two = qam_one;
      end
    end
  endgenerate

  // Q+2: p_3 and p_4, rounding of p_1 and p_2
  wire [WIDTH-1:0] i_third = fold(i_pair_two[WIDTH +: WIDTH], scale_two, 3);
  wire [WIDTH-1:0] q_third = fold(q_pair_two[WIDTH +: WIDTH], scale_two, 3);
  wire [WIDTH-1:0] i_fourth = fold(i_third, scale_two, 4);
  wire [WIDTH-1:0] q_fourth = fold(q_third, scale_two, 4);

  reg [2*WIDTH-1:0] i_pair_three;
  reg [2*WIDTH-1:0] q_pair_three;
  reg [11:0]        i_early_three;
  reg [11:0]        q_early_three;
  reg [22:0]        scale_three;
  reg [5:0]         shift_i_three;
  reg [5:0]         shift_q_three;
  reg [3:0]         qam_three;

  always @(posedge stage_clk) begin
    i_pair_three <= {i_fourth, i_third};
    q_pair_three <= {q_fourth, q_third};
    i_early_three <= {round_llr(i_pair_two[WIDTH +: WIDTH], shift_i_two), round_llr(i_pair_two[0 +: WIDTH], shift_i_two)};
    q_early_three <= {round_llr(q_pair_two[WIDTH +: WIDTH], shift_q_two), round_llr(q_pair_two[0 +: WIDTH], shift_q_two)};
    scale_three <= scale_two;
    shift_i_three <= shift_i_two;
    shift_q_three <= shift_q_two;
    qam_three <= qam_two;
  end

  // Q+3: p_5 and p_6, rounding of p_3 and p_4
  wire [WIDTH-1:0] i_fifth = fold(i_pair_three[WIDTH +: WIDTH], scale_three, 5);
  wire [WIDTH-1:0] q_fifth = fold(q_pair_three[WIDTH +: WIDTH], scale_three, 5);
  wire [WIDTH-1:0] i_sixth = fold(i_fifth, scale_three, 6);
  wire [WIDTH-1:0] q_sixth = fold(q_fifth, scale_three, 6);

  reg [2*WIDTH-1:0] i_pair_four;
  reg [2*WIDTH-1:0] q_pair_four;
  reg [23:0]        i_early_four;
  reg [23:0]        q_early_four;
  reg [5:0]         shift_i_four;
  reg [5:0]         shift_q_four;
  reg [3:0]         qam_four;

  wire [23:0] i_early_next = {round_llr(i_pair_three[WIDTH +: WIDTH], shift_i_three), round_llr(i_pair_three[0 +: WIDTH], shift_i_three), i_early_three};
  wire [23:0] q_early_next = {round_llr(q_pair_three[WIDTH +: WIDTH], shift_q_three), round_llr(q_pair_three[0 +: WIDTH], shift_q_three), q_early_three};

  generate
    if (SPREAD) begin : register_four
      always @(posedge stage_clk) begin
        i_pair_four <= {i_sixth, i_fifth};
        q_pair_four <= {q_sixth, q_fifth};
        i_early_four <= i_early_next;
        q_early_four <= q_early_next;
        shift_i_four <= shift_i_three;
        shift_q_four <= shift_q_three;
        qam_four <= qam_three;
      end
    end else begin : pass_four
      always @* begin
        i_pair_four = {i_sixth, i_fifth};
        q_pair_four = {q_sixth, q_fifth};
        i_early_four = i_early_next;
        q_early_four = q_early_next;
        shift_i_four = shift_i_three;
        shift_q_four = shift_q_three;
        qam_four = qam_three;
      end
    end
  endgenerate

  // Q+4: rounding of p_5 and p_6, slot order
  wire [35:0] llr_i = {round_llr(i_pair_four[WIDTH +: WIDTH], shift_i_four), round_llr(i_pair_four[0 +: WIDTH], shift_i_four), i_early_four};
  wire [35:0] llr_q = {round_llr(q_pair_four[WIDTH +: WIDTH], shift_q_four), round_llr(q_pair_four[0 +: WIDTH], shift_q_four), q_early_four};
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
