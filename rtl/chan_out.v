// Output register and two-entry skid buffer, valid/ready.
// The output register is the last pipeline stage and loads on advance. A word that is
// still undelivered when the register reloads moves into the skid buffer, whose entries
// are older than the register and are shown first. The pipeline stops while the buffer
// is full, so full is a registered signal and no ready path reaches the stage enables.
module chan_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        advance,
  input  wire        test_enable,
  input  wire        word_valid,
  input  wire [71:0] word_data,
  input  wire [38:0] word_tag,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [71:0] out_data,
  output wire [38:0] out_tag,
  output wire        skid_full,
  output wire        busy
);

  wire stage_clk;
  wire skid_clk;

  // output register
  reg  [71:0] held_data;
  reg  [38:0] held_tag;
  reg         held_pending;

  // skid buffer
  reg  [110:0] entry_zero;
  reg  [110:0] entry_one;
  reg          head;
  reg  [1:0]   count;

  wire         show_skid = count != 2'd0;
  wire [110:0] head_entry = head ? entry_one : entry_zero;
  wire         deliver = out_valid && out_ready;
  wire         pop = deliver && show_skid;
  wire         take_held = deliver && !show_skid;
  wire         push = advance && held_pending && !take_held;
  wire         tail = head ^ count[0];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge stage_clk) begin
    held_data <= word_data;
    held_tag <= word_tag;
  end

  always @(posedge clk) begin
    if (!rst_n)
      held_pending <= 1'b0;
    else if (advance)
      held_pending <= word_valid;
    else if (take_held)
      held_pending <= 1'b0;
  end

  always @(posedge skid_clk) begin
    if (!tail)
      entry_zero <= {held_tag, held_data};
    if (tail)
      entry_one <= {held_tag, held_data};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
    end else begin
      if (pop)
        head <= !head;
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign out_valid = show_skid || held_pending;
  assign out_data = show_skid ? head_entry[71:0] : held_data;
  assign out_tag = show_skid ? head_entry[110:72] : held_tag;
  assign skid_full = count == 2'd2;
  assign busy = held_pending || show_skid;

endmodule
