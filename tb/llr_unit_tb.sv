// Unit testbench of chan_llr at one tap count, held to the reference model's LLR arithmetic
module llr_unit_tb;
  import dmap_model::*;

  parameter int TAPS = 1;

  // Stage clock edges from the variance inputs to the whitened inputs, and to the word.
  // The reciprocal takes five stages at one tap and three with more, and the chain after
  // the product registers takes five and two.
  localparam int WHITENED_LAG = ((TAPS == 1) ? 5 : 3) - 1;
  localparam int CHAIN_LATENCY = (TAPS == 1) ? 5 : 2;
  localparam int LATENCY = WHITENED_LAG + CHAIN_LATENCY;
  localparam int DRAIN_ITEMS = LATENCY + 2;

  // Failure kinds
  localparam int MODEL_FAILURE = 0;
  localparam int LATENCY_FAILURE = 1;
  localparam int WORD_FAILURE = 2;
  localparam int SATURATION_FAILURE = 3;
  localparam int FIXED_FAILURE = 4;
  localparam int HOLD_FAILURE = 5;

  typedef struct {
    int          x_i;
    int          x_q;
    int          qam;
    int          vm;
    int          exponent;
    int          gain;
    int          fixed_slot;
    int          fixed_value;
    bit          checked;
    logic [71:0] expected;
  } item_t;

  // Ports

  logic        clk = 0;
  logic        advance = 0;
  logic [7:0]  gain = 8'd64;
  logic [11:0] variance_divisor = 12'd2048;
  logic [4:0]  variance_lead = 5'd0;
  logic [2:0]  exponent = 3'd0;
  logic [25:0] whitened = 26'd0;
  logic [3:0]  qam_whitened = 4'd1;
  wire  [71:0] llr_word;

  chan_llr #(
    .WINDOW_TAPS (TAPS)
  ) dut (
    .clk              (clk),
    .advance          (advance),
    .test_enable      (1'b0),
    .gain             (gain),
    .variance_divisor (variance_divisor),
    .variance_lead    (variance_lead),
    .exponent         (exponent),
    .whitened         (whitened),
    .qam_whitened     (qam_whitened),
    .llr_word         (llr_word)
  );

  always #5 clk = ~clk;

  int seed = 1;
  int printed = 20;
  int errors = 0;
  int failures [6] = '{0, 0, 0, 0, 0, 0};
  int words = 0;
  int saturated_first [2] = '{0, 0};
  int fixed_checks = 0;
  item_t items [$];

  task automatic fail(int kind, string message);
    errors++;
    failures[kind]++;
    if (errors <= printed)
      $display("llr_unit taps=%0d FAIL %s", TAPS, message);
  endtask

  // Arithmetic as the specification states it, written apart from the model

  function automatic int lead_of(int value);
    int lead;
    lead = 0;
    for (int b = 0; b < 31; b++)
      if (value[b])
        lead = b;
    return lead;
  endfunction

  function automatic int normalized(int value);
    int lead;
    lead = lead_of(value);
    return (lead >= 11) ? (value >> (lead - 11)) : (value << (11 - lead));
  endfunction

  function automatic longint q2_of(int vm);
    return (64'sd1 <<< 23) / longint'(normalized(vm));
  endfunction

  function automatic int shift_of(item_t item, int axis);
    int b_i;
    int b_q;
    int effective;
    b_i = (item.qam + 1) >> 1;
    b_q = item.qam >> 1;
    effective = (axis == 0) ? b_i : 2 * b_i - b_q;
    return 14 + ((TAPS == 3) ? 2 : 1) * item.exponent + lead_of(item.vm) - effective;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [71:0] spec_word(item_t item);
    logic [71:0] word;
    int          bits [2];
    int          values [2];
    longint      distance;
    longint      llr;
    word = '0;
    bits = '{(item.qam + 1) >> 1, item.qam >> 1};
    values = '{item.x_i, item.x_q};
    for (int axis = 0; axis < 2; axis++) begin
      distance = -longint'(values[axis]);
      for (int k = 1; k <= bits[axis]; k++) begin
        if (k > 1)
          distance = ((distance < 0) ? -distance : distance) - (64'sd1 <<< (11 - k));
        llr = round_shift(distance * item.gain * q2_of(item.vm), shift_of(item, axis));
        if (llr > 31)
          llr = 31;
        if (llr < -31)
          llr = -31;
        word[6 * (axis * bits[0] + k - 1) +: 6] = llr[5:0];
      end
    end
    return word;
  endfunction

  // Word from the reference model's own functions, as its process_item forms it
  function automatic logic [71:0] model_word(item_t item, output bit edge_case);
    logic [71:0] word;
    int          b_i;
    int          b_q;
    int          k2;
    int          base;
    longint      q2;
    b_i = bits_i(item.qam);
    b_q = bits_q(item.qam);
    q2 = reciprocal(longint'(item.vm), k2);
    base = 14 + exponent_step(TAPS) * item.exponent + k2;
    edge_case = 0;
    word = '0;
    word = axis_llrs(word, item.x_i, b_i, 0, item.gain, q2, base - b_i, edge_case);
    word = axis_llrs(word, item.x_q, b_q, b_i, item.gain, q2, base - (2 * b_i - b_q), edge_case);
    return word;
  endfunction

  function automatic string describe(item_t item);
    return $sformatf("x' I %0d Q %0d, qam %0d, vm %0d, E %0d, gain %0d", item.x_i, item.x_q,
                     item.qam, item.vm, item.exponent, item.gain);
  endfunction

  function automatic int slot_value(logic [71:0] word, int slot);
    return int'($signed(word[6 * slot +: 6]));
  endfunction

  // Item list

  function automatic int random_below(int limit);
    return int'(($random(seed) & 32'h7fff_ffff) % limit);
  endfunction

  function automatic int random_whitened();
    return random_below(8192) - 4096;
  endfunction

  function automatic int random_variance();
    int lead;
    lead = random_below(20);
    return (1 << lead) | (random_below(1 << 20) & ((1 << lead) - 1));
  endfunction

  task automatic add(int x_i, int x_q, int qam, int vm, int exponent_value, int gain_value,
                     int fixed_slot = -1, int fixed_value = 0, bit checked = 1);
    item_t       item;
    bit          edge_case;
    logic [71:0] arithmetic;
    item = '{x_i, x_q, qam, vm, exponent_value, gain_value, fixed_slot, fixed_value, checked, '0};
    item.expected = model_word(item, edge_case);
    arithmetic = spec_word(item);
    if (item.expected !== arithmetic)
      fail(MODEL_FAILURE, $sformatf("model word %h and specification word %h differ (%s)",
                                    item.expected, arithmetic, describe(item)));
    if (edge_case != ((x_i == -4096 && qam >= 1) || (x_q == -4096 && qam >= 2)))
      fail(MODEL_FAILURE, $sformatf("model edge flag %0d is wrong (%s)", edge_case, describe(item)));
    items.push_back(item);
  endtask

  // The gain is static while items flow, and its register runs on the free clock. Each
  // batch therefore ends in unchecked items of its own gain, which drain the pipeline.
  task automatic close_batch(int gain_value);
    for (int n = 0; n < DRAIN_ITEMS; n++)
      add(0, 0, 1, 64, 0, gain_value, -1, 0, 0);
  endtask

  task automatic build_items();
    int gains [7] = '{1, 3, 17, 64, 200, 255, 0};
    int variances [14] = '{1, 2, 3, 100, 300, 2047, 2048, 2049, 4095, 4096, 65537, 300000,
                           1048575, 0};
    int exponents [4] = '{0, 1, 4, 7};
    int pairs [6][2] = '{'{-4096, 0}, '{0, -4096}, '{-4096, -4096}, '{4095, -1}, '{1, 4095},
                         '{0, -4095}};
    int vm;
    int k2;
    int step;

    foreach (gains[g]) begin
      foreach (variances[v]) begin
        vm = (variances[v] == 0) ? random_variance() : variances[v];
        foreach (exponents[e])
          for (int qam = 1; qam <= 12; qam++) begin
            foreach (pairs[p])
              add(pairs[p][0], pairs[p][1], qam, vm, exponents[e], gains[g]);
            add(random_whitened(), random_whitened(), qam, vm, exponents[e], gains[g]);
            add(random_whitened(), -4096, qam, vm, exponents[e], gains[g]);
          end
      end
      close_batch(gains[g]);
    end

    // At sh = 25, gain 1 and q2 = 4096 the first slot is 1 only for d_1 = 4096 exactly:
    // 4095 and the wrapped -4096 both round to 0.
    step = (TAPS == 3) ? 2 : 1;
    for (int e = 0; e < 8; e++) begin
      k2 = 12 - step * e;
      if (k2 >= 0) begin
        add(-4096, 0, 2, 1 << k2, e, 1, 0, 1);
        add(0, -4096, 2, 1 << k2, e, 1, 1, 1);
        add(-4095, -4096, 2, 1 << k2, e, 1, 0, 0);
      end
    end
    close_batch(1);

    // Example of the specification: 4096-QAM, vm = 300 at ES*E = 1, d = 16 gives 27.
    // At three taps vm = 600 and E = 0 give the same q2 and shift.
    if (TAPS == 3)
      add(-16, 0, 12, 600, 0, 64, 0, 27);
    else
      add(-16, 0, 12, 300, 1, 64, 0, 27);
    for (int n = 0; n < 400; n++)
      add(random_whitened(), random_whitened(), 1 + random_below(12), random_variance(),
          random_below(8), 64);
    close_batch(64);
  endtask

  // Model check of d_1 = -x' on its own, with gain * q2 and the shift chosen freely

  task automatic model_first_distance();
    logic [71:0] word;
    bit          edge_case;

    edge_case = 0;
    word = axis_llrs('0, -4096, 1, 0, 1, 1, 13, edge_case);
    if (slot_value(word, 0) != 1 || !edge_case)
      fail(MODEL_FAILURE, $sformatf("axis_llrs at x' = -4096, sh = 13: slot %0d, edge %0d, not 1 and 1",
                                    slot_value(word, 0), edge_case));
    edge_case = 0;
    word = axis_llrs('0, -4095, 1, 0, 1, 1, 13, edge_case);
    if (slot_value(word, 0) != 0 || edge_case)
      fail(MODEL_FAILURE, $sformatf("axis_llrs at x' = -4095, sh = 13: slot %0d, edge %0d, not 0 and 0",
                                    slot_value(word, 0), edge_case));
    edge_case = 0;
    word = axis_llrs('0, -4096, 1, 0, 1, 1, 8, edge_case);
    if (slot_value(word, 0) != 16)
      fail(MODEL_FAILURE, $sformatf("axis_llrs at x' = -4096, sh = 8: slot %0d, not 16",
                                    slot_value(word, 0)));
    for (int x = -31; x <= 31; x++) begin
      edge_case = 0;
      word = axis_llrs('0, x, 1, 0, 2, 1, 1, edge_case);
      if (slot_value(word, 0) != -x)
        fail(MODEL_FAILURE, $sformatf("axis_llrs at x' = %0d, gain * q2 = 2, sh = 1: slot %0d, not %0d",
                                      x, slot_value(word, 0), -x));
    end
  endtask

  // Drive

  task automatic drive_variance(item_t item);
    gain = 8'(item.gain);
    variance_divisor = 12'(normalized(item.vm));
    variance_lead = 5'(lead_of(item.vm));
    exponent = 3'(item.exponent);
  endtask

  task automatic drive_whitened(item_t item);
    whitened = {13'(item.x_q), 13'(item.x_i)};
    qam_whitened = 4'(item.qam);
  endtask

  task automatic drive_noise();
    variance_divisor = 12'($random(seed));
    variance_lead = 5'($random(seed));
    exponent = 3'($random(seed));
    whitened = 26'($random(seed));
    qam_whitened = 4'($random(seed));
  endtask

  // One input steps from the steady item to the changed one, the other held, and we count
  // the edges until the changed word comes out.
  task automatic measure(string name, item_t steady, item_t changed, bit variance_moves,
                         int counted);
    int measured;
    measured = -1;
    advance = 1;
    drive_variance(steady);
    drive_whitened(steady);
    repeat (LATENCY + 4)
      @(negedge clk);
    if (steady.expected === changed.expected || llr_word !== steady.expected) begin
      fail(LATENCY_FAILURE, $sformatf("%s latency: word %h, expected %h and then %h", name,
                                      llr_word, steady.expected, changed.expected));
      return;
    end
    if (variance_moves)
      drive_variance(changed);
    else
      drive_whitened(changed);
    for (int edge_count = 1; edge_count <= 3 * LATENCY && measured < 0; edge_count++) begin
      @(negedge clk);
      if (llr_word === changed.expected)
        measured = edge_count - 1;
    end
    $display("llr_unit taps=%0d %s latency %0d edges, counted %0d", TAPS, name, measured, counted);
    if (measured != counted)
      fail(LATENCY_FAILURE, $sformatf("%s latency %0d edges, counted %0d", name, measured, counted));
  endtask

  task automatic measure_latency();
    item_t steady;
    item_t changed;
    bit    edge_case;
    steady = '{-1000, 777, 12, 300, 1, 64, -1, 0, 1, '0};
    steady.expected = model_word(steady, edge_case);
    changed = steady;
    changed.x_i = 1500;
    changed.expected = model_word(changed, edge_case);
    measure("whitened to word", steady, changed, 0, CHAIN_LATENCY);
    changed = steady;
    changed.vm = 5000;
    changed.exponent = 0;
    changed.expected = model_word(changed, edge_case);
    measure("variance to word", steady, changed, 1, LATENCY);
  endtask

  // Check

  task automatic check(int n);
    item_t item;
    int    first;
    int    values [2];
    longint q2;
    int    shift;
    item = items[n];
    words++;

    // whole word
    if (llr_word !== item.expected) begin
      first = 0;
      while (first < 11 && llr_word[6 * first +: 6] === item.expected[6 * first +: 6])
        first++;
      fail(WORD_FAILURE, $sformatf("item %0d (%s): word %h, expected %h, slot %0d is %0d, not %0d",
                                   n, describe(item), llr_word, item.expected, first,
                                   slot_value(llr_word, first), slot_value(item.expected, first)));
    end

    // x' = -4096 gives d_1 = +4096, so the axis's first slot saturates to +31 whenever
    // rshr(4096 * gain * q2, sh) >= 31, that is gain * q2 >= 61 * 2^(sh-13).
    values = '{item.x_i, item.x_q};
    q2 = q2_of(item.vm);
    for (int axis = 0; axis < 2; axis++) begin
      first = (axis == 0) ? 0 : (item.qam + 1) >> 1;
      shift = shift_of(item, axis);
      if (values[axis] == -4096 && (axis == 0 || item.qam >= 2)
          && item.gain * q2 * 8192 >= 61 * (64'sd1 <<< shift)) begin
        saturated_first[axis]++;
        if (slot_value(llr_word, first) != 31)
          fail(SATURATION_FAILURE,
               $sformatf("item %0d (%s): x' = -4096 on %s, gain * q2 = %0d, sh = %0d, slot %0d is %0d, not +31",
                         n, describe(item), (axis == 0) ? "I" : "Q", item.gain * q2, shift, first,
                         slot_value(llr_word, first)));
      end
    end

    // constants typed in from the arithmetic
    if (item.fixed_slot >= 0) begin
      fixed_checks++;
      if (slot_value(llr_word, item.fixed_slot) != item.fixed_value)
        fail(FIXED_FAILURE, $sformatf("item %0d (%s): slot %0d is %0d, must be %0d", n,
                                      describe(item), item.fixed_slot,
                                      slot_value(llr_word, item.fixed_slot), item.fixed_value));
    end
  endtask

  // Run: every item's variance enters WHITENED_LAG edges ahead of its whitened value. In the
  // second half the advance drops at random, with noise on the inputs, and the word must hold.
  task automatic play();
    int          total;
    int          step;
    int          n;
    bit          advanced;
    bit          stall;
    logic [71:0] held;
    total = items.size();
    step = 0;
    advanced = 0;
    held = llr_word;
    forever begin
      @(negedge clk);
      if (advanced) begin
        n = step - 1 - LATENCY;
        if (n >= 0 && items[n].checked)
          check(n);
        held = llr_word;
      end else if (llr_word !== held) begin
        fail(HOLD_FAILURE, $sformatf("word moved from %h to %h with advance low", held, llr_word));
        held = llr_word;
      end
      if (step == total + LATENCY)
        break;

      stall = step >= total / 2 && random_below(4) == 0;
      advance = !stall;
      if (stall) begin
        drive_noise();
      end else begin
        drive_variance(items[(step < total) ? step : total - 1]);
        n = step - WHITENED_LAG;
        if (n >= 0 && n < total)
          drive_whitened(items[n]);
        else
          drive_whitened('{0, 0, 1, 64, 0, 64, -1, 0, 0, '0});
      end
      advanced = !stall;
      @(posedge clk);
      if (advanced)
        step++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("printed=%d", printed));
    model_first_distance();
    build_items();
    measure_latency();
    play();

    if (saturated_first[0] == 0 || saturated_first[1] == 0)
      fail(SATURATION_FAILURE, $sformatf("x' = -4096 reached saturation %0d times on I and %0d on Q",
                                         saturated_first[0], saturated_first[1]));
    if (errors > printed)
      $display("llr_unit taps=%0d ... %0d more failures not printed", TAPS, errors - printed);
    $display("llr_unit taps=%0d %0d words, x' = -4096 saturated %0d times on I and %0d on Q, %0d fixed slots",
             TAPS, words, saturated_first[0], saturated_first[1], fixed_checks);
    if (errors != 0) begin
      $display("llr_unit taps=%0d FAIL %0d (model %0d, latency %0d, word %0d, saturation %0d, fixed %0d, hold %0d)",
               TAPS, errors, failures[MODEL_FAILURE], failures[LATENCY_FAILURE], failures[WORD_FAILURE],
               failures[SATURATION_FAILURE], failures[FIXED_FAILURE], failures[HOLD_FAILURE]);
      $fatal(1);
    end
    $display("llr_unit taps=%0d PASS", TAPS);
    $finish;
  end

endmodule
