// Run sequences, one per +test

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic config_t settings(bit fft8k, bit taps_on, int avg_shift, int gain);
    config_t value;
    value.fft8k = fft8k;
    value.taps_on = taps_on;
    value.avg_shift = 3'(avg_shift);
    value.gain = 8'(gain);
    return value;
  endfunction

  task automatic wait_ready(int ch);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      csr_read_word(status_address(ch), status);
      if (status[0])
        return;
    end
    fail($sformatf("ch%0d never reports ready", ch));
    finish_run();
  endtask

  task automatic power_up();
    reset_models();
    rst_fall_cycle = 0;
    in_reset = 1;
    rst_left = 12;
    while (in_reset)
      @(posedge clk);
    for (int ch = 0; ch < CHANNELS; ch++)
      wait_ready(ch);
  endtask

  // CTRL write while disabled and idle, then read back
  task automatic set_channel(int ch, config_t value, bit enable, bit open_after);
    accept_state[ch] = UNCERTAIN;
    model_cfg[ch] = value;
    csr_write_word(ctrl_address(ch), ctrl_value(value, enable));
    csr_expect(ctrl_address(ch), ctrl_value(value, enable), $sformatf("ch%0d CTRL", ch));
    if (!enable)
      accept_state[ch] = CLOSED;
    else if (open_after)
      accept_state[ch] = OPEN;
  endtask

  function automatic bit channel_quiet(int ch, int start);
    if (plan_count[ch] > 0 || pend_count[2 * ch + 0] > 0 || pend_count[2 * ch + 1] > 0)
      return 0;
    if (dec_valid[ch] || inject_count[ch] > 0)
      return 0;
    if (cycle - last_llr_cycle[ch] < 80 || cycle - start < 100 || ready_low_left[ch] > 0)
      return 0;
    if (!dec_hold[ch])
      for (int stream = 0; stream < 3; stream++)
        if (dec_count[3 * ch + stream] > 0)
          return 0;
    return 1;
  endfunction

  // Wait until every planned bin and every decision has gone through
  task automatic drain(int limit);
    int start;
    bit quiet;
    start = cycle;
    quiet = 0;
    while (!quiet) begin
      @(posedge clk);
      quiet = 1;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (codeword_size[ch] > 0 && plan_count[ch] == 0 && cycle - last_llr_cycle[ch] > 60)
          for (int stream = 0; stream < 3; stream++)
            if (codeword_fill[ch][stream] > 0)
              release_codeword(ch, stream);
        if (!channel_quiet(ch, start))
          quiet = 0;
      end
      if (cycle - start > limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          $display("ch%0d plan %0d sent %0d pending %0d %0d decoder %0d %0d %0d", ch,
                   plan_count[ch], sent_count[ch], pend_count[2 * ch + 0],
                   pend_count[2 * ch + 1], dec_count[3 * ch + 0], dec_count[3 * ch + 1],
                   dec_count[3 * ch + 2]);
        fail("traffic does not drain");
        finish_run();
      end
    end

    // Bins never seen at the LLR port
    for (int ch = 0; ch < CHANNELS; ch++)
      while (sent_count[ch] > 0) begin
        live_t live;
        live = sent_pop(ch);
        not_accepted[ch]++;
        if (live.must && !drops_allowed)
          fail($sformatf("ch%0d live bin %0d never came out", ch, live.bin));
      end
  endtask

  task automatic check_idle(int ch);
    logic [31:0] status;
    csr_read_word(status_address(ch), status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("ch%0d STATUS %h after draining, expected ready and idle", ch, status));
  endtask

  task automatic check_counters(int ch, bit drops_exact);
    csr_expect(ctrl_address(ch) + 3, skip_words[ch], $sformatf("ch%0d REPLAY_SKIPS", ch));
    csr_expect(ctrl_address(ch) + 4, decisions[ch][2] + decisions[ch][3],
               $sformatf("ch%0d PASS5_DECISIONS", ch));
    if (drops_exact)
      csr_expect(ctrl_address(ch) + 2, not_accepted[ch], $sformatf("ch%0d LIVE_DROPS", ch));
  endtask

  // Pass 1 words before the decoder started are left out by first
  task automatic check_five_passes(int ch, int first);
    int live_words;
    live_words = words[ch][0] - first;
    if (live_words == 0 || live_words != words[ch][1] || words[ch][1] != words[ch][2])
      fail($sformatf("ch%0d words per pass %0d %0d %0d, expected five passes of every bin", ch,
                     live_words, words[ch][1], words[ch][2]));
  endtask

  task automatic decoder(int ch, int delay_min, int delay_max);
    dec_on[ch] = 1;
    dec_delay_min[ch] = delay_min;
    dec_delay_max[ch] = delay_max;
  endtask

  // Decision for a slot that no bin since reset has filled
  function automatic beat_t old_decision(int ch);
    beat_t beat;
    beat = '0;
    beat.data[38:0] = {2'd0, 8'd0, 8'd200, 4'd3, 4'd6, 13'(777 + ch)};
    beat.truth = 12'h02A;
    return beat;
  endfunction

  // Decision for a slot of ring word `word` in epoch 0, position 3
  function automatic beat_t stale_decision(int ch, int word);
    beat_t beat;
    beat = '0;
    beat.data[38:0] = {2'd0, 8'd0, 8'(word), 4'd3, 4'd12, 13'(10 * word + 3)};
    beat.truth = 12'h5A5;
    return beat;
  endfunction

  // Re-demap entry predicted from the priority rules, with port cycles standing for
  // entry cycles while llrN_ready stays 1. The refine is ready the shortest time seen
  // after its decision, or a cycle later behind a ring write, and takes the first cycle
  // free of live bins, re-demaps and earlier refines. Its re-demap takes the first cycle
  // free of live bins and other re-demaps from a gap of three or four advances on.
  function automatic void check_replay_timing(int ch);
    int order [TIMING_SAMPLES];
    int shortest;
    shortest = 1 << 30;
    for (int k = 0; k < timing_count[ch]; k++) begin
      int place;
      place = k;
      while (place > 0 && timing_accepted[ch][order[place - 1]] > timing_accepted[ch][k]) begin
        order[place] = order[place - 1];
        place--;
      end
      order[place] = k;
      if (timing_left[ch][k] - timing_accepted[ch][k] < shortest)
        shortest = timing_left[ch][k] - timing_accepted[ch][k];
    end
    for (int n = 0; n < TIMING_CYCLES; n++)
      refine_taken[ch][n] = 0;
    for (int n = 0; n < timing_count[ch]; n++) begin
      int accepted;
      int left;
      bit matched;
      int expected;
      accepted = timing_accepted[ch][order[n]];
      left = timing_left[ch][order[n]];
      matched = 0;
      expected = -1;
      for (int late = 0; late <= 3 && !matched; late++) begin
        int refine;
        int redemap;
        int gap;
        gap = 3 + late / 2;
        refine = accepted + shortest - gap + late % 2;
        while (live_out[ch][refine % TIMING_CYCLES] || redemap_out[ch][refine % TIMING_CYCLES] ||
               refine_taken[ch][refine % TIMING_CYCLES])
          refine++;
        redemap = refine + gap;
        while (live_out[ch][redemap % TIMING_CYCLES] ||
               (redemap_out[ch][redemap % TIMING_CYCLES] && redemap != left))
          redemap++;
        if (late == 0)
          expected = redemap;
        if (redemap == left) begin
          matched = 1;
          refine_taken[ch][refine % TIMING_CYCLES] = 1;
        end
      end
      if (!matched)
        fail($sformatf("ch%0d re-demap of the decision taken at cycle %0d left at %0d, expected %0d",
                       ch, accepted, left, expected));
    end
    $display("note: ch%0d %0d re-demaps timed, %0d cycles from decision to word when idle", ch,
             timing_count[ch], shortest);
  endfunction

  // After rst_n: enable in the sweep, open each port when decN_ready rises
  task automatic recover(config_t value [CHANNELS]);
    bit seen [CHANNELS];
    int start;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      accept_state[ch] = UNCERTAIN;
      seen[ch] = 0;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, value[ch], 1, 0);
    start = cycle;
    for (int count = 0; count < CHANNELS;) begin
      @(posedge clk);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (!seen[ch] && dec_ready[ch]) begin
          seen[ch] = 1;
          count++;
          if (cycle - rst_release_cycle < 256)
            fail($sformatf("ch%0d decN_ready %0d cycles after rst_n, before the sweep", ch,
                           cycle - rst_release_cycle));
        end
      if (cycle - start > 2000) begin
        fail("decN_ready never rises after rst_n");
        finish_run();
      end
    end
    clk_wait(3);
    for (int ch = 0; ch < CHANNELS; ch++)
      accept_state[ch] = OPEN;
  endtask

  // Residual power walked up through every record exponent and back down, on the four
  // records of one line (two records in 8K mode, each updated twice in a row)
  task automatic plan_power_sweep(int ch, int first_bin, int visits);
    int levels [8];
    levels = '{3, 6, 12, 24, 45, 70, 100, 127};
    for (int visit = 0; visit < visits; visit++) begin
      int step;
      int level;
      step = (visit / 10) % 14;
      level = levels[(step < 8) ? step : 14 - step];
      for (int lane = 0; lane < 4; lane++) begin
        int es_i;
        int es_q;
        es_i = pick(level * 3 / 4, level);
        es_q = pick(level * 3 / 4, level);
        if (pick(0, 1) == 1)
          es_i = -es_i;
        if (pick(0, 1) == 1)
          es_q = -es_q;
        plan_residual(ch, first_bin + lane, lane == 0, es_i, es_q);
      end
    end
    plan_idle(ch, 4);
  endtask

  // A weak bin after a strong neighbor saturates its correlation and its tap, and the
  // prediction then pushes x' past the 13-bit range on the side that sign picks
  task automatic plan_tap_saturation(int ch, int bin, int sign);
    for (int visit = 0; visit < 12; visit++) begin
      plan_exact(ch, bin - 1, 2, 1, 2047, 2047);
      plan_exact(ch, bin, 2, 0, 576, 512);
      plan_idle(ch, 2);
    end
    plan_exact(ch, bin - 1, 2, 1, sign * 2047, sign * 2047);
    plan_exact(ch, bin, 2, 0, -sign * 2047, 0);
    plan_idle(ch, 4);
  endtask

  // Residual -27 after a neighbor at 19 - 19j settles the correlation at (-257 - 257j) << 1
  // with E = 1. A bin without lags and no residual then lets E fall to 0, where the kept
  // correlation saturates at -512, and a following bin near a decision boundary reads it.
  task automatic plan_kept_saturation(int ch, int bin);
    for (int visit = 0; visit < 12; visit++) begin
      plan_residual(ch, bin - 1, 1, 19, -19);
      plan_residual(ch, bin, 0, -27, 0);
      plan_idle(ch, 2);
    end
    plan_residual(ch, bin, 1, 0, 0);
    plan_idle(ch, 3);
    plan_residual(ch, bin - 1, 1, 19, -19);
    plan_exact(ch, bin, 8, 0, 0, 64);
    plan_idle(ch, 4);
  endtask

  // Live item as the model takes it, for planning ahead of the port
  function automatic item_t planned_item(int bin, int qam, bit sof, int y_i, int y_q);
    item_t item;
    item = '0;
    item.pass = 3'd1;
    item.sof = sof;
    item.y_i = 12'(y_i);
    item.y_q = 12'(y_q);
    item.tag = {26'd0, 4'(qam), 13'(bin)};
    return item;
  endfunction

  // A QPSK bin whose neighbor's residual is twice its own settles at vm = 1 and a tap near
  // 1.0, so at gain 4 one LSB of x' moves an unsaturated LLR. Each probe then takes a
  // neighbor residual h whose prediction acc = w * h lies within 4 of the rounding point of
  // rshr(acc, 7) on an axis, and a sample whose word changes with x' one up and one down, so
  // a rounding error of one LSB shows in the word. The model runs ahead on the bin's record.
  localparam int TIE_QAM = 2;
  localparam int TIE_SHIFT = 7;

  function automatic bit tie_residue(longint acc);
    longint residue;
    residue = acc & ((64'sd1 <<< TIE_SHIFT) - 1);
    return residue >= (64'sd1 <<< (TIE_SHIFT - 1)) - 4 &&
           residue <= (64'sd1 <<< (TIE_SHIFT - 1)) + 3;
  endfunction

  function automatic logic [71:0] tie_word(int ch, int bin, logic [31:0] record, int h_i,
                                           int h_q, int y_i, int y_q);
    history_t history;
    result_t result;
    history = '0;
    history.last_bin = 13'(bin - 1);
    history.depth = 2'd1;
    history.h_re[0] = 8'(h_i);
    history.h_im[0] = 8'(h_q);
    result = process_item(planned_item(bin, TIE_QAM, 0, y_i, y_q), model_cfg[ch], TAPS, record,
                          record, history);
    return result.word;
  endfunction

  task automatic plan_whiten_ties(int ch, int bin, int visits, output int ties,
                                  output logic [31:0] record);
    record = rec_now[ch][record_index(13'(bin), model_cfg[ch].fft8k)];
    ties = 0;
    for (int visit = 0; visit < visits; visit++) begin
      int h_i;
      int h_q;
      int y_i;
      int y_q;
      bit found;
      history_t history;
      result_t result;
      h_i = 32;
      h_q = 32;
      y_i = 640;
      y_q = 640;
      found = 0;

      // Probe on every second visit once the record has settled
      if (visit >= 12 && visit % 2 == 0) begin
        int w_re [MAX_TAPS];
        int w_im [MAX_TAPS];
        int vm;
        int exponent;
        solve_taps(record, TAPS, model_cfg[ch].taps_on, w_re, w_im, vm, exponent);
        for (int attempt = 0; attempt < 64 && !found; attempt++) begin
          int try_i;
          int try_q;
          longint acc_i;
          longint acc_q;
          bit tie_i;
          bit tie_q;
          try_i = pick(-64, 127);
          try_q = pick(-64, 127);
          acc_i = longint'(w_re[0]) * try_i - longint'(w_im[0]) * try_q;
          acc_q = longint'(w_re[0]) * try_q + longint'(w_im[0]) * try_i;
          tie_i = tie_residue(acc_i);
          tie_q = tie_residue(acc_q);
          for (int offset = 0; offset < 8 && !found && (tie_i || tie_q); offset++) begin
            int sample_i;
            int sample_q;
            logic [71:0] word;
            bit moves_i;
            bit moves_q;
            sample_i = int'(rshr(acc_i, TIE_SHIFT)) + pick(-8, 8);
            sample_q = int'(rshr(acc_q, TIE_SHIFT)) + pick(-8, 8);
            if (sample_i > -2047 && sample_i < 2046 && sample_q > -2047 && sample_q < 2046) begin
              word = tie_word(ch, bin, record, try_i, try_q, sample_i, sample_q);
              moves_i = tie_i &&
                        tie_word(ch, bin, record, try_i, try_q, sample_i + 1, sample_q) !== word &&
                        tie_word(ch, bin, record, try_i, try_q, sample_i - 1, sample_q) !== word;
              moves_q = tie_q &&
                        tie_word(ch, bin, record, try_i, try_q, sample_i, sample_q + 1) !== word &&
                        tie_word(ch, bin, record, try_i, try_q, sample_i, sample_q - 1) !== word;
              if (moves_i || moves_q) begin
                found = 1;
                ties = ties + int'(moves_i) + int'(moves_q);
                h_i = try_i;
                h_q = try_q;
                y_i = sample_i;
                y_q = sample_q;
              end
            end
          end
        end
      end

      // The neighbor at QPSK level 512 + 8h has the scaled residual h
      history = '0;
      history.last_bin = 13'(bin - 1);
      history.depth = 2'd1;
      history.h_re[0] = 8'(h_i);
      history.h_im[0] = 8'(h_q);
      result = process_item(planned_item(bin, TIE_QAM, 0, y_i, y_q), model_cfg[ch], TAPS, record,
                            record, history);
      record = result.record;
      plan_exact(ch, bin - 1, TIE_QAM, 1, 512 + 8 * h_i, 512 + 8 * h_q);
      plan_exact(ch, bin, TIE_QAM, 0, y_i, y_q);
      plan_idle(ch, 2);
    end
    plan_idle(ch, 4);
  endtask

  // Record arithmetic corners on every channel, each word checked against the model
  task automatic record_corners();
    int shifts [2][CHANNELS];
    int ties [CHANNELS];
    logic [31:0] planned [CHANNELS];
    shifts = '{'{1, 2, 6, 7}, '{5, 3, 4, 0}};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      dec_on[ch] = 0;
      set_channel(ch, model_cfg[ch], 0, 1);
      set_channel(ch, settings(0, 1, 1, 100), 1, 1);
      plan_tap_saturation(ch, 601, 1);
      plan_tap_saturation(ch, 611, -1);
      plan_kept_saturation(ch, 701 + 2 * ch);
    end
    drain(10000);
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        set_channel(ch, model_cfg[ch], 0, 1);
        set_channel(ch, settings(ch % 2, (ch + round) % 2, shifts[round][ch], 60 + 20 * ch), 1, 1);
        plan_power_sweep(ch, 800 + 4 * round, 200);
      end
      drain(10000);
    end

    // Whitening sums on rounding ties
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_channel(ch, model_cfg[ch], 0, 1);
      set_channel(ch, settings(0, 1, 2, 4), 1, 1);
      plan_whiten_ties(ch, 1101, 240, ties[ch], planned[ch]);
    end
    drain(10000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rec_now[ch][1101] !== planned[ch])
        fail($sformatf("ch%0d record %h after the tie probes, planned %h", ch, rec_now[ch][1101],
                       planned[ch]));
      if (ties[ch] < 40)
        fail($sformatf("ch%0d %0d whitening ties reached, expected at least 40", ch, ties[ch]));
      $display("note: ch%0d %0d whitening ties", ch, ties[ch]);
    end
  endtask

  // Datapath edges. The model shares their arithmetic, so the words that matter are
  // held to constants worked out from the specification.

  function automatic logged_t logged_word(int ch, int first, int place);
    return live_log[ch][(first + place) % LOG_DEPTH];
  endfunction

  function automatic void expect_case_bins(int ch, int first, int bin_order [], string name);
    if (live_logged[ch] - first != bin_order.size()) begin
      fail($sformatf("ch%0d %s: %0d pass 1 words, expected %0d", ch, name,
                     live_logged[ch] - first, bin_order.size()));
      return;
    end
    foreach (bin_order[place])
      if (logged_word(ch, first, place).bin !== 13'(bin_order[place]))
        fail($sformatf("ch%0d %s: pass 1 word %0d is for bin %0d, expected bin %0d", ch, name,
                       place, logged_word(ch, first, place).bin, bin_order[place]));
  endfunction

  function automatic void expect_case_word(int ch, int first, int place, logic [71:0] word,
                                           string name);
    logged_t entry;
    entry = logged_word(ch, first, place);
    if (live_logged[ch] - first > place && entry.word !== word)
      fail($sformatf("ch%0d %s: bin %0d pass 1 word %h (word %0d of the case), expected %h",
                     ch, name, entry.bin, entry.word, place, word));
  endfunction

  function automatic void expect_case_record(int ch, int first, int place, logic [31:0] record,
                                             string name);
    logged_t entry;
    entry = logged_word(ch, first, place);
    if (live_logged[ch] - first > place && entry.record !== record)
      fail($sformatf("ch%0d %s: bin %0d read record %h (word %0d of the case), expected %h",
                     ch, name, entry.bin, entry.record, place, record));
  endfunction

  // QPSK sample whose scaled residual is (a, b)
  task automatic plan_qpsk_residual(int ch, int bin, int a, int b);
    plan_exact(ch, bin, 2, 0, 512 + 8 * a, 512 + 8 * b);
  endtask

  task automatic restart_channels();
    rst_request = 8;
    clk_wait(2);
    while (in_reset)
      @(posedge clk);
    for (int ch = 0; ch < CHANNELS; ch++)
      wait_ready(ch);
  endtask

  // Channel 0 alone, decoder off, port always ready
  task automatic start_case(config_t value, logic [31:0] ctrl, string name);
    dec_on[0] = 0;
    ready_mode[0] = 0;
    set_channel(0, model_cfg[0], 0, 1);
    set_channel(0, value, 1, 1);
    csr_expect(ctrl_address(0), ctrl, $sformatf("ch0 CTRL for %s", name));
  endtask

  // Bin 100 learns a correlation of about -4064 + 4064j with bin 99 at one tap, which
  // leaves vm = 1. A large bin 99 residual then drives the prediction past the 13-bit
  // range, so x' = (-4096, 509) and d_1 = +4096 on I, which must give +31.
  task automatic llr_edge_case();
    int first;
    int bin_order [];
    start_case(settings(0, 1, 1, 64), 32'h0000_4015, "llr_edge");
    first = live_logged[0];
    bin_order = new[26];
    for (int round = 0; round < 12; round++) begin
      plan_exact(0, 99, 2, 0, 512, -1528);
      plan_exact(0, 100, 2, 0, 768, 768);
      plan_idle(0, 28);
      bin_order[2 * round] = 99;
      bin_order[2 * round + 1] = 100;
    end
    plan_idle(0, 10);
    plan_exact(0, 99, 2, 0, -2048, -2048);
    plan_exact(0, 100, 2, 0, -2048, 512);
    bin_order[24] = 99;
    bin_order[25] = 100;
    drain(3000);
    expect_case_bins(0, first, bin_order, "llr_edge");

    // Last round: the lag is valid and x' = (-247, -250), both slots +31
    expect_case_word(0, first, 23, 72'h0000_0000_0000_0007DF, "llr_edge");
    expect_case_record(0, first, 25, 32'h5FF8_01FF, "llr_edge");
    expect_case_word(0, first, 25, 72'h0000_0000_0000_00085F, "llr_edge, d_1 = +4096 on I");
  endtask

  // Bin 0 after bin 8191 follows no bin, since bin + 1 is taken without wrap. Its record
  // holds a strong correlation from bin 4096 after 4095, but with no valid lag x' = y.
  task automatic bin_wrap_case();
    int first;
    int bin_order [];
    start_case(settings(0, 1, 2, 64), 32'h0000_4025, "bin_wrap");
    first = live_logged[0];
    bin_order = new[40];
    for (int round = 0; round < 12; round++) begin
      plan_qpsk_residual(0, 4000, 3, -2);
      plan_qpsk_residual(0, 4095, 16, 16);
      plan_qpsk_residual(0, 4096, 32, 32);
      plan_idle(0, 37);
      bin_order[3 * round] = 4000;
      bin_order[3 * round + 1] = 4095;
      bin_order[3 * round + 2] = 4096;
    end
    plan_idle(0, 10);
    plan_qpsk_residual(0, 8189, 10, 10);
    plan_qpsk_residual(0, 8190, 40, 40);
    plan_qpsk_residual(0, 8191, 60, 60);
    plan_qpsk_residual(0, 0, 0, 0);
    bin_order[36] = 8189;
    bin_order[37] = 8190;
    bin_order[38] = 8191;
    bin_order[39] = 0;
    drain(3000);
    expect_case_bins(0, first, bin_order, "bin_wrap");

    // Last round: bin 4096 follows 4095 and x' = (704, 704)
    expect_case_word(0, first, 35, 72'h0000_0000_0000_000C71, "bin_wrap");
    expect_case_record(0, first, 39, 32'h5EE3_DC00, "bin_wrap");
    // With no lag valid x' = y = (512, 512), and record 0x5EE3DC00 gives vm = 370, so each
    // slot is -11 (tests/cases/spec_words.py). Bin 8191's lag would give x' = (272, 272), -6.
    expect_case_word(0, first, 39, 72'h0000_0000_0000_000D75, "bin_wrap, bin 0 after 8191");
  endtask

  task automatic run_llr_edge();
    watchdog_cycles = 10000;
    power_up();
    llr_edge_case();
  endtask

  task automatic run_bin_wrap();
    watchdog_cycles = 10000;
    power_up();
    bin_wrap_case();
  endtask

  // Runs

  task automatic run_traffic();
    config_t value [CHANNELS];
    int first_live [CHANNELS];
    watchdog_cycles = 40000;
    power_up();
    value[0] = settings(0, 1, 3, 96);
    value[1] = settings(1, 1, 0, 200);
    value[2] = settings(0, 0, 5, 40);
    value[3] = settings(1, 1, 7, 255);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, value[ch], 1, 1);
    for (int ch = 0; ch < CHANNELS; ch++)
      plan_symbol(ch, pick(0, 300), 700, 0, 7000, 3);
    drain(20000);

    // Swap FFT modes and settings
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, value[ch], 0, 1);
    value[0] = settings(1, 1, 1, 150);
    value[1] = settings(0, 1, 2, 80);
    value[2] = settings(1, 0, 4, 128);
    value[3] = settings(0, 1, 6, 30);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, value[ch], 1, 1);
    plan_symbol(0, 100, 700, 0, 10000, 0);
    plan_symbol(1, 0, 700, 0, 4000, 3);
    plan_symbol(2, 2000, 700, 0, 10000, 2);
    plan_symbol(3, 50, 700, 0, 5000, 3);
    drain(20000);

    // Stride 16 in one bank, then the refine stream over it. The burst without
    // gaps stalls on the bank's write buffer, so the live FIFO may fill and drop.
    drops_allowed = 1;
    for (int ch = 0; ch < CHANNELS; ch += 2) begin
      set_channel(ch, value[ch], 0, 1);
      value[ch] = settings(0, 1, 2 + ch, 110);
      set_channel(ch, value[ch], 1, 1);
      decoder(ch, 0, 0);
      dec_hold[ch] = 1;
      first_live[ch] = words[ch][0];
      for (int bin = 0; bin < 1024; bin++)
        plan_bin(ch, bin, (bin % 16 == 0) ? pick(1, 12) : 0, bin == 0);
      for (int n = 0; n < 64; n++)
        plan_bin(ch, 8 + 16 * n, pick(1, 12), n == 0);
    end
    plan_symbol(1, 0, 1200, 0, 6000, 3);
    plan_symbol(3, 0, 1200, 0, 6000, 3);
    while (plan_count[0] > 0 || plan_count[2] > 0 || sent_count[0] > 0 ||
           sent_count[2] > 0)
      @(posedge clk);
    dec_hold[0] = 0;
    dec_hold[2] = 0;
    drain(20000);
    check_five_passes(0, first_live[0]);
    check_five_passes(2, first_live[2]);
    record_corners();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_idle(ch);
      check_counters(ch, 1);
    end
  endtask

  task automatic run_latency();
    int first_live [CHANNELS];
    watchdog_cycles = 45000;
    power_up();
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, settings(0, 1, ch + 1, 70 + 40 * ch), 1, 1);
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int n = 0; n < 30; n++) begin
        plan_idle(ch, 40 + ch);
        plan_bin(ch, 100 + n + (n / 10) * 5, pick(1, 12), n == 0);
      end
    drain(10000);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 24)
      fail($sformatf("latency %0d cycles, the limit is 24", max_latency));
    if (min_latency != max_latency)
      fail($sformatf("latency varies from %0d to %0d without contention", min_latency,
                     max_latency));
    for (int ch = 0; ch < CHANNELS; ch++)
      check_counters(ch, 1);

    // Re-demap timing: a second live bin on every cycle across both due points.
    // Bins stay on 32 records, so after the first trials no record stall moves them.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      decoder(ch, 0, 0);
      first_live[ch] = words[ch][0];
    end
    timing_on = 1;
    for (int trial = 0; trial < 72; trial++)
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int first;
        first = 116 + (2 * trial) % 32;
        plan_bin(ch, first, pick(1, 12), 1);
        plan_idle(ch, 19 + trial);
        plan_bin(ch, first + 1, pick(1, 12), 0);
        plan_idle(ch, 240 - trial);
      end
    drain(30000);
    timing_on = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_replay_timing(ch);
      check_five_passes(ch, first_live[ch]);
      check_counters(ch, 1);
    end

    // Gains below 16 on fresh records, where inner slots land just past -31
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_channel(ch, model_cfg[ch], 0, 1);
      set_channel(ch, settings(0, ch % 2, 3, 1 + 2 * ch), 1, 1);
      decoder(ch, 20, 60);
      plan_symbol(ch, 1000, 400, 12, 5000, 0);
      plan_symbol(ch, 1400, 400, 11, 5000, 0);
      plan_symbol(ch, 1800, 200, 10, 5000, 0);
    end
    drain(20000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_idle(ch);
      check_counters(ch, 1);
    end
  endtask

  task automatic run_replay(bit pressure);
    watchdog_cycles = 40000;
    drops_allowed = pressure;
    power_up();
    set_channel(0, settings(0, 1, 3, 120), 1, 1);
    set_channel(1, settings(0, 1, 2, 64), 1, 1);
    set_channel(2, settings(0, 1, 4, 200), 1, 1);
    set_channel(3, settings(0, 1, 1, 90), 1, 1);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      decoder(ch, 300 + 100 * ch, 1500);
      if (pressure)
        ready_mode[ch] = 1;
    end
    plan_symbol(0, 0, 2600, 0, pressure ? 1700 : 1800, 1);
    plan_symbol(1, 0, 2600, 12, pressure ? 1700 : 1800, 1);
    plan_symbol(2, 0, 2600, 0, pressure ? 1700 : 1800, 1);
    plan_symbol(3, 0, 2600, 10, pressure ? 1700 : 1800, 1);

    // Long holds of llrN_ready while decisions keep arriving
    if (pressure) begin
      int held;
      held = 1;
      while (plan_count[0] > 1000) begin
        clk_wait(pick(1500, 2500));
        long_low_request[0] = pick(150, 400);
        long_low_request[held] = pick(100, 400);
        held = held % 3 + 1;
      end
      for (int ch = 0; ch < CHANNELS; ch++)
        ready_mode[ch] = 0;
    end
    drain(30000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_five_passes(ch, 0);
      if (skip_words[ch] != 0)
        fail($sformatf("ch%0d %0d skip words in a replay run", ch, skip_words[ch]));
      check_idle(ch);
      check_counters(ch, 1);
    end
  endtask

  task automatic run_stale();
    watchdog_cycles = 30000;
    power_up();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_channel(ch, settings(0, 1, 3, 100 + ch), 1, 1);
      decoder(ch, 0, 0);
      dec_hold[ch] = 1;
    end
    plan_symbol(0, 0, 2860, 0, 10000, 0);
    plan_symbol(1, 0, 2860, 6, 10000, 0);
    plan_symbol(2, 0, 2860, 12, 10000, 0);
    plan_symbol(3, 0, 2860, 4, 10000, 0);
    for (int ch = 0; ch < CHANNELS; ch++)
      while (plan_count[ch] > 0 || sent_count[ch] > 0)
        @(posedge clk);

    // Pass 5 and unused codes are counted and dropped
    for (int ch = 0; ch < CHANNELS; ch++) begin
      beat_t beat;
      beat = old_decision(ch);
      beat.data[38:37] = 2'd3;
      inject_push(ch, beat);
      beat.data[38:37] = 2'd2;
      inject_push(ch, beat);
      beat = stale_decision(ch, 10);
      beat.data[38:37] = 2'd1;
      inject_push(ch, beat);
      dec_hold[ch] = 0;
    end
    drain(30000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (words[ch][1] != words[ch][0] || words[ch][2] != words[ch][0] + 1)
        fail($sformatf("ch%0d words per pass %0d %0d %0d, expected one more pass 5 word", ch,
                       words[ch][0], words[ch][1], words[ch][2]));
      if (ch != 0 && skip_words[ch] != 601)
        fail($sformatf("ch%0d %0d skip words, expected 601", ch, skip_words[ch]));
      if (skip_words[ch] == 0)
        fail($sformatf("ch%0d no skip words", ch));
      check_idle(ch);
      check_counters(ch, 1);
    end
  endtask

  task automatic run_packing();
    int partial [CHANNELS];
    watchdog_cycles = 15000;
    power_up();
    partial = '{47, 1, 9, 10};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_channel(ch, settings(0, 1, 2 + ch, 150), 1, 1);
      decoder(ch, 20, 60);
      for (int n = 0; n < partial[ch]; n++) begin
        plan_bin(ch, n, pick(1, 12), n == 0);
        plan_idle(ch, 1);
      end
      for (int n = partial[ch]; n < partial[ch] + 800; n++)
        plan_bin(ch, n, 0, 0);
      for (int n = 0; n < 13; n++)
        plan_bin(ch, 2000 + n, pick(1, 12), n == 0);
      for (int n = 2013; n < 2413; n++)
        plan_bin(ch, n, 0, 0);
    end
    drain(10000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_five_passes(ch, 0);
      if (skip_words[ch] != 0)
        fail($sformatf("ch%0d %0d skip words for slots in the packing register", ch,
                       skip_words[ch]));
      check_counters(ch, 1);
    end

    // Datapath edges, from reset records and histories. They sit in this run because
    // sign-off allows twelve runs and all are taken.
    restart_channels();
    llr_edge_case();
    bin_wrap_case();
  endtask

  task automatic run_config();
    config_t value [CHANNELS];
    logic [31:0] status;
    logic [31:0] kept;
    watchdog_cycles = 30000;
    power_up();

    // Identity, scratch and unmapped addresses
    csr_expect(10'h000, 32'h444D4150, "ID");
    csr_write_word(10'h001, 32'hA5A5_5A5A);
    csr_expect(10'h001, 32'hA5A5_5A5A, "SCRATCH");
    csr_write_word(10'h001, 32'hFFFF_FFFF);
    csr_expect(10'h001, 32'hFFFF_FFFF, "SCRATCH");
    csr_write_word(10'h002, 32'h1234_5678);
    csr_write_word(10'h3FF, 32'h1234_5678);
    csr_write_word(10'h045, 32'h1234_5678);
    csr_expect(10'h002, 0, "unmapped");
    csr_expect(10'h3FF, 0, "unmapped");
    csr_expect(10'h045, 0, "unmapped");
    csr_expect(10'h03F, 0, "unmapped");
    csr_expect(10'h140, 0, "unmapped");
    csr_expect(10'h001, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    csr_write_word(10'h001, 32'h0);
    csr_expect(10'h001, 32'h0, "SCRATCH");

    // Reset values
    for (int ch = 0; ch < CHANNELS; ch++) begin
      csr_expect(ctrl_address(ch), 32'h0000_4030, $sformatf("ch%0d CTRL reset", ch));
      csr_expect(status_address(ch), 32'h3, $sformatf("ch%0d STATUS reset", ch));
      for (int offset = 2; offset <= 4; offset++)
        csr_expect(ctrl_address(ch) + offset, 0, $sformatf("ch%0d counter reset", ch));
    end

    // Reserved CTRL bits read 0
    accept_state[1] = UNCERTAIN;
    csr_write_word(ctrl_address(1), 32'hFFFF_FFFE);
    csr_expect(ctrl_address(1), 32'h0000_FF76, "CTRL reserved bits");
    accept_state[1] = CLOSED;

    value[0] = settings(0, 1, 2, 100);
    value[1] = settings(1, 1, 3, 180);
    value[2] = settings(0, 0, 0, 60);
    value[3] = settings(0, 1, 7, 220);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, value[ch], 1, 1);
    for (int ch = 0; ch < CHANNELS; ch++)
      plan_symbol(ch, 0, 600, 0, 3000, 3);

    // Settings refused while enabled, traffic unchanged
    clk_wait(300);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      config_t changed;
      changed = value[ch];
      changed.fft8k = !changed.fft8k;
      if (ch == 2)
        changed = value[ch];
      if (ch == 2)
        changed.gain = 8'd61;
      csr_write_word(ctrl_address(ch), ctrl_value(changed, 1));
      csr_expect(ctrl_address(ch), ctrl_value(value[ch], 1), $sformatf("ch%0d refused CTRL", ch));
      csr_read_word(status_address(ch), status);
      if (status[2] !== 1'b1 || status[0] !== 1'b1)
        fail($sformatf("ch%0d STATUS %h after a refused write", ch, status));
    end
    drain(20000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      csr_expect(status_address(ch), 32'h7, $sformatf("ch%0d STATUS refused and idle", ch));
      csr_write_word(status_address(ch), 32'h3);
      csr_expect(status_address(ch), 32'h7, $sformatf("ch%0d STATUS other bits", ch));
      csr_write_word(status_address(ch), 32'h4);
      csr_expect(status_address(ch), 32'h3, $sformatf("ch%0d STATUS cleared", ch));
    end

    // Disabled but not drained: enable is taken, settings are refused
    ready_mode[0] = 2;
    plan_symbol(0, 1000, 30, 12, 10000, 0);
    while (plan_count[0] > 0)
      @(posedge clk);
    clk_wait(40);
    csr_write_word(ctrl_address(0), ctrl_value(value[0], 0));
    accept_state[0] = CLOSED;
    csr_expect(ctrl_address(0), ctrl_value(value[0], 0), "ch0 CTRL disable");
    plan_symbol(0, 2000, 30, 12, 5000, 0);
    kept = ctrl_value(value[0], 0);
    value[0] = settings(1, 1, 5, 77);
    csr_write_word(ctrl_address(0), ctrl_value(value[0], 0));
    csr_read_word(status_address(0), status);
    if (status !== 32'h5)
      fail($sformatf("ch0 STATUS %h while disabled and full, expected refused and busy", status));
    for (int n = 0; n < 20; n++) begin
      @(posedge clk);
      if (dec_ready[0])
        fail("ch0 decN_ready while disabled");
    end
    ready_mode[0] = 0;
    drain(20000);
    csr_expect(ctrl_address(0), kept, "ch0 CTRL kept");
    csr_write_word(status_address(0), 32'h4);
    set_channel(0, value[0], 0, 1);
    set_channel(0, value[0], 1, 1);
    csr_expect(status_address(0), 32'h3, "ch0 STATUS after settings taken");

    // New settings in use
    set_channel(1, value[1], 0, 1);
    value[1] = settings(0, 1, 4, 33);
    set_channel(1, value[1], 0, 1);
    set_channel(1, value[1], 1, 1);
    for (int ch = 0; ch < 2; ch++)
      plan_symbol(ch, 3000, 400, 0, 6000, 1);
    drain(20000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_idle(ch);
      check_counters(ch, 1);
    end
  endtask

  task automatic run_qam256();
    watchdog_cycles = 40000;
    power_up();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_channel(ch, settings(0, 1, 2 + ch, 120), 1, 1);
      decoder(ch, 100, 300);
      codeword_size[ch] = 2025;
      plan_symbol(ch, 0, 3000, 8, 1900, 0);
    end
    drain(40000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_five_passes(ch, 0);
      if (skip_words[ch] == 0)
        fail($sformatf("ch%0d no replay skipped at 256-QAM", ch));
      check_counters(ch, 1);
    end
  endtask

  // rst_n in each clk cycle of a register access, from the cycle in which csr_req rises.
  // Even delays reset a read of SCRATCH and odd ones a write to it. A read gives the value
  // from before the reset or 0. The write is lost, or applied before the reset, which then
  // clears it, or taken after the reset when the request reaches the clk side only once it
  // has armed again. The accesses after the reset are then served normally.
  task automatic reset_in_access(int delays);
    logic [31:0] pattern;
    logic [31:0] value;
    pattern = 32'h5C00_0000;
    csr_write_word(10'h001, pattern);
    for (int delay = 0; delay < delays; delay++) begin
      bit write;
      write = delay % 2;
      csr_queue(write, 10'h001, ~pattern, 0);
      while (!csr_req)
        @(posedge clk);
      clk_wait(delay);
      rst_request = 8;
      csr_wait_done();
      if (!write && csr_result !== pattern && csr_result !== 32'd0)
        fail($sformatf("SCRATCH read cut by rst_n at cycle %0d gives %h, expected %h or 0", delay,
                       csr_result, pattern));
      while (in_reset)
        @(posedge clk);

      // The clk side is armed four cycles after rst_n rises
      clk_wait(4);
      csr_read_word(10'h001, value);
      if (value !== 32'd0 && !(write && value === ~pattern))
        fail($sformatf("SCRATCH reads %h after rst_n at cycle %0d of an access", value, delay));
      pattern = 32'h5C00_0000 + 32'(delay + 1);
      csr_write_word(10'h001, pattern);
      csr_expect(10'h001, pattern, $sformatf("SCRATCH write after rst_n at cycle %0d", delay));
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      wait_ready(ch);
  endtask

  // First replays after rst_n. Every pass history restarts at depth 0 and last bin 0, so a
  // replay of bin 1, which carries sof 0, follows bin 0 but has no valid lag. Bin 1's record
  // holds a strong correlation from its live pass after bin 0, which the first refine of each
  // round must keep. The decisions go in one at a time, for the pass 1 word and then for the
  // pass 3 word, and the model checks both re-demaps. Every pass has run before rst_n. At
  // averaging shift 1 and gain 64 the outer 256-QAM sample keeps its LLRs below saturation,
  // so they follow the correlation through the whitened variance.
  task automatic first_replays_after_reset();
    logic [38:0] tag [CHANNELS];
    beat_t beat;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int place;
      int epoch;
      set_channel(ch, model_cfg[ch], 0, 1);
      set_channel(ch, settings(0, 1, 1, 64), 1, 1);
      place = (expect_slot[ch] + 1) % RING_BINS;
      epoch = (expect_epoch[ch] + (expect_slot[ch] + 1) / RING_BINS) % 256;
      tag[ch] = {2'd0, 8'(epoch), 8'(place / 10), 4'(place % 10), 4'd8, 13'd1};
      plan_residual(ch, 0, 1, 100, 100);
      plan_residual(ch, 1, 0, 100, 100);
      plan_idle(ch, 4);
    end
    drain(2000);
    for (int pass = 3; pass <= 5; pass += 2) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        beat = '0;
        beat.data[38:0] = output_tag(tag[ch], pass - 2);
        if (info.exists({2'(ch), tag[ch][36:17]}))
          beat.truth = info[{2'(ch), tag[ch][36:17]}].truth;
        else
          fail($sformatf("ch%0d bin 1 has no pass 1 word with tag %h", ch, tag[ch]));
        inject_push(ch, beat);
      end
      drain(2000);
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (words[ch][1] != 1 || words[ch][2] != 1 || skip_words[ch] != 0)
        fail($sformatf("ch%0d pass 3 and 5 words %0d %0d (skip %0d) for one bin after rst_n", ch,
                       words[ch][1], words[ch][2], skip_words[ch]));
  endtask

  task automatic run_reset_clk();
    config_t value [CHANNELS];
    watchdog_cycles = 50000;
    power_up();
    reset_in_access(44);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      value[ch] = settings(0, 1, ch, 90 + 30 * ch);
      set_channel(ch, value[ch], 1, 1);
      decoder(ch, 100, 400);
      plan_symbol(ch, 0, 1800, 0, 1800, 1);
    end

    // rst_n inside a register read, in mid-traffic
    clk_wait(2500);
    csr_queue(0, status_address(0), '0, 0);
    clk_wait(20);
    rst_request = 8;
    clk_wait(2);
    inject_push(0, old_decision(0));
    inject_push(1, old_decision(1));
    csr_wait_done();
    while (in_reset)
      @(posedge clk);
    recover(value);

    // Ring words written only before rst_n hold the sweep's epoch
    for (int ch = 0; ch < CHANNELS; ch++)
      inject_push(ch, stale_decision(ch, 20));
    csr_write_word(10'h001, 32'h0BAD_F00D);
    csr_expect(10'h001, 32'h0BAD_F00D, "SCRATCH write after rst_n");

    // rst_n inside a register write, with back-pressure
    clk_wait(1500);
    for (int ch = 0; ch < CHANNELS; ch++)
      ready_mode[ch] = 1;
    clk_wait(300);
    csr_queue(1, 10'h001, 32'h1357_9BDF, 0);
    clk_wait(5);
    rst_request = 8;
    clk_wait(2);
    inject_push(2, old_decision(2));
    csr_wait_done();
    while (in_reset)
      @(posedge clk);
    csr_expect(ctrl_address(3), 32'h0000_4030, "ch3 CTRL after rst_n");
    for (int offset = 2; offset <= 4; offset++)
      csr_expect(ctrl_address(3) + offset, 0, "ch3 counter after rst_n");
    recover(value);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ready_mode[ch] = 0;
      plan_symbol(ch, 3000, 300, 0, 1800, 1);
    end
    drain(20000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_idle(ch);
      check_counters(ch, 0);
    end
    if (skip_words[2] != 2)
      fail($sformatf("ch2 %0d skip words for the decision from before rst_n, expected 2",
                     skip_words[2]));

    // Records after rst_n. From a cleared cache, bins 4032 to 4095 take sixteen lines in
    // round-robin order (words 252 to 255 of every bank), so words 252 and 253 reach their
    // banks and lines 0 to 7 hold words 254 and 255 in allocation order. After the next
    // rst_n every record must read 0 again, first those of the lines that the cache held,
    // in their old order, then word 253 from the banks.
    for (int ch = 0; ch < CHANNELS; ch++)
      dec_on[ch] = 0;
    rst_request = 8;
    clk_wait(2);
    while (in_reset)
      @(posedge clk);
    recover(value);
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int bin = 4032; bin < 4096; bin++)
        plan_residual(ch, bin, bin == 4032, pick(90, 127) * (2 * pick(0, 1) - 1),
                      pick(90, 127) * (2 * pick(0, 1) - 1));
    while (plan_count[0] > 0)
      @(posedge clk);
    clk_wait(12);
    rst_request = 8;
    clk_wait(2);
    while (in_reset)
      @(posedge clk);
    recover(value);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      plan_symbol(ch, 4064, 32, 12, 10000, 0);
      plan_symbol(ch, 4048, 16, 12, 10000, 0);
    end
    drain(5000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_idle(ch);
      check_counters(ch, 1);
    end
    first_replays_after_reset();
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    watchdog_cycles = 30000;
    reg_period = 8.043;
    power_up();
    set_channel(0, settings(0, 1, 3, 140), 1, 1);
    decoder(0, 100, 300);
    plan_symbol(0, 0, 900, 0, 1800, 1);

    // Reset in each cycle of a write crossing, then an access at once
    for (int after = 1; after <= 16; after++) begin
      logic [31:0] first;
      logic [31:0] second;
      first = 32'h1000_0000 + after;
      second = 32'h2000_0000 + after;
      csr_queue(1, 10'h001, first, after);
      csr_queue(1, 10'h001, second, 0);
      csr_wait_done();
      csr_expect(10'h001, second, $sformatf("SCRATCH after reg_rst_n at cycle %0d", after));
      csr_expect(10'h000, 32'h444D4150, "ID after reg_rst_n");
      repeat (pick(3, 20)) @(posedge reg_clk);
      csr_expect(10'h001, second, $sformatf("SCRATCH later, reset at cycle %0d", after));
    end

    // Reset in each cycle of a read crossing
    for (int after = 1; after <= 12; after++) begin
      csr_queue(0, status_address(0), '0, after);
      csr_queue(0, 10'h000, '0, 0);
      csr_wait_done();
      if (csr_result !== 32'h444D4150)
        fail($sformatf("ID read after reg_rst_n at cycle %0d gives %h", after, csr_result));
    end

    // Reset while idle
    reg_reset_request = REG_RESET_CYCLES;
    repeat (2) @(posedge reg_clk);
    csr_expect(10'h001, 32'h2000_0010, "SCRATCH after idle reg_rst_n");
    drain(20000);
    check_five_passes(0, 0);
    check_counters(0, 1);
    csr_read_word(ctrl_address(0), value);
    if (value !== ctrl_value(model_cfg[0], 1))
      fail("ch0 CTRL changed by reg_rst_n");
  endtask

  task automatic run_reset_both();
    config_t value [CHANNELS];
    watchdog_cycles = 40000;
    power_up();
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        value[ch] = settings(0, pick(0, 1), pick(0, 7), pick(1, 255));
        if (round == 0)
          set_channel(ch, value[ch], 1, 1);
        decoder(ch, pick(50, 200), pick(300, 800));
        ready_mode[ch] = pick(0, 1);
        plan_symbol(ch, pick(0, 500), 1500, 0, pick(1200, 2000), 1);
      end
      clk_wait(pick(1500, 4000));
      csr_queue(1, 10'h001, 32'hFACE_0000 + round, 0);
      clk_wait(pick(0, 30));
      rst_request = 8;
      reg_reset_request = REG_RESET_CYCLES;
      inject_push(round, old_decision(round));
      csr_wait_done();
      while (in_reset)
        @(posedge clk);
      for (int ch = 0; ch < CHANNELS; ch++)
        ready_mode[ch] = 0;
      recover(value);
      csr_expect(10'h000, 32'h444D4150, "ID after both resets");
      clk_wait(1000);
    end
    drain(30000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_idle(ch);
      check_counters(ch, 0);
    end
  endtask

  task automatic run_workload();
    real lowest;
    watchdog_cycles = 40000;
    power_up();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_channel(ch, settings(0, 1, 3, 128), 1, 1);
      decoder(ch, 300, 600);
      // Offered at 0.18 live bins a cycle, 3% above the channel rate of 196 M bins/s.
      // The figure can only reach the offered load, so at the exact rate it would
      // sit at the 980 goal and miss it on the window's edges alone.
      plan_symbol(ch, 0, 2800, 12, 1800, 0);
    end
    clk_wait(3000);
    window_on = 1;
    clk_wait(12000);
    window_on = 0;
    lowest = 1.0e9;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      real rate;
      rate = window_passes[ch] * 1125.0 / window_cycles;
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE chan_mbins_per_s %0.1f", lowest);
    drain(20000);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      check_five_passes(ch, 0);
      check_counters(ch, 1);
    end
  endtask

  // Dispatch

  initial begin
    int hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    hash = 7;
    for (int n = 0; n < test_name.len(); n++)
      hash = hash * 31 + test_name[n];
    seed_state = seed_state ^ longint'(hash);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_seed[ch] = seed_state + 64'd977 * (ch + 1);
      interferer_step[ch] = 0.06 + 0.05 * ch;
      interferer_phase[ch] = 0.7 * ch;
      interferer_ratio[ch] = 0.45;
      noise_ratio[ch] = 0.10;
      dec_on[ch] = 0;
      dec_hold[ch] = 0;
      codeword_size[ch] = 0;
      ready_mode[ch] = 0;
      ready_low_left[ch] = 0;
      long_low_request[ch] = 0;
      last_llr_cycle[ch] = 0;
      window_passes[ch] = 0;
      timing_count[ch] = 0;
    end
    case (test_name)
      "traffic": run_traffic();
      "latency": run_latency();
      "replay": run_replay(0);
      "backpressure": run_replay(1);
      "stale": run_stale();
      "packing": run_packing();
      "config": run_config();
      "qam256": run_qam256();
      "reset_clk": run_reset_clk();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "workload": run_workload();
      "llr_edge": run_llr_edge();
      "bin_wrap": run_bin_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
