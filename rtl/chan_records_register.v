// Clock-gated storage register
module chan_records_register #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             test_enable,
  input  wire             enable,
  input  wire [WIDTH-1:0] data_in,
  output reg  [WIDTH-1:0] data_out
);

  wire gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
