// Port registers of one channel: equalizer input, LLR output and decision input.
// The decision pins sit under the partition, a good way from the distributor that takes
// the decisions, so they are registered first, and their four-entry buffer keeps a write
// pointer that only the pin side moves and a read pointer that only the distributor side
// moves, and no flop has to hear from both ends in one cycle.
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
  output reg          dec_pin_ready,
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

  // Decision input register
  // The pins are registered before the buffer, so that the entries' clock-gate enables
  // come from flops. The register takes the pins whenever the port is ready.
  wire         stage_clk;
  reg          stage_valid;
  reg  [50:0]  stage;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (dec_pin_ready),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage <= {dec_pin_tag, dec_pin_data};
  end

  // Decision input buffer
  reg  [2:0]   dec_write_pointer;
  reg  [2:0]   dec_read_pointer;
  wire         dec_pop = dec_valid && dec_ready;
  wire [2:0]   dec_used = dec_write_pointer - dec_read_pointer;
  wire [203:0] dec_entries;

  // Ready a cycle ahead
  // Ready is worked out as if a decision came in whenever the port was ready, so that
  // the pin's valid, which has little of the cycle left, feeds only the stage's valid
  // flop. A decision taken in one cycle reaches an entry at the end of the next, so the
  // count covers the entries, the stage and the decision that may come now.
  wire [3:0]   dec_claimed = dec_used + stage_valid + dec_pin_ready - dec_pop;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_dec_entry
      wire        entry_clk;
      reg  [50:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_valid && dec_write_pointer[1:0] == k),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= stage;
      end

      assign dec_entries[51*k +: 51] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      dec_write_pointer <= 3'd0;
      dec_read_pointer <= 3'd0;
      dec_pin_ready <= 1'b0;
    end else begin
      stage_valid <= dec_pin_valid && dec_pin_ready;
      dec_write_pointer <= dec_write_pointer + stage_valid;
      dec_read_pointer <= dec_read_pointer + dec_pop;
      dec_pin_ready <= intake_open && dec_claimed <= 4'd3;
    end
  end

  assign dec_valid = dec_used != 3'd0;
  assign {dec_tag, dec_data} = dec_entries[51*dec_read_pointer[1:0] +: 51];
  assign dec_empty = !dec_valid && !stage_valid;

endmodule
