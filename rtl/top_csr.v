// Register port: a four-phase level handshake from reg_clk into the register file on clk.
// The reg_clk side holds the access in its own registers, raises req_level and waits for
// ack_level; the clk side performs the access once and answers with ack_level and held
// read data. The clk side acts only once armed, that is after it has seen req_level low
// since its own reset, and the reg_clk side ends an access without data when it sees the
// clk side drop out.
module top_csr (
  input  wire         clk,
  input  wire         reg_clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,
  input  wire         test_enable,

  // Register port pins
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [9:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output reg          csr_ack,
  output reg  [31:0]  csr_rdata,

  // Channel configuration, registered
  output reg  [3:0]   cfg_enable,
  output reg  [3:0]   cfg_fft8k,
  output reg  [3:0]   cfg_taps_on,
  output reg  [11:0]  cfg_avg_shift,
  output reg  [31:0]  cfg_gain,

  // Channel status and counters
  input  wire [3:0]   chan_ready,
  input  wire [3:0]   chan_idle,
  input  wire [63:0]  live_drops,
  input  wire [63:0]  replay_skips,
  input  wire [63:0]  pass5_decisions
);

  localparam IDLE = 2'd0;
  localparam WAIT_ACK = 2'd1;
  localparam HOLD = 2'd2;
  localparam WAIT_DROP = 2'd3;

  // Crossing flops
  // req_level crosses into clk and ack_level and armed cross into reg_clk through
  // synchronizers. held_* are stable while req_level is high and rdata_hold while
  // ack_level is high, so they cross as held data without synchronizers.
  reg         req_level;
  reg         ack_level;
  reg         armed;
  reg         held_write;
  reg  [9:0]  held_addr;
  reg  [31:0] held_wdata;
  reg  [31:0] rdata_hold;
  wire        req_seen;
  wire        ack_seen;
  wire        clk_up_seen;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync_2ff u_up_sync (
    .clk (reg_clk),
    .d   (armed),
    .q   (clk_up_seen)
  );

  // Register clock side
  reg  [1:0] state;
  wire       start = state == IDLE && csr_req && clk_up_seen && !ack_seen;
  wire       hold_clk;

  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    held_write <= csr_write;
    held_addr <= csr_addr;
    held_wdata <= csr_wdata;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      req_level <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            req_level <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            csr_rdata <= rdata_hold;
            csr_ack <= 1'b1;
            state <= HOLD;
          end else if (!clk_up_seen) begin
            csr_rdata <= 32'd0;
            csr_ack <= 1'b1;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!csr_req) begin
            csr_ack <= 1'b0;
            req_level <= 1'b0;
            state <= WAIT_DROP;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Main clock side handshake
  wire access = armed && req_seen && !ack_level;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end
      if (access) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Address decode
  wire       global_page = held_addr[9:6] == 4'd0;
  wire [1:0] channel = held_addr[7:6] - 1'b1;
  wire       channel_page = held_addr[9:6] != 4'd0 && held_addr[9:6] <= 4'd4;
  wire [5:0] offset = held_addr[5:0];
  wire       write_strobe = access && held_write;

  // Register file
  reg  [31:0] scratch;
  wire [3:0]  ctrl_enable;
  wire [3:0]  ctrl_fft8k;
  wire [3:0]  ctrl_taps_on;
  wire [11:0] ctrl_avg_shift;
  wire [31:0] ctrl_gain;
  wire [3:0]  cfg_refused;
  wire        scratch_clk;

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && global_page && offset == 6'd1)),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= held_wdata;
    end
  end

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_channel
      reg        enable;
      reg        fft8k;
      reg        taps_on;
      reg  [2:0] avg_shift;
      reg  [7:0] gain;
      reg        refused;
      wire       selected = channel_page && channel == n;
      wire       ctrl_write = write_strobe && selected && offset == 6'd0;
      wire       status_write = write_strobe && selected && offset == 6'd1;

      // CTRL write rule
      // A change of fft8k, taps_on, avg_shift or gain is refused whole while the
      // channel is enabled or not drained; an enable change alone is always taken.
      wire config_change = held_wdata[1] != fft8k || held_wdata[2] != taps_on || held_wdata[6:4] != avg_shift || held_wdata[15:8] != gain;
      wire refuse = config_change && (enable || !chan_idle[n]);

      always @(posedge clk) begin
        if (!rst_n) begin
          enable <= 1'b0;
          fft8k <= 1'b0;
          taps_on <= 1'b0;
          avg_shift <= 3'd3;
          gain <= 8'd64;
          refused <= 1'b0;
        end else begin
          if (ctrl_write && refuse) begin
            refused <= 1'b1;
          end else if (ctrl_write) begin
            enable <= held_wdata[0];
            fft8k <= held_wdata[1];
            taps_on <= held_wdata[2];
            avg_shift <= held_wdata[6:4];
            gain <= held_wdata[15:8];
          end else if (status_write && held_wdata[2]) begin
            refused <= 1'b0;
          end
        end
      end

      assign ctrl_enable[n] = enable;
      assign ctrl_fft8k[n] = fft8k;
      assign ctrl_taps_on[n] = taps_on;
      assign ctrl_avg_shift[3*n +: 3] = avg_shift;
      assign ctrl_gain[8*n +: 8] = gain;
      assign cfg_refused[n] = refused;
    end
  endgenerate

  // Configuration pipeline to the channels
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
      cfg_fft8k <= 4'd0;
      cfg_taps_on <= 4'd0;
      cfg_avg_shift <= {4{3'd3}};
      cfg_gain <= {4{8'd64}};
    end else begin
      cfg_enable <= ctrl_enable;
      cfg_fft8k <= ctrl_fft8k;
      cfg_taps_on <= ctrl_taps_on;
      cfg_avg_shift <= ctrl_avg_shift;
      cfg_gain <= ctrl_gain;
    end
  end

  // Read data
  reg [31:0] channel_word;
  reg [31:0] read_word;

  always @(*) begin
    case (offset)
      6'd0: channel_word = {16'd0, ctrl_gain[8*channel +: 8], 1'b0, ctrl_avg_shift[3*channel +: 3], 1'b0, ctrl_taps_on[channel], ctrl_fft8k[channel], ctrl_enable[channel]};
      6'd1: channel_word = {29'd0, cfg_refused[channel], chan_idle[channel], chan_ready[channel]};
      6'd2: channel_word = {16'd0, live_drops[16*channel +: 16]};
      6'd3: channel_word = {16'd0, replay_skips[16*channel +: 16]};
      6'd4: channel_word = {16'd0, pass5_decisions[16*channel +: 16]};
      default: channel_word = 32'd0;
    endcase
  end

  always @(*) begin
    if (global_page && offset == 6'd0) begin
      read_word = 32'h444D4150;
    end else if (global_page && offset == 6'd1) begin
      read_word = scratch;
    end else if (channel_page) begin
      read_word = channel_word;
    end else begin
      read_word = 32'd0;
    end
  end

  wire rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_hold <= held_write ? 32'd0 : read_word;
  end

endmodule
