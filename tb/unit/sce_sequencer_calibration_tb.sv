`timescale 1ns / 1ps

module sce_sequencer_calibration_tb;

  localparam real CORE_PERIOD_NS  = 40.0 / 3.0;
  localparam real ADC_PERIOD_NS   = 27.34375;
  localparam real SLEEP_PERIOD_NS = 30517.578125;
  localparam real SAMPLE_NS       = 4.0 * ADC_PERIOD_NS;
  localparam int  CASES           = 6;
  localparam int  WAKE_LEAD       = 4;
  localparam real ADC_START_NS    = 40000.0;
  localparam logic [23:0] CFO_WORD = 24'h5A3C71;

  // off times: a short one, then 256 G sleep cycles for every guard length
  localparam int CASE_MODE_4K [CASES] = '{0, 0, 0, 0, 0, 1};
  localparam int CASE_GUARD   [CASES] = '{0, 0, 1, 2, 3, 3};
  localparam int CASE_LENGTH  [CASES] = '{2048, 16384, 32768, 65536, 131072, 262144};

  logic clk_free;
  logic clk;
  logic clk_adc;
  logic clk_sleep;
  logic rst_core_n;
  logic rst_sleep_n;

  logic rst_free_n;
  logic rst_n;
  logic rst_sleep_sync_n;
  logic rst_adc_sync_n;
  logic gate_open;

  logic        sleep_cmd_toggle;
  logic [23:0] sleep_len;
  logic [15:0] wake_lead;
  logic        mode_4k;
  logic [1:0]  guard;
  logic        cfg_loaded;
  logic        locked;
  logic        sym_boundary;

  logic        adc_valid;
  logic [23:0] adc_index;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        fifo_overflow;
  logic        adc_gap;
  logic        adc_reset_seen;
  logic [11:0] fft_delay;
  logic        fft_smp_valid;

  logic        tuner_pwr_req;
  logic        adc_enable;
  logic        core_clk_request;
  logic        core_clk_enable;
  logic        accept;
  logic        resume_valid;
  logic [15:0] resume_symbols;
  logic [12:0] resume_offset;
  logic [23:0] resume_phase;
  logic        context_valid;
  logic        context_drop;
  logic        state_invalidate;
  logic        burst_start;
  logic        smp_hold;
  logic [23:0] cal_samples;
  logic        sleeping;

  // run settings
  real ppm;
  real off_ppm;
  real jitter_ns;
  int  seed;
  int  first_windows;
  int  later_windows;
  int  case_count;
  int  errors;

  // clock and reset structure as at the top
  sce_reset_sync u_rst_free (
    .clk       (clk_free),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_free_n)
  );

  // integrated clock gate: enable latched while the clock is low
  always_latch begin
    if (!clk_free) begin
      gate_open = core_clk_enable;
    end
  end

  assign clk = clk_free & gate_open;

  sce_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  sce_reset_sync u_rst_adc (
    .clk       (clk_adc),
    .rst_in_n  (adc_enable),
    .test_mode (1'b0),
    .rst_out_n (rst_adc_sync_n)
  );

  sce_reset_sync u_rst_sleep (
    .clk       (clk_sleep),
    .rst_in_n  (rst_sleep_n),
    .test_mode (1'b0),
    .rst_out_n (rst_sleep_sync_n)
  );

  sce_clock_ctrl u_clock_ctrl (
    .clk_free         (clk_free),
    .rst_free_n       (rst_free_n),
    .core_clk_request (core_clk_request),
    .core_clk_enable  (core_clk_enable)
  );

  // the adc words carry the sample index, so every sample read is traced to its adc edge
  sce_adc_fifo u_adc_fifo (
    .clk_adc        (clk_adc),
    .rst_adc_n      (rst_adc_sync_n),
    .adc_i          (adc_index[23:12]),
    .adc_q          (adc_index[11:0]),
    .adc_valid      (adc_valid),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .accept         (accept),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .overflow       (fifo_overflow),
    .adc_gap        (adc_gap),
    .adc_reset_seen (adc_reset_seen)
  );

  // fixed sample path from buffer read to fft port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_delay <= '0;
    end else begin
      fft_delay <= {fft_delay[10:0], smp_valid};
    end
  end

  assign fft_smp_valid = fft_delay[11];

  sce_sequencer u_seq (
    .clk_sleep        (clk_sleep),
    .rst_sleep_n      (rst_sleep_sync_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .sleep_cmd_toggle (sleep_cmd_toggle),
    .sleep_len        (sleep_len),
    .wake_lead        (wake_lead),
    .mode_4k          (mode_4k),
    .guard            (guard),
    .cfg_run          (1'b1),
    .cfg_loaded       (cfg_loaded),
    .locked           (locked),
    .sym_boundary     (sym_boundary),
    .smp_valid        (smp_valid),
    .adc_gap          (adc_gap),
    .adc_reset_seen   (adc_reset_seen),
    .ctx_load         (1'b0),
    .cfo_word         (CFO_WORD),
    .symbols_sent     (16'd0),
    .symbols_received (16'd0),
    .fft_smp_valid    (fft_smp_valid),
    .dmp_valid        (1'b0),
    .tf_busy          (1'b0),
    .fi_busy          (1'b0),
    .tuner_pwr_req    (tuner_pwr_req),
    .adc_enable       (adc_enable),
    .core_clk_request (core_clk_request),
    .accept           (accept),
    .resume_valid     (resume_valid),
    .resume_symbols   (resume_symbols),
    .resume_offset    (resume_offset),
    .resume_phase     (resume_phase),
    .context_valid    (context_valid),
    .context_drop     (context_drop),
    .state_invalidate (state_invalidate),
    .burst_start      (burst_start),
    .smp_hold         (smp_hold),
    .cal_samples      (cal_samples),
    .sleeping         (sleeping)
  );

  // jitter source, the same stream in every simulator
  logic [31:0] random_state;

  function automatic real uniform();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return real'(random_state) / 4294967296.0;
  endfunction

  // Every clock edge is placed at an absolute time, so that rounding to the
  // time step never accumulates over an off time of seconds.

  // sleep clock with its ppm offset and edge jitter
  real sleep_period;
  real sleep_ideal;
  real sleep_edge_at;

  initial begin
    clk_sleep = 1'b0;
    wait (random_state != 32'd0);
    sleep_ideal = 7.9;
    forever begin
      sleep_ideal = sleep_ideal + sleep_period;
      sleep_edge_at = sleep_ideal + jitter_ns * (2.0 * uniform() - 1.0);
      #(sleep_edge_at - $realtime) clk_sleep = 1'b1;
      #(sleep_ideal + 0.5 * sleep_period - $realtime) clk_sleep = 1'b0;
    end
  end

  // Free-running core clock. It is halted while the root gate is closed and
  // restarted at the tuner request, which changes only its phase, so an off
  // time costs sleep edges alone.
  logic    free_halted;
  real     free_origin;
  longint  free_half;

  initial begin
    clk_free = 1'b0;
    free_halted = 1'b0;
    free_origin = 1.1;
    free_half = 0;
    forever begin
      wait (!free_halted);
      free_half++;
      #(free_origin + free_half * 0.5 * CORE_PERIOD_NS - $realtime);
      if (!free_halted) begin
        clk_free = ~clk_free;
      end
    end
  end

  // adc clock, stopped with the tuner, valid on every fourth edge
  logic    adc_halted;
  real     adc_origin;
  longint  adc_half;
  int      adc_phase;

  initial begin
    clk_adc = 1'b0;
    adc_halted = 1'b0;
    adc_origin = 3.7;
    adc_half = 0;
    forever begin
      wait (!adc_halted);
      adc_half++;
      #(adc_origin + adc_half * 0.5 * ADC_PERIOD_NS - $realtime);
      if (!adc_halted) begin
        clk_adc = ~clk_adc;
      end
    end
  end

  real adc_time [1024];

  initial begin
    adc_valid = 1'b0;
    adc_index = 24'd0;
    adc_phase = 0;
  end

  // the words change at the falling edge, clear of the buffer's write
  always @(posedge clk_adc) begin
    if (adc_valid) begin
      adc_time[adc_index[9:0]] = $realtime;
    end
  end

  // a four-state simulator sees a falling edge at time 0, which is not a clock edge
  always @(negedge clk_adc) begin
    if (adc_half > 0) begin
      if (adc_valid) begin
        adc_index = adc_index + 24'd1;
      end
      adc_phase = (adc_phase + 1) % 4;
      adc_valid = adc_phase == 0;
    end
  end

  // sleep edges, numbered from 1
  int  sleep_edges;
  real sleep_time [2048];

  initial sleep_edges = 0;

  always @(posedge clk_sleep) begin
    sleep_edges++;
    sleep_time[sleep_edges % 2048] = $realtime;
  end

  // The bench drives and samples at the falling edge of the gated clock, so
  // that no stimulus or probe races the flops' own updates.

  // calibration windows
  int          windows_done;
  int          window_stage;
  int          window_count;
  int          window_start;
  int          window_end;
  int          window_edge;
  logic        window_first;
  logic [23:0] window_cal_before;

  initial begin
    windows_done = 0;
    window_stage = 0;
  end

  always @(negedge clk) begin
    if (window_stage == 2) begin
      $display("WINDOW index=%0d count=%0d phase_start=%0d phase_end=%0d first=%0d cal_before=%0d cal_after=%0d edge=%0d t_start=%.6f t_end=%.6f",
               windows_done, window_count, window_start, window_end, window_first, window_cal_before,
               cal_samples, window_edge, sleep_time[(window_edge - 1024) % 2048],
               sleep_time[window_edge % 2048]);
      windows_done++;
      window_stage = 0;
    end else if (window_stage == 1) begin
      window_cal_before = cal_samples;
      window_stage = 2;
    end
    if (u_seq.window_good === 1'b1) begin
      window_count = int'(u_seq.window_count);
      window_start = int'(u_seq.phase_start);
      window_end = int'(u_seq.phase);
      window_first = ~u_seq.cal_measured;
      window_edge = sleep_edges;
      window_stage = 1;
    end
  end

  task automatic wait_windows(input int count);
    int target;
    target = windows_done + count;
    while (windows_done < target) begin
      @(negedge clk);
    end
  endtask

  // samples read from the buffer, traced to their adc edges
  int  read_index;
  int  read_before;
  real read_time;
  real read_time_before;
  int  bursts;
  int  burst_index;
  int  last_index;
  real burst_time;
  real last_time;

  initial bursts = 0;

  always @(negedge clk) begin
    if (burst_start === 1'b1) begin
      burst_index = read_index;
      burst_time = read_time;
      last_index = read_before;
      last_time = read_time_before;
      bursts++;
    end
    if (smp_valid === 1'b1) begin
      read_before = read_index;
      read_time_before = read_time;
      read_index = int'({smp_i, smp_q});
      read_time = adc_time[read_index % 1024];
    end
  end

  // the arithmetic's inputs, held from the first multiply cycle
  int gap_q;
  int gap_r;
  int off_count;
  int cal_used;

  always @(negedge clk) begin
    if (u_seq.state == 4'd7 && u_seq.step == 6'd0) begin
      gap_q = int'(u_seq.gap_samples);
      gap_r = int'(u_seq.gap_remainder);
      off_count = int'(u_seq.off_count);
      cal_used = int'(cal_samples);
    end
  end

  // sleep edges of the off time and the core clock restart
  logic asleep;
  int   edge_off;
  real  time_off;
  real  time_end;
  int   edge_power;
  int   edge_end;
  int   restart_cycles;

  initial asleep = 1'b0;

  // the off-time ppm applies from the first off edge to the last
  always @(negedge tuner_pwr_req) begin
    if (asleep) begin
      edge_off = sleep_edges;
      time_off = $realtime;
      sleep_period = SLEEP_PERIOD_NS / (1.0 + 1.0e-6 * off_ppm);
    end
  end

  always @(negedge core_clk_enable) begin
    if (asleep) begin
      repeat (2) @(negedge clk_free);
      free_halted = 1'b1;
    end
  end

  always @(posedge tuner_pwr_req) begin
    if (asleep) begin
      edge_power = sleep_edges;
      free_origin = $realtime + CORE_PERIOD_NS * uniform();
      free_half = 0;
      free_halted = 1'b0;
      #(ADC_START_NS);
      adc_origin = $realtime + ADC_PERIOD_NS * uniform();
      adc_half = 0;
      adc_phase = int'(4.0 * uniform()) % 4;
      adc_halted = 1'b0;
    end
  end

  always @(negedge tuner_pwr_req) begin
    if (asleep) begin
      adc_halted = 1'b1;
      clk_adc = 1'b0;
    end
  end

  always @(posedge core_clk_request) begin
    if (asleep) begin
      edge_end = sleep_edges;
      time_end = $realtime;
      sleep_period = SLEEP_PERIOD_NS / (1.0 + 1.0e-6 * ppm);
      restart_cycles = 0;
      while (1) begin
        @(posedge clk_free);
        restart_cycles++;
        if (clk) begin
          break;
        end
      end
    end
  end

  // the lock detector relocks after the resume, as with its resume peak
  int resumes;

  initial resumes = 0;

  always @(negedge clk) begin
    if (resume_valid === 1'b1) begin
      resumes++;
      locked <= 1'b0;
      repeat (4) @(negedge clk);
      locked <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && (context_drop === 1'b1 || fifo_overflow === 1'b1 || adc_gap === 1'b1)) begin
      $display("ERROR at %.3f ns: context_drop %b, overflow %b, adc_gap %b", $realtime, context_drop,
               fifo_overflow, adc_gap);
      errors++;
    end
  end

  // time-out of a sleep, checked once a millisecond
  real  deadline;
  logic timed_out;

  initial begin
    deadline = 0.0;
    timed_out = 1'b0;
    forever begin
      #(1.0e6);
      if (deadline > 0.0 && $realtime > deadline) begin
        timed_out = 1'b1;
      end
    end
  end


  task automatic fail(input string message);
    $display("ERROR at %.3f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic set_mode(input int index);
    if (mode_4k != CASE_MODE_4K[index][0] || guard != 2'(CASE_GUARD[index])) begin
      @(negedge clk);
      mode_4k <= CASE_MODE_4K[index][0];
      guard <= 2'(CASE_GUARD[index]);
      @(negedge clk);
      locked <= 1'b0;
      repeat (4) @(negedge clk);
      locked <= 1'b1;
      repeat (4) @(negedge clk);
    end
    if (context_valid !== 1'b1) begin
      fail("no context after the mode change");
    end
  endtask

  task automatic sleep_once(input int index);
    int  length;
    int  guard_length;
    int  symbol_length;
    int  start_bursts;
    int  start_resumes;

    length = CASE_LENGTH[index];
    guard_length = (CASE_MODE_4K[index] ? 128 : 64) << CASE_GUARD[index];
    symbol_length = (CASE_MODE_4K[index] ? 4096 : 2048) + guard_length;
    start_bursts = bursts;

    @(negedge clk);
    sleep_len <= 24'(length);
    wake_lead <= 16'(WAKE_LEAD);
    @(negedge clk);
    sleep_cmd_toggle <= ~sleep_cmd_toggle;
    wait (u_seq.state == 4'd2);
    repeat (3) @(negedge clk);
    sym_boundary <= 1'b1;
    @(negedge clk);
    sym_boundary <= 1'b0;
    asleep = 1'b1;

    start_resumes = resumes;
    deadline = $realtime + (length + 64) * SLEEP_PERIOD_NS * 1.001;
    timed_out = 1'b0;
    wait (resumes != start_resumes || timed_out);
    deadline = 0.0;
    asleep = 1'b0;
    if (resumes == start_resumes) begin
      fail($sformatf("no resume within %0d sleep cycles of the command", length + 64));
      return;
    end
    if (bursts != start_bursts + 1) begin
      fail("not exactly one burst start");
    end

    $display("SLEEP case=%0d mode_4k=%0d guard=%0d guard_length=%0d symbol_length=%0d length=%0d lead=%0d edge_off=%0d edge_power=%0d edge_end=%0d restart_cycles=%0d off_count=%0d cal=%0d gap_q=%0d gap_r=%0d cfo=%0d symbols=%0d offset=%0d phase=%0d t_off=%.6f t_end=%.6f last_index=%0d burst_index=%0d t_last=%.6f t_burst=%.6f",
             index, CASE_MODE_4K[index], CASE_GUARD[index], guard_length, symbol_length, length, WAKE_LEAD,
             edge_off, edge_power, edge_end, restart_cycles, off_count, cal_used, gap_q, gap_r, CFO_WORD,
             resume_symbols, resume_offset, resume_phase, time_off, time_end, last_index, burst_index, last_time, burst_time);
  endtask

  initial begin
    ppm = 0.0;
    off_ppm = 0.0;
    jitter_ns = 0.0;
    seed = 1;
    first_windows = 4;
    later_windows = 2;
    case_count = CASES;
    void'($value$plusargs("ppm=%f", ppm));
    off_ppm = ppm;
    void'($value$plusargs("off_ppm=%f", off_ppm));
    void'($value$plusargs("jitter_ns=%f", jitter_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_windows=%d", first_windows));
    void'($value$plusargs("later_windows=%d", later_windows));
    void'($value$plusargs("cases=%d", case_count));
    errors = 0;
    sleep_period = SLEEP_PERIOD_NS / (1.0 + 1.0e-6 * ppm);
    random_state = 32'h9E3779B9 ^ 32'(seed);
    $display("CALIBRATION ppm=%.3f off_ppm=%.3f jitter_ns=%.3f seed=%0d sample_ns=%.6f core_ns=%.9f",
             ppm, off_ppm, jitter_ns, seed, SAMPLE_NS, CORE_PERIOD_NS);
    $fflush;

    rst_core_n = 1'b1;
    rst_sleep_n = 1'b1;
    sleep_cmd_toggle = 1'b0;
    sleep_len = 24'd0;
    wake_lead = 16'd0;
    mode_4k = CASE_MODE_4K[0][0];
    guard = 2'(CASE_GUARD[0]);
    cfg_loaded = 1'b0;
    locked = 1'b0;
    sym_boundary = 1'b0;
    #(0.5);
    rst_core_n = 1'b0;
    rst_sleep_n = 1'b0;
    #(100.0);
    rst_core_n = 1'b1;
    #(3.0 * SLEEP_PERIOD_NS);
    rst_sleep_n = 1'b1;
    wait (rst_n === 1'b1);
    repeat (8) @(negedge clk);
    cfg_loaded <= 1'b1;
    repeat (8) @(negedge clk);
    locked <= 1'b1;
    repeat (4) @(negedge clk);

    wait_windows(first_windows);
    for (int index = 0; index < case_count; index++) begin
      set_mode(index);
      if (index > 0) begin
        wait_windows(later_windows);
      end
      sleep_once(index);
      repeat (16) @(negedge clk);
    end

    $display("CALIBRATION DONE errors=%0d", errors);
    $finish;
  end

endmodule
