// Reset synchronizers and pipelined release to the partitions.
// Each reset input is synchronized by its own two-stage synchronizer and then acts
// synchronously. While test_mode is 1 every reset output is held inactive, so scan
// shift through these flops never resets the logic behind them.
module top_reset (
  input  wire       clk,
  input  wire       reg_clk,
  input  wire       rst_n,
  input  wire       reg_rst_n,
  input  wire       test_mode,
  output wire       top_rst_n,
  output wire [3:0] chan_rst_n,
  output wire       reg_side_rst_n
);

  wire      clk_synced;
  wire      reg_synced;
  reg       top_stage;
  reg [3:0] chan_stage;

  // Main clock reset
  sync_2ff u_clk_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_synced)
  );

  always @(posedge clk) begin
    top_stage <= clk_synced;
    chan_stage <= {4{top_stage}};
  end

  assign top_rst_n = top_stage || test_mode;
  assign chan_rst_n = chan_stage | {4{test_mode}};

  // Register clock reset
  sync_2ff u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_synced)
  );

  assign reg_side_rst_n = reg_synced || test_mode;

endmodule
