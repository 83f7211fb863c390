// Residual power and correlations (S4) and the record update at the write point (S5).
// S4 scales p0 and the correlations up by 2^(B-s), where B = 7 * ES covers the largest record
// exponent, so that the update P' = P + ((p0-P) >>> s) equals floor(Z / 2^(B - ES*E)) with
// Z = Pm*(2^B - 2^(B-s)) + (p0 << (B-s) >> ES*E), and likewise for each correlation.
// S5 forms Z for all eight fresh exponents at once, finds each case's new exponent from the
// leading bits of its Z, and lets the fresh exponent choose a case at the end.
module chan_stats #(
  parameter WINDOW_TAPS = 1
) (
  input  wire                      clk,
  input  wire                      advance,
  input  wire                      test_enable,
  input  wire [2:0]                avg_shift,
  input  wire [15:0]               scaled_s4,
  input  wire [16*WINDOW_TAPS-1:0] history_s4,
  input  wire [WINDOW_TAPS-1:0]    lag_valid_s4,
  input  wire [31:0]               fresh_record,
  output reg  [31:0]               update_record
);

  localparam TAPS = WINDOW_TAPS;
  localparam PM_BITS = (TAPS == 3) ? 5 : 9;
  localparam RM_BITS = (TAPS == 1) ? 10 : ((TAPS == 2) ? 5 : 4);
  localparam EXP_SCALE = (TAPS == 3) ? 2 : 1;
  localparam R_SHIFT = (TAPS == 1) ? 0 : ((TAPS == 2) ? 5 : 1);
  localparam PM_LSB = (TAPS == 3) ? 24 : 20;
  localparam BASE = 7 * EXP_SCALE;
  localparam SHIFT_MAX = BASE + 7 * EXP_SCALE;
  localparam POWER_WIDTH = 16 + BASE;
  localparam CORR_WIDTH = 17 + BASE;
  localparam Z_WIDTH = POWER_WIDTH + 1;
  localparam ZR_WIDTH = CORR_WIDTH + 1;

  wire stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // decay shift
  wire [2:0] decay = (avg_shift == 3'd0) ? 3'd1 : avg_shift;
  wire [4:0] scale_up = BASE - decay;

  // S4: power and correlations
  wire signed [7:0]  sample_re = scaled_s4[7:0];
  wire signed [7:0]  sample_im = scaled_s4[15:8];
  wire        [15:0] power = sample_re * sample_re + sample_im * sample_im;

  reg  [POWER_WIDTH-1:0]        power_s5;
  reg  [2*CORR_WIDTH*TAPS-1:0]  correlation_s5;
  reg  [TAPS-1:0]               lag_valid_s5;

  reg  [2*CORR_WIDTH*TAPS-1:0]  correlation_s4;
  reg  signed [16:0]            correlation_re;
  reg  signed [16:0]            correlation_im;
  reg  signed [7:0]             lag_re;
  reg  signed [7:0]             lag_im;
  reg  signed [CORR_WIDTH-1:0]  correlation_wide;
  integer t;

  always @* begin
    correlation_s4 = {2*CORR_WIDTH*TAPS{1'b0}};
    for (t = 0; t < TAPS; t = t + 1) begin
      lag_re = history_s4[16*t +: 8];
      lag_im = history_s4[16*t+8 +: 8];
      correlation_re = sample_re * lag_re + sample_im * lag_im;
      correlation_im = sample_im * lag_re - sample_re * lag_im;
      correlation_wide = correlation_re;
      correlation_s4[2*CORR_WIDTH*t +: CORR_WIDTH] = correlation_wide <<< scale_up;
      correlation_wide = correlation_im;
      correlation_s4[2*CORR_WIDTH*t+CORR_WIDTH +: CORR_WIDTH] = correlation_wide <<< scale_up;
    end
  end

  always @(posedge stage_clk) begin
    power_s5 <= {{BASE{1'b0}}, power} << scale_up;
    correlation_s5 <= correlation_s4;
    lag_valid_s5 <= lag_valid_s4;
  end

  // S5: fresh record fields
  wire [2:0]         exponent = fresh_record[31:29];
  wire [PM_BITS-1:0] mantissa = fresh_record[PM_LSB +: PM_BITS];
  wire [7:0]         exponent_onehot = 8'd1 << exponent;

  // The mantissa's decay term is a select on the static shift, so it costs one gate level.
  wire [7:0]         decay_onehot = 8'd1 << decay;
  wire [Z_WIDTH-1:0] mantissa_high = {{(Z_WIDTH-PM_BITS){1'b0}}, mantissa} << BASE;
  reg  [Z_WIDTH-1:0] mantissa_low;
  integer d;

  always @* begin
    mantissa_low = {Z_WIDTH{1'b0}};
    for (d = 1; d < 8; d = d + 1)
      if (decay_onehot[d])
        mantissa_low = mantissa_low | ({{(Z_WIDTH-PM_BITS){1'b0}}, mantissa} << (BASE - d));
  end

  // Power term Z for each possible fresh exponent. Every case sees its own sample shift and
  // only the shifts that give a new exponent from E-1 to 7, and the fresh exponent picks a
  // case at the end, so the exponent decode stays off the adder and leading-one search.
  // A packed record with E > 0 holds P >= 2^(PMBITS-ES) << ES*E, and P' >= P/2, so the new
  // exponent never falls by more than one.
  wire [63:0]              first_case;
  wire [8*PM_BITS-1:0]     mantissa_case;
  genvar e;

  generate
    for (e = 0; e < 8; e = e + 1) begin : exponent_case
      wire [Z_WIDTH-1:0] sample = {1'b0, power_s5} >> (EXP_SCALE * e);
      wire [Z_WIDTH-1:0] low_inverted = ~mantissa_low;
      wire [Z_WIDTH-1:0] partial_sum = mantissa_high ^ low_inverted ^ sample;
      wire [Z_WIDTH-1:0] partial_carry = (mantissa_high & low_inverted) | (mantissa_high & sample) | (low_inverted & sample);

      // The free carry slot at bit 0 takes the +1 of the subtraction.
      wire [Z_WIDTH-1:0] power_sum = partial_sum + {partial_carry[Z_WIDTH-2:0], 1'b1};

      reg [7:0]         fits;
      reg [7:0]         first;
      reg [PM_BITS-1:0] mantissa_new;
      reg [Z_WIDTH-1:0] power_shifted;
      integer m;

      always @* begin
        for (m = 0; m < 8; m = m + 1)
          fits[m] = m + 1 >= e && (m == 7 || ((power_sum >> (BASE + EXP_SCALE * (m - e))) >> PM_BITS) == 0);
        first[0] = fits[0];
        for (m = 1; m < 8; m = m + 1)
          first[m] = fits[m] && !fits[m - 1];
        mantissa_new = {PM_BITS{1'b0}};
        for (m = 0; m < 8; m = m + 1) begin
          power_shifted = power_sum >> (BASE + EXP_SCALE * (m - e));
          if (first[m] && (power_shifted >> PM_BITS) == 0)
            mantissa_new = mantissa_new | power_shifted[PM_BITS-1:0];
          else if (first[m])
            mantissa_new = {PM_BITS{1'b1}};
        end
      end

      assign first_case[8*e +: 8] = first;
      assign mantissa_case[PM_BITS*e +: PM_BITS] = mantissa_new;
    end
  endgenerate

  // new exponent, mantissa and correlation shift of the fresh case
  reg [7:0]           exponent_new_onehot;
  reg [PM_BITS-1:0]   mantissa_new;
  reg [SHIFT_MAX:0]   shift_onehot;
  reg [2:0]           exponent_new;
  integer f;
  integer g;

  always @* begin
    exponent_new_onehot = 8'd0;
    mantissa_new = {PM_BITS{1'b0}};
    shift_onehot = {(SHIFT_MAX+1){1'b0}};
    for (f = 0; f < 8; f = f + 1) begin
      if (exponent_onehot[f])
        mantissa_new = mantissa_new | mantissa_case[PM_BITS*f +: PM_BITS];
      for (g = 0; g < 8; g = g + 1) begin
        if (exponent_onehot[f] && first_case[8*f + g]) begin
          exponent_new_onehot[g] = 1'b1;
          shift_onehot[BASE + EXP_SCALE * (g - f)] = 1'b1;
        end
      end
    end
    exponent_new = 3'd0;
    for (g = 0; g < 8; g = g + 1)
      if (exponent_new_onehot[g])
        exponent_new = exponent_new | g[2:0];
  end

  // Samples selected by the one-hot exponent, so that no shifter sits behind the record read.
  reg [2*ZR_WIDTH*TAPS-1:0]  correlation_selected;
  reg signed [ZR_WIDTH-1:0]  correlation_scaled;
  integer h;
  integer c;

  always @* begin
    correlation_selected = {2*ZR_WIDTH*TAPS{1'b0}};
    for (h = 0; h < 8; h = h + 1) begin
      for (c = 0; c < 2 * TAPS; c = c + 1) begin
        correlation_scaled = $signed(correlation_s5[CORR_WIDTH*c +: CORR_WIDTH]);
        correlation_scaled = correlation_scaled >>> (EXP_SCALE * h + R_SHIFT);
        if (exponent_onehot[h])
          correlation_selected[ZR_WIDTH*c +: ZR_WIDTH] = correlation_selected[ZR_WIDTH*c +: ZR_WIDTH] | correlation_scaled;
      end
    end
  end

  // correlation terms ZR, one carry-save row and one adder each
  reg [2*ZR_WIDTH*TAPS-1:0] correlation_sum;
  reg [2*ZR_WIDTH*TAPS-1:0] correlation_old;
  reg signed [RM_BITS-1:0]  old_correlation;
  reg        [ZR_WIDTH-1:0] old_high;
  reg        [ZR_WIDTH-1:0] old_low;
  reg        [ZR_WIDTH-1:0] low_term;
  reg        [ZR_WIDTH-1:0] sample_term;
  reg        [ZR_WIDTH-1:0] row_sum;
  reg        [ZR_WIDTH-1:0] row_carry;
  integer i;
  integer r;

  always @* begin
    correlation_sum = {2*ZR_WIDTH*TAPS{1'b0}};
    correlation_old = {2*ZR_WIDTH*TAPS{1'b0}};
    for (i = 0; i < 2 * TAPS; i = i + 1) begin
      old_correlation = fresh_record[PM_LSB - (i + 1) * RM_BITS +: RM_BITS];
      old_high = {{(ZR_WIDTH-RM_BITS){old_correlation[RM_BITS-1]}}, old_correlation} << BASE;
      old_low = {ZR_WIDTH{1'b0}};
      for (r = 1; r < 8; r = r + 1)
        if (decay_onehot[r])
          old_low = old_low | ({{(ZR_WIDTH-RM_BITS){old_correlation[RM_BITS-1]}}, old_correlation} << (BASE - r));
      low_term = ~old_low;
      sample_term = correlation_selected[ZR_WIDTH*i +: ZR_WIDTH];
      row_sum = old_high ^ low_term ^ sample_term;
      row_carry = (old_high & low_term) | (old_high & sample_term) | (low_term & sample_term);
      correlation_sum[ZR_WIDTH*i +: ZR_WIDTH] = row_sum + {row_carry[ZR_WIDTH-2:0], 1'b1};
      correlation_old[ZR_WIDTH*i +: ZR_WIDTH] = old_high;
    end
  end

  // correlation mantissa, sat(ZR >>> n, RMBITS)
  function [RM_BITS-1:0] saturate;
    input [ZR_WIDTH-1:0] value;
    input integer        shift;
    reg signed [ZR_WIDTH-1:0] shifted;
    begin
      shifted = $signed(value) >>> shift;
      if (shifted > $signed((1 << (RM_BITS - 1)) - 1))
        saturate = (1 << (RM_BITS - 1)) - 1;
      else if (shifted < -$signed(1 << (RM_BITS - 1)))
        saturate = 1 << (RM_BITS - 1);
      else
        saturate = shifted[RM_BITS-1:0];
    end
  endfunction

  // Normalize and pack. The updated and the kept correlation are both normalized, and the
  // lag's valid bit picks one at the end.
  reg [RM_BITS*2*TAPS-1:0]   correlation_new;
  reg [RM_BITS*2*TAPS-1:0]   correlation_kept;
  integer k;
  integer n;

  always @* begin
    correlation_new = {RM_BITS*2*TAPS{1'b0}};
    correlation_kept = {RM_BITS*2*TAPS{1'b0}};
    for (n = 0; n <= SHIFT_MAX; n = n + 1) begin
      if (shift_onehot[n]) begin
        for (k = 0; k < 2 * TAPS; k = k + 1) begin
          correlation_new[RM_BITS*k +: RM_BITS] = correlation_new[RM_BITS*k +: RM_BITS] | saturate(correlation_sum[ZR_WIDTH*k +: ZR_WIDTH], n);
          correlation_kept[RM_BITS*k +: RM_BITS] = correlation_kept[RM_BITS*k +: RM_BITS] | saturate(correlation_old[ZR_WIDTH*k +: ZR_WIDTH], n);
        end
      end
    end
    for (k = 0; k < 2 * TAPS; k = k + 1)
      if (!lag_valid_s5[k / 2])
        correlation_new[RM_BITS*k +: RM_BITS] = correlation_kept[RM_BITS*k +: RM_BITS];
    update_record = 32'd0;
    update_record[31:29] = exponent_new;
    update_record[PM_LSB +: PM_BITS] = mantissa_new;
    for (k = 0; k < 2 * TAPS; k = k + 1)
      update_record[PM_LSB - (k + 1) * RM_BITS +: RM_BITS] = correlation_new[RM_BITS*k +: RM_BITS];
  end

endmodule
