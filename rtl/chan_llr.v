// Max-log LLRs of the whitened bin, scaled by the reciprocal whitened variance.
// The variance reciprocal q2 runs while the whitening finishes. With S = gain * q2 the scaled
// Gray PAM distances follow p_1 = -x' * S and p_k = |p_(k-1)| - (S << (11-k)), the same
// integers as d_k * S. The signs of p_k are those of the short distances d_k, which we form
// early from x', so the p chain stays in carry-save form and each p_k takes one adder in its
// rounding, whose shift and saturation follow in the next stage. At one tap the chain takes
// five stages after the products, with every fold, sum and saturation in a stage of its own
// step; with more taps it is packed into two stages, and the reciprocal into three.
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

  // First distances times gain, m_1 = -x' * gain, formed as x' * (-gain) in one multiplier.
  // -gain comes from a register, since the gain is static while items flow.
  reg signed [8:0]  gain_negative;

  always @(posedge clk)
    gain_negative <= -$signed({1'b0, gain});

  wire        [12:0] i_whitened = whitened[12:0];
  wire        [12:0] q_whitened = whitened[25:13];
  wire signed [21:0] i_gain = $signed(i_whitened) * gain_negative;
  wire signed [21:0] q_gain = $signed(q_whitened) * gain_negative;

  // One step of the short distances, d_k = |d_(k-1)| - 2^(11-k), in 14 bits. d_1 = -x' needs
  // the 14th bit at x' = -4096, and |d_1| = |x'|, so d_2 is formed from x' directly.
  function [13:0] distance_step;
    input [13:0]  value;
    input integer slot;
    begin
      distance_step = (value ^ {14{value[13]}}) + value[13] - (14'd1 << (11 - slot));
    end
  endfunction

  wire        i_first_negative = !i_whitened[12] && |i_whitened;
  wire        q_first_negative = !q_whitened[12] && |q_whitened;
  wire [13:0] i_distance_two = distance_step({i_whitened[12], i_whitened}, 2);
  wire [13:0] q_distance_two = distance_step({q_whitened[12], q_whitened}, 2);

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
    i_sign_q <= {i_distance_two[13], i_first_negative};
    q_sign_q <= {q_distance_two[13], q_first_negative};
  end

  // Q: -S = -gain * q2, and m_1 * q2 as two carry-save rows
  wire signed [13:0] quotient_signed = {1'b0, variance_quotient};
  wire signed [22:0] scale_negative = gain_negative * quotient_signed;
  wire [14*WIDTH-1:0] i_product_rows;
  wire [14*WIDTH-1:0] q_product_rows;
  wire [WIDTH-1:0]    i_product_sum;
  wire [WIDTH-1:0]    i_product_carry;
  wire [WIDTH-1:0]    q_product_sum;
  wire [WIDTH-1:0]    q_product_carry;

  chan_product_rows #(
    .A_WIDTH  (22),
    .B_WIDTH  (13),
    .B_SIGNED (0),
    .WIDTH    (WIDTH)
  ) u_i_rows (
    .a    (i_gain_q),
    .b    (variance_quotient),
    .rows (i_product_rows)
  );

  chan_product_rows #(
    .A_WIDTH  (22),
    .B_WIDTH  (13),
    .B_SIGNED (0),
    .WIDTH    (WIDTH)
  ) u_q_rows (
    .a    (q_gain_q),
    .b    (variance_quotient),
    .rows (q_product_rows)
  );

  chan_compress #(
    .ROWS  (14),
    .WIDTH (WIDTH)
  ) u_i_compress (
    .rows      (i_product_rows),
    .sum_row   (i_product_sum),
    .carry_row (i_product_carry)
  );

  chan_compress #(
    .ROWS  (14),
    .WIDTH (WIDTH)
  ) u_q_compress (
    .rows      (q_product_rows),
    .sum_row   (q_product_sum),
    .carry_row (q_product_carry)
  );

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
  reg [2*WIDTH-1:0] i_product_one;
  reg [2*WIDTH-1:0] q_product_one;
  reg        [4:0]  i_sign_one;
  reg        [4:0]  q_sign_one;
  reg        [5:0]  shift_i_one;
  reg        [5:0]  shift_q_one;
  reg  [WIDTH-1:0]  half_i_one;
  reg  [WIDTH-1:0]  half_q_one;
  reg        [3:0]  qam_one;

  always @(posedge stage_clk) begin
    scale_one <= scale_negative;
    i_product_one <= {i_product_carry, i_product_sum};
    q_product_one <= {q_product_carry, q_product_sum};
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

  // Rounding rshr(p, sh) in two steps: the sum p + 2^(sh-1), with the half added in the
  // carry-save rows ahead of the one adder, and in the next stage its shift, saturated to
  // +-31 from the bits above sh+4.
  function [WIDTH-1:0] round_sum;
    input [2*WIDTH-1:0] value;
    input [WIDTH-1:0]   half;
    reg   [WIDTH-1:0]   sum_row;
    reg   [WIDTH-1:0]   carry_row;
    begin
      sum_row = value[WIDTH-1:0] ^ value[WIDTH +: WIDTH] ^ half;
      carry_row = ((value[WIDTH-1:0] & value[WIDTH +: WIDTH]) | (value[WIDTH-1:0] & half) | (value[WIDTH +: WIDTH] & half)) << 1;
      round_sum = sum_row + carry_row;
    end
  endfunction

  function [5:0] round_llr;
    input [WIDTH-1:0]   total;
    input [5:0]         shift;
    reg   [WIDTH-1:0]   mask;
    reg   [WIDTH+5:0]   extended;
    reg   [5:0]         rounded;
    begin
      mask = {WIDTH{1'b1}} << (shift + 6'd5);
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

  // The chain, one axis at a time. Each p_k is folded from p_(k-1) in one stage and added
  // in the next, so no fold sits in front of an adder, and each sum is shifted and
  // saturated a stage later again. Stages A to D of the spread chain end in registers;
  // with more taps only the one after B remains.
  wire [2*WIDTH-1:0] first_rows [0:1];
  wire [WIDTH-1:0]   first_half [0:1];
  wire [5:0]         first_shift [0:1];
  wire [4:0]         first_sign [0:1];
  wire [35:0]        axis_llr [0:1];

  assign first_rows[0] = i_product_one;
  assign first_rows[1] = q_product_one;
  assign first_half[0] = half_i_one;
  assign first_half[1] = half_q_one;
  assign first_shift[0] = shift_i_one;
  assign first_shift[1] = shift_q_one;
  assign first_sign[0] = i_sign_one;
  assign first_sign[1] = q_sign_one;

  genvar axis;

  generate
    for (axis = 0; axis < 2; axis = axis + 1) begin : chain
      // A: p_2 and p_3 folded, p_1 added
      wire [2*WIDTH-1:0] second_next = fold(first_rows[axis], scale_one, first_sign[axis][0], 2);
      wire [2*WIDTH-1:0] third_next = fold(second_next, scale_one, first_sign[axis][1], 3);
      wire [WIDTH-1:0]   sum_one_next = round_sum(first_rows[axis], first_half[axis]);

      reg [2*WIDTH-1:0] second_a;
      reg [2*WIDTH-1:0] third_a;
      reg [WIDTH-1:0]   sum_one_a;
      reg [22:0]        scale_a;
      reg [2:0]         sign_a;
      reg [WIDTH-1:0]   half_a;
      reg [5:0]         shift_a;

      // B: p_2 and p_3 added, p_4 and p_5 folded, p_1 saturated
      wire [2*WIDTH-1:0] fourth_next = fold(third_a, scale_a, sign_a[0], 4);
      wire [2*WIDTH-1:0] fifth_next = fold(fourth_next, scale_a, sign_a[1], 5);
      wire [2*WIDTH-1:0] sums_b_next = {round_sum(third_a, half_a), round_sum(second_a, half_a)};
      wire [5:0]         llr_b_next = round_llr(sum_one_a, shift_a);

      reg [2*WIDTH-1:0] fourth_b;
      reg [2*WIDTH-1:0] fifth_b;
      reg [2*WIDTH-1:0] sums_b;
      reg [5:0]         llr_b;
      reg [22:0]        scale_b;
      reg               sign_b;
      reg [WIDTH-1:0]   half_b;
      reg [5:0]         shift_b;

      // C: p_4 and p_5 added, p_6 folded, p_2 and p_3 saturated
      wire [2*WIDTH-1:0] sixth_next = fold(fifth_b, scale_b, sign_b, 6);
      wire [2*WIDTH-1:0] sums_c_next = {round_sum(fifth_b, half_b), round_sum(fourth_b, half_b)};
      wire [17:0]        llr_c_next = {round_llr(sums_b[WIDTH +: WIDTH], shift_b), round_llr(sums_b[WIDTH-1:0], shift_b), llr_b};

      reg [2*WIDTH-1:0] sixth_c;
      reg [2*WIDTH-1:0] sums_c;
      reg [17:0]        llr_c;
      reg [WIDTH-1:0]   half_c;
      reg [5:0]         shift_c;

      // D: p_6 added, p_4 and p_5 saturated
      wire [WIDTH-1:0]   sum_six_next = round_sum(sixth_c, half_c);
      wire [29:0]        llr_d_next = {round_llr(sums_c[WIDTH +: WIDTH], shift_c), round_llr(sums_c[WIDTH-1:0], shift_c), llr_c};

      reg [WIDTH-1:0]   sum_six_d;
      reg [29:0]        llr_d;
      reg [5:0]         shift_d;

      if (SPREAD) begin : register_a
        always @(posedge stage_clk) begin
          second_a <= second_next;
          third_a <= third_next;
          sum_one_a <= sum_one_next;
          scale_a <= scale_one;
          sign_a <= first_sign[axis][4:2];
          half_a <= first_half[axis];
          shift_a <= first_shift[axis];
        end
      end else begin : pass_a
        always @* begin
          second_a = second_next;
          third_a = third_next;
          sum_one_a = sum_one_next;
          scale_a = scale_one;
          sign_a = first_sign[axis][4:2];
          half_a = first_half[axis];
          shift_a = first_shift[axis];
        end
      end

      always @(posedge stage_clk) begin
        fourth_b <= fourth_next;
        fifth_b <= fifth_next;
        sums_b <= sums_b_next;
        llr_b <= llr_b_next;
        scale_b <= scale_a;
        sign_b <= sign_a[2];
        half_b <= half_a;
        shift_b <= shift_a;
      end

      if (SPREAD) begin : register_cd
        always @(posedge stage_clk) begin
          sixth_c <= sixth_next;
          sums_c <= sums_c_next;
          llr_c <= llr_c_next;
          half_c <= half_b;
          shift_c <= shift_b;
          sum_six_d <= sum_six_next;
          llr_d <= llr_d_next;
          shift_d <= shift_c;
        end
      end else begin : pass_cd
        always @* begin
          sixth_c = sixth_next;
          sums_c = sums_c_next;
          llr_c = llr_c_next;
          half_c = half_b;
          shift_c = shift_b;
          sum_six_d = sum_six_next;
          llr_d = llr_d_next;
          shift_d = shift_c;
        end
      end

      // E: p_6 saturated
      assign axis_llr[axis] = {round_llr(sum_six_d, shift_d), llr_d};
    end
  endgenerate

  // qam for the slot order, through the chain's registers
  localparam QAM_DELAY = SPREAD ? 4 : 1;

  reg [4*QAM_DELAY-1:0] qam_line;

  generate
    if (SPREAD) begin : qam_spread
      always @(posedge stage_clk) begin
        qam_line <= {qam_line[4*QAM_DELAY-5:0], qam_one};
      end
    end else begin : qam_packed
      always @(posedge stage_clk) begin
        qam_line <= qam_one;
      end
    end
  endgenerate

  wire [3:0]  qam_four = qam_line[4*QAM_DELAY-4 +: 4];
  wire [35:0] llr_i = axis_llr[0];
  wire [35:0] llr_q = axis_llr[1];

  // E: slot order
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
