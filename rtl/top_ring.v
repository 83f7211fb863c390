// Replay ring of one channel: the last 2,560 live bins in one 256x256 macro.
// Each word holds ten 24-bit bins and the epoch of its write in [247:240].
// After reset a sweep writes every word with epoch 8'hFF and zero data.
// A read returns the chosen bin and the word's epoch two cycles after the request.
module top_ring (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         write_valid,
  input  wire [7:0]   write_word,
  input  wire [247:0] write_data,
  input  wire         read_valid,
  input  wire [7:0]   read_word,
  input  wire [3:0]   read_bin,
  output reg  [23:0]  read_data,
  output reg  [7:0]   read_epoch,
  output reg          ready
);

  reg         sweep_active;
  reg  [7:0]  sweep_word;
  reg         read_pending;
  reg  [3:0]  pending_bin;
  wire [255:0] macro_rdata;

  // Clearing sweep
  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word <= 8'd0;
      ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == 8'hFF) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Macro access, writes first
  wire         macro_ce = sweep_active || write_valid || read_valid;
  wire         macro_we = sweep_active || write_valid;
  wire [7:0]   macro_addr = sweep_active ? sweep_word : (write_valid ? write_word : read_word);
  wire [255:0] macro_wdata = sweep_active ? {8'h00, 8'hFF, 240'd0} : {8'h00, write_data};

  sram_256x256 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Read tracking
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid && !write_valid && !sweep_active;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      pending_bin <= read_bin;
    end
  end

  // Read capture
  // The macro drives unknown data in any cycle after one without ce, so its
  // output is taken only in the cycle right after the read.
  wire capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    read_data <= macro_rdata[pending_bin*24 +: 24];
    read_epoch <= macro_rdata[247:240];
  end

endmodule
