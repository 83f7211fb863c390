// Per-pass neighbor history, read and written in stage S3.
// Each of the five passes keeps its last WINDOW_TAPS scaled residuals, the bin of its
// last item and a depth. An item reads its pass's history and replaces it in the same
// stage, so it always sees the previous item of its pass. A bin that does not follow
// the last bin, or starts a symbol, restarts the depth and gets no valid lag.
module chan_history #(
  parameter WINDOW_TAPS = 1
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        advance,
  input  wire                        test_enable,
  input  wire                        active_s3,
  input  wire [2:0]                  pass_s3,
  input  wire                        sof_s3,
  input  wire [12:0]                 bin_s3,
  input  wire [15:0]                 scaled_s3,
  output wire [16*WINDOW_TAPS-1:0]   history_s3,
  output wire [16*WINDOW_TAPS-1:0]   history_s4,
  output wire [WINDOW_TAPS-1:0]      lag_valid_s4
);

  localparam TAPS = WINDOW_TAPS;

  wire stage_clk;
  wire store_clk;
  wire store = advance && active_s3;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // History clears during reset whatever the stall state.
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  // pass storage
  reg [16*TAPS-1:0] samples [0:4];
  reg [12:0]        last_bin [0:4];
  reg [1:0]         depth [0:4];

  // read
  reg [16*TAPS-1:0] samples_read;
  reg [12:0]        last_bin_read;
  reg [1:0]         depth_read;
  integer r;

  always @* begin
    samples_read = samples[0];
    last_bin_read = last_bin[0];
    depth_read = depth[0];
    for (r = 1; r < 5; r = r + 1) begin
      if (pass_s3 == r + 1) begin
        samples_read = samples[r];
        last_bin_read = last_bin[r];
        depth_read = depth[r];
      end
    end
  end

  wire [13:0]        next_bin = {1'b0, last_bin_read} + 14'd1;
  wire               follows = !sof_s3 && ({1'b0, bin_s3} == next_bin);

  reg [TAPS-1:0] lag_valid;
  integer t;

  always @* begin
    for (t = 0; t < TAPS; t = t + 1)
      lag_valid[t] = follows && (t < depth_read);
  end

  // write
  wire [16*TAPS-1:0] samples_write;
  wire [1:0]         depth_write;

  generate
    if (TAPS == 1) begin : single_tap
      assign samples_write = scaled_s3;
    end else begin : shift_taps
      assign samples_write = {samples_read[16*(TAPS-1)-1:0], scaled_s3};
    end
  endgenerate

  assign depth_write = (follows && depth_read < TAPS) ? depth_read + 2'd1 : (follows ? depth_read : 2'd1);

  integer p;

  always @(posedge store_clk) begin
    for (p = 0; p < 5; p = p + 1) begin
      if (!rst_n) begin
        samples[p] <= {16*TAPS{1'b0}};
        last_bin[p] <= 13'd0;
        depth[p] <= 2'd0;
      end else if (pass_s3 == p + 1) begin
        samples[p] <= samples_write;
        last_bin[p] <= bin_s3;
        depth[p] <= depth_write;
      end
    end
  end

  // S4 register
  reg [16*TAPS-1:0] history_s4_reg;
  reg [TAPS-1:0]    lag_valid_s4_reg;

  always @(posedge stage_clk) begin
    history_s4_reg <= samples_read;
    lag_valid_s4_reg <= lag_valid;
  end

  assign history_s3 = samples_read;
  assign history_s4 = history_s4_reg;
  assign lag_valid_s4 = lag_valid_s4_reg;

endmodule
