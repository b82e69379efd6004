module sce_sequencer (
  input  logic        clk_sleep,
  input  logic        rst_sleep_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sleep_cmd_toggle,
  input  logic [23:0] sleep_len,
  input  logic [15:0] wake_lead,
  input  logic        mode_4k,
  input  logic [1:0]  guard,
  input  logic        cfg_run,
  input  logic        cfg_loaded,

  // the locked calibration bench leaves these open, so they default to 75 MHz
  input  logic [9:0]  core_rate = 10'd525,
  input  logic [6:0]  rate_weight = 7'd64,
  input  logic [12:0] rate_phase = 13'd3995,

  input  logic        locked,
  input  logic        sym_boundary,
  input  logic        smp_valid,
  input  logic        adc_gap,
  input  logic        adc_reset_seen,
  input  logic        ctx_load,
  input  logic [23:0] cfo_word,
  input  logic [15:0] symbols_sent,
  input  logic [15:0] symbols_received,
  input  logic        symbol_first,
  input  logic        fft_smp_valid,
  input  logic        dmp_valid,
  input  logic        tf_busy,
  input  logic        fi_busy,
  input  logic        fft_seen,

  output logic        tuner_pwr_req,
  output logic        adc_enable,
  output logic        core_clk_request,
  output logic        accept,
  output logic        resume_valid,
  output logic [15:0] resume_symbols,
  output logic [12:0] resume_offset,
  output logic [23:0] resume_phase,
  output logic        context_valid,
  output logic        context_drop,
  output logic        state_invalidate,
  output logic        burst_start,
  output logic        smp_hold,
  output logic [15:0] symbols_lost,
  output logic [15:0] symbols_unmarked,
  output logic [23:0] cal_samples,
  output logic        sleeping,
  output logic        fft_busy
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  import sce_pkg::*;

  localparam logic [3:0] STATE_START    = 4'd0;
  localparam logic [3:0] STATE_RUN      = 4'd1;
  localparam logic [3:0] STATE_BOUNDARY = 4'd2;
  localparam logic [3:0] STATE_DRAIN    = 4'd3;
  localparam logic [3:0] STATE_REQUEST  = 4'd4;
  localparam logic [3:0] STATE_ASLEEP   = 4'd5;
  localparam logic [3:0] STATE_WAKE     = 4'd6;
  localparam logic [3:0] STATE_MULTIPLY = 4'd7;
  localparam logic [3:0] STATE_ADD      = 4'd8;
  localparam logic [3:0] STATE_DIVIDE   = 4'd9;

  localparam logic [18:0] BOUNDARY_LIMIT = 19'h1FFFF;
  localparam logic [18:0] DRAIN_LIMIT    = 19'h7FFFF;
  localparam logic [16:0] CONFIRM_LIMIT  = 17'h1FFFF;
  localparam logic [23:0] CAL_NOMINAL    = 24'd9142857;

  // the FFT engine's latency rule (Interface, Sample ports): the first
  // carrier of a window comes at most 8,192 core cycles after its N-th sample
  localparam logic [12:0] CARRY_LIMIT    = 13'h1FFF;
  // the longest window, 4K
  localparam logic [11:0] CARRY_FILL     = 12'd4095;

  // core-domain words held for the sleep part while sleep_request is high
  logic        sleep_request;
  logic [23:0] length_core;
  logic [15:0] lead_core;

  // sleep part

  logic        request_sync;
  logic        captured;
  logic        sleep_ack;
  logic [23:0] off_count;
  logic        off_valid;
  logic [23:0] length_held;
  logic [15:0] lead_held;
  logic        power_on;
  logic        sleep_tick;
  logic        sleep_alive;
  logic        count_full;
  logic [23:0] count_next;
  logic        count_end;
  logic        wake_point;

  sce_sync u_request_sync (
    .clk   (clk_sleep),
    .rst_n (rst_sleep_n),
    .d     (sleep_request),
    .q     (request_sync)
  );

  assign count_full = &off_count;
  assign count_next = count_full ? off_count : off_count + 24'd1;
  assign count_end  = (count_next >= length_held) & ~request_sync;
  assign wake_point = ({1'b0, count_next} + {9'd0, lead_held}) >= {1'b0, length_held};

  always_ff @(posedge clk_sleep or negedge rst_sleep_n) begin
    if (!rst_sleep_n) begin
      captured         <= 1'b0;
      sleep_ack        <= 1'b0;
      off_count        <= 24'd0;
      off_valid        <= 1'b0;
      length_held      <= 24'd0;
      lead_held        <= 16'd0;
      power_on         <= 1'b1;
      core_clk_request <= 1'b1;
    end else if (!sleep_ack) begin
      // capture the held words, then start the count one edge later
      if (captured) begin
        captured <= 1'b0;
        if (request_sync) begin
          sleep_ack <= 1'b1;
          off_count <= 24'd0;
          off_valid <= 1'b0;
          power_on  <= (length_held <= {8'd0, lead_held});
        end
      end else if (request_sync) begin
        captured    <= 1'b1;
        length_held <= length_core;
        lead_held   <= lead_core;
      end
    end else if (count_end) begin
      sleep_ack        <= 1'b0;
      off_count        <= count_next;
      off_valid        <= ~count_full;
      power_on         <= 1'b1;
      core_clk_request <= 1'b1;
    end else begin
      off_count <= count_next;
      power_on  <= wake_point;
      if (!request_sync) begin
        core_clk_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sleep or negedge rst_sleep_n) begin
    if (!rst_sleep_n) begin
      sleep_tick  <= 1'b0;
      sleep_alive <= 1'b0;
    end else begin
      sleep_tick  <= ~sleep_tick;
      sleep_alive <= 1'b1;
    end
  end

  assign tuner_pwr_req = power_on;

  // a shifting sleep chain must not reset the adc domain, whose
  // synchronizer is bypassed in test mode
  assign adc_enable = power_on | test_mode;

  // core part

  logic        ack_sync;
  logic        tick_sync;
  logic        alive_sync;

  sce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sleep_ack),
    .q     (ack_sync)
  );

  sce_sync u_tick_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sleep_tick),
    .q     (tick_sync)
  );

  sce_sync u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sleep_alive),
    .q     (alive_sync)
  );

  logic [3:0]  state;
  logic [3:0]  state_next;

  logic        command_seen;
  logic        command_pending;
  logic        command_waiting;
  logic        command_take;

  logic [18:0] wait_count;
  logic        boundary_timeout;
  logic        drain_timeout;
  logic        drain_timed_out;
  logic [3:0]  quiet_count;
  logic        quiet;
  logic        drain_done;

  logic        sent_seen;
  logic        window_start;
  logic        window_open;
  logic [11:0] window_fill;
  logic        window_filled;
  logic        window_abandon;
  logic [15:0] outstanding;
  logic        window_cut;
  logic        symbols_done;

  logic        carry_open;
  logic [12:0] carry_wait;
  logic        carry_filled;
  logic        carry_cut;
  logic [1:0]  start_age;
  logic        start_asleep;
  logic        seen_sync;
  logic        carry_wait_on;

  logic        gap_on;
  logic        gap_clear;
  logic [16:0] gap_samples;
  logic [9:0]  gap_remainder;
  logic [16:0] gap_samples_next;
  logic [9:0]  gap_remainder_next;
  logic [9:0]  remainder_sum;
  logic        gap_full_next;

  logic        tick_seen;
  logic        tick;
  logic [4:0]  phase;
  logic [4:0]  phase_start;
  logic [9:0]  tick_count;
  logic [18:0] window_count;
  logic        window_full;
  logic        window_active;
  logic        window_ok;
  logic        window_end;
  logic        window_good;
  logic        window_ready;
  logic [23:0] window_result;
  logic signed [5:0]  phase_delta;
  logic signed [7:0]  phase_term;
  logic signed [24:0] window_value;
  logic signed [24:0] cal_diff;
  logic        cal_measured;

  // low bits dropped by rounding, high bits by modulo arithmetic
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] phase_product;
  logic signed [24:0] cal_step;
  logic [48:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0]  step;
  logic [23:0] product_high;
  logic [23:0] product_low;
  logic [24:0] partial;
  logic [16:0] gap_weighted;
  logic [33:0] missed;
  logic [23:0] cfo_held;
  logic [33:0] dividend;
  logic [33:0] dividend_next;
  logic [12:0] remainder;
  logic [12:0] remainder_next;
  logic [13:0] remainder_shift;
  logic        fits;
  logic [23:0] phase_sum;
  logic [23:0] phase_sum_next;
  logic [12:0] symbol_len;
  logic        divide_last;
  logic        quotient_bad;
  logic        resume_fire;

  logic        masked;
  logic        burst_first;
  logic        burst_bad;
  logic        resume_go;
  logic        gap_seen;
  logic        drop_event;
  logic        invalidate_event;

  logic        locked_seen;
  logic        locked_rise;
  logic        loss;
  logic        confirming;
  logic [16:0] confirm_count;
  logic        confirm_expired;
  logic        warm;
  logic        loaded_seen;
  logic        loaded_rise;
  logic        mode_seen;
  logic [1:0]  guard_seen;
  logic        mode_change;

  assign symbol_len = symbol_length(mode_4k, guard);

  // command
  assign command_waiting = command_pending | (sleep_cmd_toggle ^ command_seen);
  assign command_take    = (state == STATE_RUN) & command_waiting;

  // drain
  assign outstanding  = symbols_sent + symbols_unmarked - symbols_received - symbols_lost;
  assign symbols_done = ((outstanding == 16'd0) | (window_open & (outstanding == 16'd1))) & ~carry_wait_on;
  assign quiet        = ~tf_busy & ~fi_busy & ~fft_smp_valid & ~dmp_valid;
  assign drain_done   = (quiet_count == 4'd15) & quiet & (symbols_done | drain_timed_out);

  assign boundary_timeout = (state == STATE_BOUNDARY) & (wait_count == BOUNDARY_LIMIT);
  assign drain_timeout    = (state == STATE_DRAIN) & (wait_count == DRAIN_LIMIT) & ~drain_timed_out;

  // burst start
  assign masked      = (state == STATE_REQUEST) | (state == STATE_ASLEEP) | (state == STATE_WAKE);
  assign burst_first = (state == STATE_WAKE) & smp_valid;
  assign burst_bad   = burst_first & context_valid & ~warm & (~off_valid | gap_full_next);
  assign resume_go   = context_valid & ~warm & off_valid & ~gap_full_next;

  // context events
  assign locked_rise     = locked & ~locked_seen;
  assign loss            = ~locked & locked_seen & ~confirming;
  assign confirm_expired = confirming & (confirm_count == CONFIRM_LIMIT);
  assign loaded_rise     = cfg_loaded & ~loaded_seen;
  assign mode_change     = cfg_loaded & loaded_seen & ({mode_4k, guard} != {mode_seen, guard_seen});

  assign drop_event = (adc_reset_seen & ~masked)
                    | (adc_gap & ~gap_seen)
                    | boundary_timeout
                    | drain_timeout
                    | burst_bad
                    | quotient_bad;

  assign invalidate_event = loaded_rise
                          | mode_change
                          | (burst_first & ~context_valid)
                          | burst_bad
                          | quotient_bad;

  always_comb begin
    state_next = state;
    case (state)
      STATE_START: begin
        if (!ack_sync) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (command_waiting) begin
          state_next = (context_valid && cfg_run) ? STATE_BOUNDARY : STATE_DRAIN;
        end
      end
      STATE_BOUNDARY: begin
        if (sym_boundary || drop_event || !context_valid) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_done) begin
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (ack_sync) begin
          state_next = STATE_ASLEEP;
        end
      end
      STATE_ASLEEP: begin
        if (!ack_sync) begin
          state_next = STATE_WAKE;
        end
      end
      STATE_WAKE: begin
        if (smp_valid) begin
          state_next = resume_go ? STATE_MULTIPLY : STATE_RUN;
        end
      end
      STATE_MULTIPLY: begin
        if (step == 6'd23) begin
          state_next = STATE_ADD;
        end
      end
      STATE_ADD: begin
        state_next = STATE_DIVIDE;
      end
      STATE_DIVIDE: begin
        if (divide_last) begin
          state_next = STATE_RUN;
        end
      end
      default: begin
        state_next = STATE_START;
      end
    endcase
  end

  // sleeping falls one cycle after run is entered, together with the lock
  // detector's answer to resume_valid or context_drop, so that no status
  // snapshot shows the core awake with the lock state from before the sleep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_START;
      accept        <= 1'b0;
      sleeping      <= 1'b1;
      sleep_request <= 1'b0;
    end else begin
      state         <= state_next;
      accept        <= ((state_next == STATE_RUN) & cfg_loaded)
                     | (state_next == STATE_BOUNDARY)
                     | (state_next == STATE_WAKE)
                     | (state_next == STATE_MULTIPLY)
                     | (state_next == STATE_ADD)
                     | (state_next == STATE_DIVIDE);
      sleeping      <= (state_next != STATE_RUN) | (state != STATE_RUN);
      sleep_request <= state_next == STATE_REQUEST;
    end
  end

  // the correlator restarts its history with the first sample of a burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
    end else begin
      burst_start <= burst_first;
    end
  end

  // sleep command and the words the sleep part captures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen    <= 1'b0;
      command_pending <= 1'b0;
      length_core     <= 24'd0;
      lead_core       <= 16'd0;
    end else begin
      command_seen    <= sleep_cmd_toggle;
      command_pending <= command_waiting & ~command_take;
      if (command_take) begin
        length_core <= sleep_len;
        lead_core   <= wake_lead;
      end
    end
  end

  // boundary and drain waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count      <= 19'd0;
      drain_timed_out <= 1'b0;
      quiet_count     <= 4'd0;
    end else begin
      if (state_next != state) begin
        wait_count <= 19'd0;
      end else if (wait_count != DRAIN_LIMIT) begin
        wait_count <= wait_count + 19'd1;
      end
      if (state != STATE_DRAIN) begin
        drain_timed_out <= 1'b0;
      end else if (drain_timeout) begin
        drain_timed_out <= 1'b1;
      end
      if ((state != STATE_DRAIN) || !quiet || !(symbols_done || drain_timed_out)) begin
        quiet_count <= 4'd0;
      end else if (quiet_count != 4'd15) begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  // A window start is seen here in the cycle of its fft_smp_start, and the
  // window is complete with its N-th sample at the fft port. The fft
  // abandons a window still open at the next start, and a sleep cuts one
  // open when the drain ends. Neither comes back, so both count as lost.
  // After a cut no sample goes to the fft until the next window start,
  // which then finds no window open and does not count the cut one again.
  assign window_start   = symbols_sent[0] != sent_seen;
  assign window_filled  = window_open & fft_smp_valid & ~window_start & (window_fill == 12'(fft_size(mode_4k) - 13'd1));
  assign window_abandon = window_open & window_start;
  assign window_cut     = window_open & (state == STATE_DRAIN) & (state_next == STATE_REQUEST);

  // the gate leaves out state_next, which is too late for its latch
  logic lost_load;
  logic clk_lost;
  logic fill_load;
  logic clk_fill;

  assign lost_load = window_open & (window_start | (state == STATE_DRAIN));
  assign fill_load = fft_smp_valid;

  sce_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_load),
    .test_enable (gates_open),
    .gclk        (clk_lost)
  );

  sce_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (gates_open),
    .gclk        (clk_fill)
  );

  always_ff @(posedge clk_lost or negedge rst_n) begin
    if (!rst_n) begin
      symbols_lost <= 16'd0;
    end else if (window_abandon || window_cut) begin
      symbols_lost <= symbols_lost + 16'd1;
    end
  end

  // The fft goes on returning the windows it holds through a core reset,
  // and none of them is counted in symbols_sent. A symbol whose first
  // carrier comes while no counted window is outstanding is such a window
  // and is counted here, so that the drain and the move tag take it in.
  logic clk_unmarked;

  sce_clock_gate u_unmarked_gate (
    .clk         (clk),
    .enable      (symbol_first),
    .test_enable (gates_open),
    .gclk        (clk_unmarked)
  );

  always_ff @(posedge clk_unmarked or negedge rst_n) begin
    if (!rst_n) begin
      symbols_unmarked <= 16'd0;
    end else if (symbol_first && (outstanding == 16'd0)) begin
      symbols_unmarked <= symbols_unmarked + 16'd1;
    end
  end

  // The core reset leaves the FFT engine as it is, so after the release the
  // engine may still hold complete windows and one open window, none of them
  // known here. carry_open stands for the open one: it may be completed by
  // any sample sent until the next window start, which abandons it, or until
  // the longest window's N samples have been sent. carry_wait holds the drain
  // until the latency rule has passed since the release and since the last
  // sample that may have completed that window, so that the first carrier of
  // every such window has come and is counted in symbols_unmarked by then.
  // A drain that ends with carry_open cuts the window as it cuts a counted
  // one, but does not count it in symbols_lost, since symbols_sent does not
  // hold it. A window cut by a sleep before the reset is still open in the
  // engine if the reset comes during the off count, and the core part then
  // starts with sleep_ack high: the third cycle out of reset, when ack_sync
  // no longer holds its reset value, cuts it as well.
  assign carry_filled  = carry_open & fft_smp_valid & ~window_start & (window_fill == CARRY_FILL);
  assign start_asleep  = (state == STATE_START) & ack_sync & (start_age == 2'd2);
  assign carry_cut     = carry_open & seen_sync & (((state == STATE_DRAIN) & (state_next == STATE_REQUEST)) | start_asleep);
  assign carry_wait_on = seen_sync & (carry_wait != 13'd0);

  // Both hold only when the FFT engine may have windows of the block from
  // before the reset: sce_regs keeps that bit in the reg domain, set by
  // fft_busy, a level of the windows open, outstanding or held here, so a
  // reset of every domain at power-up leaves an engine that had none
  // waited for by nothing. The synchronizer's reset value 0 is read only in
  // the first two cycles out of reset, before any drain or start_asleep.
  sce_sync u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fft_seen),
    .q     (seen_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
    end else begin
      fft_busy <= window_open | (outstanding != 16'd0) | smp_hold | (seen_sync & (carry_open | (carry_wait != 13'd0)));
    end
  end

  logic carry_load;
  logic clk_carry;

  assign carry_load = carry_open | (carry_wait != 13'd0);

  sce_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (gates_open),
    .gclk        (clk_carry)
  );

  always_ff @(posedge clk_carry or negedge rst_n) begin
    if (!rst_n) begin
      carry_open <= 1'b1;
      carry_wait <= CARRY_LIMIT;
    end else begin
      if (window_start || carry_filled || carry_cut) begin
        carry_open <= 1'b0;
      end
      if (carry_open && fft_smp_valid && !window_start) begin
        carry_wait <= CARRY_LIMIT;
      end else if (carry_wait != 13'd0) begin
        carry_wait <= carry_wait - 13'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age <= 2'd0;
    end else if ((state == STATE_START) && (start_age != 2'd2)) begin
      start_age <= start_age + 2'd1;
    end
  end

  always_ff @(posedge clk_fill or negedge rst_n) begin
    if (!rst_n) begin
      window_fill <= 12'd0;
    end else if (window_start) begin
      window_fill <= 12'd1;
    end else if (fft_smp_valid) begin
      window_fill <= window_fill + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen   <= 1'b0;
      window_open <= 1'b0;
      smp_hold    <= 1'b0;
    end else begin
      sent_seen <= symbols_sent[0];
      if (window_start) begin
        window_open <= 1'b1;
      end else if (window_filled || window_cut) begin
        window_open <= 1'b0;
      end
      if (window_cut || carry_cut) begin
        smp_hold <= 1'b1;
      end else if (window_start) begin
        smp_hold <= 1'b0;
      end
    end
  end

  // gap cycles in units of 64/core_rate sample
  assign gap_on        = (state != STATE_ASLEEP) & (state != STATE_MULTIPLY) & (state != STATE_ADD) & (state != STATE_DIVIDE);
  assign gap_clear     = smp_valid & gap_on & (state != STATE_WAKE);
  assign remainder_sum = gap_remainder + 10'd64;

  always_comb begin
    gap_samples_next   = gap_samples;
    gap_remainder_next = gap_remainder;
    if (gap_clear) begin
      gap_samples_next   = 17'd0;
      gap_remainder_next = 10'd0;
    end else if (gap_on) begin
      if (remainder_sum >= core_rate) begin
        gap_remainder_next = remainder_sum - core_rate;
        if (gap_samples != 17'h1FFFF) begin
          gap_samples_next = gap_samples + 17'd1;
        end
      end else begin
        gap_remainder_next = remainder_sum;
      end
    end
  end

  assign gap_full_next = gap_samples_next == 17'h1FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_samples   <= 17'd0;
      gap_remainder <= 10'd0;
    end else begin
      gap_samples   <= gap_samples_next;
      gap_remainder <= gap_remainder_next;
    end
  end

  // sleep-clock calibration
  assign tick          = tick_sync ^ tick_seen;
  assign window_ok     = accept & ~adc_gap & ~adc_reset_seen & alive_sync & ((state == STATE_RUN) | (state == STATE_BOUNDARY));
  assign window_end    = tick & window_active & (tick_count == 10'd1023);
  assign phase_delta   = $signed({1'b0, phase}) - $signed({1'b0, phase_start});
  assign phase_product = phase_delta * $signed({1'b0, rate_phase}) + $signed(20'sd512);
  assign phase_term    = phase_product[17:10];
  assign window_value  = $signed({1'b0, window_count, 5'd0}) + 25'(phase_term);
  assign window_good   = window_ok & window_end & ~phase[4] & ~window_full & ~window_value[24];
  assign window_full   = &window_count;
  assign cal_diff      = $signed({1'b0, window_result}) - $signed({1'b0, cal_samples});
  assign cal_step      = (cal_diff + 25'sd2) >>> 2;

  // window_good ends in an adder, too late for a gate's latch, so the
  // calibration gate opens on every tick instead. cal_samples stays on clk
  // because its reset value is not zero, and a simulator applies a reset
  // that is low from time zero only at a clock edge.
  logic window_load;
  logic clk_window;
  logic calibration_load;
  logic clk_calibration;

  assign window_load      = window_ok & (tick | fft_smp_valid);
  assign calibration_load = tick | window_ready;

  sce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (gates_open),
    .gclk        (clk_window)
  );

  sce_clock_gate u_calibration_gate (
    .clk         (clk),
    .enable      (calibration_load),
    .test_enable (gates_open),
    .gclk        (clk_calibration)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_seen     <= 1'b0;
      phase         <= 5'd31;
      window_active <= 1'b0;
      window_ready  <= 1'b0;
      cal_samples   <= CAL_NOMINAL;
    end else begin
      tick_seen <= tick_sync;
      if (fft_smp_valid) begin
        phase <= 5'd0;
      end else if (phase != 5'd31) begin
        phase <= phase + 5'd1;
      end
      // an end more than two sample periods from the last sample is not
      // on a regular stream, so its phase means nothing
      if (!window_ok) begin
        window_active <= 1'b0;
      end else if (tick && (!window_active || (tick_count == 10'd1023))) begin
        window_active <= ~phase[4];
      end
      window_ready <= window_good;
      if (window_ready) begin
        cal_samples <= cal_measured ? cal_samples + cal_step[23:0] : window_result;
      end
    end
  end

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      phase_start  <= 5'd0;
      tick_count   <= 10'd0;
      window_count <= 19'd0;
    end else if (window_ok) begin
      if (tick && (!window_active || (tick_count == 10'd1023))) begin
        phase_start  <= phase;
        tick_count   <= 10'd0;
        window_count <= {18'd0, fft_smp_valid};
      end else begin
        if (tick) begin
          tick_count <= tick_count + 10'd1;
        end
        if (fft_smp_valid && !window_full) begin
          window_count <= window_count + 19'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_calibration or negedge rst_n) begin
    if (!rst_n) begin
      window_result <= 24'd0;
      cal_measured  <= 1'b0;
    end else begin
      if (window_good) begin
        window_result <= window_value[23:0];
      end
      if (window_ready) begin
        cal_measured <= 1'b1;
      end
    end
  end

  // resume arithmetic: off count times calibration, shift and add
  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, cal_samples} : 25'd0);
  // one period less than the rounded count, as 2^14 - 2^15 in the sum
  assign total  = {1'b0, product_high, product_low}
                + {17'd0, gap_samples, 15'd0}
                + {32'd0, gap_weighted}
                - 49'h4000;
  assign missed = total[48] ? 34'd0 : {1'b0, total[47:15]};

  // restoring division by L, with the phase product formed from the same bits
  assign remainder_shift = {remainder, dividend[33]};
  assign fits            = remainder_shift >= {1'b0, symbol_len};
  assign remainder_next  = fits ? 13'(remainder_shift - {1'b0, symbol_len}) : remainder_shift[12:0];
  assign dividend_next   = {dividend[32:0], fits};
  assign phase_sum_next  = (phase_sum << 1) + (dividend[33] ? cfo_held : 24'd0);
  assign divide_last     = (state == STATE_DIVIDE) & (step == 6'd33);
  assign quotient_bad    = divide_last & context_valid & ~warm & (dividend_next[33:16] != 18'd0);
  assign resume_fire     = divide_last & context_valid & ~warm & ~drop_event & (dividend_next[33:16] == 18'd0);

  logic product_load;
  logic clk_product;
  logic divider_load;
  logic clk_divider;

  assign product_load = (state == STATE_WAKE) | (state == STATE_MULTIPLY);
  assign divider_load = (state == STATE_ADD) | (state == STATE_DIVIDE);

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gates_open),
    .gclk        (clk_product)
  );

  sce_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_load),
    .test_enable (gates_open),
    .gclk        (clk_divider)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
    end else begin
      case (state)
        STATE_WAKE:     step <= 6'd0;
        STATE_MULTIPLY: step <= step + 6'd1;
        STATE_ADD:      step <= 6'd0;
        STATE_DIVIDE:   step <= step + 6'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= 24'd0;
      product_low  <= 24'd0;
      cfo_held     <= 24'd0;
      gap_weighted <= 17'd0;
    end else begin
      case (state)
        STATE_WAKE: begin
          product_high <= 24'd0;
          product_low  <= off_count;
          cfo_held     <= cfo_word;
          gap_weighted <= 17'd0;
        end
        STATE_MULTIPLY: begin
          product_high <= partial[24:1];
          product_low  <= {partial[0], product_low[23:1]};
          // R times the weight, weight bits most significant first
          if (step < 6'd7) begin
            gap_weighted <= {gap_weighted[15:0], 1'b0} + (rate_weight[3'd6 - step[2:0]] ? {7'd0, gap_remainder} : 17'd0);
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_divider or negedge rst_n) begin
    if (!rst_n) begin
      dividend  <= 34'd0;
      remainder <= 13'd0;
      phase_sum <= 24'd0;
    end else begin
      case (state)
        STATE_ADD: begin
          dividend  <= missed;
          remainder <= 13'd0;
          phase_sum <= 24'd0;
        end
        STATE_DIVIDE: begin
          dividend  <= dividend_next;
          remainder <= remainder_next;
          phase_sum <= phase_sum_next;
        end
        default: ;
      endcase
    end
  end

  // the words are read in the cycle of resume_valid, straight from the
  // divider, which keeps them until the next burst start
  assign resume_symbols = dividend[15:0];
  assign resume_offset  = remainder;
  assign resume_phase   = phase_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_valid <= 1'b0;
    end else begin
      resume_valid <= resume_fire;
    end
  end

  // context
  // resume_fire is late, so the gate opens for the whole divide instead
  logic confirm_load;
  logic clk_confirm;

  assign confirm_load = ctx_load | confirming | (state == STATE_DIVIDE);

  sce_clock_gate u_confirm_gate (
    .clk         (clk),
    .enable      (confirm_load),
    .test_enable (gates_open),
    .gclk        (clk_confirm)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid    <= 1'b0;
      context_drop     <= 1'b0;
      state_invalidate <= 1'b0;
      gap_seen         <= 1'b0;
      locked_seen      <= 1'b0;
      loaded_seen      <= 1'b0;
      mode_seen        <= 1'b0;
      guard_seen       <= 2'd0;
      warm             <= 1'b0;
    end else begin
      context_drop     <= drop_event;
      state_invalidate <= invalidate_event;
      gap_seen         <= adc_gap;
      locked_seen      <= locked;
      loaded_seen      <= cfg_loaded;
      mode_seen        <= mode_4k;
      guard_seen       <= guard;

      if (drop_event || mode_change || loss || confirm_expired) begin
        context_valid <= 1'b0;
      end else if (locked_rise || ctx_load) begin
        context_valid <= 1'b1;
      end

      if (command_take) begin
        warm <= 1'b0;
      end else if (ctx_load && (state != STATE_RUN) && (state != STATE_BOUNDARY) && (state != STATE_START)) begin
        warm <= 1'b1;
      end
    end
  end

  // after a context load or a resume the detector leaves the locked
  // state on purpose; the context holds until it locks or times out
  always_ff @(posedge clk_confirm or negedge rst_n) begin
    if (!rst_n) begin
      confirming    <= 1'b0;
      confirm_count <= 17'd0;
    end else begin
      if (ctx_load || resume_fire) begin
        confirming    <= 1'b1;
        confirm_count <= 17'd0;
      end else if (locked_rise || confirm_expired || drop_event || mode_change) begin
        confirming <= 1'b0;
      end else if (confirming) begin
        confirm_count <= confirm_count + 17'd1;
      end
    end
  end

endmodule
