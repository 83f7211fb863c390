// Port registers of one channel: equalizer input, LLR output and decision input
module top_ports (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // Equalizer pins and register
  input  wire         eq_pin_valid,
  input  wire [41:0]  eq_pin_data,
  output reg          eq_valid,
  output reg  [41:0]  eq_data,

  // Partition output to LLR pins
  input  wire         out_valid,
  output wire         out_ready,
  input  wire [71:0]  out_data,
  input  wire [38:0]  out_tag,
  output wire         llr_valid,
  input  wire         llr_ready,
  output wire [71:0]  llr_data,
  output wire [38:0]  llr_tag,

  // Decision pins to distributor
  input  wire         intake_open,
  input  wire         dec_pin_valid,
  output wire         dec_pin_ready,
  input  wire [11:0]  dec_pin_data,
  input  wire [38:0]  dec_pin_tag,
  output wire         dec_valid,
  input  wire         dec_ready,
  output wire [11:0]  dec_data,
  output wire [38:0]  dec_tag,
  output wire         dec_empty
);

  // Equalizer register
  wire eq_clk;

  clock_gate u_eq_gate (
    .clk         (clk),
    .enable      (eq_pin_valid),
    .test_enable (test_enable),
    .gated_clk   (eq_clk)
  );

  always @(posedge eq_clk) begin
    eq_data <= eq_pin_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= eq_pin_valid;
    end
  end

  // LLR output buffer
  top_skid #(
    .WIDTH (111)
  ) u_llr_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .accept      (1'b1),
    .in_valid    (out_valid),
    .in_ready    (out_ready),
    .in_data     ({out_tag, out_data}),
    .out_valid   (llr_valid),
    .out_ready   (llr_ready),
    .out_data    ({llr_tag, llr_data}),
    .empty       ()
  );

  // Decision input buffer
  top_skid #(
    .WIDTH (51)
  ) u_dec_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .accept      (intake_open),
    .in_valid    (dec_pin_valid),
    .in_ready    (dec_pin_ready),
    .in_data     ({dec_pin_tag, dec_pin_data}),
    .out_valid   (dec_valid),
    .out_ready   (dec_ready),
    .out_data    ({dec_tag, dec_data}),
    .empty       (dec_empty)
  );

endmodule
