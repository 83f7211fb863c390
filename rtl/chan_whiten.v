// Interference prediction and whitened sample.
// The pass history read at S3 waits here until its taps arrive. The tap products are formed
// in one stage, and in the next the prediction sum over the valid lags is rounded back to
// input LSBs and subtracted from the bin.
module chan_whiten #(
  parameter WINDOW_TAPS = 1,
  parameter HISTORY_DELAY = 7
) (
  input  wire                        clk,
  input  wire                        advance,
  input  wire                        test_enable,
  input  wire [16*WINDOW_TAPS-1:0]   history_s4,
  input  wire [WINDOW_TAPS-1:0]      lag_valid_s4,
  input  wire [24*WINDOW_TAPS-1:0]   taps,
  input  wire [2:0]                  bits_i,
  input  wire [11:0]                 sample_i,
  input  wire [11:0]                 sample_q,
  output wire [25:0]                 whitened
);

  localparam TAPS = WINDOW_TAPS;
  localparam LINE_WIDTH = 17 * TAPS;

  wire stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // history delay line
  reg [LINE_WIDTH*HISTORY_DELAY-1:0] history_line;

  always @(posedge stage_clk) begin
    history_line <= {history_line[LINE_WIDTH*(HISTORY_DELAY-1)-1:0], lag_valid_s4, history_s4};
  end

  wire [LINE_WIDTH-1:0]    history_taps = history_line[LINE_WIDTH*(HISTORY_DELAY-1) +: LINE_WIDTH];
  wire [16*TAPS-1:0]       lag_samples = history_taps[16*TAPS-1:0];
  wire [TAPS-1:0]          lag_valid = history_taps[LINE_WIDTH-1:16*TAPS];

  // products of the taps and the valid lags
  reg [4*22*TAPS-1:0] products;
  reg signed [11:0]   tap_re;
  reg signed [11:0]   tap_im;
  reg signed [7:0]    lag_re;
  reg signed [7:0]    lag_im;
  reg signed [19:0]   product;
  integer t;

  always @* begin
    products = {4*22*TAPS{1'b0}};
    product = 20'sd0;
    for (t = 0; t < TAPS; t = t + 1) begin
      tap_re = taps[24*t +: 12];
      tap_im = taps[24*t+12 +: 12];
      lag_re = lag_samples[16*t +: 8];
      lag_im = lag_samples[16*t+8 +: 8];
      if (lag_valid[t]) begin
        product = tap_re * lag_re;
        products[88*t +: 22] = {{2{product[19]}}, product};
        product = -(tap_im * lag_im);
        products[88*t+22 +: 22] = {{2{product[19]}}, product};
        product = tap_re * lag_im;
        products[88*t+44 +: 22] = {{2{product[19]}}, product};
        product = tap_im * lag_re;
        products[88*t+66 +: 22] = {{2{product[19]}}, product};
      end
    end
  end

  reg [4*22*TAPS-1:0] products_w;

  always @(posedge stage_clk) begin
    products_w <= products;
  end

  // prediction sum
  reg signed [21:0] sum_re_w;
  reg signed [21:0] sum_im_w;
  integer u;

  always @* begin
    sum_re_w = 22'sd0;
    sum_im_w = 22'sd0;
    for (u = 0; u < TAPS; u = u + 1) begin
      sum_re_w = sum_re_w + $signed(products_w[88*u +: 22]) + $signed(products_w[88*u+22 +: 22]);
      sum_im_w = sum_im_w + $signed(products_w[88*u+44 +: 22]) + $signed(products_w[88*u+66 +: 22]);
    end
  end

  // Rounded prediction and whitened sample, rshr(sum, 6 + bI).
  function [12:0] whiten_axis;
    input signed [11:0] sample;
    input signed [21:0] sum;
    input        [2:0]  bits;
    reg   [3:0]         shift;
    reg   signed [22:0] rounded;
    reg   signed [22:0] difference;
    begin
      shift = 4'd6 + bits;
      rounded = sum;
      rounded = (rounded + (23'sd1 <<< (shift - 1))) >>> shift;
      difference = sample;
      difference = difference - rounded;
      if (difference > 23'sd4095)
        whiten_axis = 13'h0fff;
      else if (difference < -23'sd4096)
        whiten_axis = 13'h1000;
      else
        whiten_axis = difference[12:0];
    end
  endfunction

  reg [25:0] whitened_reg;

  always @(posedge stage_clk) begin
    whitened_reg <= {whiten_axis(sample_q, sum_im_w, bits_i), whiten_axis(sample_i, sum_re_w, bits_i)};
  end

  assign whitened = whitened_reg;

endmodule
