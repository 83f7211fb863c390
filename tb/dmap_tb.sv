// Self-checking top-level testbench of dmap_top
`timescale 1ns/1ps

module dmap_tb;
  import dmap_model::*;

  localparam int TAPS = 1;
  localparam int CHANNELS = 4;
  localparam int RING_BINS = 2560;

  localparam int CLOSED = 0;
  localparam int UNCERTAIN = 1;
  localparam int OPEN = 2;

  // Bench records

  typedef struct packed {
    logic        valid;
    logic [41:0] data;
    logic [11:0] truth;
  } beat_t;

  typedef struct packed {
    logic [12:0] bin;
    logic [3:0]  qam;
    logic        sof;
    logic [11:0] i;
    logic [11:0] q;
    logic [11:0] truth;
    logic        must;
    logic [31:0] sent;
  } live_t;

  typedef struct packed {
    logic [38:0] tag;
    logic [11:0] dec;
    logic [31:0] due;
  } decision_t;

  typedef struct packed {
    logic [38:0] tag;
    logic [11:0] dec;
    logic [31:0] accepted;
  } pending_t;

  typedef struct packed {
    logic [12:0] bin;
    logic [71:0] word;
    logic [31:0] record;
  } logged_t;

  // Clocks and ports

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  logic        eq_valid [CHANNELS];
  logic [41:0] eq_data [CHANNELS];
  logic        llr_valid [CHANNELS];
  logic [71:0] llr_data [CHANNELS];
  logic [38:0] llr_tag [CHANNELS];
  logic        llr_ready [CHANNELS];
  logic        dec_valid [CHANNELS];
  logic [11:0] dec_data [CHANNELS];
  logic [38:0] dec_tag [CHANNELS];
  logic        dec_ready [CHANNELS];

  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [9:0]  csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [7:0]  scan_out;

  dmap_top dut (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .eq0_valid  (eq_valid[0]),
    .eq0_data   (eq_data[0]),
    .llr0_valid (llr_valid[0]),
    .llr0_data  (llr_data[0]),
    .llr0_tag   (llr_tag[0]),
    .llr0_ready (llr_ready[0]),
    .dec0_valid (dec_valid[0]),
    .dec0_data  (dec_data[0]),
    .dec0_tag   (dec_tag[0]),
    .dec0_ready (dec_ready[0]),
    .eq1_valid  (eq_valid[1]),
    .eq1_data   (eq_data[1]),
    .llr1_valid (llr_valid[1]),
    .llr1_data  (llr_data[1]),
    .llr1_tag   (llr_tag[1]),
    .llr1_ready (llr_ready[1]),
    .dec1_valid (dec_valid[1]),
    .dec1_data  (dec_data[1]),
    .dec1_tag   (dec_tag[1]),
    .dec1_ready (dec_ready[1]),
    .eq2_valid  (eq_valid[2]),
    .eq2_data   (eq_data[2]),
    .llr2_valid (llr_valid[2]),
    .llr2_data  (llr_data[2]),
    .llr2_tag   (llr_tag[2]),
    .llr2_ready (llr_ready[2]),
    .dec2_valid (dec_valid[2]),
    .dec2_data  (dec_data[2]),
    .dec2_tag   (dec_tag[2]),
    .dec2_ready (dec_ready[2]),
    .eq3_valid  (eq_valid[3]),
    .eq3_data   (eq_data[3]),
    .llr3_valid (llr_valid[3]),
    .llr3_data  (llr_data[3]),
    .llr3_tag   (llr_tag[3]),
    .llr3_ready (llr_ready[3]),
    .dec3_valid (dec_valid[3]),
    .dec3_data  (dec_data[3]),
    .dec3_tag   (dec_tag[3]),
    .dec3_ready (dec_ready[3]),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Run state

  string test_name;
  int cycle = 0;
  int reg_cycle = 0;
  int watchdog_cycles = 100000;
  int errors = 0;
  int errors_shown = 12;
  string first_error = "";
  int edge_cases = 0;
  int ambiguous_stale = 0;
  bit drops_allowed = 0;

  // Per-channel stimulus and expectation
  // First-in first-out stores as plain rings: Verilator 5.046 loses entries
  // pushed onto a queue picked from an array by a run-time index.
  localparam int PLAN_DEPTH = 32768;
  localparam int SENT_DEPTH = 8192;
  localparam int DECISION_DEPTH = 4096;
  localparam int INJECT_DEPTH = 16;

  beat_t     plan_ring [CHANNELS][PLAN_DEPTH];
  int        plan_head [CHANNELS];
  int        plan_count [CHANNELS];
  live_t     sent_ring [CHANNELS][SENT_DEPTH];
  int        sent_head [CHANNELS];
  int        sent_count [CHANNELS];
  decision_t dec_ring [CHANNELS * 3][DECISION_DEPTH];
  int        dec_head [CHANNELS * 3];
  int        dec_count [CHANNELS * 3];
  pending_t  pend_ring [CHANNELS * 2][DECISION_DEPTH];
  int        pend_head [CHANNELS * 2];
  int        pend_count [CHANNELS * 2];
  beat_t     inject_ring [CHANNELS][INJECT_DEPTH];
  int        inject_head [CHANNELS];
  int        inject_count [CHANNELS];
  live_t     info [logic [21:0]];
  int        word_done [logic [17:0]];

  // Last pass 1 words, with the record that the model read for each
  localparam int LOG_DEPTH = 64;

  logged_t   live_log [CHANNELS][LOG_DEPTH];
  int        live_logged [CHANNELS];

  int accept_state [CHANNELS];
  bit dec_on [CHANNELS];
  bit dec_hold [CHANNELS];
  int dec_delay_min [CHANNELS];
  int dec_delay_max [CHANNELS];
  int codeword_size [CHANNELS];
  int codeword_fill [CHANNELS][3];
  int last_due [CHANNELS][3];
  int ready_mode [CHANNELS];
  int ready_low_left [CHANNELS];
  int long_low_request [CHANNELS];
  int last_llr_cycle [CHANNELS];

  // Reference model state
  config_t     model_cfg [CHANNELS];
  logic [31:0] rec_now [CHANNELS][4096];
  logic [31:0] rec_prev [CHANNELS][4096];
  int          rec_cycle [CHANNELS][4096];
  int          outstanding [CHANNELS][4096];
  history_t    hist [CHANNELS][1:5];
  int          expect_slot [CHANNELS];
  int          expect_epoch [CHANNELS];

  // Counts since the last rst_n
  int words [CHANNELS][3];
  int skip_words [CHANNELS];
  int not_accepted [CHANNELS];
  int decisions [CHANNELS][4];
  int max_latency = 0;
  int min_latency = 1000;
  int latency_samples = 0;

  // Replay timing record: port cycles of words, and decision to re-demap times
  localparam int TIMING_CYCLES = 65536;
  localparam int TIMING_SAMPLES = 1024;

  bit timing_on = 0;
  bit live_out [CHANNELS][TIMING_CYCLES];
  bit redemap_out [CHANNELS][TIMING_CYCLES];
  int timing_accepted [CHANNELS][TIMING_SAMPLES];
  int timing_left [CHANNELS][TIMING_SAMPLES];
  int timing_count [CHANNELS];
  bit refine_taken [CHANNELS][TIMING_CYCLES];

  // Workload window
  bit window_on = 0;
  int window_cycles = 0;
  int window_passes [CHANNELS];

  // Reset tracking
  int rst_request = 0;
  int rst_left = 0;
  int rst_fall_cycle = -1000;
  int rst_release_cycle = -1000;
  bit in_reset = 1;

  // Ring access

  function automatic void plan_push(int ch, beat_t beat);
    if (plan_count[ch] == PLAN_DEPTH)
      $fatal(1, "plan store full");
    plan_ring[ch][(plan_head[ch] + plan_count[ch]) % PLAN_DEPTH] = beat;
    plan_count[ch]++;
  endfunction

  function automatic beat_t plan_pop(int ch);
    beat_t beat;
    beat = plan_ring[ch][plan_head[ch]];
    plan_head[ch] = (plan_head[ch] + 1) % PLAN_DEPTH;
    plan_count[ch]--;
    return beat;
  endfunction

  function automatic void sent_push(int ch, live_t live);
    if (sent_count[ch] == SENT_DEPTH)
      $fatal(1, "sent store full");
    sent_ring[ch][(sent_head[ch] + sent_count[ch]) % SENT_DEPTH] = live;
    sent_count[ch]++;
  endfunction

  function automatic live_t sent_pop(int ch);
    live_t live;
    live = sent_ring[ch][sent_head[ch]];
    sent_head[ch] = (sent_head[ch] + 1) % SENT_DEPTH;
    sent_count[ch]--;
    return live;
  endfunction

  function automatic void dec_push(int index, decision_t decision);
    if (dec_count[index] == DECISION_DEPTH)
      $fatal(1, "decision store full");
    dec_ring[index][(dec_head[index] + dec_count[index]) % DECISION_DEPTH] = decision;
    dec_count[index]++;
  endfunction

  function automatic decision_t dec_pop(int index);
    decision_t decision;
    decision = dec_ring[index][dec_head[index]];
    dec_head[index] = (dec_head[index] + 1) % DECISION_DEPTH;
    dec_count[index]--;
    return decision;
  endfunction

  function automatic void pend_push(int index, pending_t pending);
    if (pend_count[index] == DECISION_DEPTH)
      $fatal(1, "pending store full");
    pend_ring[index][(pend_head[index] + pend_count[index]) % DECISION_DEPTH] = pending;
    pend_count[index]++;
  endfunction

  function automatic pending_t pend_pop(int index);
    pending_t pending;
    pending = pend_ring[index][pend_head[index]];
    pend_head[index] = (pend_head[index] + 1) % DECISION_DEPTH;
    pend_count[index]--;
    return pending;
  endfunction

  function automatic void inject_push(int ch, beat_t beat);
    inject_ring[ch][(inject_head[ch] + inject_count[ch]) % INJECT_DEPTH] = beat;
    inject_count[ch]++;
  endfunction

  function automatic beat_t inject_pop(int ch);
    beat_t beat;
    beat = inject_ring[ch][inject_head[ch]];
    inject_head[ch] = (inject_head[ch] + 1) % INJECT_DEPTH;
    inject_count[ch]--;
    return beat;
  endfunction

  // Random numbers

  longint unsigned seed_state = 64'h9E3779B97F4A7C15;
  longint unsigned channel_seed [CHANNELS];

  function automatic int unsigned next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(seed_state) % (high - low + 1));
  endfunction

  function automatic int channel_pick(int ch, int low, int high);
    return low + int'(next_random(channel_seed[ch]) % (high - low + 1));
  endfunction

  // Failure reporting

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= errors_shown)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    for (int ch = 0; ch < CHANNELS; ch++)
      $display("ch%0d words: pass 1 %0d, pass 3 %0d, pass 5 %0d, skip %0d, not accepted %0d",
               ch, words[ch][0], words[ch][1], words[ch][2], skip_words[ch], not_accepted[ch]);
    if (edge_cases > 0)
      $display("note: %0d LLRs met the -4096 distance edge", edge_cases);
    if (latency_samples > 0)
      $display("note: pass 1 latency from %0d to %0d cycles", min_latency, max_latency);
    if (ambiguous_stale > 0)
      $display("note: %0d replays near a ring overwrite took one of the two allowed outcomes",
               ambiguous_stale);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // Clocks: clk from +period_ns, reg_clk at 8 ns with its own phase

  real clk_period = 0.889;
  real reg_period = 8.0;
  real reg_phase = 3.137;

  initial begin
    real high;
    void'($value$plusargs("errors_shown=%d", errors_shown));
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(clk_period - high);
    end
  end

  // Phase of reg_clk against clk follows the run's name
  initial begin
    string name;
    int unsigned hash;
    hash = 0;
    if ($value$plusargs("test=%s", name))
      for (int n = 0; n < name.len(); n++)
        hash = hash * 31 + name[n];
    reg_phase = 1.0 + (hash % 5000) / 1000.0;
    #(reg_phase);
    forever begin
      reg_clk = 1;
      #(reg_period / 2.0);
      reg_clk = 0;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d (%0d errors before)", cycle, errors);
      $finish;
    end
    if (window_on)
      window_cycles <= window_cycles + 1;
  end

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // Stimulus synthesis: grid point, noise and a narrowband interferer

  real interferer_step [CHANNELS];
  real interferer_phase [CHANNELS];
  real interferer_ratio [CHANNELS];
  real noise_ratio [CHANNELS];

  function automatic int noise(int width);
    int sum;
    sum = 0;
    for (int n = 0; n < 3; n++)
      sum = sum + pick(-width, width);
    return sum;
  endfunction

  function automatic int clamp12(int x);
    if (x > 2047)
      return 2047;
    if (x < -2048)
      return -2048;
    return x;
  endfunction

  function automatic beat_t make_beat(int ch, int bin, int qam, bit sof);
    beat_t beat;
    int b_i;
    int b_q;
    int g_i;
    int g_q;
    int u;
    int y_i;
    int y_q;
    int spread;
    real amplitude;
    real angle;
    beat = '0;
    beat.valid = 1;
    b_i = (qam >= 1 && qam <= 12) ? bits_i(qam) : 6;
    b_q = (qam >= 1 && qam <= 12) ? bits_q(qam) : 6;
    g_i = pick(0, (1 << b_i) - 1);
    g_q = (b_q > 0) ? pick(0, (1 << b_q) - 1) : 0;
    u = unit(b_i);
    amplitude = interferer_ratio[ch] * u;
    angle = interferer_phase[ch] + interferer_step[ch] * bin;
    spread = int'(noise_ratio[ch] * u) + 1;
    y_i = label_level(g_i, b_i) + int'(amplitude * $cos(angle)) + noise(spread);
    y_q = label_level(g_q, b_q) + int'(amplitude * $sin(angle)) + noise(spread);
    beat.data = {sof, 4'(qam), 13'(bin), 12'(clamp12(y_q)), 12'(clamp12(y_i))};
    if (qam >= 1 && qam <= 12)
      beat.truth = labels_to_slots(g_i, g_q, qam);
    return beat;
  endfunction

  task automatic plan_idle(int ch, int count);
    for (int n = 0; n < count; n++)
      plan_push(ch, '0);
  endtask

  task automatic plan_bin(int ch, int bin, int qam, bit sof);
    plan_push(ch, make_beat(ch, bin, qam, sof));
  endtask

  // Bin with given samples, its truth from slicing them
  task automatic plan_exact(int ch, int bin, int qam, bit sof, int y_i, int y_q);
    beat_t beat;
    int g_i;
    int g_q;
    beat = '0;
    beat.valid = 1;
    beat.data = {sof, 4'(qam), 13'(bin), 12'(clamp12(y_q)), 12'(clamp12(y_i))};
    void'(slice_axis(clamp12(y_i), bits_i(qam), g_i));
    void'(slice_axis(clamp12(y_q), bits_q(qam), g_q));
    beat.truth = labels_to_slots(g_i, g_q, qam);
    plan_push(ch, beat);
  endtask

  // Sample whose 256-QAM scaled residual is exactly es, on an outer level
  function automatic int outer_sample(int es);
    return (es >= 0) ? 960 + es : -960 + es;
  endfunction

  task automatic plan_residual(int ch, int bin, bit sof, int es_i, int es_q);
    plan_exact(ch, bin, 8, sof, outer_sample(es_i), outer_sample(es_q));
  endtask

  // Symbol of count bins from first_bin at rate live bins per 10000 cycles.
  // qam 0 picks runs of random loadings with stray unloaded and illegal bins.
  // style bit 0 adds idle gaps and bin jumps, bit 1 adds sof inside the symbol.
  task automatic plan_symbol(int ch, int first_bin, int count, int qam, int rate, int style);
    int accumulator;
    int run_left;
    int run_qam;
    int bin;
    accumulator = pick(0, rate - 1);
    run_left = 0;
    run_qam = qam;
    bin = first_bin;
    for (int n = 0; n < count; n++) begin
      int this_qam;
      bit sof;
      if (qam == 0 && run_left == 0) begin
        run_left = pick(4, 40);
        run_qam = pick(1, 12);
      end
      run_left--;
      this_qam = run_qam;
      if (qam == 0 && pick(0, 99) < 4)
        this_qam = (pick(0, 1) == 1) ? 0 : pick(13, 15);
      sof = (n == 0);
      if (style[1] && n > 0 && pick(0, 99) < 3)
        sof = 1;

      // Jumps only after idle cycles, so that no record stall meets them
      if (style[0] && n > 0 && pick(0, 99) < 3) begin
        plan_idle(ch, 4);
        bin = bin + pick(2, 9);
      end
      plan_bin(ch, bin, this_qam, sof);
      bin++;

      accumulator = accumulator + 10000 - rate;
      while (accumulator >= rate) begin
        accumulator = accumulator - rate;
        plan_push(ch, '0);
      end
      if (style[0] && pick(0, 99) < 10)
        plan_idle(ch, pick(1, 3));
    end
  endtask

  // Equalizer drivers

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : channel

    initial begin
      eq_valid[ch] = 0;
      eq_data[ch] = 0;
      llr_ready[ch] = 1;
      dec_valid[ch] = 0;
      dec_data[ch] = 0;
      dec_tag[ch] = 0;
    end

    always @(posedge clk) begin
      beat_t beat;
      beat = '0;
      if (plan_count[ch] > 0)
        beat = plan_pop(ch);
      eq_valid[ch] <= beat.valid;
      eq_data[ch] <= beat.data;
      if (beat.valid && beat.data[40:37] >= 1 && beat.data[40:37] <= 12 &&
          accept_state[ch] != CLOSED) begin
        live_t live;
        live.bin = beat.data[36:24];
        live.qam = beat.data[40:37];
        live.sof = beat.data[41];
        live.q = beat.data[23:12];
        live.i = beat.data[11:0];
        live.truth = beat.truth;
        live.must = (accept_state[ch] == OPEN);
        live.sent = 32'(cycle + 1);
        sent_push(ch, live);
      end
    end

    // LLR ready: bursts low of 1 to 5 cycles and long holds on request
    always @(posedge clk) begin
      bit ready;
      ready = 1;
      if (long_low_request[ch] > 0) begin
        ready_low_left[ch] = long_low_request[ch];
        long_low_request[ch] = 0;
      end
      if (ready_low_left[ch] > 0) begin
        ready = 0;
        ready_low_left[ch]--;
      end else if (ready_mode[ch] == 1 && channel_pick(ch, 0, 99) < 12) begin
        ready_low_left[ch] = channel_pick(ch, 0, 4);
        ready = 0;
      end else if (ready_mode[ch] == 2) begin
        ready = 0;
      end
      llr_ready[ch] <= ready;
    end

    // Decoder model: pass 1 decisions first, then pass 3, then pass 5
    always @(posedge clk) begin
      bit busy;
      busy = dec_valid[ch];
      if (dec_valid[ch] && dec_ready[ch]) begin
        accept_decision(ch, dec_tag[ch], dec_data[ch]);
        busy = 0;
      end
      if (in_reset && rst_left > 0) begin
        busy = 0;
        dec_valid[ch] <= 0;
      end else if (!busy) begin
        decision_t next;
        bit found;
        found = 0;
        if (inject_count[ch] > 0) begin
          beat_t injected;
          injected = inject_pop(ch);
          next.tag = injected.data[38:0];
          next.dec = injected.truth;
          found = 1;
        end else if (!dec_hold[ch]) begin
          int chosen;
          chosen = -1;
          for (int stream = 2; stream >= 0; stream--) begin
            int index;
            index = 3 * ch + stream;
            if (dec_count[index] > 0 && int'(dec_ring[index][dec_head[index]].due) <= cycle)
              chosen = stream;
          end
          if (chosen >= 0) begin
            next = dec_pop(3 * ch + chosen);
            found = 1;
          end
        end
        dec_valid[ch] <= found;
        if (found) begin
          dec_tag[ch] <= next.tag;
          dec_data[ch] <= next.dec;
        end
      end
    end

    // LLR monitor and port checks in and after reset
    always @(posedge clk) begin
      bit guard;
      bit closed;
      guard = (cycle - rst_fall_cycle) <= 6;
      closed = !guard && (in_reset || (cycle - rst_release_cycle) < 250);
      if (closed && llr_valid[ch])
        fail($sformatf("ch%0d llr_valid during reset", ch));
      if (closed && dec_ready[ch])
        fail($sformatf("ch%0d dec_ready during reset", ch));
      if (llr_valid[ch] && llr_ready[ch] && !guard) begin
        last_llr_cycle[ch] = cycle;
        if (window_on)
          window_passes[ch]++;
        check_word(ch, llr_data[ch], llr_tag[ch]);
      end
    end

  end

  // Decision accepted by the port
  function automatic void accept_decision(int ch, logic [38:0] tag, logic [11:0] dec);
    int code;
    pending_t pending;
    if ((cycle - rst_fall_cycle) <= 6)
      return;
    code = int'(tag[38:37]);
    decisions[ch][code]++;
    if (window_on && code <= 1)
      window_passes[ch]++;
    pending.tag = tag;
    pending.dec = dec;
    pending.accepted = 32'(cycle);
    if (code <= 1)
      pend_push(2 * ch + code, pending);
  endfunction

  // Decoder intake of an LLR word
  function automatic void queue_decision(int ch, int stream, logic [38:0] tag, logic [11:0] truth);
    decision_t decision;
    int due;
    decision.tag = tag;
    decision.dec = truth;
    due = cycle + channel_pick(ch, dec_delay_min[ch], dec_delay_max[ch]);
    if (due < last_due[ch][stream])
      due = last_due[ch][stream];
    if (codeword_size[ch] > 0)
      due = 32'h7FFF_FFFF;
    last_due[ch][stream] = due;
    decision.due = 32'(due);
    dec_push(3 * ch + stream, decision);
    if (codeword_size[ch] > 0) begin
      codeword_fill[ch][stream]++;
      if (codeword_fill[ch][stream] == codeword_size[ch])
        release_codeword(ch, stream);
    end
  endfunction

  function automatic void release_codeword(int ch, int stream);
    int due;
    due = cycle + channel_pick(ch, dec_delay_min[ch], dec_delay_max[ch]);
    for (int n = 0; n < dec_count[3 * ch + stream]; n++) begin
      int place;
      place = (dec_head[3 * ch + stream] + n) % DECISION_DEPTH;
      if (dec_ring[3 * ch + stream][place].due == 32'h7FFF_FFFF)
        dec_ring[3 * ch + stream][place].due = 32'(due);
    end
    codeword_fill[ch][stream] = 0;
  endfunction

  // Model step for one item on the channel's record store
  function automatic result_t model_item(int ch, item_t item, logic [31:0] read_record,
                                         logic [31:0] write_record);
    history_t history;
    result_t result;
    history = hist[ch][item.pass];
    result = process_item(item, model_cfg[ch], TAPS, read_record, write_record, history);
    hist[ch][item.pass] = history;
    if (result.edge_case)
      edge_cases++;
    return result;
  endfunction

  function automatic void commit_record(int ch, int index, logic [31:0] record, int sent);
    rec_prev[ch][index] = rec_now[ch][index];
    rec_now[ch][index] = record;
    rec_cycle[ch][index] = sent;
  endfunction

  // Replay outcome from the ring's history: 0 fresh, 1 stale, 2 either.
  // The ring read follows acceptance by a queue wait that the ports don't
  // show, so an overwrite from 32 cycles before to 64 after may go either way.
  function automatic int stale_outcome(int ch, logic [38:0] tag, int accepted);
    logic [7:0] epoch;
    logic [7:0] word;
    logic [17:0] key;
    int done;
    epoch = tag[36:29];
    word = tag[28:21];
    if (!info.exists({2'(ch), tag[36:17]}))
      return 1;
    key = {2'(ch), epoch + 8'd1, word};
    if (!word_done.exists(key))
      return 0;
    done = word_done[key];
    if (done + 32 < accepted)
      return 1;
    if (done > accepted + 64)
      return 0;
    return 2;
  endfunction

  function automatic void check_word(int ch, logic [71:0] data, logic [38:0] tag);
    int code;
    code = int'(tag[38:37]);
    if (code == 3) begin
      fail($sformatf("ch%0d pass code 3 on the LLR port", ch));
      return;
    end
    words[ch][code]++;
    if (code == 0)
      check_live(ch, data, tag);
    else
      check_replay(ch, code, data, tag);
  endfunction

  function automatic void check_live(int ch, logic [71:0] data, logic [38:0] tag);
    live_t live;
    item_t item;
    result_t result;
    logic [31:0] read_record;
    int index;
    int gap;
    logic [11:0] slot;
    logic [38:0] expect_tag;
    bit found;
    found = 0;
    while (sent_count[ch] > 0 && !found) begin
      live = sent_pop(ch);
      if (live.bin == tag[12:0] && live.qam == tag[16:13])
        found = 1;
      else begin
        not_accepted[ch]++;
        if (live.must && !drops_allowed)
          fail($sformatf("ch%0d live bin %0d (qam %0d) never came out, tag %h seen instead", ch,
                         live.bin, live.qam, tag));
      end
    end
    if (!found) begin
      fail($sformatf("ch%0d pass 1 word with tag %h matches no bin sent", ch, tag));
      return;
    end

    // Slot and epoch in acceptance order
    slot = {8'(expect_slot[ch] / 10), 4'(expect_slot[ch] % 10)};
    expect_tag = {2'd0, 8'(expect_epoch[ch]), slot, live.qam, live.bin};
    if (tag !== expect_tag)
      fail($sformatf("ch%0d pass 1 tag %h expected %h", ch, tag, expect_tag));
    expect_slot[ch]++;
    if (expect_slot[ch] == RING_BINS) begin
      expect_slot[ch] = 0;
      expect_epoch[ch] = (expect_epoch[ch] + 1) % 256;
    end

    // Latency without contention
    if (cycle - int'(live.sent) > max_latency)
      max_latency = cycle - int'(live.sent);
    if (cycle - int'(live.sent) < min_latency)
      min_latency = cycle - int'(live.sent);
    latency_samples++;

    item.pass = 3'd1;
    item.skip = 0;
    item.sof = live.sof;
    item.y_i = live.i;
    item.y_q = live.q;
    item.dec = '0;
    item.tag = tag;
    index = record_index(live.bin, model_cfg[ch].fft8k);
    if (outstanding[ch][index] != 0)
      fail($sformatf("ch%0d bench order: bin %0d again before its replays finished", ch, live.bin));

    // A record update is seen three advances on, not one or two. Live bins
    // enter a constant time after the port while nothing else competes.
    // Select the record before the call: Verilator 5.046 loses the result of
    // one of two calls of this function placed in the arms of an if-else.
    gap = int'(live.sent) - rec_cycle[ch][index];
    read_record = rec_now[ch][index];
    if (gap <= 2)
      read_record = rec_prev[ch][index];
    result = model_item(ch, item, read_record, rec_now[ch][index]);
    if (data !== result.word)
      fail($sformatf("ch%0d pass 1 bin %0d qam %0d slot %0d word %h expected %h (record %h, %0d cycles after its last update, latency %0d)",
                     ch, live.bin, live.qam, expect_slot[ch] - 1, data, result.word,
                     rec_now[ch][index], gap, cycle - int'(live.sent)));
    commit_record(ch, index, result.record, int'(live.sent));
    live_log[ch][live_logged[ch] % LOG_DEPTH] = '{bin: live.bin, word: data, record: read_record};
    live_logged[ch]++;

    info[{2'(ch), tag[36:17]}] = live;
    if (timing_on)
      live_out[ch][cycle % TIMING_CYCLES] = 1;
    if (tag[20:17] == 4'd9)
      word_done[{2'(ch), tag[36:29], tag[28:21]}] = int'(live.sent);
    if (dec_on[ch]) begin
      outstanding[ch][index]++;
      queue_decision(ch, 0, tag, live.truth);
    end
  endfunction

  function automatic void check_replay(int ch, int code, logic [71:0] data, logic [38:0] tag);
    pending_t pending;
    live_t live;
    item_t item;
    result_t result;
    int outcome;
    int index;
    logic [38:0] expect_tag;
    if (pend_count[2 * ch + code - 1] == 0) begin
      fail($sformatf("ch%0d pass %0d word %h with no decision waiting", ch, 2 * code + 1, tag));
      return;
    end
    // A skip word may pass re-demaps still waiting for their gap
    if (data === SKIP_WORD)
      take_skipped(2 * ch + code - 1, tag, 2 * code + 1);
    pending = pend_pop(2 * ch + code - 1);
    expect_tag = output_tag(pending.tag, 2 * code + 1);
    if (tag !== expect_tag) begin
      fail($sformatf("ch%0d pass %0d tag %h expected %h", ch, 2 * code + 1, tag, expect_tag));
      return;
    end
    if (timing_on && timing_count[ch] < TIMING_SAMPLES) begin
      redemap_out[ch][cycle % TIMING_CYCLES] = 1;
      timing_accepted[ch][timing_count[ch]] = int'(pending.accepted);
      timing_left[ch][timing_count[ch]] = cycle;
      timing_count[ch]++;
    end
    outcome = stale_outcome(ch, pending.tag, int'(pending.accepted));
    index = record_index(tag[12:0], model_cfg[ch].fft8k);
    if (data === SKIP_WORD) begin
      skip_words[ch]++;
      if (outcome == 0)
        fail($sformatf("ch%0d skip word for a live slot, tag %h", ch, tag));
      if (outcome == 2)
        ambiguous_stale++;
    end else begin
      if (outcome == 1) begin
        fail($sformatf("ch%0d pass %0d word for an overwritten slot, tag %h", ch, 2 * code + 1,
                       tag));
        return;
      end
      if (outcome == 2)
        ambiguous_stale++;
      live = info[{2'(ch), tag[36:17]}];

      // Refine, then the re-demap that reads it
      item.skip = 0;
      item.sof = 0;
      item.y_i = live.i;
      item.y_q = live.q;
      item.dec = pending.dec;
      item.tag = pending.tag;
      item.pass = 3'(2 * code);
      result = model_item(ch, item, rec_now[ch][index], rec_now[ch][index]);
      commit_record(ch, index, result.record, -1000);
      item.pass = 3'(2 * code + 1);
      result = model_item(ch, item, rec_now[ch][index], rec_now[ch][index]);
      if (data !== result.word)
        fail($sformatf("ch%0d pass %0d bin %0d word %h expected %h", ch, 2 * code + 1, tag[12:0],
                       data, result.word));
    end
    if (code == 2 && outstanding[ch][index] > 0)
      outstanding[ch][index]--;
    // Read only entries that exist: a read of a missing key creates it
    if (dec_on[ch]) begin
      logic [11:0] truth;
      truth = '0;
      if (info.exists({2'(ch), tag[36:17]}))
        truth = info[{2'(ch), tag[36:17]}].truth;
      queue_decision(ch, code, tag, truth);
    end
  endfunction

  // Move the first waiting decision with this word's tag to the head
  function automatic void take_skipped(int index, logic [38:0] tag, int pass);
    int found;
    found = -1;
    for (int n = 0; n < pend_count[index] && found < 0; n++)
      if (output_tag(pend_ring[index][(pend_head[index] + n) % DECISION_DEPTH].tag, pass) === tag)
        found = n;
    for (int n = found; n > 0; n--) begin
      pending_t moved;
      moved = pend_ring[index][(pend_head[index] + n) % DECISION_DEPTH];
      pend_ring[index][(pend_head[index] + n) % DECISION_DEPTH] =
        pend_ring[index][(pend_head[index] + n - 1) % DECISION_DEPTH];
      pend_ring[index][(pend_head[index] + n - 1) % DECISION_DEPTH] = moved;
    end
  endfunction

  // Channel model back to its reset state
  function automatic void reset_models();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int index = 0; index < 4096; index++) begin
        rec_now[ch][index] = '0;
        rec_prev[ch][index] = '0;
        rec_cycle[ch][index] = -1000;
        outstanding[ch][index] = 0;
      end
      for (int pass = 1; pass <= 5; pass++)
        hist[ch][pass] = '0;
      expect_slot[ch] = 0;
      expect_epoch[ch] = 0;
      sent_count[ch] = 0;
      for (int stream = 0; stream < 3; stream++) begin
        dec_count[3 * ch + stream] = 0;
        codeword_fill[ch][stream] = 0;
        last_due[ch][stream] = 0;
        words[ch][stream] = 0;
      end
      pend_count[2 * ch + 0] = 0;
      pend_count[2 * ch + 1] = 0;
      for (int code = 0; code < 4; code++)
        decisions[ch][code] = 0;
      skip_words[ch] = 0;
      not_accepted[ch] = 0;
      live_logged[ch] = 0;
      accept_state[ch] = CLOSED;
      model_cfg[ch] = '{fft8k: 0, taps_on: 0, avg_shift: 3'd3, gain: 8'd64};
    end
    info.delete();
    word_done.delete();
  endfunction

  // rst_n driver: low for rst_request cycles
  always @(posedge clk) begin
    if (rst_left > 0) begin
      rst_left--;
      if (rst_left == 0) begin
        rst_n <= 1;
        in_reset = 0;
        rst_release_cycle = cycle + 1;
      end
    end else if (rst_request > 0) begin
      rst_n <= 0;
      in_reset = 1;
      rst_left = rst_request;
      rst_request = 0;
      rst_fall_cycle = cycle + 1;
      reset_models();
    end
  end

  `include "dmap_tb_csr.svh"
  `include "dmap_tb_runs.svh"

endmodule
