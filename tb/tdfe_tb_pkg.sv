// ============================================================================
// tdfe_tb_pkg.sv  Testbench reference arithmetic and stream checkers
// ============================================================================

`timescale 1ns/1ps

package tdfe_tb_pkg;

  import tdfe_pkg::EQ_TAPS;
  import tdfe_pkg::SYM_LEN;
  import tdfe_pkg::PERIOD_LEN;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LINE_PERIOD_SAMPLES = PERIOD_LEN * 5 / 4;
  localparam int INTERP_COEFS        = 40;
  localparam int DECIM_COEFS         = 32;
  localparam int MAX_TAPS            = 16;
  localparam int REPORT_LIMIT        = 6;
  localparam realtime WINDOW_GAP_NS  = 5000.0;
  localparam int SEARCH_PAIRS        = 240;
  localparam int RING_SAMPLES        = 4992;
  localparam int READY_MARGIN        = 16;

  // ---------------------------------------------------------------------------
  // Recorded streams
  // ---------------------------------------------------------------------------
  // Records are fixed arrays with counts, because the simulator loses the
  // contents of an array of queues on some writes.
  localparam int RECORD_SIZE = 65536;
  localparam int EXPECT_SIZE = 131072;

  int      afe_in          [2][RECORD_SIZE];
  realtime afe_in_time     [RECORD_SIZE];
  int      afe_in_count;
  int      afe_out         [2][RECORD_SIZE];
  realtime afe_out_time    [2][RECORD_SIZE];
  int      afe_out_count   [2];
  int      dsp_out         [2][RECORD_SIZE];
  realtime dsp_out_time    [2][RECORD_SIZE];
  int      dsp_out_count   [2];
  int      tx_symbols      [2][RECORD_SIZE];
  int      tx_symbol_count [2];
  int      ref_samples     [SYM_LEN];
  int      ref_count;

  // ---------------------------------------------------------------------------
  // Settings the checkers follow
  // ---------------------------------------------------------------------------
  int      interp_coef   [INTERP_COEFS];
  int      decim_coef    [DECIM_COEFS];
  int      taps_before   [2][MAX_TAPS];
  int      taps_after    [2][MAX_TAPS];
  realtime taps_switch_ns[2];

  int      error_count;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void report_note(string text);
    $display("NOTE  %0.1f ns: %s", $realtime, text);
  endfunction


  function automatic void record_afe_in(int sample0, int sample1, realtime when);
    if (afe_in_count >= RECORD_SIZE) return;
    afe_in[0][afe_in_count] = sample0;
    afe_in[1][afe_in_count] = sample1;
    afe_in_time[afe_in_count] = when;
    afe_in_count++;
  endfunction

  function automatic void record_afe_out(int port, int sample, realtime when);
    if (afe_out_count[port] >= RECORD_SIZE) return;
    afe_out[port][afe_out_count[port]] = sample;
    afe_out_time[port][afe_out_count[port]] = when;
    afe_out_count[port]++;
  endfunction

  function automatic void record_dsp_out(int port, int sample, realtime when);
    if (dsp_out_count[port] >= RECORD_SIZE) return;
    dsp_out[port][dsp_out_count[port]] = sample;
    dsp_out_time[port][dsp_out_count[port]] = when;
    dsp_out_count[port]++;
  endfunction

  function automatic void record_symbol_sample(int port, int value);
    if (tx_symbol_count[port] >= RECORD_SIZE) begin
      report_error($sformatf("symbol record of port %0d is full", port));
      return;
    end
    tx_symbols[port][tx_symbol_count[port]] = value;
    tx_symbol_count[port]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Integer arithmetic
  // ---------------------------------------------------------------------------
  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int floor_div(int value, int divisor);
    int quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && (value < 0)) quotient--;
    return quotient;
  endfunction

  function automatic int modulo(int value, int divisor);
    int remainder;
    remainder = value % divisor;
    if (remainder < 0) remainder += divisor;
    return remainder;
  endfunction

  function automatic int sign_of(longint value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int to_afe(int sample);
    return saturate(longint'(sample + 2) >>> 2, 14);
  endfunction

  function automatic int from_afe(int sample);
    return sample * 4;
  endfunction

  // ---------------------------------------------------------------------------
  // Window and cyclic extension
  // ---------------------------------------------------------------------------
  function automatic int window_weight(int t);
    real angle;
    angle = 3.14159265358979323846 * (real'(t) + 0.5) / 64.0;
    return int'($floor(32768.0 * (1.0 - $cos(angle)) / 2.0 + 0.5));
  endfunction

  function automatic int effective_beta(int beta);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (beta[bit_index]) result = 1 << bit_index;
    end
    return result;
  endfunction

  function automatic int window_sample(int a, int b, int j, int beta);
    int step;
    longint product;
    step    = 64 / beta;
    product = longint'(a - b) * window_weight(j * step + step / 2);
    return saturate(b + ((product + (1 << 14)) >>> 15), 16);
  endfunction

  // ---------------------------------------------------------------------------
  // Expected transmit stream
  // ---------------------------------------------------------------------------
  // A plan entry is a symbol number into tx_symbols, or -1 for an underrun
  // period. The stream starts at the first planned period, so leading zero
  // periods are left out and found by alignment.
  int tx_extension [EXPECT_SIZE];
  int tx_extension_count;
  int tx_expect    [EXPECT_SIZE];
  int tx_expect_count;

  function automatic void build_tx_expect(int port, int plan[$], int lcp, int lcs, int beta_register);
    int beta;
    int tail [64];
    int symbol;
    int base;
    int phase;
    longint sum;

    beta = effective_beta(beta_register);
    tx_extension_count = 0;
    tx_expect_count = 0;
    foreach (tail[j]) tail[j] = 0;

    // Extension output
    foreach (plan[p]) begin
      symbol = plan[p];
      if (symbol >= 0) begin
        base = symbol * SYM_LEN;
        for (int j = 0; j < beta; j++)
          tx_extension[tx_extension_count++] = window_sample(tx_symbols[port][base + SYM_LEN - lcp + j], tail[j], j, beta);
        for (int i = SYM_LEN - lcp + beta; i < SYM_LEN; i++)
          tx_extension[tx_extension_count++] = tx_symbols[port][base + i];
        for (int i = 0; i < SYM_LEN; i++)
          tx_extension[tx_extension_count++] = tx_symbols[port][base + i];
        for (int i = 0; i < lcs - beta; i++)
          tx_extension[tx_extension_count++] = tx_symbols[port][base + i];
        for (int j = 0; j < beta; j++)
          tail[j] = tx_symbols[port][base + lcs - beta + j];
      end else begin
        for (int j = 0; j < beta; j++)
          tx_extension[tx_extension_count++] = window_sample(0, tail[j], j, beta);
        for (int i = beta; i < PERIOD_LEN; i++)
          tx_extension[tx_extension_count++] = 0;
        for (int j = 0; j < beta; j++)
          tail[j] = 0;
      end
    end

    // Interpolator and line format
    for (int m = 0; ; m++) begin
      base  = (4 * m) / 5;
      phase = (4 * m) % 5;
      if (base >= tx_extension_count) break;
      sum = 0;
      for (int t = 0; t < 8; t++) begin
        if (base - t >= 0)
          sum += longint'(interp_coef[phase * 8 + t]) * tx_extension[base - t];
      end
      tx_expect[tx_expect_count++] = to_afe(saturate((sum + (1 << 14)) >>> 15, 16));
    end
  endfunction

  // Aligns the line stream of one port, from sample index first_index on, with
  // tx_expect at the first sample that is not zero, then compares up to limit
  // samples before end_index. Returns the number of mismatches; quiet leaves
  // the log alone.
  function automatic int check_tx(int port, int first_index, int end_index, int limit, string label, bit quiet,
                                  output int offset, output int compared);
    int seen_first;
    int expect_first;
    int mismatches;
    int got;
    int want;

    offset   = -1;
    compared = 0;
    seen_first = -1;
    for (int k = first_index; k < afe_out_count[port]; k++) begin
      if (afe_out[port][k] != 0) begin
        seen_first = k;
        break;
      end
    end
    expect_first = -1;
    foreach (tx_expect[m]) begin
      if (tx_expect[m] != 0) begin
        expect_first = m;
        break;
      end
    end
    if (seen_first < 0 || expect_first < 0) begin
      if (!quiet) report_error($sformatf("%s: port %0d carries no transmit data after line sample %0d", label, port, first_index));
      return 1;
    end
    offset = seen_first - expect_first;
    if (offset < first_index) begin
      if (!quiet) report_error($sformatf("%s: port %0d first data at line sample %0d is earlier than the model allows", label, port, seen_first));
      return 1;
    end

    mismatches = 0;
    for (int m = 0; m < tx_expect_count && m < limit && offset + m < afe_out_count[port] && offset + m < end_index; m++) begin
      got  = afe_out[port][offset + m];
      want = tx_expect[m];
      compared++;
      if (got != want) begin
        mismatches++;
        if (!quiet && mismatches <= REPORT_LIMIT)
          report_error($sformatf("%s: port %0d line sample at %0.1f ns (period %0d, sample %0d): expected %0d, got %0d",
                                 label, port, afe_out_time[port][offset + m], m / LINE_PERIOD_SAMPLES,
                                 m % LINE_PERIOD_SAMPLES, want, got));
      end
    end
    if (!quiet) begin
      if (mismatches > REPORT_LIMIT)
        report_error($sformatf("%s: port %0d %0d of %0d line samples differ", label, port, mismatches, compared));
      else if (mismatches == 0)
        report_note($sformatf("%s: port %0d %0d line samples match from %0.1f ns", label, port, compared,
                              afe_out_time[port][offset]));
    end
    return mismatches;
  endfunction

  // Line samples from first_index up to (not including) last_index must be 0.
  function automatic void check_tx_silent(int port, int first_index, int last_index, string label);
    int nonzero;
    nonzero = 0;
    for (int k = first_index; k < last_index && k < afe_out_count[port]; k++) begin
      if (afe_out[port][k] != 0) begin
        nonzero++;
        if (nonzero <= REPORT_LIMIT)
          report_error($sformatf("%s: port %0d line sample at %0.1f ns is %0d, expected 0", label, port,
                                 afe_out_time[port][k], afe_out[port][k]));
      end
    end
  endfunction

  function automatic int line_index_at(int port, realtime when);
    int low;
    int high;
    int middle;
    low  = 0;
    high = afe_out_count[port];
    while (low < high) begin
      middle = (low + high) / 2;
      if (afe_out_time[port][middle] < when) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected receive stream
  // ---------------------------------------------------------------------------
  // A window is described by the decimator phase of its first output (phase)
  // and the receive pair index of that output's newest input (anchor).
  // Inputs before capture are taken as 0, which models a decimator whose
  // history was cleared.
  function automatic int rx_input(int port, int index, int capture);
    if (index < capture || index < 0 || index >= afe_in_count) return 0;
    return afe_in[port][index];
  endfunction

  function automatic int decim_model(int port, int anchor, int phase, int n, int capture);
    longint sum;
    int     base;
    int     polyphase;
    polyphase = modulo(n, 4);
    base = anchor + floor_div(5 * n, 4) - floor_div(5 * phase, 4);
    sum = 0;
    for (int t = 0; t < 8; t++)
      sum += longint'(decim_coef[polyphase * 8 + t]) * rx_input(port, base - t, capture);
    return saturate((sum + (1 << 14)) >>> 15, 16);
  endfunction

  function automatic int eq_model(int port, int anchor, int phase, int offset, int capture, bit after);
    longint sum;
    int     tap;
    sum = 0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      tap = after ? taps_after[port][i] : taps_before[port][i];
      if (tap != 0)
        sum += longint'(tap) * decim_model(port, anchor, phase, phase + offset - i, capture);
    end
    return saturate((sum + (1 << 13)) >>> 14, 16);
  endfunction

  function automatic int rx_pair_at(realtime when);
    int low;
    int high;
    int middle;
    low  = 0;
    high = afe_in_count;
    while (low < high) begin
      middle = (low + high) / 2;
      if (afe_in_time[middle] <= when) low = middle + 1;
      else high = middle;
    end
    return low - 1;
  endfunction

  // Results of the last check_rx call, for checks across ports
  int      rx_windows;
  int      rx_first_phase;
  int      rx_first_anchor;
  int      rx_first_capture;

  // Splits the samples of one port received between from_ns and to_ns into
  // windows, aligns each window by search and compares every sample. Full
  // windows must hold 4096 samples, and consecutive full windows must follow
  // each other by one period. capture_search lets the first window start
  // right behind a cleared decimator.
  function automatic int check_rx(int port, realtime from_ns, realtime to_ns, string label,
                                  bit capture_search);
    int first;
    int last;
    int start;
    int stop;
    int size;
    int mismatches;
    int total_mismatches;
    int found;
    int phase;
    int anchor;
    int capture;
    int best_score;
    int score;
    int want;
    int previous_phase;
    int previous_anchor;
    bit previous_full;
    bit after;
    int top;
    int capture_low;
    int align;

    rx_windows = 0;
    rx_first_phase = -1;
    rx_first_anchor = -1;
    rx_first_capture = -1;
    total_mismatches = 0;
    previous_full = 0;
    previous_phase = 0;
    previous_anchor = 0;

    first = 0;
    while (first < dsp_out_count[port] && dsp_out_time[port][first] < from_ns) first++;
    last = first;
    while (last < dsp_out_count[port] && dsp_out_time[port][last] <= to_ns) last++;
    if (last - first == 0) begin
      report_error($sformatf("%s: port %0d delivered no samples between %0.1f and %0.1f ns", label, port, from_ns, to_ns));
      return 1;
    end

    start = first;
    while (start < last) begin
      stop = start + 1;
      while (stop < last && dsp_out_time[port][stop] - dsp_out_time[port][stop - 1] < WINDOW_GAP_NS) stop++;
      size = stop - start;
      after = dsp_out_time[port][start] > taps_switch_ns[port];

      // Alignment search on the first samples that are not zero
      align = 0;
      while (align < size - 8 && dsp_out[port][start + align] == 0) align++;
      found = 0;
      best_score = -1;
      top = rx_pair_at(dsp_out_time[port][start]);
      for (int candidate = top; candidate > top - SEARCH_PAIRS && candidate >= 0 && !found; candidate--) begin
        for (int candidate_phase = 0; candidate_phase < 4 && !found; candidate_phase++) begin
          capture_low = (capture_search && rx_windows == 0) ? candidate - 12 : -1;
          for (int candidate_capture = capture_low; candidate_capture <= ((capture_search && rx_windows == 0) ? candidate : -1) && !found; candidate_capture++) begin
            score = 0;
            for (int i = align; i < align + 8 && i < size; i++) begin
              if (eq_model(port, candidate, candidate_phase, i, candidate_capture, after) == dsp_out[port][start + i]) score++;
              else break;
            end
            if (score == 8 || score == size - align) begin
              found   = 1;
              anchor  = candidate;
              phase   = candidate_phase;
              capture = candidate_capture;
            end else if (score > best_score) begin
              best_score = score;
            end
          end
        end
      end
      if (!found) begin
        report_error($sformatf("%s: port %0d window at %0.1f ns (%0d samples, first %0d %0d %0d) matches no alignment of the input (best %0d of 8)",
                               label, port, dsp_out_time[port][start], size, dsp_out[port][start],
                               (size > 1) ? dsp_out[port][start + 1] : 0, (size > 2) ? dsp_out[port][start + 2] : 0,
                               best_score));
        total_mismatches++;
        previous_full = 0;
        start = stop;
        rx_windows++;
        continue;
      end

      // Every sample of the window
      mismatches = 0;
      for (int i = 0; i < size; i++) begin
        want = eq_model(port, anchor, phase, i, capture, after);
        if (want != dsp_out[port][start + i]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            report_error($sformatf("%s: port %0d sample %0d of window at %0.1f ns (received %0.1f ns): expected %0d, got %0d",
                                   label, port, i, dsp_out_time[port][start], dsp_out_time[port][start + i],
                                   want, dsp_out[port][start + i]));
        end
      end
      if (mismatches > REPORT_LIMIT)
        report_error($sformatf("%s: port %0d %0d of %0d samples differ in window at %0.1f ns", label, port,
                               mismatches, size, dsp_out_time[port][start]));
      total_mismatches += mismatches;

      // Window length and spacing
      if (size != SYM_LEN && start != first && stop != last) begin
        report_error($sformatf("%s: port %0d window at %0.1f ns holds %0d samples, expected %0d", label, port,
                               dsp_out_time[port][start], size, SYM_LEN));
        total_mismatches++;
      end
      if (size == SYM_LEN && previous_full) begin
        if (phase != previous_phase || anchor != previous_anchor + LINE_PERIOD_SAMPLES) begin
          report_error($sformatf("%s: port %0d window at %0.1f ns starts %0d input pairs after the previous one, expected %0d",
                                 label, port, dsp_out_time[port][start], anchor - previous_anchor, LINE_PERIOD_SAMPLES));
          total_mismatches++;
        end
      end
      if (rx_windows == 0) begin
        rx_first_phase   = phase;
        rx_first_anchor  = anchor;
        rx_first_capture = capture;
      end
      previous_full   = (size == SYM_LEN);
      previous_phase  = phase;
      previous_anchor = anchor;
      rx_windows++;
      start = stop;
    end

    if (total_mismatches == 0)
      report_note($sformatf("%s: port %0d %0d windows match (%0d samples, %0.1f to %0.1f ns)", label, port,
                            rx_windows, last - first, dsp_out_time[port][first], dsp_out_time[port][last - 1]));
    return total_mismatches;
  endfunction

  // ---------------------------------------------------------------------------
  // Training
  // ---------------------------------------------------------------------------
  int average_store [SYM_LEN];
  int working_taps  [MAX_TAPS];
  longint pass_error;

  // Averages the window of 4096 samples at sample index start of one port's
  // receive record as body number q.
  function automatic void average_body(int port, int start, int q, int k_max);
    int shift;
    int x;
    shift = (q < k_max) ? q : k_max;
    for (int i = 0; i < SYM_LEN; i++) begin
      x = dsp_out[port][start + i];
      if (q == 0 || shift == 0) average_store[i] = x;
      else average_store[i] = average_store[i] + ((x - average_store[i] + (1 << (shift - 1))) >>> shift);
    end
  endfunction

  function automatic void reset_working_taps();
    foreach (working_taps[i]) working_taps[i] = 0;
    working_taps[0] = 'h400000;
  endfunction

  function automatic void lms_pass(int mu);
    int operand [MAX_TAPS];
    longint sum;
    int y;
    int error;
    int direction;
    pass_error = 0;
    for (int n = 0; n < SYM_LEN; n++) begin
      sum = 0;
      for (int i = 0; i < EQ_TAPS; i++) begin
        operand[i] = average_store[modulo(n - i, SYM_LEN)];
        sum += longint'(working_taps[i] >>> 8) * operand[i];
      end
      y = saturate((sum + (1 << 13)) >>> 14, 16);
      error = ref_samples[n] - y;
      pass_error += (error < 0) ? -error : error;
      if (pass_error > 64'hFFFF_FFFF) pass_error = 64'hFFFF_FFFF;
      direction = sign_of(error);
      if (direction != 0) begin
        for (int i = 0; i < EQ_TAPS; i++)
          working_taps[i] = saturate(longint'(working_taps[i]) + direction * (operand[i] >>> mu), 24);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory hooks
  // ---------------------------------------------------------------------------
  // The bench's SRAM macro models count accesses and inject read faults
  // through these variables. Each model finds its memory by its instance
  // path, which survives flattening. Every variable has a start value,
  // because some simulations randomize the others.
  localparam int MEMORIES = 11;

  // Memories in MBIST_FAIL bit order
  localparam string MEMORY_NAME [MEMORIES] = '{"u_txbuf0_0", "u_txbuf0_1", "u_txbuf0_2",
                                               "u_txbuf1_0", "u_txbuf1_1", "u_txbuf1_2",
                                               "u_avg_0", "u_avg_1", "u_ref_0", "u_ref_1", "u_tapstore"};
  localparam int MEMORY_WORDS [MEMORIES] = '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 64};

  int      memory_models [MEMORIES] = '{default: 0};
  bit      memory_count_on          = 1'b0;
  longint  memory_reads  [MEMORIES] = '{default: 0};
  longint  memory_writes [MEMORIES] = '{default: 0};

  // Read lane stuck at every address
  bit      fault_on      [MEMORIES] = '{default: 1'b0};
  int      fault_lane    [MEMORIES] = '{default: 0};
  bit      fault_value   [MEMORIES] = '{default: 1'b0};

  // One stuck cell, acting during MBIST from element cell_element on
  bit      cell_on       [MEMORIES] = '{default: 1'b0};
  int      cell_address  [MEMORIES] = '{default: 0};
  int      cell_bit      [MEMORIES] = '{default: 0};
  bit      cell_value    [MEMORIES] = '{default: 1'b0};
  int      cell_element  [MEMORIES] = '{default: 0};

  function automatic int find_text(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text) return i;
    return -1;
  endfunction

  function automatic int memory_index(string path);
    foreach (MEMORY_NAME[m])
      if (find_text(path, {MEMORY_NAME[m], "."}) >= 0) return m;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // March C-
  // ---------------------------------------------------------------------------
  // Elements in run order. The bus walks 512 addresses, and the tap store
  // takes part only at its own 64.
  localparam int MARCH_ELEMENTS  = 6;
  localparam int MARCH_BUS_WORDS = 512;

  localparam int MARCH_OPERATIONS [MARCH_ELEMENTS] = '{1, 2, 2, 2, 2, 1};
  localparam bit MARCH_DOWN       [MARCH_ELEMENTS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
  localparam int MARCH_EXPECT     [MARCH_ELEMENTS] = '{-1, 0, 1, 0, 1, 0};

  // Element of a memory's next BIST operation, from the operations it has
  // made since A_BIST_EN rose
  function automatic int march_element(longint operations, int words);
    longint boundary;
    boundary = 0;
    for (int element = 0; element < MARCH_ELEMENTS; element++) begin
      boundary += longint'(MARCH_OPERATIONS[element] * words);
      if (operations < boundary) return element;
    end
    return MARCH_ELEMENTS;
  endfunction

  // Bus cycle of the read of an address, counted from the first operation
  function automatic int march_read_cycle(int element, int address);
    int cycle;
    cycle = 0;
    for (int previous = 0; previous < element; previous++)
      cycle += MARCH_OPERATIONS[previous] * MARCH_BUS_WORDS;
    return cycle + MARCH_OPERATIONS[element] * (MARCH_DOWN[element] ? MARCH_BUS_WORDS - 1 - address : address);
  endfunction

  // First element from first_element on whose reads expect the complement
  // of a stuck value, or -1 when no read can see it
  function automatic int march_fail_element(int first_element, bit value);
    for (int element = (first_element < 1) ? 1 : first_element; element < MARCH_ELEMENTS; element++)
      if (MARCH_EXPECT[element] == int'(!value)) return element;
    return -1;
  endfunction

  // MBIST_FAIL and MBIST_DIAG that the faults now set in the models must give.
  // The earliest failing read is reported, the lowest memory number among
  // reads of the same cycle.
  function automatic void expect_mbist(output int fail, output int diag);
    int element;
    int address;
    int cycle;
    int first_cycle;
    fail = 0;
    diag = 0;
    first_cycle = -1;
    for (int m = 0; m < MEMORIES; m++) begin
      if (fault_on[m]) begin
        element = march_fail_element(1, fault_value[m]);
        address = MARCH_DOWN[element] ? MEMORY_WORDS[m] - 1 : 0;
        cycle   = march_read_cycle(element, address);
        fail |= 1 << m;
        if (first_cycle < 0 || cycle < first_cycle) begin
          first_cycle = cycle;
          diag = (m << 12) | (element << 9) | address;
        end
      end
      if (cell_on[m]) begin
        element = march_fail_element(cell_element[m], cell_value[m]);
        if (element >= 0) begin
          cycle = march_read_cycle(element, cell_address[m]);
          fail |= 1 << m;
          if (first_cycle < 0 || cycle < first_cycle) begin
            first_cycle = cycle;
            diag = (m << 12) | (element << 9) | cell_address[m];
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Start values
  // ---------------------------------------------------------------------------
  function automatic void reset_records();
    afe_in_count = 0;
    ref_count = 0;
    tx_extension_count = 0;
    tx_expect_count = 0;
    for (int port = 0; port < 2; port++) begin
      afe_out_count[port] = 0;
      dsp_out_count[port] = 0;
      tx_symbol_count[port] = 0;
    end
    error_count = 0;
    rx_windows = 0;
    pass_error = 0;
    foreach (taps_switch_ns[port]) taps_switch_ns[port] = 1.0e12;
  endfunction

endpackage
