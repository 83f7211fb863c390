// Slicer and residual, stages S0 to S2.
// A first-pass bin is sliced to the nearest level of its axis grid, and a replayed bin
// takes its level from its decision bits. Both levels are built from bit masks, since a
// level is the slicer input with its low bits replaced, or the binary form of the
// decision's Gray label. The residual is then scaled by the I-axis bit count.
module chan_slicer (
  input  wire              clk,
  input  wire              advance,
  input  wire              test_enable,
  input  wire              first_pass_s0,
  input  wire [3:0]        qam_s0,
  input  wire [11:0]       in_i_s0,
  input  wire [11:0]       in_q_s0,
  input  wire [11:0]       decision_s0,
  input  wire [11:0]       in_i_s1,
  input  wire [11:0]       in_q_s1,
  output wire signed [7:0] scaled_i_s3,
  output wire signed [7:0] scaled_q_s3
);

  wire stage_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // Level of one axis, either sliced or from decision slots (MSB first).
  function [11:0] axis_level;
    input [11:0] sample;
    input [2:0]  bits;
    input [5:0]  slots;
    input        from_decision;
    reg   [5:0]  binary;
    reg          clamped;
    reg   [11:0] level;
    integer      j;
    begin
      binary[0] = slots[0];
      for (j = 1; j < 6; j = j + 1)
        binary[j] = binary[j - 1] ^ slots[j];
      clamped = sample[11] != sample[10];
      level = 12'd0;
      for (j = 0; j < 6; j = j + 1) begin
        if (j < bits) begin
          if (from_decision)
            level[10 - j] = (j == 0) ? ~binary[0] : binary[j];
          else if (clamped)
            level[10 - j] = (j == 0) ? sample[11] : ~sample[11];
          else
            level[10 - j] = sample[10 - j];
        end
        if (j == bits - 1)
          level[9 - j] = 1'b1;
      end
      level[11] = level[10];
      if (bits == 3'd0)
        level = 12'd0;
      axis_level = level;
    end
  endfunction

  // S0: levels
  wire [2:0]  bits_i_s0 = (qam_s0 + 4'd1) >> 1;
  wire [2:0]  bits_q_s0 = qam_s0 >> 1;
  wire [11:0] decision_q_slots = decision_s0 >> bits_i_s0;
  wire [11:0] level_i_s0 = axis_level(in_i_s0, bits_i_s0, decision_s0[5:0], !first_pass_s0);
  wire [11:0] level_q_s0 = axis_level(in_q_s0, bits_q_s0, decision_q_slots[5:0], !first_pass_s0);

  reg  signed [11:0] level_i_s1;
  reg  signed [11:0] level_q_s1;
  reg         [2:0]  bits_i_s1;

  always @(posedge stage_clk) begin
    level_i_s1 <= level_i_s0;
    level_q_s1 <= level_q_s0;
    bits_i_s1 <= bits_i_s0;
  end

  // S1: residuals
  wire signed [12:0] residual_i_s1 = $signed(in_i_s1) - level_i_s1;
  wire signed [12:0] residual_q_s1 = $signed(in_q_s1) - level_q_s1;

  reg  signed [12:0] residual_i_s2;
  reg  signed [12:0] residual_q_s2;
  reg         [2:0]  bits_i_s2;

  always @(posedge stage_clk) begin
    residual_i_s2 <= residual_i_s1;
    residual_q_s2 <= residual_q_s1;
    bits_i_s2 <= bits_i_s1;
  end

  // S2: scaling and saturation
  function [7:0] scale_residual;
    input signed [12:0] residual;
    input        [2:0]  bits;
    reg   signed [18:0] widened;
    reg   signed [14:0] scaled;
    begin
      widened = residual;
      widened = widened <<< bits;
      scaled = widened >>> 4;
      if (scaled > 15'sd127)
        scale_residual = 8'd127;
      else if (scaled < -15'sd128)
        scale_residual = 8'h80;
      else
        scale_residual = scaled[7:0];
    end
  endfunction

  reg [7:0] scaled_i_s3_reg;
  reg [7:0] scaled_q_s3_reg;

  always @(posedge stage_clk) begin
    scaled_i_s3_reg <= scale_residual(residual_i_s2, bits_i_s2);
    scaled_q_s3_reg <= scale_residual(residual_q_s2, bits_i_s2);
  end

  assign scaled_i_s3 = scaled_i_s3_reg;
  assign scaled_q_s3 = scaled_q_s3_reg;

endmodule
