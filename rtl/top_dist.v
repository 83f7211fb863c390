// Channel distributor. Live bins get their slot and epoch as they are issued, fill the
// packing register and go to the partition ahead of any replay, waiting in a 16-bin FIFO
// only while the partition is busy. A decision for pass 1 or 3 reads its bin back from the
// ring or the packing register and becomes a refine, then a re-demap at least three
// partition advances later. A decision for a ring word rewritten since becomes a lone
// skipped re-demap.
module top_dist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         enable,
  input  wire         partition_ready,
  input  wire         partition_idle,
  input  wire         port_idle,
  output reg          ready,
  output reg          idle,
  output wire         intake_open,

  // Equalizer bins
  input  wire         eq_valid,
  input  wire [41:0]  eq_data,

  // Decisions
  input  wire         dec_valid,
  input  wire [11:0]  dec_data,
  input  wire [38:0]  dec_tag,
  output wire         dec_ready,

  // Partition input
  output reg          in_valid,
  input  wire         in_ready,
  output reg  [2:0]   in_pass,
  output reg          in_skip,
  output reg          in_sof,
  output reg  [11:0]  in_i,
  output reg  [11:0]  in_q,
  output reg  [11:0]  in_dec,
  output reg  [38:0]  in_tag,

  // Ring
  input  wire         ring_ready,
  output reg          ring_write,
  output reg  [7:0]   ring_write_word,
  output wire [247:0] ring_write_data,
  output wire         ring_read,
  output wire [7:0]   ring_read_word,
  output wire [3:0]   ring_read_bin,
  input  wire [23:0]  ring_data,
  input  wire [7:0]   ring_epoch,

  // Counted events, one cycle each
  output reg          live_drop_event,
  output reg          replay_skip_event,
  output reg          pass5_decision_event
);

  // Slot and epoch counters
  reg  [3:0]   bin_index;
  reg  [7:0]   word;
  reg  [7:0]   epoch;
  reg  [7:0]   write_epoch;
  wire [239:0] packed_bins;

  // Live FIFO
  wire         live_empty;
  wire         live_full;
  wire [41:0]  live_head;

  // Decision FIFO
  wire         dec_empty;
  wire         dec_full;
  wire [50:0]  dec_head;

  // Job FIFO: {skip, dec, tag, q, i}
  wire         job_empty;
  wire [75:0]  job_head;
  wire [2:0]   job_count;

  // Pending re-demaps: {dec, tag, q, i}
  wire         pending_empty;
  wire         pending_full;
  wire         pending_due;
  wire [74:0]  pending_head;

  // Replay read pipeline
  reg          read_valid_b;
  reg          read_valid_c;
  reg          from_pack_b;
  reg          from_pack_c;
  reg  [23:0]  pack_bin_b;
  reg  [23:0]  pack_bin_c;
  reg  [50:0]  decision_b;
  reg  [50:0]  decision_c;

  // Live bin at the port register
  wire [3:0]   eq_qam = eq_data[40:37];
  wire         live_arrival = eq_valid && enable && ready && eq_qam != 4'd0 && eq_qam <= 4'd12;

  // Issue choice: live, due re-demap, refine or skip
  wire         issue_free = !in_valid || in_ready;
  wire         live_waiting = !live_empty || live_arrival;
  wire         job_skip = job_head[75];
  wire         take_live = issue_free && live_waiting;
  wire         take_redemap = issue_free && !live_waiting && pending_due;
  wire         take_job = issue_free && !live_waiting && !pending_due && !job_empty && (job_skip || !pending_full);
  wire         issue_load = take_live || take_redemap || take_job;

  // Live FIFO traffic
  wire         live_pop = take_live && !live_empty;
  wire         live_bypass = take_live && live_empty;
  wire         live_offer = live_arrival && !live_bypass;
  wire         live_push = live_offer && (!live_full || live_pop);
  wire         live_drop = live_offer && live_full && !live_pop;
  wire [41:0]  live_bin = live_empty ? eq_data : live_head;

  // An arriving bin is written into the entry at the write index whether it is pushed or
  // goes straight to the issue register, since that entry is free unless the FIFO is full.
  // The entry gates then wait on in_ready only when the FIFO is full. A bypassing bin
  // leaves a copy in a free entry, which is never read.
  wire         live_store = live_arrival && (!live_full || issue_free);

  top_fifo #(
    .WIDTH      (42),
    .DEPTH      (16),
    .INDEX_BITS (4)
  ) u_live_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (live_push),
    .store       (live_store),
    .push_data   (eq_data),
    .pop         (live_pop),
    .head_data   (live_head),
    .count       (),
    .empty       (live_empty),
    .full        (live_full)
  );

  // Slot and epoch
  always @(posedge clk) begin
    if (!rst_n) begin
      bin_index <= 4'd0;
      word <= 8'd0;
      epoch <= 8'd0;
    end else if (take_live) begin
      if (bin_index == 4'd9) begin
        bin_index <= 4'd0;
        word <= word + 1'b1;
        if (word == 8'hFF) begin
          epoch <= epoch + 1'b1;
        end
      end else begin
        bin_index <= bin_index + 1'b1;
      end
    end
  end

  // Packing register
  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : g_lane
      wire       lane_clk;
      reg [23:0] lane;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take_live && bin_index == k),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        lane <= live_bin[23:0];
      end

      assign packed_bins[24*k +: 24] = lane;
    end
  endgenerate

  // Ring write of a full word
  // The write goes out the cycle after the tenth bin, so the packing register
  // itself is the write data; the next word's first bin replaces lane 0 at the
  // same edge that the macro takes the data.
  wire word_done = take_live && bin_index == 4'd9;
  wire word_done_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (test_enable),
    .gated_clk   (word_done_clk)
  );

  always @(posedge word_done_clk) begin
    ring_write_word <= word;
    write_epoch <= epoch;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
    end else begin
      ring_write <= word_done;
    end
  end

  assign ring_write_data = {write_epoch, packed_bins};

  // Replay read request
  wire [38:0] head_tag = dec_head[38:0];
  wire        head_final = head_tag[38];
  wire        head_in_pack = head_tag[36:29] == epoch && head_tag[28:21] == word;
  wire [3:0]  head_bin = head_tag[20:17];
  wire [3:0]  jobs_committed = job_count + read_valid_b + read_valid_c;
  wire        read_start = !dec_empty && !head_final && jobs_committed < 4'd4 && (head_in_pack || !ring_write);
  wire        final_drop = !dec_empty && head_final;
  wire        dec_pop = read_start || final_drop;

  assign ring_read = read_start && !head_in_pack;
  assign ring_read_word = head_tag[28:21];
  assign ring_read_bin = head_bin;

  // Decision intake
  assign intake_open = enable && ready;
  assign dec_ready = !dec_full;

  top_fifo #(
    .WIDTH      (51),
    .DEPTH      (4),
    .INDEX_BITS (2)
  ) u_dec_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (dec_valid && !dec_full),
    .store       (dec_valid && !dec_full),
    .push_data   ({dec_data, dec_tag}),
    .pop         (dec_pop),
    .head_data   (dec_head),
    .count       (),
    .empty       (dec_empty),
    .full        (dec_full)
  );

  // Replay read pipeline
  wire read_b_clk;
  wire read_c_clk;

  clock_gate u_read_b_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (test_enable),
    .gated_clk   (read_b_clk)
  );

  clock_gate u_read_c_gate (
    .clk         (clk),
    .enable      (read_valid_b),
    .test_enable (test_enable),
    .gated_clk   (read_c_clk)
  );

  always @(posedge read_b_clk) begin
    decision_b <= dec_head;
    from_pack_b <= head_in_pack;
    pack_bin_b <= packed_bins[24*head_bin +: 24];
  end

  always @(posedge read_c_clk) begin
    decision_c <= decision_b;
    from_pack_c <= from_pack_b;
    pack_bin_c <= pack_bin_b;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid_b <= 1'b0;
      read_valid_c <= 1'b0;
    end else begin
      read_valid_b <= read_start;
      read_valid_c <= read_valid_b;
    end
  end

  // Epoch check and job
  wire        job_stale = !from_pack_c && ring_epoch != decision_c[36:29];
  wire [23:0] job_bin = from_pack_c ? pack_bin_c : ring_data;
  wire        job_pop = take_job;

  top_fifo #(
    .WIDTH      (76),
    .DEPTH      (4),
    .INDEX_BITS (2)
  ) u_job_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (read_valid_c),
    .store       (read_valid_c),
    .push_data   ({job_stale, decision_c, job_bin}),
    .pop         (job_pop),
    .head_data   (job_head),
    .count       (job_count),
    .empty       (job_empty),
    .full        ()
  );

  // Pending re-demaps
  // A refine that would join the pending queue is written into its free entry before the
  // issue decision, so that the entry gates do not wait on in_ready; the push itself, which
  // restarts the entry's advance count, still waits for the issue.
  wire        pending_store = !live_waiting && !pending_due && !job_empty && !job_skip && !pending_full;

  top_pending #(
    .WIDTH (75)
  ) u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (in_ready),
    .push        (take_job && !job_skip),
    .store       (pending_store),
    .push_data   (job_head[74:0]),
    .pop         (take_redemap),
    .head_data   (pending_head),
    .head_due    (pending_due),
    .empty       (pending_empty),
    .full        (pending_full)
  );

  // Issue register
  wire [38:0] job_tag = job_head[62:24];
  wire [38:0] pending_tag = pending_head[62:24];
  wire        issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  // The register is clocked only on an issue, when issue_free holds, so the choice
  // between the sources is made without it and the data paths do not wait on in_ready.
  always @(posedge issue_clk) begin
    if (live_waiting) begin
      in_pass <= 3'd1;
      in_skip <= 1'b0;
      in_sof <= live_bin[41];
      in_i <= live_bin[11:0];
      in_q <= live_bin[23:12];
      in_dec <= 12'd0;
      in_tag <= {2'b00, epoch, word, bin_index, live_bin[40:24]};
    end else if (pending_due) begin
      in_pass <= pending_tag[37] ? 3'd5 : 3'd3;
      in_skip <= 1'b0;
      in_sof <= 1'b0;
      in_i <= pending_head[11:0];
      in_q <= pending_head[23:12];
      in_dec <= pending_head[74:63];
      in_tag <= pending_tag;
    end else begin
      in_pass <= job_tag[37] ? (job_skip ? 3'd5 : 3'd4) : (job_skip ? 3'd3 : 3'd2);
      in_skip <= job_skip;
      in_sof <= 1'b0;
      in_i <= job_head[11:0];
      in_q <= job_head[23:12];
      in_dec <= job_head[74:63];
      in_tag <= job_tag;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (issue_free) begin
      in_valid <= issue_load;
    end
  end

  // Counted events
  always @(posedge clk) begin
    if (!rst_n) begin
      live_drop_event <= 1'b0;
      replay_skip_event <= 1'b0;
      pass5_decision_event <= 1'b0;
    end else begin
      live_drop_event <= live_drop;
      replay_skip_event <= read_valid_c && job_stale;
      pass5_decision_event <= final_drop;
    end
  end

  // Ready and drained
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      ready <= partition_ready && ring_ready;
      idle <= live_empty && dec_empty && job_empty && pending_empty && !read_valid_b && !read_valid_c && !in_valid && partition_idle && port_idle;
    end
  end

endmodule
