// Two-entry port buffer with registered outputs and registered ready
module top_skid #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,
  input  wire             accept,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data,
  output wire             empty
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire push = in_valid && in_ready;
  wire pop = out_valid && out_ready;
  wire head_free = !out_valid || pop;

  // Next occupancy
  wire head_valid_next = skid_valid || push || (out_valid && !pop);
  wire skid_valid_next = head_free ? (skid_valid && push) : (skid_valid || push);

  // Head and skid loads
  wire head_load = head_free && (skid_valid || push);
  wire skid_load = push && (skid_valid || !head_free);

  wire head_clk;
  wire skid_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge head_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Occupancy and ready
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= accept && !(head_valid_next && skid_valid_next);
    end
  end

  assign empty = !out_valid;

endmodule
