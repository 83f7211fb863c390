// Testbench of dmap_chan alone at one tap count, every word and tag held to the reference model

module chan_taps_tb;
  import dmap_model::*;

  parameter int TAPS = 1;

  // Cycles from an item's transfer to its word's first cycle on out_valid, without contention
  localparam int STAGES = (TAPS == 2) ? 18 : 20;

  localparam int MIN_WORDS = 5000;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int ERROR_LIMIT = 200;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_CYCLES = 8;
  localparam int SYMBOL_SLOTS = 4;
  localparam int MAX_BINS = 64;

  // Failure kinds
  localparam int WORD_FAILURE = 0;
  localparam int TAG_FAILURE = 1;
  localparam int ORDER_FAILURE = 2;
  localparam int HOLD_FAILURE = 3;
  localparam int RESET_FAILURE = 4;
  localparam int IDLE_FAILURE = 5;
  localparam int LATENCY_FAILURE = 6;
  localparam int REACH_FAILURE = 7;
  localparam int WATCHDOG_FAILURE = 8;
  localparam int FAILURE_KINDS = 9;

  typedef struct {
    config_t cfg;
    int      symbols;
    int      length;
    int      base;
    int      qam;
    int      amplitude;
    int      noise;
    int      step;
    int      gap_percent;
    int      stall_percent;
    bit      reset_inside;
  } phase_t;

  typedef struct packed {
    logic [71:0] word;
    logic [38:0] tag;
    logic [2:0]  pass;
    logic        skip;
    logic [31:0] record;
    logic [31:0] entered;
    logic [31:0] number;
  } expect_t;

  // Ports

  logic        clk = 0;
  logic        rst_n = 0;
  logic        in_valid = 0;
  wire         in_ready;
  logic [2:0]  in_pass = 3'd1;
  logic        in_skip = 0;
  logic        in_sof = 0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [11:0] in_dec = '0;
  logic [38:0] in_tag = '0;
  wire         out_valid;
  logic        out_ready = 0;
  wire  [71:0] out_data;
  wire  [38:0] out_tag;
  logic        cfg_fft8k = 0;
  logic        cfg_taps_on = 0;
  logic [2:0]  cfg_avg_shift = 3'd1;
  logic [7:0]  cfg_gain = 8'd64;
  wire         cfg_ready;
  wire         cfg_idle;
  wire  [7:0]  scan_out;

  dmap_chan #(
    .WINDOW_TAPS (TAPS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_pass       (in_pass),
    .in_skip       (in_skip),
    .in_sof        (in_sof),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_dec        (in_dec),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .cfg_fft8k     (cfg_fft8k),
    .cfg_taps_on   (cfg_taps_on),
    .cfg_avg_shift (cfg_avg_shift),
    .cfg_gain      (cfg_gain),
    .cfg_ready     (cfg_ready),
    .cfg_idle      (cfg_idle)
  );

  always #5 clk = ~clk;

  // Run state

  // The seed is set by the run, since Verilator 5.046 drops its declared initial value
  int seed;
  int printed = 12;
  int cycle = 0;
  int last_progress = 0;
  int errors = 0;
  int first_error_word = -1;
  bit cut_short = 0;
  int failures [FAILURE_KINDS];

  int gap_percent = 0;
  int stall_percent = 0;
  int stall_left = 0;
  bit taken = 0;
  bit idle_seen = 0;
  bit holding = 0;
  logic [71:0] held_data;
  logic [38:0] held_tag;
  item_t offered;

  int reset_left = 0;
  bit sweeping = 0;
  int released_cycle = 0;
  int resets_checked = 0;

  // Reference model state
  config_t     cfg;
  history_t    history [1:5];
  int          run_length [1:5];
  logic [31:0] record_value [4096][3];
  int          record_advance [4096][3];
  int          advances = 0;
  int          entered = 0;
  expect_t     expected [$];

  // Stimulus
  item_t       plan [$];
  item_t       live_list [$];
  item_t       first_round [$];
  item_t       second_round [$];
  item_t       held [SYMBOL_SLOTS][MAX_BINS];
  logic [11:0] truth [SYMBOL_SLOTS][MAX_BINS];
  int          held_count [SYMBOL_SLOTS];

  // Counts
  int words = 0;
  int pass_words [3] = '{0, 0, 0};
  int skip_words = 0;
  int words_8k = 0;
  int untapped_words = 0;
  int full_depth = 0;
  int saturated_runs = 0;
  int last_lag_words = 0;
  int stale_reads = 0;
  int backpressure = 0;
  int input_stalls = 0;
  int min_latency = 1 << 30;

  function automatic int pick(int low, int high);
    return low + int'(($random(seed) & 32'h7fff_ffff) % (high - low + 1));
  endfunction

  function automatic void fail(int kind, string message);
    errors++;
    failures[kind]++;
    if (first_error_word < 0)
      first_error_word = words;
    if (errors <= printed)
      $display("chan_taps taps=%0d error at cycle %0d, word %0d: %s", TAPS, cycle, words, message);
  endfunction

  // Record store and histories of the model

  function automatic void reset_model();
    for (int index = 0; index < 4096; index++)
      for (int k = 0; k < 3; k++) begin
        record_value[index][k] = '0;
        record_advance[index][k] = -1000;
      end
    for (int pass = 1; pass <= 5; pass++) begin
      history[pass] = '0;
      run_length[pass] = 0;
    end
    expected.delete();
  endfunction

  // The read point sees an update three advances on, the write point every earlier one
  function automatic logic [31:0] record_at_read(int index, int advance_number);
    logic [31:0] record;
    record = record_value[index][2];
    for (int k = 2; k >= 0; k--)
      if (record_advance[index][k] <= advance_number - 3)
        record = record_value[index][k];
    return record;
  endfunction

  function automatic void record_write(int index, logic [31:0] record, int advance_number);
    for (int k = 2; k > 0; k--) begin
      record_value[index][k] = record_value[index][k - 1];
      record_advance[index][k] = record_advance[index][k - 1];
    end
    record_value[index][0] = record;
    record_advance[index][0] = advance_number;
  endfunction

  // Word of the same item with the deepest lag left out
  function automatic logic [71:0] shallow_word(item_t item, logic [31:0] read_record,
                                               logic [31:0] write_record, history_t state);
    result_t result;
    state.depth = 2'(TAPS - 1);
    result = process_item(item, cfg, TAPS, read_record, write_record, state);
    return result.word;
  endfunction

  function automatic void enter(item_t item, int advance_number);
    int index;
    int pass;
    bit follows;
    logic [31:0] read_record;
    logic [31:0] write_record;
    history_t state;
    history_t previous;
    result_t result;
    expect_t entry;

    pass = int'(item.pass);
    index = record_index(item.tag[12:0], cfg.fft8k);
    read_record = record_at_read(index, advance_number);
    write_record = record_value[index][0];
    state = history[pass];
    previous = state;
    result = process_item(item, cfg, TAPS, read_record, write_record, state);

    if (!item.skip) begin
      history[pass] = state;
      follows = {1'b0, item.tag[12:0]} == {1'b0, previous.last_bin} + 14'd1 && !item.sof;
      run_length[pass] = follows ? run_length[pass] + 1 : 0;
      if (run_length[pass] > TAPS)
        saturated_runs++;
      if (read_record !== write_record)
        stale_reads++;
      if (follows && int'(previous.depth) == TAPS && result.has_word) begin
        full_depth++;
        if (shallow_word(item, read_record, write_record, previous) !== result.word)
          last_lag_words++;
      end
      if (pass == 1 || pass == 2 || pass == 4)
        record_write(index, result.record, advance_number);
    end

    if (result.has_word) begin
      entry.word = result.word;
      entry.tag = result.tag;
      entry.pass = item.pass;
      entry.skip = item.skip;
      entry.record = read_record;
      entry.entered = 32'(cycle);
      entry.number = 32'(entered);
      expected.push_back(entry);
    end
    entered++;
  endfunction

  // Port checks

  function automatic void take_word();
    expect_t entry;
    int first;
    string kind;
    if (expected.size() == 0) begin
      fail(ORDER_FAILURE, $sformatf("word %h tag %h with no item inside", out_data, out_tag));
      return;
    end
    entry = expected.pop_front();
    kind = entry.skip ? " skip" : "";
    words++;
    if (entry.skip)
      skip_words++;
    else
      pass_words[entry.pass >> 1]++;
    if (cfg.fft8k)
      words_8k++;
    if (!cfg.taps_on)
      untapped_words++;
    if (cycle - int'(entry.entered) < min_latency)
      min_latency = cycle - int'(entry.entered);

    if (out_data !== entry.word) begin
      first = 0;
      while (first < 11 && out_data[6 * first +: 6] === entry.word[6 * first +: 6])
        first++;
      fail(WORD_FAILURE,
           $sformatf("item %0d pass %0d%s bin %0d qam %0d: word %h, expected %h, slot %0d is %0d, not %0d (record at R %h)",
                     entry.number, entry.pass, kind, entry.tag[12:0],
                     entry.tag[16:13], out_data, entry.word, first,
                     $signed(out_data[6 * first +: 6]), $signed(entry.word[6 * first +: 6]),
                     entry.record));
    end
    if (out_tag !== entry.tag)
      fail(TAG_FAILURE, $sformatf("item %0d pass %0d: tag %h, expected %h", entry.number,
                                  entry.pass, out_tag, entry.tag));
  endfunction

  // One cycle: inputs change after the falling edge and the handshakes are read just
  // before the rising edge
  task automatic step();
    bit first_low;
    bit transfer;

    @(negedge clk);
    cycle++;
    first_low = rst_n && reset_left > 0;
    if (reset_left > 0) begin
      rst_n = 0;
      reset_left--;
    end else begin
      rst_n = 1;
    end

    // offer
    if (taken)
      in_valid = 0;
    if (!in_valid && plan.size() > 0 && pick(0, 99) >= gap_percent) begin
      offered = plan.pop_front();
      in_valid = 1;
      in_pass = offered.pass;
      in_skip = offered.skip;
      in_sof = offered.sof;
      in_i = offered.y_i;
      in_q = offered.y_q;
      in_dec = offered.dec;
      in_tag = offered.tag;
    end else if (!in_valid) begin
      in_pass = 3'($random(seed));
      in_skip = 1'($random(seed));
      in_sof = 1'($random(seed));
      in_i = 12'($random(seed));
      in_q = 12'($random(seed));
      in_dec = 12'($random(seed));
      in_tag = 39'({$random(seed), $random(seed)});
    end

    // backpressure, now and then for long stretches
    if (stall_left > 0) begin
      stall_left--;
      out_ready = 0;
    end else if (stall_percent > 0 && pick(0, 999) < 3) begin
      stall_left = pick(20, 150);
      out_ready = 0;
    end else begin
      out_ready = pick(0, 99) >= stall_percent;
    end

    #4;
    transfer = in_valid && in_ready;

    // reset and sweep
    if (!rst_n && !first_low && (in_ready || out_valid))
      fail(RESET_FAILURE, $sformatf("in_ready %0d out_valid %0d with rst_n low", in_ready,
                                    out_valid));
    if (rst_n && sweeping && !cfg_ready && out_valid)
      fail(RESET_FAILURE, "out_valid during the sweep");
    if (rst_n && sweeping && cfg_ready) begin
      sweeping = 0;
      resets_checked++;
      if (cycle - released_cycle != SWEEP_CYCLES)
        fail(RESET_FAILURE, $sformatf("cfg_ready %0d cycles after rst_n rose, expected %0d",
                                      cycle - released_cycle, SWEEP_CYCLES));
    end
    if (in_ready && !cfg_ready)
      fail(RESET_FAILURE, "in_ready without cfg_ready");
    if (!rst_n && !first_low && reset_left == 0) begin
      sweeping = 1;
      released_cycle = cycle + 1;
    end

    // output hold
    if (holding && rst_n && (!out_valid || out_data !== held_data || out_tag !== held_tag))
      fail(HOLD_FAILURE, $sformatf("word %h tag %h became %0d %h %h while out_ready was low",
                                   held_data, held_tag, out_valid, out_data, out_tag));
    if (expected.size() > 0 && cfg_idle && rst_n)
      fail(IDLE_FAILURE, $sformatf("cfg_idle with %0d words inside", expected.size()));
    if (out_valid && !out_ready)
      backpressure++;
    if (in_valid && !in_ready && cfg_ready)
      input_stalls++;

    // transfers
    if (rst_n || first_low) begin
      if (out_valid && out_ready) begin
        take_word();
        last_progress = cycle;
      end
      if (transfer && rst_n) begin
        enter(offered, advances);
        last_progress = cycle;
      end
      if (in_ready)
        advances++;
    end
    taken = transfer;
    idle_seen = cfg_idle;
    holding = out_valid && !out_ready && rst_n;
    held_data = out_data;
    held_tag = out_tag;

    // An item taken in the first cycle of rst_n is lost with everything inside
    if (first_low)
      reset_model();

    if (cycle - last_progress > PROGRESS_LIMIT && !sweeping && reset_left == 0) begin
      fail(WATCHDOG_FAILURE, $sformatf("no transfer for %0d cycles, %0d items planned, %0d words due",
                                       PROGRESS_LIMIT, plan.size(), expected.size()));
      cut_short = 1;
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail(WATCHDOG_FAILURE, $sformatf("still running after %0d cycles", CYCLE_LIMIT));
      cut_short = 1;
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      cut_short = 1;
      finish_run();
    end
  endtask

  task automatic reset_partition();
    reset_left = RESET_CYCLES;
    while (reset_left > 0 || sweeping || !rst_n)
      @(posedge clk);
    last_progress = cycle;
  endtask

  // Every item out, every word taken, then cfg_idle
  task automatic drain();
    int idle_wait;
    idle_wait = 0;
    while (plan.size() > 0 || in_valid || expected.size() > 0)
      @(posedge clk);
    while (!idle_seen) begin
      @(posedge clk);
      idle_wait++;
      if (idle_wait > STAGES + 8) begin
        fail(IDLE_FAILURE, "cfg_idle stays low with every word taken");
        break;
      end
    end
  endtask

  // Stimulus: symbols of live bins on a narrowband interferer, and two replay rounds of the
  // symbols before, merged in bursts so that passes interleave

  function automatic int qam_of(phase_t phase, int bin);
    int loadings [12] = '{12, 5, 10, 3, 7, 11, 2, 9, 4, 1, 8, 6};
    if (phase.qam != 0)
      return phase.qam;
    return loadings[(bin / 6) % 12];
  endfunction

  function automatic int axis_sample(int level, int es, int b_i);
    int value;
    value = level + ((es * 16) >>> b_i);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic void plan_symbol(phase_t phase, int symbol);
    int slot;
    int bin;
    real start;
    slot = symbol % SYMBOL_SLOTS;
    bin = phase.base;
    start = real'(pick(0, 6283)) / 1000.0;
    for (int n = 0; n < phase.length; n++) begin
      item_t item;
      int qam;
      int b_i;
      int b_q;
      int g_i;
      int g_q;
      real angle;
      int es_i;
      int es_q;
      qam = qam_of(phase, bin);
      b_i = bits_i(qam);
      b_q = bits_q(qam);
      g_i = pick(0, (1 << b_i) - 1);
      g_q = (b_q > 0) ? pick(0, (1 << b_q) - 1) : 0;
      angle = start + real'(phase.step * bin) / 1000.0;
      es_i = int'(real'(phase.amplitude) * $cos(angle)) + pick(-phase.noise, phase.noise);
      es_q = int'(real'(phase.amplitude) * $sin(angle)) + pick(-phase.noise, phase.noise);
      item = '0;
      item.pass = 3'd1;
      item.sof = n == 0 || pick(0, 99) < 3;
      item.y_i = 12'(axis_sample(label_level(g_i, b_i), es_i, b_i));
      item.y_q = 12'(axis_sample(label_level(g_q, b_q), es_q, b_i));
      item.dec = 12'($random(seed));
      item.tag = {2'($random(seed)), 20'($random(seed)), 4'(qam), 13'(bin)};
      held[slot][n] = item;
      truth[slot][n] = labels_to_slots(g_i, g_q, qam);
      live_list.push_back(item);
      bin = (bin + ((pick(0, 99) < 3) ? 2 : 1)) % 8192;
    end
    held_count[slot] = phase.length;
  endfunction

  // Refine and re-demap of a symbol in chunks; a skip re-demap has no refine, as at the top
  function automatic void plan_round(int symbol, int refine);
    int slot;
    int start;
    int stop;
    item_t refines [$];
    item_t redemaps [$];
    slot = symbol % SYMBOL_SLOTS;
    start = 0;
    while (start < held_count[slot]) begin
      stop = start + pick(2, 14);
      if (stop > held_count[slot])
        stop = held_count[slot];
      refines.delete();
      redemaps.delete();
      for (int n = start; n < stop; n++) begin
        item_t item;
        int qam;
        int b_i;
        int b_q;
        logic [11:0] decision;
        logic [11:0] unused;
        item = held[slot][n];
        qam = int'(item.tag[16:13]);
        b_i = bits_i(qam);
        b_q = bits_q(qam);
        decision = truth[slot][n];
        if (pick(0, 99) < 8)
          decision = labels_to_slots(pick(0, (1 << b_i) - 1),
                                     (b_q > 0) ? pick(0, (1 << b_q) - 1) : 0, qam);
        unused = 12'hFFF << (b_i + b_q);
        item.dec = decision | (12'($random(seed)) & unused);
        item.sof = 0;
        item.tag[38:37] = 2'($random(seed));
        item.pass = 3'(refine + 1);
        item.skip = pick(0, 99) < 4;
        redemaps.push_back(item);
        if (!item.skip) begin
          item.pass = 3'(refine);
          refines.push_back(item);
        end
      end
      foreach (refines[k]) begin
        if (refine == 2)
          first_round.push_back(refines[k]);
        else
          second_round.push_back(refines[k]);
      end
      foreach (redemaps[k]) begin
        if (refine == 2)
          first_round.push_back(redemaps[k]);
        else
          second_round.push_back(redemaps[k]);
      end
      start = stop;
    end
  endfunction

  function automatic void merge();
    while (live_list.size() > 0 || first_round.size() > 0 || second_round.size() > 0) begin
      int choice;
      int burst;
      choice = pick(0, 2);
      while ((choice == 0 && live_list.size() == 0) || (choice == 1 && first_round.size() == 0) ||
             (choice == 2 && second_round.size() == 0))
        choice = (choice + 1) % 3;
      burst = (pick(0, 9) < 2) ? pick(8, 40) : pick(1, 4);
      for (int k = 0; k < burst; k++) begin
        if (choice == 0 && live_list.size() > 0)
          plan.push_back(live_list.pop_front());
        if (choice == 1 && first_round.size() > 0)
          plan.push_back(first_round.pop_front());
        if (choice == 2 && second_round.size() > 0)
          plan.push_back(second_round.pop_front());
      end
    end
  endfunction

  function automatic void plan_phase(phase_t phase);
    for (int symbol = 0; symbol < phase.symbols + 2; symbol++) begin
      if (symbol < phase.symbols)
        plan_symbol(phase, symbol);
      if (symbol >= 1 && symbol - 1 < phase.symbols)
        plan_round(symbol - 1, 2);
      if (symbol >= 2)
        plan_round(symbol - 2, 4);
      merge();
    end
  endfunction

  function automatic phase_t make_phase(int row [SETTINGS]);
    phase_t phase;
    phase.cfg.fft8k = row[0][0];
    phase.cfg.taps_on = row[1][0];
    phase.cfg.avg_shift = 3'(row[2]);
    phase.cfg.gain = 8'(row[3]);
    phase.symbols = row[4];
    phase.length = 48;
    phase.base = row[5];
    phase.qam = row[6];
    phase.amplitude = row[7];
    phase.noise = row[8];
    phase.step = row[9];
    phase.gap_percent = row[10];
    phase.stall_percent = row[11];
    phase.reset_inside = row[12][0];
    return phase;
  endfunction

  // Settings change only while the partition is idle, and reach its register a cycle later
  task automatic run_phase(phase_t phase);
    int reset_at;
    cfg = phase.cfg;
    cfg_fft8k = phase.cfg.fft8k;
    cfg_taps_on = phase.cfg.taps_on;
    cfg_avg_shift = phase.cfg.avg_shift;
    cfg_gain = phase.cfg.gain;
    gap_percent = phase.gap_percent;
    stall_percent = phase.stall_percent;
    repeat (2)
      @(posedge clk);

    plan_phase(phase);
    reset_at = phase.reset_inside ? plan.size() / 2 : -1;
    while (plan.size() > 0 || in_valid) begin
      if (plan.size() == reset_at) begin
        reset_at = -1;
        reset_partition();
      end
      @(posedge clk);
    end
    drain();
  endtask

  // What the traffic must have reached for the run to count
  function automatic void check_reach();
    if (words < MIN_WORDS)
      fail(REACH_FAILURE, $sformatf("%0d words checked, fewer than %0d", words, MIN_WORDS));
    if (pass_words[0] == 0 || pass_words[1] == 0 || pass_words[2] == 0 || skip_words == 0)
      fail(REACH_FAILURE, "a pass or the skip word was never checked");
    if (words_8k == 0 || untapped_words == 0 || backpressure == 0 || input_stalls == 0)
      fail(REACH_FAILURE, "no 8K word, no word with taps off, or no backpressure");
    if (saturated_runs == 0 || last_lag_words == 0 || stale_reads == 0)
      fail(REACH_FAILURE, "no saturated history, no word that the last lag changes, or no stale read");
    if (resets_checked < 2)
      fail(REACH_FAILURE, "the mid-traffic reset never ended");
    if (min_latency != STAGES)
      fail(LATENCY_FAILURE, $sformatf("shortest latency %0d cycles, expected %0d", min_latency,
                                      STAGES));
  endfunction

  // A run cut short by errors skips the reach checks, which would only add to them
  task automatic finish_run();
    if (!cut_short)
      check_reach();

    if (errors > printed)
      $display("chan_taps taps=%0d ... %0d more errors not printed", TAPS, errors - printed);
    $display("chan_taps taps=%0d %0d items, words of pass 1 3 5: %0d %0d %0d, skip %0d, 8K %0d, taps off %0d",
             TAPS, entered, pass_words[0], pass_words[1], pass_words[2], skip_words, words_8k,
             untapped_words);
    $display("chan_taps taps=%0d full depth %0d, saturated runs %0d, changed by the last lag %0d, stale reads %0d, backpressure %0d, input stalls %0d, latency %0d, %0d cycles",
             TAPS, full_depth, saturated_runs, last_lag_words, stale_reads, backpressure,
             input_stalls, min_latency, cycle);
    if (errors != 0) begin
      $display("chan_taps taps=%0d FAIL %0d errors, first at word %0d (word %0d, tag %0d, order %0d, hold %0d, reset %0d, idle %0d, latency %0d, reach %0d, watchdog %0d), %0d words",
               TAPS, errors, first_error_word, failures[WORD_FAILURE], failures[TAG_FAILURE],
               failures[ORDER_FAILURE], failures[HOLD_FAILURE], failures[RESET_FAILURE],
               failures[IDLE_FAILURE], failures[LATENCY_FAILURE], failures[REACH_FAILURE],
               failures[WATCHDOG_FAILURE], words);
      $fatal(1);
    end
    $display("chan_taps taps=%0d PASS %0d words", TAPS, words);
    $finish;
  endtask

  // Phases: 8K, taps, averaging shift, gain, symbols, first bin, qam (0 mixed), interferer
  // and noise in es units, interferer step in milliradians a bin, percent of input gaps and
  // of output stalls, reset inside
  localparam int PHASES = 8;
  localparam int SETTINGS = 13;

  int settings [PHASES][SETTINGS] = '{
    '{0, 1, 1, 64,  24, 100,  12, 60,  4,  300, 20, 10, 0},
    '{0, 1, 3, 100, 30, 1000, 0,  90,  8,  700, 10, 30, 0},
    '{0, 0, 2, 40,  16, 100,  8,  50,  6,  300, 30, 10, 0},
    '{1, 1, 2, 64,  24, 8170, 0,  70,  5,  500, 10, 20, 0},
    '{0, 1, 0, 200, 20, 3000, 2,  40,  2,  200, 20, 10, 1},
    '{0, 1, 5, 17,  40, 2000, 0,  110, 12, 900, 50, 5,  0},
    '{1, 0, 7, 255, 12, 5000, 4,  80,  10, 400, 5,  40, 0},
    '{0, 1, 1, 64,  16, 100,  12, 10,  20, 300, 0,  0,  0}
  };

  initial begin
    seed = TAPS;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("printed=%d", printed));
    for (int kind = 0; kind < FAILURE_KINDS; kind++)
      failures[kind] = 0;
    reset_model();
    cfg = '{fft8k: 0, taps_on: 0, avg_shift: 3'd1, gain: 8'd64};
    reset_partition();

    foreach (settings[n])
      run_phase(make_phase(settings[n]));
    finish_run();
  end

  // Every port is driven and checked here, once a cycle, while the phases above only plan
  // traffic and wait
  initial
    forever
      step();

endmodule
