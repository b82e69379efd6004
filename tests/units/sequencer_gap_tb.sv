`timescale 1ns/1ps

module sequencer_gap_tb;

  localparam real CORE_HALF_NS  = 5.5555;
  localparam real SLEEP_HALF_NS = 500.0;

  localparam logic [3:0] STATE_RUN      = 4'd1;
  localparam logic [3:0] STATE_ASLEEP   = 4'd5;
  localparam logic [3:0] STATE_WAKE     = 4'd6;
  localparam logic [3:0] STATE_MULTIPLY = 4'd7;
  localparam logic [3:0] STATE_ADD      = 4'd8;
  localparam logic [3:0] STATE_DIVIDE   = 4'd9;

  localparam logic [23:0] CFO_WORD = 24'h5A3C71;

  logic        clk = 1'b0;
  logic        clk_sleep = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_sleep_n = 1'b0;

  logic        sleep_cmd_toggle = 1'b0;
  logic [23:0] sleep_len = 24'd4;
  logic        smp_valid = 1'b0;
  logic        ctx_load = 1'b0;
  logic [9:0]  core_rate = 10'd525;
  logic [6:0]  rate_weight = 7'd64;
  logic [12:0] rate_phase = 13'd3995;

  logic        resume_valid;
  logic [15:0] resume_symbols;
  logic [12:0] resume_offset;
  logic [23:0] resume_phase;
  logic        context_valid;
  logic        context_drop;

  int passed = 0;
  int failed = 0;

  always #(CORE_HALF_NS) clk = ~clk;
  always #(SLEEP_HALF_NS) clk_sleep = ~clk_sleep;

  // 2K, G = N/4, stopped, with a context loaded by the host
  sce_sequencer u_seq (
    .clk_sleep        (clk_sleep),
    .rst_sleep_n      (rst_sleep_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .sleep_cmd_toggle (sleep_cmd_toggle),
    .sleep_len        (sleep_len),
    .wake_lead        (16'd2),
    .mode_4k          (1'b0),
    .guard            (2'd3),
    .cfg_run          (1'b0),
    .cfg_loaded       (1'b1),
    .core_rate        (core_rate),
    .rate_weight      (rate_weight),
    .rate_phase       (rate_phase),
    .locked           (1'b0),
    .sym_boundary     (1'b0),
    .smp_valid        (smp_valid),
    .adc_gap          (1'b0),
    .adc_reset_seen   (1'b0),
    .ctx_load         (ctx_load),
    .cfo_word         (CFO_WORD),
    .symbols_sent     (16'd0),
    .symbols_received (16'd0),
    .fft_smp_valid    (1'b0),
    .dmp_valid        (1'b0),
    .tf_busy          (1'b0),
    .fi_busy          (1'b0),
    .tuner_pwr_req    (),
    .adc_enable       (),
    .core_clk_request (),
    .accept           (),
    .resume_valid     (resume_valid),
    .resume_symbols   (resume_symbols),
    .resume_offset    (resume_offset),
    .resume_phase     (resume_phase),
    .context_valid    (context_valid),
    .context_drop     (context_drop),
    .state_invalidate (),
    .burst_start      (),
    .smp_hold         (),
    .cal_samples      (),
    .sleeping         ()
  );

  bit quiet = 1'b0;

  task automatic result(input bit ok, input string text);
    if (ok) begin
      if (!quiet) begin
        $display("pass  %s", text);
      end
      passed++;
    end else begin
      $display("FAIL  %s", text);
      failed++;
    end
  endtask

  // values that the register block derives from the rate
  function automatic int weight_of(input int rate);
    return (2 * 33600 / rate + 1) / 2;
  endfunction

  function automatic int phase_of(input int rate);
    return ((1 << 22) / rate + 1) / 2;
  endfunction

  task automatic set_rate(input int rate);
    core_rate = 10'(rate);
    rate_weight = 7'(weight_of(rate));
    rate_phase = 13'(phase_of(rate));
  endtask

  // Reference gap counters, from the rule of the resume arithmetic. They
  // read the sequencer's state before the edge, as its own flops do, and
  // also count the cycles since the last clear.
  int ref_q;
  int ref_r;
  int ref_cycles;

  always @(posedge clk or negedge rst_n) begin
    bit counted;
    if (!rst_n) begin
      ref_q = 0;
      ref_r = 0;
      ref_cycles = 0;
    end else begin
      counted = !(u_seq.state inside {STATE_ASLEEP, STATE_MULTIPLY, STATE_ADD, STATE_DIVIDE});
      if (counted && smp_valid && u_seq.state != STATE_WAKE) begin
        ref_q = 0;
        ref_r = 0;
        ref_cycles = 0;
      end else if (counted) begin
        ref_cycles++;
        if (ref_r + 64 >= int'(core_rate)) begin
          ref_r = ref_r + 64 - int'(core_rate);
          if (ref_q != 131071) begin
            ref_q++;
          end
        end else begin
          ref_r = ref_r + 64;
        end
      end
    end
  end

  // every cycle against the reference, first difference of a case kept
  bit    compare = 1'b0;
  int    differences;
  string first_difference;

  always @(negedge clk) begin
    if (compare && rst_n) begin
      if (int'(u_seq.gap_remainder) != ref_r || int'(u_seq.gap_samples) != ref_q) begin
        if (differences == 0) begin
          first_difference = $sformatf("at %0d cycles, Q %0d R %0d, expected Q %0d R %0d", ref_cycles,
                                       u_seq.gap_samples, u_seq.gap_remainder, ref_q, ref_r);
        end
        differences++;
      end
    end
  end

  // cases with the rate lowered at or below R, and those where bit 6 of R + 64 - K is set
  int at_or_above;
  int bit6_cases;
  int wrapped_cases;
  real worst_shortfall;

  // A clear, then the lower rate taken after a set number of counted cycles.
  // Q K + R must then equal 64 times the counted cycles, less the
  // (old K - new K) of each sample already counted at the old rate.
  task automatic gap_case(input int old_rate, input int new_rate, input int cycles);
    int q_write;
    int r_write;
    int expected;
    int seen;
    bit meaning;

    set_rate(old_rate);
    @(negedge clk);
    smp_valid = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    differences = 0;
    while (ref_cycles < cycles) begin
      @(negedge clk);
    end
    q_write = int'(u_seq.gap_samples);
    r_write = int'(u_seq.gap_remainder);
    set_rate(new_rate);
    repeat (24) @(negedge clk);

    expected = 64 * ref_cycles - q_write * (old_rate - new_rate);
    seen = int'(u_seq.gap_samples) * new_rate + int'(u_seq.gap_remainder);
    meaning = seen == expected;
    if (r_write >= new_rate) begin
      at_or_above++;
      if (((r_write + 64 - new_rate) & 64) != 0) begin
        bit6_cases++;
      end
      if (q_write != 0) begin
        wrapped_cases++;
        if (real'(q_write * (old_rate - new_rate)) / new_rate > worst_shortfall) begin
          worst_shortfall = real'(q_write * (old_rate - new_rate)) / new_rate;
        end
      end
    end
    result(differences == 0 && meaning,
           $sformatf("%0d to %0d after %0d cycles (Q %0d R %0d at the write): %s", old_rate, new_rate, cycles,
                     q_write, r_write, differences != 0 ? first_difference
                     : $sformatf("Q %0d R %0d, Q K + R = %0d, expected %0d", u_seq.gap_samples,
                                 u_seq.gap_remainder, seen, expected)));
  endtask

  // A regular stream at the old rate with a context load, the lower rate
  // taken after the last sample, then a sleep command, an off time and a
  // burst start. The resume words go to the log for the model's check.
  task automatic resume_case(input int old_rate, input int new_rate, input int cycles, input int length);
    int q_write;
    int r_write;
    int q_burst;
    int r_burst;
    int off_count;
    int wait_cycles;

    set_rate(old_rate);
    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      ctx_load = index == 3;
      @(negedge clk);
      smp_valid = 1'b0;
      ctx_load = 1'b0;
      repeat (old_rate / 64 - 2) @(negedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    differences = 0;
    while (ref_cycles < cycles) begin
      @(negedge clk);
    end
    q_write = int'(u_seq.gap_samples);
    r_write = int'(u_seq.gap_remainder);
    set_rate(new_rate);
    repeat (2) @(negedge clk);
    sleep_len = 24'(length);
    sleep_cmd_toggle = ~sleep_cmd_toggle;

    wait_cycles = 0;
    while (u_seq.state != STATE_WAKE && wait_cycles < 200000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (5) @(negedge clk);
    smp_valid = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    q_burst = ref_q;
    r_burst = ref_r;
    off_count = int'(u_seq.off_count);
    wait_cycles = 0;
    while (resume_valid !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end

    result(differences == 0, $sformatf("resume %0d to %0d, off %0d: gap counters %s", old_rate, new_rate, length,
                                       differences != 0 ? first_difference
                                       : $sformatf("Q %0d R %0d at burst start, as the reference", q_burst, r_burst)));
    if (resume_valid === 1'b1) begin
      $display("RESUME from=%0d rate=%0d write_q=%0d write_r=%0d length=%0d off_count=%0d cal=%0d gap_q=%0d gap_r=%0d symbol_length=%0d cfo=%0d symbols=%0d offset=%0d phase=%0d",
               old_rate, new_rate, q_write, r_write, length, off_count, u_seq.cal_samples, q_burst, r_burst,
               u_seq.symbol_len, CFO_WORD, resume_symbols, resume_offset, resume_phase);
    end else begin
      result(1'b0, $sformatf("resume %0d to %0d, off %0d: no resume_valid (context_valid %0d)", old_rate, new_rate,
                             length, context_valid));
    end
    repeat (20) @(negedge clk);
  endtask

  // rate pairs of the resume runs, each with a count that puts bit 6 into R + 64 - K
  localparam int RESUMES = 8;
  localparam int RESUME_OLD    [RESUMES] = '{840, 840, 840, 840, 840, 630, 630, 700};
  localparam int RESUME_NEW    [RESUMES] = '{480, 525, 630, 700, 800, 525, 480, 600};
  localparam int RESUME_CYCLES [RESUMES] = '{8, 9, 10, 11, 13, 9, 8, 10};

  initial begin
    at_or_above = 0;
    bit6_cases = 0;
    wrapped_cases = 0;
    worst_shortfall = 0.0;

    #100;
    rst_sleep_n = 1'b1;
    rst_n = 1'b1;
    wait (u_seq.state == STATE_RUN);
    repeat (4) @(negedge clk);
    compare = 1'b1;

    // every lower rate of the range from 840 and from 630, taken after up to two samples
    for (int old_rate = 630; old_rate <= 840; old_rate += 210) begin
      for (int new_rate = 480; new_rate < old_rate; new_rate++) begin
        for (int cycles = 1; cycles <= 2 * old_rate / 64 + 1; cycles++) begin
          quiet = !(new_rate inside {480, 525, 630} && cycles inside {8, 9, 10});
          gap_case(old_rate, new_rate, cycles);
        end
      end
    end
    quiet = 1'b0;
    $display("info  %0d cases with R at or above the new K at the write, %0d of them with bit 6 set in R + 64 - K",
             at_or_above, bit6_cases);
    $display("info  %0d of those had counted a sample at the old K, worst %.3f samples short of 64 x cycles / new K",
             wrapped_cases, worst_shortfall);
    result(bit6_cases > 0, $sformatf("%0d cases reach bit 6 of R + 64 - K", bit6_cases));

    for (int index = 0; index < RESUMES; index++) begin
      for (int length = 3; length <= 33; length += 10) begin
        resume_case(RESUME_OLD[index], RESUME_NEW[index], RESUME_CYCLES[index], length + index);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $display("DONE errors=%0d", failed);
    $finish;
  end

endmodule
