// Residual power and correlations (S4) and the record update at the write point (S5).
// S4 forms p0 and the correlations with the valid lags and scales them up by 2^(B-s),
// where B = 7 * ES covers the largest record exponent. The update P' = P + ((p0-P) >>> s)
// then equals floor(Z / 2^(B - ES*E)) with Z = Pm*(2^B - 2^(B-s)) + (p0 << (B-s) >> ES*E),
// and likewise for each correlation, so that S5 only selects the scaled sample by the
// fresh exponent, adds one term and picks the new exponent from the leading bits of Z.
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

  // Samples selected by the one-hot exponent, so that no shifter sits behind the record read.
  reg [Z_WIDTH-1:0]          power_selected;
  reg [2*ZR_WIDTH*TAPS-1:0]  correlation_selected;
  reg signed [ZR_WIDTH-1:0]  correlation_scaled;
  integer e;
  integer c;

  always @* begin
    power_selected = {Z_WIDTH{1'b0}};
    correlation_selected = {2*ZR_WIDTH*TAPS{1'b0}};
    for (e = 0; e < 8; e = e + 1) begin
      if (exponent_onehot[e])
        power_selected = power_selected | (power_s5 >> (EXP_SCALE * e));
      for (c = 0; c < 2 * TAPS; c = c + 1) begin
        correlation_scaled = $signed(correlation_s5[CORR_WIDTH*c +: CORR_WIDTH]);
        correlation_scaled = correlation_scaled >>> (EXP_SCALE * e + R_SHIFT);
        if (exponent_onehot[e])
          correlation_selected[ZR_WIDTH*c +: ZR_WIDTH] = correlation_selected[ZR_WIDTH*c +: ZR_WIDTH] | correlation_scaled;
      end
    end
  end

  // power term Z
  wire [Z_WIDTH-1:0] mantissa_high = {{(Z_WIDTH-PM_BITS){1'b0}}, mantissa} << BASE;
  wire [Z_WIDTH-1:0] mantissa_low = {{(Z_WIDTH-PM_BITS){1'b0}}, mantissa} << (BASE - decay);
  wire [Z_WIDTH-1:0] power_sum = mantissa_high - mantissa_low + power_selected;

  // correlation terms ZR
  reg  [2*ZR_WIDTH*TAPS-1:0] correlation_sum;
  reg  signed [RM_BITS-1:0]  old_correlation;
  reg  signed [ZR_WIDTH-1:0] old_high;
  reg  signed [ZR_WIDTH-1:0] old_low;

  integer i;

  always @* begin
    correlation_sum = {2*ZR_WIDTH*TAPS{1'b0}};
    for (i = 0; i < 2 * TAPS; i = i + 1) begin
      old_correlation = fresh_record[PM_LSB - (i + 1) * RM_BITS +: RM_BITS];
      old_high = old_correlation;
      old_high = old_high <<< BASE;
      old_low = old_correlation;
      old_low = old_low <<< (BASE - decay);
      if (lag_valid_s5[i / 2])
        correlation_sum[ZR_WIDTH*i +: ZR_WIDTH] = old_high - old_low + $signed(correlation_selected[ZR_WIDTH*i +: ZR_WIDTH]);
      else
        correlation_sum[ZR_WIDTH*i +: ZR_WIDTH] = old_high;
    end
  end

  // Shift j is allowed when it gives a new exponent of 0 to 7, and forced at exponent 7.
  reg [SHIFT_MAX:0] allowed;
  reg [SHIFT_MAX:0] forced;
  reg [SHIFT_MAX:0] fits;
  reg [SHIFT_MAX:0] first;
  integer f;
  integer j;

  always @* begin
    allowed = {(SHIFT_MAX+1){1'b0}};
    forced = {(SHIFT_MAX+1){1'b0}};
    for (f = 0; f < 8; f = f + 1) begin
      for (j = 0; j <= SHIFT_MAX; j = j + 1) begin
        if (j >= BASE - EXP_SCALE * f && j <= BASE + EXP_SCALE * (7 - f) && (j - BASE) % EXP_SCALE == 0)
          allowed[j] = allowed[j] | exponent_onehot[f];
        if (j == BASE + EXP_SCALE * (7 - f))
          forced[j] = forced[j] | exponent_onehot[f];
      end
    end
    for (j = 0; j <= SHIFT_MAX; j = j + 1)
      fits[j] = allowed[j] && (((power_sum >> j) >> PM_BITS) == 0 || forced[j]);
    for (j = 0; j <= SHIFT_MAX; j = j + 1) begin
      if (j >= EXP_SCALE)
        first[j] = fits[j] && !fits[j - EXP_SCALE];
      else
        first[j] = fits[j];
    end
  end

  // normalize and pack
  reg [Z_WIDTH-1:0]          power_shifted;
  reg signed [ZR_WIDTH-1:0]  correlation_shifted;
  reg [PM_BITS-1:0]          mantissa_new;
  reg [RM_BITS*2*TAPS-1:0]   correlation_new;
  reg [4:0]                  exponent_new;
  integer k;
  integer n;
  integer m;

  always @* begin
    power_shifted = {Z_WIDTH{1'b0}};
    correlation_shifted = {ZR_WIDTH{1'b0}};
    mantissa_new = {PM_BITS{1'b0}};
    correlation_new = {RM_BITS*2*TAPS{1'b0}};
    for (n = 0; n <= SHIFT_MAX; n = n + 1) begin
      if (first[n]) begin
        power_shifted = power_sum >> n;
        if ((power_shifted >> PM_BITS) == 0)
          mantissa_new = mantissa_new | power_shifted[PM_BITS-1:0];
        else
          mantissa_new = {PM_BITS{1'b1}};
        for (k = 0; k < 2 * TAPS; k = k + 1) begin
          correlation_shifted = $signed(correlation_sum[ZR_WIDTH*k +: ZR_WIDTH]) >>> n;
          if (correlation_shifted > $signed((1 << (RM_BITS - 1)) - 1))
            correlation_new[RM_BITS*k +: RM_BITS] = correlation_new[RM_BITS*k +: RM_BITS] | ((1 << (RM_BITS - 1)) - 1);
          else if (correlation_shifted < -$signed(1 << (RM_BITS - 1)))
            correlation_new[RM_BITS*k +: RM_BITS] = correlation_new[RM_BITS*k +: RM_BITS] | (1 << (RM_BITS - 1));
          else
            correlation_new[RM_BITS*k +: RM_BITS] = correlation_new[RM_BITS*k +: RM_BITS] | correlation_shifted[RM_BITS-1:0];
        end
      end
    end
    exponent_new = 5'd0;
    for (m = 0; m < 8; m = m + 1)
      for (n = 0; n <= SHIFT_MAX; n = n + 1)
        if (n >= BASE - EXP_SCALE * m && n <= BASE + EXP_SCALE * (7 - m) && (n - BASE) % EXP_SCALE == 0)
          if (first[n] && exponent_onehot[m])
            exponent_new = exponent_new | (m + (n - BASE) / EXP_SCALE);
    update_record = 32'd0;
    update_record[31:29] = exponent_new[2:0];
    update_record[PM_LSB +: PM_BITS] = mantissa_new;
    for (k = 0; k < 2 * TAPS; k = k + 1)
      update_record[PM_LSB - (k + 1) * RM_BITS +: RM_BITS] = correlation_new[RM_BITS*k +: RM_BITS];
  end

endmodule
