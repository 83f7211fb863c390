// Bit-accurate reference model of the demapper datapath
package dmap_model;

  localparam int MAX_TAPS = 3;

  localparam logic [71:0] SKIP_WORD = {12{6'b100000}};

  typedef struct packed {
    logic       fft8k;
    logic       taps_on;
    logic [2:0] avg_shift;
    logic [7:0] gain;
  } config_t;

  // Pass history: last bin, depth and the last three scaled residuals
  typedef struct packed {
    logic [12:0]     last_bin;
    logic [1:0]      depth;
    logic [2:0][7:0] h_re;
    logic [2:0][7:0] h_im;
  } history_t;

  typedef struct packed {
    logic [2:0]         pass;
    logic               skip;
    logic               sof;
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic [11:0]        dec;
    logic [38:0]        tag;
  } item_t;

  typedef struct packed {
    logic        has_word;
    logic [71:0] word;
    logic [38:0] tag;
    logic [31:0] record;
    logic        edge_case;
  } result_t;

  // Integer helpers

  function automatic longint sat(longint x, int n);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low = -(64'sd1 <<< (n - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint wrap(longint x, int n);
    longint span;
    longint low;
    span = 64'sd1 <<< n;
    low = x & (span - 1);
    if (low >= (span >>> 1))
      low = low - span;
    return low;
  endfunction

  function automatic longint rshr(longint x, int s);
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic int leading_one(longint x);
    int k;
    k = 0;
    for (int b = 0; b < 63; b++)
      if (x[b])
        k = b;
    return k;
  endfunction

  // floor(2^23 / a), a = x normalized to 12 bits
  function automatic longint reciprocal(longint x, output int k);
    longint a;
    k = leading_one(x);
    if (k >= 11)
      a = x >>> (k - 11);
    else
      a = x <<< (11 - k);
    return (64'sd1 <<< 23) / a;
  endfunction

  // Bit loading and axis grid

  function automatic int bits_i(int qam);
    return (qam + 1) >> 1;
  endfunction

  function automatic int bits_q(int qam);
    return qam >> 1;
  endfunction

  function automatic int unit(int b);
    return 1 << (10 - b);
  endfunction

  // Slice one axis: returns the level, label gets the Gray label
  function automatic int slice_axis(int x, int b, output int label);
    int k;
    int n;
    label = 0;
    if (b == 0)
      return 0;
    k = x >>> (11 - b);
    if (k < -(1 << (b - 1)))
      k = -(1 << (b - 1));
    if (k > (1 << (b - 1)) - 1)
      k = (1 << (b - 1)) - 1;
    n = k + (1 << (b - 1));
    label = n ^ (n >> 1);
    return (2 * k + 1) * unit(b);
  endfunction

  function automatic int gray_to_binary(int g, int b);
    int n;
    n = 0;
    for (int i = b - 1; i >= 0; i--) begin
      if (i == b - 1)
        n[i] = g[i];
      else
        n[i] = n[i + 1] ^ g[i];
    end
    return n;
  endfunction

  function automatic int label_level(int g, int b);
    int n;
    if (b == 0)
      return 0;
    n = gray_to_binary(g, b);
    return (2 * n - ((1 << b) - 1)) * unit(b);
  endfunction

  // Decision slots: I label MSB first from slot 0, then Q
  function automatic int slots_to_label(logic [11:0] bits, int first, int b);
    int g;
    g = 0;
    for (int j = 0; j < b; j++)
      g[b - 1 - j] = bits[first + j];
    return g;
  endfunction

  function automatic logic [11:0] labels_to_slots(int g_i, int g_q, int qam);
    logic [11:0] bits;
    int b_i;
    int b_q;
    bits = '0;
    b_i = bits_i(qam);
    b_q = bits_q(qam);
    for (int j = 0; j < b_i; j++)
      bits[j] = g_i[b_i - 1 - j];
    for (int j = 0; j < b_q; j++)
      bits[b_i + j] = g_q[b_q - 1 - j];
    return bits;
  endfunction

  function automatic int scaled_residual(int e, int b_i);
    return int'(sat((longint'(e) <<< b_i) >>> 4, 8));
  endfunction

  // Record format per tap count

  function automatic int p_bits(int taps);
    return (taps == 3) ? 5 : 9;
  endfunction

  function automatic int r_bits(int taps);
    if (taps == 1)
      return 10;
    if (taps == 2)
      return 5;
    return 4;
  endfunction

  function automatic int exponent_step(int taps);
    return (taps == 3) ? 2 : 1;
  endfunction

  function automatic int r_shift(int taps);
    if (taps == 2)
      return 5;
    if (taps == 3)
      return 1;
    return 0;
  endfunction

  // Mantissas of a record: pm, rm_re[t], rm_im[t], exponent
  function automatic void record_fields(logic [31:0] record, int taps, output int pm,
                                        output int rm_re[MAX_TAPS], output int rm_im[MAX_TAPS],
                                        output int exponent);
    int width;
    int top;
    exponent = int'(record[31:29]);
    width = r_bits(taps);
    top = 29 - p_bits(taps);
    pm = int'(record[31:0] >> top) & ((1 << p_bits(taps)) - 1);
    for (int t = 0; t < MAX_TAPS; t++) begin
      rm_re[t] = 0;
      rm_im[t] = 0;
      if (t < taps) begin
        rm_re[t] = int'(wrap(longint'(record >> (top - (2 * t + 1) * width)), width));
        rm_im[t] = int'(wrap(longint'(record >> (top - (2 * t + 2) * width)), width));
      end
    end
  endfunction

  function automatic logic [31:0] pack_record(longint p, longint r_re[MAX_TAPS],
                                              longint r_im[MAX_TAPS], int taps);
    logic [31:0] record;
    int step;
    int exponent;
    int width;
    int top;
    longint pm;
    longint mask;
    step = exponent_step(taps);
    exponent = 7;
    for (int e = 7; e >= 0; e--)
      if ((p >>> (step * e)) < (64'sd1 <<< p_bits(taps)))
        exponent = e;
    pm = p >>> (step * exponent);
    if (pm > (64'sd1 <<< p_bits(taps)) - 1)
      pm = (64'sd1 <<< p_bits(taps)) - 1;
    width = r_bits(taps);
    top = 29 - p_bits(taps);
    mask = (64'sd1 <<< width) - 1;
    record = '0;
    record[31:29] = 3'(exponent);
    record = record | (32'(pm) << top);
    for (int t = 0; t < taps; t++) begin
      longint m_re;
      longint m_im;
      m_re = sat(r_re[t] >>> (step * exponent + r_shift(taps)), width);
      m_im = sat(r_im[t] >>> (step * exponent + r_shift(taps)), width);
      record = record | (32'(m_re & mask) << (top - (2 * t + 1) * width));
      record = record | (32'(m_im & mask) << (top - (2 * t + 2) * width));
    end
    return record;
  endfunction

  // Exponential average of power and correlations
  function automatic logic [31:0] update_record(logic [31:0] record, int taps, int avg_shift,
                                                longint p0, longint c_re[MAX_TAPS],
                                                longint c_im[MAX_TAPS], int valid_lags);
    int pm;
    int rm_re[MAX_TAPS];
    int rm_im[MAX_TAPS];
    int exponent;
    int step;
    int s;
    longint p;
    longint r_re[MAX_TAPS];
    longint r_im[MAX_TAPS];
    record_fields(record, taps, pm, rm_re, rm_im, exponent);
    step = exponent_step(taps);
    s = (avg_shift < 1) ? 1 : avg_shift;
    p = longint'(pm) <<< (step * exponent);
    p = p + ((p0 - p) >>> s);
    for (int t = 0; t < MAX_TAPS; t++) begin
      r_re[t] = longint'(rm_re[t]) <<< (step * exponent + r_shift(taps));
      r_im[t] = longint'(rm_im[t]) <<< (step * exponent + r_shift(taps));
      if (t < valid_lags) begin
        r_re[t] = r_re[t] + ((c_re[t] - r_re[t]) >>> s);
        r_im[t] = r_im[t] + ((c_im[t] - r_im[t]) >>> s);
      end
    end
    return pack_record(p, r_re, r_im, taps);
  endfunction

  // Complex 3x3 determinant, exact
  function automatic void det3(longint m_re[9], longint m_im[9], output longint d_re,
                               output longint d_im);
    d_re = 0;
    d_im = 0;
    for (int c = 0; c < 3; c++) begin
      longint minor_re;
      longint minor_im;
      longint a_re;
      longint a_im;
      longint b_re;
      longint b_im;
      int c1;
      int c2;
      c1 = (c + 1) % 3;
      c2 = (c + 2) % 3;
      a_re = m_re[3 + c1] * m_re[6 + c2] - m_im[3 + c1] * m_im[6 + c2];
      a_im = m_re[3 + c1] * m_im[6 + c2] + m_im[3 + c1] * m_re[6 + c2];
      b_re = m_re[3 + c2] * m_re[6 + c1] - m_im[3 + c2] * m_im[6 + c1];
      b_im = m_re[3 + c2] * m_im[6 + c1] + m_im[3 + c2] * m_re[6 + c1];
      minor_re = a_re - b_re;
      minor_im = a_im - b_im;
      d_re = d_re + m_re[c] * minor_re - m_im[c] * minor_im;
      d_im = d_im + m_re[c] * minor_im + m_im[c] * minor_re;
    end
  endfunction

  // Taps in Q.10, whitened variance mantissa and the record exponent
  function automatic void solve_taps(logic [31:0] record, int taps, bit taps_on,
                                output int w_re[MAX_TAPS], output int w_im[MAX_TAPS],
                                output int vm, output int exponent);
    int pm;
    int rm_re[MAX_TAPS];
    int rm_im[MAX_TAPS];
    longint p;
    longint r_re[MAX_TAPS];
    longint r_im[MAX_TAPS];
    longint n_re[MAX_TAPS];
    longint n_im[MAX_TAPS];
    longint det;
    longint vnum;
    longint q;
    longint v;
    int k;
    record_fields(record, taps, pm, rm_re, rm_im, exponent);
    p = pm;
    for (int t = 0; t < MAX_TAPS; t++) begin
      r_re[t] = longint'(rm_re[t]) <<< r_shift(taps);
      r_im[t] = longint'(rm_im[t]) <<< r_shift(taps);
      n_re[t] = 0;
      n_im[t] = 0;
      w_re[t] = 0;
      w_im[t] = 0;
    end

    if (taps == 1) begin
      det = p;
      n_re[0] = r_re[0];
      n_im[0] = r_im[0];
    end else if (taps == 2) begin
      det = p * p - (r_re[0] * r_re[0] + r_im[0] * r_im[0]);
      n_re[0] = p * r_re[0] - (r_re[0] * r_re[1] + r_im[0] * r_im[1]);
      n_im[0] = p * r_im[0] - (r_re[0] * r_im[1] - r_im[0] * r_re[1]);
      n_re[1] = p * r_re[1] - (r_re[0] * r_re[0] - r_im[0] * r_im[0]);
      n_im[1] = p * r_im[1] - 2 * r_re[0] * r_im[0];
    end else begin
      longint a_re[9];
      longint a_im[9];
      longint m_re[9];
      longint m_im[9];
      longint d_im;
      a_re = '{p, r_re[0], r_re[1], r_re[0], p, r_re[0], r_re[1], r_re[0], p};
      a_im = '{0, -r_im[0], -r_im[1], r_im[0], 0, -r_im[0], r_im[1], r_im[0], 0};
      det3(a_re, a_im, det, d_im);
      for (int t = 0; t < 3; t++) begin
        m_re = a_re;
        m_im = a_im;
        for (int row = 0; row < 3; row++) begin
          m_re[3 * row + t] = r_re[row];
          m_im[3 * row + t] = r_im[row];
        end
        det3(m_re, m_im, n_re[t], n_im[t]);
      end
    end

    vnum = p * det;
    for (int t = 0; t < taps; t++)
      vnum = vnum - (n_re[t] * r_re[t] + n_im[t] * r_im[t]);

    if (!taps_on || det <= 0 || p == 0) begin
      det = 1;
      vnum = p;
      for (int t = 0; t < MAX_TAPS; t++) begin
        n_re[t] = 0;
        n_im[t] = 0;
      end
    end

    q = reciprocal(det, k);
    for (int t = 0; t < taps; t++) begin
      w_re[t] = int'(sat((n_re[t] * q) >>> (k + 2), 12));
      w_im[t] = int'(sat((n_im[t] * q) >>> (k + 2), 12));
    end
    v = (vnum * q) >>> (k + 12);
    if (v < 1)
      v = 1;
    if (v > (1 << 20) - 1)
      v = (1 << 20) - 1;
    vm = int'(v);
  endfunction

  // Max-log LLRs of one axis into the word's slots
  function automatic logic [71:0] axis_llrs(logic [71:0] word, int x, int b, int first,
                                            int gain, longint q2, int sh, inout bit edge_case);
    longint d;
    longint llr;
    d = 0;
    for (int k = 1; k <= b; k++) begin
      if (k == 1)
        d = -longint'(x);
      else
        d = ((d < 0) ? -d : d) - (64'sd1 <<< (11 - k));
      if (d == 4096)
        edge_case = 1;
      llr = rshr(d * gain * q2, sh);
      if (llr > 31)
        llr = 31;
      if (llr < -31)
        llr = -31;
      word[6 * (first + k - 1) +: 6] = 6'(llr);
    end
    return word;
  endfunction

  function automatic logic [38:0] output_tag(logic [38:0] tag, int pass);
    logic [38:0] result;
    result = tag;
    result[38:37] = 2'd0;
    if (pass == 3)
      result[38:37] = 2'd1;
    if (pass == 5)
      result[38:37] = 2'd2;
    return result;
  endfunction

  function automatic int record_index(logic [12:0] bin, bit fft8k);
    return fft8k ? int'(bin[12:1]) : int'(bin[11:0]);
  endfunction

  // One item through the partition. record_read is the record seen at the read
  // point, record_write the fresh one at the write point; hist is the item's
  // own pass history and is advanced here.
  function automatic result_t process_item(item_t item, config_t cfg, int taps,
                                           logic [31:0] record_read,
                                           logic [31:0] record_write, inout history_t hist);
    result_t result;
    int qam;
    int b_i;
    int b_q;
    int level_i;
    int level_q;
    int label;
    int e_i;
    int e_q;
    int es_i;
    int es_q;
    int valid_lags;
    bit follows;
    longint p0;
    longint c_re[MAX_TAPS];
    longint c_im[MAX_TAPS];
    int w_re[MAX_TAPS];
    int w_im[MAX_TAPS];
    int vm;
    int exponent;
    longint acc_re;
    longint acc_im;
    int x_i;
    int x_q;
    int k2;
    longint q2;
    bit edge_case;
    logic [71:0] word;

    result = '0;
    result.tag = output_tag(item.tag, int'(item.pass));

    // Skip items touch nothing
    if (item.skip) begin
      result.has_word = 1;
      result.word = SKIP_WORD;
      return result;
    end

    qam = int'(item.tag[16:13]);
    b_i = bits_i(qam);
    b_q = bits_q(qam);

    // Level from slicing or from the decision
    if (item.pass == 1) begin
      level_i = slice_axis(int'($signed(item.y_i)), b_i, label);
      level_q = slice_axis(int'($signed(item.y_q)), b_q, label);
    end else begin
      level_i = label_level(slots_to_label(item.dec, 0, b_i), b_i);
      level_q = label_level(slots_to_label(item.dec, b_i, b_q), b_q);
    end

    // Residual
    e_i = int'(wrap(longint'($signed(item.y_i)) - level_i, 13));
    e_q = int'(wrap(longint'($signed(item.y_q)) - level_q, 13));
    es_i = scaled_residual(e_i, b_i);
    es_q = scaled_residual(e_q, b_i);

    // Valid lags of this pass's history
    follows = ({1'b0, item.tag[12:0]} == {1'b0, hist.last_bin} + 14'd1) && !item.sof;
    valid_lags = follows ? int'(hist.depth) : 0;

    // Products
    p0 = longint'(es_i) * es_i + longint'(es_q) * es_q;
    for (int t = 0; t < MAX_TAPS; t++) begin
      longint h_re;
      longint h_im;
      h_re = longint'($signed(hist.h_re[t]));
      h_im = longint'($signed(hist.h_im[t]));
      c_re[t] = es_i * h_re + es_q * h_im;
      c_im[t] = es_q * h_re - es_i * h_im;
    end

    // Record update at the write point
    if (item.pass == 1 || item.pass == 2 || item.pass == 4) begin
      result.record = update_record(record_write, taps, int'(cfg.avg_shift), p0, c_re, c_im,
                                    valid_lags);
    end

    // Whitening and LLRs
    if (item.pass == 1 || item.pass == 3 || item.pass == 5) begin
      solve_taps(record_read, taps, cfg.taps_on, w_re, w_im, vm, exponent);
      acc_re = 0;
      acc_im = 0;
      for (int t = 0; t < valid_lags; t++) begin
        longint h_re;
        longint h_im;
        h_re = longint'($signed(hist.h_re[t]));
        h_im = longint'($signed(hist.h_im[t]));
        acc_re = acc_re + w_re[t] * h_re - w_im[t] * h_im;
        acc_im = acc_im + w_re[t] * h_im + w_im[t] * h_re;
      end
      x_i = int'(sat(longint'($signed(item.y_i)) - rshr(acc_re, 6 + b_i), 13));
      x_q = int'(sat(longint'($signed(item.y_q)) - rshr(acc_im, 6 + b_i), 13));

      q2 = reciprocal(longint'(vm), k2);
      edge_case = 0;
      word = '0;
      word = axis_llrs(word, x_i, b_i, 0, int'(cfg.gain), q2,
                       14 + exponent_step(taps) * exponent + k2 - b_i, edge_case);
      word = axis_llrs(word, x_q, b_q, b_i, int'(cfg.gain), q2,
                       14 + exponent_step(taps) * exponent + k2 - (2 * b_i - b_q), edge_case);
      result.has_word = 1;
      result.word = word;
      result.edge_case = edge_case;
    end

    // History advance
    for (int t = taps - 1; t > 0; t--) begin
      hist.h_re[t] = hist.h_re[t - 1];
      hist.h_im[t] = hist.h_im[t - 1];
    end
    hist.h_re[0] = 8'(es_i);
    hist.h_im[0] = 8'(es_q);
    if (follows)
      hist.depth = (int'(hist.depth) + 1 > taps) ? 2'(taps) : hist.depth + 2'd1;
    else
      hist.depth = 2'd1;
    hist.last_bin = item.tag[12:0];
    return result;
  endfunction

endpackage
