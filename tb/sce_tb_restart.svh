  // restart set

  localparam int      RESTART_CYCLE_LIMIT = 50000;
  localparam int      RESTART_FAST_SAMPLES = 279;
  localparam int      RESTART_REAL_OFF_LIMIT = 100;
  localparam int      RESTART_HISTORY = 2;
  localparam int      RESTART_LATE_EDGES = 7;
  localparam realtime RESTART_OPEN_NS = 205.0;

  // position targets
  localparam int POSITION_ANY = -1;

  // setting of the run in hand
  string   restart_name;
  string   restart_case_name;
  int      restart_off;
  bit      restart_off_fixed;
  int      restart_lead;
  bit      restart_adc_late;
  real     restart_adc_delay;
  real     restart_adc_phase;
  int      restart_valid_phase;
  int      restart_position;
  bit      restart_channel;
  string   restart_fault;

  // own sleep clock, forced onto clk_sleep for the whole run
  logic    restart_sleep;
  bit      restart_sleep_on;
  realtime restart_sleep_period;
  realtime restart_hold_until;
  realtime restart_next_rise;
  realtime restart_rise_time;
  int      restart_rises;
  int      restart_fast_from;
  int      restart_fast_to;
  realtime restart_fast_period;

  initial begin
    restart_sleep = 1'b0;
    restart_sleep_on = 1'b0;
    restart_sleep_period = NOMINAL_SLEEP_NS;
    restart_hold_until = 0;
    restart_next_rise = 0;
    restart_rise_time = 0;
    restart_rises = 0;
    restart_fast_from = 0;
    restart_fast_to = 0;
    restart_fast_period = NOMINAL_SLEEP_NS - RESTART_FAST_SAMPLES * SAMPLE_NS;
    restart_fault = "";
  end

  // A held rise moves the sleep clock's phase against the signal, and each compressed cycle is
  // exactly RESTART_FAST_SAMPLES samples short, which the adc source makes up when it restarts.
  initial begin
    realtime period;
    realtime next;
    wait (restart_sleep_on);
    forever begin
      next = restart_hold_until > restart_rise_time ? restart_hold_until : restart_next_rise;
      while (next - $realtime >= 1.0e-6) begin
        #((next - $realtime) < 1000.0 ? next - $realtime : 1000.0);
        next = restart_hold_until > restart_rise_time ? restart_hold_until : restart_next_rise;
      end
      restart_sleep = 1'b1;
      restart_rise_time = $realtime;
      restart_hold_until = 0;
      restart_rises++;
      period = (restart_rises >= restart_fast_from && restart_rises < restart_fast_to) ? restart_fast_period
                                                                                      : restart_sleep_period;
      restart_next_rise = $realtime + period;
      #(period / 2.0);
      restart_sleep = 1'b0;
    end
  end

  function automatic void restart_set(input string case_name, input int off, input bit off_fixed, input int lead,
                                     input bit adc_late, input real adc_delay, input real adc_phase, input int valid_phase,
                                     input int position, input bit channel);
    restart_case_name = case_name;
    restart_off = off;
    restart_off_fixed = off_fixed;
    restart_lead = lead;
    restart_adc_late = adc_late;
    restart_adc_delay = adc_delay;
    restart_adc_phase = adc_phase;
    restart_valid_phase = valid_phase;
    restart_position = position;
    restart_channel = channel;
  endfunction

  // The off length of a run that is not fixed moves by a few sleep cycles to reach its position.
  // The adc delay is in sleep cycles after tuner_pwr_req rises (early) or in core cycles after the
  // count end (late), and the adc phase in core cycles after a core edge.
  function automatic bit restart_setting(input string name);
    restart_name = name;
    case (name)
      // 2K, G = N/32
      "g32_shortest": restart_set("restart", 3, 1'b1, 2, 1'b0, 0.02, 0.25, 0, POSITION_ANY, 1'b0);
      "g32_worst": restart_set("restart", 40, 1'b0, 2, 1'b0, 0.3, 0.60, 1, 49, 1'b0);
      "g32_band": restart_set("restart", 40, 1'b0, 6, 1'b0, 2.5, 0.85, 2, 40, 1'b0);
      "g32_band_end": restart_set("restart", 40, 1'b0, 6, 1'b0, 2.5, 0.85, 3, 48, 1'b0);
      "g32_quarter": restart_set("restart", 400, 1'b0, 0, 1'b1, 20.0, 0.10, 3, 16, 1'b0);
      "g32_ages": restart_set("restart", 1940, 1'b0, 12, 1'b0, 9.4, 0.45, 0, 1000, 1'b1);
      "g32_longest": restart_set("restart", 16384, 1'b1, 4, 1'b0, 1.7, 0.70, 2, POSITION_ANY, 1'b0);
      // 2K, G = N/16
      "g16_edge": restart_set("restart_2k_g16", 100, 1'b0, 3, 1'b0, 1.1, 0.75, 1, 96, 1'b0);
      "g16_worst": restart_set("restart_2k_g16", 100, 1'b0, 2, 1'b0, 0.02, 0.35, 3, 97, 1'b0);
      "g16_late": restart_set("restart_2k_g16", 700, 1'b0, 0, 1'b1, 70.0, 0.55, 0, 2100, 1'b0);
      "g16_longest": restart_set("restart_2k_g16", 32768, 1'b1, 8, 1'b0, 5.5, 0.80, 1, POSITION_ANY, 1'b0);
      // 2K, G = N/8
      "g8_short": restart_set("restart_2k_g8", 5, 1'b1, 3, 1'b0, 1.2, 0.15, 2, POSITION_ANY, 1'b0);
      "g8_edge": restart_set("restart_2k_g8", 250, 1'b0, 2, 1'b0, 0.7, 0.30, 3, 176, 1'b0);
      "g8_worst": restart_set("restart_2k_g8", 250, 1'b0, 12, 1'b0, 10.5, 0.50, 0, 177, 1'b0);
      "g8_longest": restart_set("restart_2k_g8", 65536, 1'b1, 0, 1'b1, 40.0, 0.65, 1, POSITION_ANY, 1'b0);
      // 2K, G = N/4
      "g4_shortest": restart_set("resume", 3, 1'b1, 0, 1'b1, 5.0, 0.05, 3, POSITION_ANY, 1'b0);
      "g4_edge": restart_set("resume", 900, 1'b0, 4, 1'b0, 2.5, 0.20, 0, 352, 1'b0);
      "g4_worst": restart_set("resume", 900, 1'b0, 2, 1'b0, 0.5, 0.55, 1, 353, 1'b0);
      "g4_ages": restart_set("resume", 2340, 1'b0, 4, 1'b0, 2.5, 0.40, 2, 128, 1'b1);
      "g4_longest": restart_set("resume", 131072, 1'b1, 6, 1'b0, 3.3, 0.95, 2, POSITION_ANY, 1'b0);
      // 4K, G = N/32
      "k32_quarter": restart_set("restart_4k_g32", 150, 1'b0, 2, 1'b0, 0.4, 0.30, 0, 32, 1'b0);
      "k32_edge": restart_set("restart_4k_g32", 150, 1'b0, 5, 1'b0, 3.6, 0.55, 1, 96, 1'b0);
      "k32_worst": restart_set("restart_4k_g32", 150, 1'b0, 3, 1'b0, 1.1, 0.75, 3, 97, 1'b0);
      "k32_longest": restart_set("restart_4k_g32", 32768, 1'b1, 0, 1'b1, 60.0, 0.40, 2, POSITION_ANY, 1'b0);
      // 4K, G = N/4
      "k4_quarter": restart_set("restart_4k_g4", 300, 1'b0, 5, 1'b0, 2.2, 0.90, 1, 256, 1'b0);
      "k4_edge": restart_set("restart_4k_g4", 300, 1'b0, 3, 1'b0, 1.4, 0.45, 3, 704, 1'b0);
      "k4_worst": restart_set("restart_4k_g4", 300, 1'b0, 2, 1'b0, 0.05, 0.10, 2, 708, 1'b0);
      "k4_longest": restart_set("restart_4k_g4", 262144, 1'b1, 0, 1'b1, 30.0, 0.60, 0, POSITION_ANY, 1'b0);
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // runs of the set that the sign-off's bench list takes, within its time budget
  string restart_quick [3] = '{"g32_worst", "g16_late", "g4_worst"};

  // port view, with an injected fault for the negative tests
  int restart_fault_index;

  function automatic logic [23:0] port_sample(input int index);
    if (restart_fault == "drop" && index >= restart_fault_index) return u_smp.log_value[index + 1];
    if (restart_fault == "repeat" && index > restart_fault_index) return u_smp.log_value[index - 1];
    return u_smp.log_value[index];
  endfunction

  // port samples against adc samples, one for one
  function automatic int restart_chain(input int out_from, input int sent_from, input int count, input string what);
    int j;
    int misses;
    misses = 0;
    for (j = 0; j < count; j++) begin
      if (sent_from + j < 0 || sent_from + j >= u_adc.sent_count) begin
        fail($sformatf("%s: fft-port sample %0d has no adc sample behind it", what, out_from + j));
        return misses + 1;
      end
      if (!magnitude_match(port_sample(out_from + j), u_adc.sent_value[sent_from + j])) begin
        if (misses == 0) begin
          fail($sformatf("%s: fft-port sample %0d (%06h) is not adc sample %0d (%06h), so a sample was lost or repeated",
                         what, out_from + j, port_sample(out_from + j), sent_from + j, u_adc.sent_value[sent_from + j]));
        end else begin
          errors++;
        end
        misses++;
      end
    end
    return misses;
  endfunction

  // first adc sample from which 32 port samples follow one for one, in a range
  function automatic int restart_match(input int out_from, input int sent_first, input int sent_last);
    int m;
    int t;
    bit all;
    int found;
    found = -1;
    for (m = sent_first; m <= sent_last; m++) begin
      all = 1'b1;
      for (t = 0; t < 32; t++) begin
        if (out_from + t >= u_smp.count || m + t >= u_adc.sent_count
            || !magnitude_match(port_sample(out_from + t), u_adc.sent_value[m + t])) begin
          all = 1'b0;
          break;
        end
      end
      if (all) begin
        if (found >= 0) return -2;
        found = m;
      end
    end
    return found;
  endfunction

  function automatic int first_sent_after(input realtime at);
    int j;
    for (j = u_adc.sent_count - 1; j >= 0 && u_adc.sent_time[j] > at; j--);
    return j + 1;
  endfunction

  function automatic int modulo(input longint value, input int length);
    return int'(((value % length) + length) % length);
  endfunction

  // results of the run in hand
  int      result_position;
  real     result_lock;
  int      result_cycles;
  real     result_phase;
  int      result_off;

  // last window start at the port
  task automatic next_window(output int index);
    int starts;
    starts = u_smp.starts;
    wait (u_smp.starts > starts);
    @(posedge clk_core);
    for (index = u_smp.count - 1; index > 0 && !u_smp.log_start[index]; index--);
  endtask

  // a window's last carrier out of the demapper port
  task automatic window_drained(input int windows_before);
    wait (u_fft.windows_done > windows_before);
    while (!u_fft.queue_empty() || u_dmp.count != u_fft.carriers_sent) @(posedge clk_core);
  endtask

  task automatic restart_one(output bit ok);
    bit loaded;
    bit reached;
    bit awake;
    int symbol;
    int fft_size;
    int guard;
    int bound;
    int state;
    int k;
    int window_first;
    int drain_cycles;
    int out_first;
    int sent_first;
    int burst_sent;
    int target;
    int off;
    int jump;
    int early_edge;
    int late_edge;
    int capture_edges;
    int cycle_wake;
    int windows;
    int pre_sent;
    int falls;
    int rises;
    int out_last;
    int symbols_before;
    longint content;
    real reach;
    realtime t_boundary;
    realtime t_request;
    realtime t_low;
    realtime t_hold;
    realtime t_wake;
    realtime t_adc;
    realtime t_burst;
    realtime t_open;
    realtime lock_at;
    realtime core_zero;
    realtime epsilon;
    realtime open_offset;
    logic [31:0] status;

    ok = 1'b0;
    result_position = -1;
    result_lock = -1.0;
    result_cycles = -1;
    result_phase = restart_adc_phase;
    result_off = restart_off;
    load_case(restart_case_name, 1'b1, 1'b0, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    if (!case_periodic || case_sco != 0) begin
      fail($sformatf("case %s must repeat and have sco = 0 to follow samples across an off time", restart_case_name));
      return;
    end
    symbol = case_symbol;
    fft_size = fft_size_of(case_mode);
    guard = guard_of(case_mode, case_guard);
    bound = 2 * (2048 + guard_of(1'b0, case_guard));

    // warm start: a context through the register port, then a short burst that locks on it
    configure(case_mode, case_guard, 1'b1, case_thr_hi, case_thr_lo, 0);
    reg_write(REG_CONTEXT_TIMING, 32'(modulo(longint'(guard) - case_offset - RESTART_HISTORY, symbol)));
    reg_write(REG_CONTEXT_CFO, 32'(case_true_cfo) & 32'h00FF_FFFF);
    reg_write(REG_CONTEXT_MISC, 32'h0001_0000 | 32'(modulo(word(16), 4)) << 8);
    #(10.0 * reg_period);
    start_closed_loop(1, 1'b1);
    clear_states();
    poll_state(STATE_LOCKED, 3.0 * symbol * SAMPLE_NS, reached, lock_at);
    if (!reached) begin
      fail("warm start: no lock on the loaded context within three symbols");
      return;
    end
    if (seen_states[STATE_VERIFY]) fail("warm start: the detector verified peaks instead of taking the loaded context");

    // one window's drain, from its last sample to its last demapper word
    next_window(window_first);
    k = u_fft.windows_done;
    window_drained(k);
    drain_cycles = cycle - u_smp.log_cycle[window_first + fft_size - 1];
    if (restart_channel) begin
      k = u_dmp.symbols;
      wait (u_dmp.symbols >= k + 4);
    end

    // The sleep command goes in just after a window start, so the boundary is that window's end.
    next_window(window_first);
    t_boundary = u_smp.log_time[window_first] + (fft_size - 1) * SAMPLE_NS;
    t_request = t_boundary + (drain_cycles + 20) * core_period;
    t_low = t_request + NOMINAL_SLEEP_NS / 2.0 + 1500.0;

    // phase of the off count against the signal, from the held sleep edge and the off length
    target = restart_position;
    open_offset = RESTART_OPEN_NS;
    if (restart_adc_late) begin
      capture_edges = restart_valid_phase + 2;
      while (capture_edges < RESTART_LATE_EDGES) capture_edges += 4;
      open_offset = (restart_adc_delay + restart_adc_phase + 0.5) * core_period + (capture_edges - 1) * adc_period;
    end
    t_hold = 0;
    off = restart_off;
    for (k = 0; k <= (restart_off_fixed ? 0 : 24); k++) begin
      off = restart_off + ((k % 2) ? (k + 1) / 2 : -(k / 2));
      reach = (t_low + (3 + off) * NOMINAL_SLEEP_NS + open_offset - adc_period - u_adc.time_origin) / SAMPLE_NS
              + u_adc.content_shift;
      if (restart_position == POSITION_ANY) begin
        content = longint'($floor(reach)) + 140;
      end else begin
        content = longint'($ceil(reach + 0.5));
        content += modulo(longint'(target) + case_offset - guard - content, symbol);
      end
      if (real'(content) < reach + NOMINAL_SLEEP_NS / SAMPLE_NS - 0.5) begin
        t_hold = t_low + (real'(content) - reach) * SAMPLE_NS;
        break;
      end
    end
    if (t_hold == 0) begin
      fail($sformatf("no off length near %0d gives burst start at position %0d", restart_off, target));
      return;
    end
    result_off = off;
    jump = off > RESTART_REAL_OFF_LIMIT ? (off - restart_lead - 16) * RESTART_FAST_SAMPLES : 0;
    watchdog_ns = $realtime + 8.0e6 + off * (jump > 0 ? restart_fast_period : NOMINAL_SLEEP_NS);

    // A shift of less than half a core cycle sets the phase of the adc clock's first edge
    core_zero = last_core_edge;
    capture_edges = 0;
    if (!restart_adc_late) begin
      capture_edges = restart_valid_phase + 1
                      + 4 * $rtoi((RESTART_OPEN_NS + (restart_lead - restart_adc_delay) * NOMINAL_SLEEP_NS) / (4.0 * adc_period));
      t_wake = t_hold + (3 + off) * NOMINAL_SLEEP_NS - jump * SAMPLE_NS;
      epsilon = restart_adc_phase * core_period - (t_wake + RESTART_OPEN_NS - capture_edges * adc_period - core_zero);
      epsilon -= core_period * $floor(epsilon / core_period + 0.5);
      t_hold += epsilon;
    end
    t_wake = t_hold + (3 + off) * NOMINAL_SLEEP_NS - jump * SAMPLE_NS;

    // sleep entry
    reg_write(REG_SLEEP_LENGTH, 32'(off));
    reg_write(REG_WAKE_LEAD, 32'(restart_lead));
    falls = tuner_falls;
    rises = tuner_rises;
    entry_allow_partial = 1'b0;
    entry_check = 1'b1;
    k = u_fft.windows_done;
    reg_write(REG_SLEEP_COMMAND, 32'd1);
    window_drained(k);
    if ($realtime > t_request) begin
      fail($sformatf("the drain ended %0.2f us after the boundary, later than the %0.2f us expected",
                     ($realtime - t_boundary) / 1000.0, (t_request - t_boundary) / 1000.0));
      return;
    end
    restart_hold_until = t_hold;
    while (tuner_falls == falls && $realtime < t_hold + 5.0 * NOMINAL_SLEEP_NS) begin
      @(posedge clk_sleep);
      #(1.0);
    end
    entry_check = 1'b0;
    if (tuner_falls == falls) begin
      fail("no sleep after the sleep command");
      return;
    end
    if (tuner_fall_time < t_hold + 3.0 * NOMINAL_SLEEP_NS - 0.01 || tuner_fall_time > t_hold + 3.0 * NOMINAL_SLEEP_NS + 0.01) begin
      fail($sformatf("the off count started %0.3f us after the held sleep edge, expected three sleep cycles",
                     (tuner_fall_time - t_hold) / 1000.0));
      return;
    end
    out_first = u_smp.count;
    restart_fault_index = out_first + RESTART_HISTORY + 300;
    if (jump > 0) begin
      restart_fast_from = restart_rises + 8;
      restart_fast_to = restart_rises + off - restart_lead - 8;
    end
    stop_adc();

    // tuner back W sleep cycles before the count ends
    if (restart_lead > 0) begin
      while (tuner_rises == rises && $realtime < t_wake) begin
        @(posedge clk_sleep);
        #(1.0);
      end
      if (tuner_rises == rises) begin
        fail("tuner_pwr_req did not rise within the off length");
        return;
      end
      if (tuner_rise_edge - tuner_fall_edge != off - restart_lead) begin
        fail($sformatf("tuner_pwr_req rose %0d sleep edges after it fell, expected %0d", tuner_rise_edge - tuner_fall_edge,
                       off - restart_lead));
      end
    end

    // adc back before the count ends, its first edge at the chosen phase and the capture that must
    // be burst start RESTART_OPEN_NS after the count end
    t_adc = 0;
    if (!restart_adc_late) begin
      t_adc = t_wake + RESTART_OPEN_NS - capture_edges * adc_period - adc_period / 2.0;
      if (t_adc < $realtime + 1.0) begin
        fail("the adc restart falls before the tuner is back");
        return;
      end
      #(t_adc - $realtime);
      sent_first = u_adc.sent_count;
      restart_adc(ADC_NOMINAL_FILE, (u_adc.edge_count + 1 + restart_valid_phase) % 4, jump);
    end

    // count end, where the run's counted span begins
    #(t_wake - $realtime + 0.001);
    cycle_wake = cycle;
    if (sleep_edges != tuner_fall_edge + off || restart_rise_time < t_wake - 0.01) begin
      fail($sformatf("the sleep edge %0d sleep cycles after the count start is not at %0.3f us", off, t_wake / 1000.0));
    end
    #(1.0);
    if (tuner_pwr_req !== 1'b1) fail("tuner_pwr_req is not 1 at the end of the off count");
    if (restart_lead == 0 && tuner_rise_edge - tuner_fall_edge != off) begin
      fail($sformatf("tuner_pwr_req rose %0d sleep edges after it fell, expected %0d", tuner_rise_edge - tuner_fall_edge, off));
    end
    quiet = 1'b0;

    // adc back after the core clock starts
    if (restart_adc_late) begin
      @(posedge clk_core);
      #((restart_adc_delay + restart_adc_phase) * core_period - adc_period / 2.0);
      t_adc = $realtime;
      sent_first = u_adc.sent_count;
      restart_adc(ADC_NOMINAL_FILE, (u_adc.edge_count + 1 + restart_valid_phase) % 4, jump);
    end

    // burst start and lock
    wait_awake(4.0 * symbol * SAMPLE_NS, awake);
    if (!awake) return;
    reached = 1'b0;
    lock_at = 0;
    while (!reached && cycle - cycle_wake < 3 * RESTART_CYCLE_LIMIT) begin
      read_state(state, status);
      if (state == STATE_LOCKED) begin
        reached = 1'b1;
        lock_at = $realtime;
      end
    end
    if (!reached) begin
      fail("no lock after the wake-up");
      return;
    end
    if (!seen_states[STATE_RESUME]) fail("the burst did not start in resume");
    if (seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) fail("the burst fell back to acquisition");

    // every sample from burst start reaches the port exactly once, in order
    t_open = t_wake + 8.0 * core_period + 3.0 * adc_period;
    if (restart_adc_late) t_open = t_adc + adc_period / 2.0 + (RESTART_LATE_EDGES - 1.5) * adc_period;
    burst_sent = restart_match(out_first + RESTART_HISTORY, sent_first, first_sent_after(t_open) + 40);
    if (burst_sent < 0) begin
      fail($sformatf("the fft-port samples of the burst follow %s run of adc samples", burst_sent == -2 ? "more than one" : "no"));
      return;
    end
    t_burst = u_adc.sent_time[burst_sent];
    early_edge = first_sent_after(t_wake + 3.0 * core_period);
    late_edge = first_sent_after(t_open);
    if (burst_sent < early_edge) fail($sformatf("adc sample %0d, taken before the core clock ran, reached the fft port", burst_sent));
    if (burst_sent > late_edge) fail($sformatf("adc samples %0d to %0d, taken after the write side opened, were lost", late_edge, burst_sent - 1));
    pre_sent = restart_match(out_first - 32, first_sent_after(u_smp.log_time[out_first - 32] - 3000.0),
                             first_sent_after(u_smp.log_time[out_first - 32]));
    if (pre_sent < 0) begin
      fail("the last fft-port samples before the sleep follow no run of adc samples");
      return;
    end
    void'(restart_chain(out_first, pre_sent + 32, RESTART_HISTORY, "samples read before the sleep"));
    out_last = samples_before(cycle, out_first);
    void'(restart_chain(out_first + RESTART_HISTORY, burst_sent, out_last - out_first - RESTART_HISTORY, "burst"));
    windows = check_windows_chain(out_first + RESTART_HISTORY, out_last, out_first + RESTART_HISTORY, burst_sent, "burst");
    reg_read(REG_STATUS, status);
    if (status[6] !== 1'b0) fail($sformatf("the elastic buffer overflowed (STATUS %08h)", status));

    content = u_adc.sent_content[burst_sent];
    result_position = modulo(content - case_offset + guard, symbol);
    result_lock = (lock_at - t_burst) / SAMPLE_NS;
    result_phase = (t_adc + adc_period / 2.0 - core_zero) / core_period;
    result_phase -= $floor(result_phase);

    // channel state kept across an off time in which every age saturates
    if (restart_channel) begin
      k = u_dmp.symbols;
      while (u_dmp.symbols == k && cycle - cycle_wake < RESTART_CYCLE_LIMIT) @(posedge clk_core);
      if (u_dmp.symbols == k) begin
        fail("no whole symbol out of the demapper port after the wake-up");
      end else if (u_dmp.last_symbol_h2_zero > (last_carrier_of(case_mode) + 1) / 10) begin
        fail($sformatf("%0d of %0d carriers come out with no channel after the off time", u_dmp.last_symbol_h2_zero,
                       last_carrier_of(case_mode) + 1));
      end
    end
    result_cycles = cycle - cycle_wake;

    // The realized position must be the target, or the run does not test the phase it names.
    if (restart_position >= 0 && !restart_adc_late && result_position != target) begin
      fail($sformatf("burst start at position %0d, the target was %0d", result_position, target));
    end else if (restart_position >= 0 && (result_position - target > 2 || target - result_position > 2)) begin
      fail($sformatf("burst start at position %0d, the target was %0d", result_position, target));
    end

    note($sformatf("%s: off %0d, lead %0d, burst start at position %0d, %0d windows", restart_name, off,
                   restart_lead, result_position, windows));
    if (result_lock > bound) fail($sformatf("lock %0.0f samples after burst start, bound %0d", result_lock, bound));
    if (result_cycles >= RESTART_CYCLE_LIMIT) fail($sformatf("the run took %0d core cycles, limit %0d", result_cycles, RESTART_CYCLE_LIMIT));
    ok = 1'b1;
  endtask

  // all resets, so that the next run starts from power-on
  task automatic restart_reset();
    u_adc.mode = ADC_IDLE;
    wait_cycles(20000);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_sleep_n = 1'b0;
    core_in_reset = 1'b1;
    u_dmp.have_word = 1'b0;
    u_fft.flush_queue();
    u_fft.collecting = 1'b0;
    #(20.0 * reg_period);
    core_in_reset = 1'b0;
  endtask

  task automatic run_restart();
    string name;
    string names [$];
    int errors_before;
    bit ok;
    string adc_text;

    if ($value$plusargs("restart=%s", name)) names.push_back(name);
    else foreach (restart_quick[j]) names.push_back(restart_quick[j]);
    if (!$value$plusargs("restart_fault=%s", restart_fault)) restart_fault = "";
    restart_fault_index = 1 << 30;

    restart_sleep_on = 1'b1;
    force clk_sleep = restart_sleep;
    foreach (names[j]) begin
      if (!restart_setting(names[j])) begin
        fail({"unknown restart run '", names[j], "'"});
        continue;
      end
      if (j > 0) restart_reset();
      errors_before = all_errors();
      restart_fast_from = 0;
      restart_fast_to = 0;
      restart_hold_until = 0;
      watchdog_ns = $realtime + 8.0e6;
      power_on(NOMINAL_SLEEP_NS);
      if (restart_fault == "unknown") begin
        fork
          begin
            #(50.0 * core_period);
            force tuner_pwr_req = 1'bx;
            #(3.0 * core_period);
            release tuner_pwr_req;
          end
        join_none
      end
      void'($value$plusargs("restart_position=%d", restart_position));
      restart_one(ok);
      adc_text = "early";
      if (restart_adc_late) adc_text = "late";
      $display("RESTART %s case=%s mode=%0dK guard=1/%0d off=%0d lead=%0d adc=%s delay=%0.2f phase=%0.2f valid=%0d position=%0d lock=%0.0f bound=%0d cycles=%0d errors=%0d",
               restart_name, restart_case_name, case_mode ? 4 : 2, 32 >> case_guard, result_off, restart_lead,
               adc_text, restart_adc_delay, result_phase, restart_valid_phase, result_position,
               result_lock, 2 * (2048 + guard_of(1'b0, case_guard)), result_cycles,
               all_errors() - errors_before);
    end
  endtask
