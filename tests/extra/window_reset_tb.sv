module sce_window_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // register map
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_THRESHOLD      = 8'h02;
  localparam logic [7:0] REG_SCO            = 8'h03;
  localparam logic [7:0] REG_CONTEXT_TIMING = 8'h04;
  localparam logic [7:0] REG_CONTEXT_CFO    = 8'h05;
  localparam logic [7:0] REG_CONTEXT_MISC   = 8'h06;
  localparam logic [7:0] REG_SLEEP_LENGTH   = 8'h07;
  localparam logic [7:0] REG_WAKE_LEAD      = 8'h08;
  localparam logic [7:0] REG_SLEEP_COMMAND  = 8'h09;
  localparam logic [7:0] REG_STATUS         = 8'h10;
  localparam logic [7:0] REG_CFO            = 8'h12;
  localparam logic [7:0] REG_CALIBRATION    = 8'h14;
  localparam logic [7:0] REG_CORE_RATE      = 8'h17;
  localparam logic [31:0] ID_VALUE          = 32'h5CE0_0100;
  localparam logic [31:0] CALIBRATION_RESET = 32'd9142857;
  localparam int          CORE_RATE_RESET   = 525;

  // lock states
  localparam int STATE_SEARCH = 1;
  localparam int STATE_VERIFY = 2;
  localparam int STATE_LOCKED = 3;
  localparam int STATE_RESUME = 4;

  localparam realtime SAMPLE_NS        = 109.375;
  localparam realtime NOMINAL_SLEEP_NS = 30517.578;
  localparam int      CARRIERS         = 1705;
  localparam int      FFT_SIZE         = 2048;

  // adc source modes
  localparam int ADC_IDLE         = 0;
  localparam int ADC_NOMINAL_FILE = 1;

  // limits of the checks
  localparam real     DIFFERENCE_LIMIT = -10.0;

  // The symbol before the move comes after the broadcast step with the old window, so its
  // estimates lag the step (-9.5 dB seen); a ramp in its pass leaves about its own power (+2 dB).
  localparam real     BEFORE_LIMIT = -5.0;
  localparam int      ENTRY_LIMIT_CYCLES = 100000;

  // clocks and resets
  logic    clk_core;
  logic    clk_adc;
  logic    clk_sleep;
  logic    clk_reg;
  realtime core_period;
  realtime adc_period;
  realtime reg_period;
  realtime sleep_period;
  bit      adc_clock_on;
  int      core_rate;

  logic rst_core_n;
  logic rst_adc_n;
  logic rst_reg_n;
  logic rst_sleep_n;

  // ports
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        adc_valid;
  logic [11:0] fft_smp_i;
  logic [11:0] fft_smp_q;
  logic        fft_smp_valid;
  logic        fft_smp_start;
  logic [16:0] fft_car_i;
  logic [16:0] fft_car_q;
  logic        fft_car_valid;
  logic        fft_car_first;
  logic        fft_car_last;
  logic [14:0] dmp_yh_i;
  logic [14:0] dmp_yh_q;
  logic [14:0] dmp_h2;
  logic        dmp_valid;
  logic        dmp_first;
  logic        dmp_pilot;
  logic        dmp_tps;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tuner_pwr_req;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  baradero_sce dut (
    .clk_core      (clk_core),
    .clk_adc       (clk_adc),
    .clk_sleep     (clk_sleep),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .rst_reg_n     (rst_reg_n),
    .rst_sleep_n   (rst_sleep_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_valid     (adc_valid),
    .fft_smp_i     (fft_smp_i),
    .fft_smp_q     (fft_smp_q),
    .fft_smp_valid (fft_smp_valid),
    .fft_smp_start (fft_smp_start),
    .fft_car_i     (fft_car_i),
    .fft_car_q     (fft_car_q),
    .fft_car_valid (fft_car_valid),
    .fft_car_first (fft_car_first),
    .fft_car_last  (fft_car_last),
    .dmp_yh_i      (dmp_yh_i),
    .dmp_yh_q      (dmp_yh_q),
    .dmp_h2        (dmp_h2),
    .dmp_valid     (dmp_valid),
    .dmp_first     (dmp_first),
    .dmp_pilot     (dmp_pilot),
    .dmp_tps       (dmp_tps),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tuner_pwr_req (tuner_pwr_req),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sce_tb_adc_source u_adc (
    .clk_adc   (clk_adc),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_valid (adc_valid)
  );

  sce_tb_fft_model u_fft (
    .clk_core      (clk_core),
    .fft_smp_i     (fft_smp_i),
    .fft_smp_q     (fft_smp_q),
    .fft_smp_valid (fft_smp_valid),
    .fft_smp_start (fft_smp_start),
    .fft_car_i     (fft_car_i),
    .fft_car_q     (fft_car_q),
    .fft_car_valid (fft_car_valid),
    .fft_car_first (fft_car_first),
    .fft_car_last  (fft_car_last)
  );

  sce_tb_sample_monitor u_smp (
    .clk_core      (clk_core),
    .fft_smp_i     (fft_smp_i),
    .fft_smp_q     (fft_smp_q),
    .fft_smp_valid (fft_smp_valid),
    .fft_smp_start (fft_smp_start)
  );

  sce_tb_dmp_monitor u_dmp (
    .clk_core  (clk_core),
    .dmp_yh_i  (dmp_yh_i),
    .dmp_yh_q  (dmp_yh_q),
    .dmp_h2    (dmp_h2),
    .dmp_valid (dmp_valid),
    .dmp_first (dmp_first),
    .dmp_pilot (dmp_pilot),
    .dmp_tps   (dmp_tps)
  );

  sce_tb_reg_host u_host (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // clocks, each with its own phase
  initial begin
    core_period = 13.333;
    adc_period = 27.34375;
    reg_period = 41.666;
    sleep_period = NOMINAL_SLEEP_NS;
    adc_clock_on = 1'b1;
  end

  initial begin
    clk_core = 1'b0;
    #(1.1);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(5.3);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    clk_sleep = 1'b0;
    #(7.9);
    forever #(sleep_period / 2.0) clk_sleep = ~clk_sleep;
  end

  // adc clock, stopped with the tuner
  initial begin
    clk_adc = 1'b0;
    #(3.7);
    forever begin
      if (!adc_clock_on) begin
        clk_adc = 1'b0;
        wait (adc_clock_on);
      end
      #(adc_period / 2.0) clk_adc = 1'b1;
      #(adc_period / 2.0) clk_adc = 1'b0;
    end
  end

  // The resets fall just after time 0, so that every asynchronous reset sees an edge.
  initial begin
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_sleep_n = 1'b1;
    #(0.5);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_sleep_n = 1'b0;
  end

  // bookkeeping
  int      errors;
  int      cycle;
  bit      started;
  string   test_name;
  realtime watchdog_ns;

  initial begin
    errors = 0;
    cycle = 0;
    started = 1'b0;
    watchdog_ns = 12.0e6;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  always @(posedge clk_core) cycle++;

  // last fft-port sample and tuner power request
  int      last_sample_cycle;
  int      tuner_falls;
  int      tuner_rises;
  int      tuner_fall_cycle;
  int      carriers_at_fall;
  int      outputs_at_fall;
  bit      queue_empty_at_fall;

  initial begin
    last_sample_cycle = 0;
    tuner_falls = 0;
    tuner_rises = 0;
    tuner_fall_cycle = 0;
  end

  always @(posedge clk_core) begin
    if (fft_smp_valid === 1'b1) last_sample_cycle = cycle;
  end

  always @(negedge tuner_pwr_req) begin
    if (started) begin
      tuner_falls++;
      tuner_fall_cycle = cycle;
      carriers_at_fall = u_fft.carriers_sent;
      outputs_at_fall = u_dmp.count;
      queue_empty_at_fall = u_fft.queue_empty();
    end
  end

  always @(posedge tuner_pwr_req) begin
    if (started) tuner_rises++;
  end

  // case files, adc samples only
  logic [31:0] params [32];
  int          case_guard;
  int          case_symbol;
  int          case_thr_hi;
  int          case_thr_lo;
  int          case_adc_count;
  int          case_period;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int guard_of(input int guard);
    return 64 << guard;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string dir;
    int i;

    ok = 1'b0;
    dir = {"tests/cases/", name, "/"};
    if (!file_exists({dir, "params.hex"}) || !file_exists({dir, "adc.hex"})) begin
      fail({"case ", name, ": params.hex or adc.hex is missing"});
      return;
    end
    for (i = 0; i < 32; i++) params[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "params.hex"}, params);
    if (params[0][0] !== 1'b0 || params[2] !== 32'd0 || $isunknown(params[24]) || params[24] == 32'hFFFF_FFFF) begin
      fail({"case ", name, ": the runs need a periodic 2K case with sco = 0"});
      return;
    end
    case_guard = int'(params[1][1:0]);
    case_thr_hi = int'(params[4][7:0]);
    case_thr_lo = int'(params[5][7:0]);
    case_adc_count = int'(params[6]);
    case_symbol = int'(params[11]);
    case_period = int'(params[24]);
    if (case_symbol != FFT_SIZE + guard_of(case_guard) || case_adc_count <= 0 || case_adc_count > (1 << 17)
        || case_adc_count % case_period != 0) begin
      fail($sformatf("case %s: symbol %0d, %0d samples and period %0d do not fit", name, case_symbol,
                     case_adc_count, case_period));
      return;
    end
    $readmemh({dir, "adc.hex"}, u_adc.file_samples, 0, case_adc_count - 1);
    u_adc.file_length = case_adc_count;
    note($sformatf("case %s: 2K, guard %0d, %0d adc samples", name, guard_of(case_guard), case_adc_count));
    ok = 1'b1;
  endtask

  // register port
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    u_host.write(addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    u_host.read(addr, data);
  endtask

  // lock states from STATUS
  int seen_states;

  task automatic read_state(output int state, output logic [31:0] status);
    reg_read(REG_STATUS, status);
    state = int'(status[3:1]);
    seen_states[state] = 1'b1;
  endtask

  task automatic poll_state(input int target, input realtime limit_ns, output bit reached, output realtime at);
    int state;
    logic [31:0] status;
    realtime begin_time;
    begin_time = $realtime;
    reached = 1'b0;
    at = 0;
    while ($realtime - begin_time < limit_ns) begin
      read_state(state, status);
      if (state == target) begin
        reached = 1'b1;
        at = $realtime;
        return;
      end
    end
  endtask

  // The status registers keep the snapshot from before a sleep until STATUS.sleeping falls.
  task automatic wait_awake(input realtime limit_ns, output bit awake);
    logic [31:0] status;
    realtime begin_time;
    begin_time = $realtime;
    awake = 1'b0;
    while ($realtime - begin_time < limit_ns) begin
      reg_read(REG_STATUS, status);
      if (status[5] === 1'b0) begin
        awake = 1'b1;
        seen_states = 0;
        seen_states[status[3:1]] = 1'b1;
        return;
      end
    end
    fail("STATUS still shows sleeping after the wake-up");
  endtask

  // power-on and acquisition
  task automatic power_on(input realtime sleep_ns);
    logic [31:0] value;
    sleep_period = sleep_ns;
    #(250.0);
    rst_sleep_n = 1'b1;
    #(55.0);
    rst_reg_n = 1'b1;
    #(65.0);
    rst_core_n = 1'b1;
    #(75.0);
    rst_adc_n = 1'b1;
    started = 1'b1;
    #(4.0 * sleep_period + 2000.0);
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    if (core_rate != CORE_RATE_RESET) reg_write(REG_CORE_RATE, 32'(core_rate));
    reg_read(REG_CORE_RATE, value);
    if (value !== 32'(core_rate)) fail($sformatf("CORE_RATE reads %0d, written %0d", value, core_rate));
  endtask

  task automatic acquire(input string name, input int latency, output bit ok);
    bit loaded;
    bit reached;
    realtime at;

    ok = 1'b0;
    power_on(NOMINAL_SLEEP_NS / 16.0);
    load_case(name, loaded);
    if (!loaded) return;
    reg_write(REG_THRESHOLD, {16'd0, 8'(case_thr_lo), 8'(case_thr_hi)});
    reg_write(REG_CONTROL, {28'd0, 2'(case_guard), 1'b0, 1'b1});
    #(2000.0);

    // closed loop through the fft model
    u_fft.collecting = 1'b0;
    u_fft.fft_size = FFT_SIZE;
    u_fft.last_carrier = CARRIERS - 1;
    u_fft.latency = latency;
    u_fft.slot_phase = 1;
    u_fft.rotate_phase = 1'b1;
    u_fft.transform_enable = 1'b1;
    u_dmp.carriers_per_symbol = CARRIERS;
    u_adc.file_loop = 1'b1;
    u_adc.content_shift = 0;
    u_adc.time_origin = $realtime + 2.0 * adc_period;
    u_adc.valid_phase = 1;
    u_adc.resync = 1'b1;
    u_adc.mode = ADC_NOMINAL_FILE;

    seen_states = 0;
    poll_state(STATE_LOCKED, 10.0 * case_symbol * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail($sformatf("case %s: no lock within 10 symbols", name));
      return;
    end
    note($sformatf("case %s: locked, %0d window starts at the port", name, u_smp.starts));
    ok = 1'b1;
  endtask

  // The first calibration window after reset loads CALIBRATION, so the off count of a sleep maps
  // to samples.
  task automatic calibration_wait(output bit ok);
    logic [31:0] value;
    int polls;
    value = CALIBRATION_RESET;
    polls = 0;
    while (value == CALIBRATION_RESET && polls < 2500) begin
      #(20.0 * sleep_period);
      reg_read(REG_CALIBRATION, value);
      polls += 20;
    end
    ok = value != CALIBRATION_RESET;
    if (!ok) fail("no calibration window completed within 2,500 sleep cycles");
  endtask

  // Core reset while locked, with the FFT model going on through it. A complete window is held
  // from its N-th sample at the port until its carriers come back, and an open window is cut after
  // a given number of samples, once the window before it has come back. The engine returns the first
  // whole and completes the second with the samples that the block sends after the release.
  int reset_window;

  task automatic core_reset(input bit open, input int open_samples, input int hold, output bit ok);
    int done;
    int starts;
    int first;
    int words;
    bit reached;
    realtime at;
    logic [31:0] status;

    ok = 1'b0;
    done = u_fft.windows_done;
    starts = u_smp.starts;
    if (open) begin
      while (!(u_smp.starts > starts)) @(posedge clk_core);
      first = u_smp.count;
      while (!(u_smp.count >= first - 1 + open_samples)) @(posedge clk_core);
      if (!u_fft.queue_empty() || !u_fft.collecting || u_fft.carriers_sent != u_fft.windows_done * CARRIERS) begin
        fail("reset: the window before the open one has not come back, or no window is open");
        return;
      end
    end else begin
      while (!(u_fft.windows_done > done)) @(posedge clk_core);
      @(posedge clk_core);
      if (u_fft.carriers_sent != (u_fft.windows_done - 1) * CARRIERS) begin
        fail("reset: carriers of the complete window, or of the one before, are on the port");
        return;
      end
    end
    reset_window = u_fft.windows_done + (open ? 1 : 0);
    note($sformatf("reset: %0d-cycle core reset %s, %0d windows transformed", hold,
                   open ? $sformatf("%0d samples into an open window", u_smp.count - first + 1)
                        : "after a window's N-th sample", u_fft.windows_done));
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (hold) @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;

    // the window held or completed comes back, and its carriers leave the demapper port
    while (u_fft.windows_done < reset_window && $realtime < watchdog_ns) @(posedge clk_core);
    while (!(u_fft.queue_empty())) @(posedge clk_core);
    words = u_fft.windows_done * CARRIERS;
    repeat (200) @(posedge clk_core);
    if (u_dmp.count != words) begin
      fail($sformatf("reset: %0d demapper words after the window from before the reset, expected %0d", u_dmp.count,
                     words));
      return;
    end

    // STATUS may still show the snapshot from before the reset
    seen_states = 0;
    poll_state(STATE_SEARCH, 2.0 * case_symbol * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail("reset: the lock detector did not search after the core reset");
      return;
    end
    poll_state(STATE_LOCKED, 10.0 * case_symbol * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail("reset: no lock within 10 symbols of the core reset");
      return;
    end
    reg_read(REG_STATUS, status);
    note($sformatf("reset: locked again, %0d window starts at the port, STATUS %08h", u_smp.starts, status));
    ok = 1'b1;
  endtask

  // The case repeats every four symbols, so a returned symbol carries the data of the one four
  // later. Once the channel estimate fits both, their equalized data carriers differ by the noise
  // of the estimates alone, while a channel turned the wrong way across the band leaves a
  // difference of about their own power. Each carrier counts with the product of the two dmp_h2,
  // as in the demapper's metric, so that faded carriers, whose dmp_yh has few bits, do not swamp
  // the sum.
  function automatic real data_difference(input int symbol, input int later);
    logic [47:0] w;
    logic [47:0] v;
    real error;
    real power;
    real weight;
    real zi;
    real zq;
    real ri;
    real rq;
    int k;
    error = 0.0;
    power = 0.0;
    for (k = 0; k < CARRIERS; k++) begin
      w = u_dmp.received[symbol * CARRIERS + k];
      v = u_dmp.received[later * CARRIERS + k];
      if (w[47] || w[46] || v[47] || v[46] || w[14:0] == 15'd0 || v[14:0] == 15'd0) continue;
      weight = real'(w[14:0]) * real'(v[14:0]);
      zi = real'($signed(w[44:30])) / real'(w[14:0]);
      zq = real'($signed(w[29:15])) / real'(w[14:0]);
      ri = real'($signed(v[44:30])) / real'(v[14:0]);
      rq = real'($signed(v[29:15])) / real'(v[14:0]);
      error += weight * ((zi - ri) ** 2 + (zq - rq) ** 2);
      power += weight * (ri * ri + rq * rq);
    end
    if (power == 0.0) return 99.0;
    return 10.0 * $log10(error / power + 1.0e-9);
  endfunction

  // window starts at the port, each whole when the next one starts N samples or more later
  int window_start [256];
  int windows;
  int windows_whole;

  function automatic void scan_windows();
    int j;
    windows = 0;
    windows_whole = 0;
    for (j = 0; j < u_smp.count && windows < 256; j++) begin
      if (!u_smp.log_start[j]) continue;
      if (windows > 0 && j - window_start[windows - 1] >= FFT_SIZE) windows_whole++;
      window_start[windows] = j;
      windows++;
    end
  endfunction

  // returned symbol of a whole window
  function automatic int returned_of(input int window);
    int n;
    int returned;
    returned = 0;
    for (n = 0; n < window; n++) begin
      if (window_start[n + 1] - window_start[n] >= FFT_SIZE) returned++;
    end
    return returned;
  endfunction

  // Window move after the core reset. The first change of window spacing after the step is the
  // move, which must turn the channel state in the pass of its own symbol and in no other.
  task automatic run_move(input string name, input int latency, input bit open, input int open_samples, input int hold);
    bit ok;
    int block;
    int moved;
    int moved_returned;
    int spacing;
    int step_sample;
    int steps;
    int n;
    real difference;
    realtime at;

    acquire(name, latency, ok);
    if (!ok) return;
    core_reset(open, open_samples, hold, ok);
    if (!ok) return;

    // The broadcast timing steps one block later once the equalized data has settled after the
    // lock, ten windows on, so that the symbol of the move is equalized as well as its neighbours
    // when its ramp is right. After an open window the data settled up to four windows later than
    // after a complete one. A step that costs the lock is followed by another.
    block = guard_of(case_guard) / 16;
    moved = -1;
    for (steps = 0; steps < 2 && moved < 0; steps++) begin
      n = u_smp.starts;
      while (!(u_smp.starts >= n + 10)) @(posedge clk_core);
      step_sample = u_smp.count;
      u_adc.content_shift -= block;
      while (u_smp.count < step_sample + 16 * case_symbol) begin
        n = u_smp.starts;
        while (!(u_smp.starts > n)) @(posedge clk_core);
        scan_windows();
        moved = -1;
        for (n = 1; n < windows; n++) begin
          if (window_start[n] > step_sample && window_start[n] - window_start[n - 1] != case_symbol) begin
            moved = n;
            break;
          end
        end
        if (moved > 0 && windows_whole > returned_of(moved) + 6) break;
      end
      if (moved > 0 && window_start[moved] - window_start[moved - 1] >= FFT_SIZE + guard_of(case_guard) + 2 * block) begin
        note("move: the step cost the lock, stepping again");
        moved = -1;
        poll_state(STATE_LOCKED, 10.0 * case_symbol * SAMPLE_NS, ok, at);
      end
    end
    if (moved < 0) begin
      fail("move: no window move after the timing step");
      return;
    end
    while (!(u_fft.windows_done == windows_whole)) @(posedge clk_core);
    while (!(u_dmp.count >= windows_whole * CARRIERS)) @(posedge clk_core);
    moved_returned = returned_of(moved);
    spacing = window_start[moved] - window_start[moved - 1];
    note($sformatf("move: move of %0d samples at window %0d, returned symbol %0d, the window from before the reset is returned symbol %0d",
                   spacing - case_symbol, moved, moved_returned, reset_window - 1));
    if (spacing != case_symbol + block && spacing != case_symbol - block) begin
      fail($sformatf("move: window moved by %0d samples, one block is %0d", spacing - case_symbol, block));
    end
    if (u_dmp.count != u_fft.windows_done * CARRIERS) begin
      fail($sformatf("move: %0d windows transformed, %0d demapper words", u_fft.windows_done, u_dmp.count));
      return;
    end

    for (n = moved_returned - 1; n <= moved_returned + 2; n++) begin
      difference = data_difference(n, n + 4);
      note($sformatf("move: returned symbol %0d differs from symbol %0d by %0.1f dB", n, n + 4, difference));
      if (n < moved_returned) begin
        if (difference > BEFORE_LIMIT) begin
          fail($sformatf("move: returned symbol %0d, before the moved one, differs from symbol %0d by %0.1f dB, limit %0.1f dB",
                         n, n + 4, difference, BEFORE_LIMIT));
        end
      end else if (difference <= DIFFERENCE_LIMIT) begin
        continue;
      end else if (n == moved_returned) begin
        fail($sformatf("move: returned symbol %0d, the first with the moved window, differs from symbol %0d by %0.1f dB, limit %0.1f dB",
                       n, n + 4, difference, DIFFERENCE_LIMIT));
      end else begin
        fail($sformatf("move: returned symbol %0d, after the moved one, differs from symbol %0d by %0.1f dB, limit %0.1f dB",
                       n, n + 4, difference, DIFFERENCE_LIMIT));
      end
    end
  endtask

  // sleep entry after the core reset
  task automatic run_sleep(input string name, input int latency, input bit open, input int open_samples, input int hold,
                           input int length);
    bit ok;
    bit awake;
    bit reached;
    int falls;
    int rises;
    int stop_cycle;
    int bound;
    int burst_first;
    realtime at;
    logic [31:0] status;

    acquire(name, latency, ok);
    if (!ok) return;
    core_reset(open, open_samples, hold, ok);
    if (!ok) return;
    calibration_wait(ok);
    if (!ok) return;
    #(0.4 * case_symbol * SAMPLE_NS);

    reg_write(REG_SLEEP_LENGTH, 32'(length));
    reg_write(REG_WAKE_LEAD, 32'd2);
    falls = tuner_falls;
    rises = tuner_rises;
    reg_write(REG_SLEEP_COMMAND, 32'd1);

    // the stop comes at the next symbol boundary, after which no sample reaches the port
    bound = latency + 4 * CARRIERS + 200 + $rtoi(5.0 * sleep_period / core_period);
    while (tuner_falls == falls && cycle - last_sample_cycle < ENTRY_LIMIT_CYCLES) @(posedge clk_core);
    stop_cycle = last_sample_cycle;
    if (tuner_falls == falls) begin
      fail($sformatf("sleep: tuner_pwr_req still high %0d core cycles after the stop, so the off count has not started",
                     cycle - stop_cycle));
      return;
    end
    note($sformatf("sleep: off count started %0d core cycles after the stop, bound %0d", tuner_fall_cycle - stop_cycle,
                   bound));
    if (tuner_fall_cycle - stop_cycle > bound) begin
      fail($sformatf("sleep: off count started %0d core cycles after the stop, bound %0d", tuner_fall_cycle - stop_cycle,
                     bound));
    end
    if (u_fft.collecting) fail("sleep: entry inside an FFT window");
    if (!queue_empty_at_fall || carriers_at_fall != outputs_at_fall) begin
      fail($sformatf("sleep: %0d carriers into the block and %0d out of the demapper port at the entry, the FFT engine %s",
                     carriers_at_fall, outputs_at_fall, queue_empty_at_fall ? "empty" : "still holding carriers"));
    end

    // off time with the adc clock stopped, and the signal on in the same time
    u_adc.mode = ADC_IDLE;
    repeat (2) @(posedge clk_adc);
    adc_clock_on = 1'b0;
    while (tuner_rises == rises && $realtime < watchdog_ns) @(posedge clk_sleep);
    #(sleep_period);
    u_adc.resync = 1'b1;
    adc_clock_on = 1'b1;
    u_adc.mode = ADC_NOMINAL_FILE;
    burst_first = u_smp.count;

    wait_awake(20.0 * sleep_period, awake);
    if (!awake) return;
    poll_state(STATE_LOCKED, 4.0 * case_symbol * SAMPLE_NS, reached, at);
    if (!reached || u_smp.count <= burst_first) begin
      fail("sleep: no lock after the wake-up");
      return;
    end
    note($sformatf("sleep: locked %0.0f samples after burst start, states %05b", (at - u_smp.log_time[burst_first]) / SAMPLE_NS,
                   seen_states[4:0]));
    if (!seen_states[STATE_RESUME] || seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) begin
      fail($sformatf("sleep: the burst after the wake-up did not resume (states %05b)", seen_states[4:0]));
    end
    reg_read(REG_STATUS, status);
    if (status[7] !== 1'b0 || status[4] !== 1'b1) fail($sformatf("sleep: STATUS %08h after the resume", status));
  endtask

  // run selection: case, FFT latency, open window and its samples, reset cycles, sleep length
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_rate = $rtoi(7000.0 / core_period + 0.5);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    note($sformatf("core clock %0.3f ns, CORE_RATE %0d", core_period, core_rate));
    case (test_name)
      "move_complete_g32":  run_move("restart", 300, 1'b0, 0, 2);
      "move_open_g16":      run_move("restart_2k_g16", 1200, 1'b1, 1300, 41);
      "move_complete_g8":   run_move("restart_2k_g8", 2500, 1'b0, 0, 17);
      "move_open_g8":       run_move("restart_2k_g8", 800, 1'b1, 1900, 9);
      "sleep_complete_g16": run_sleep("restart_2k_g16", 2000, 1'b0, 0, 30, 20);
      "sleep_open_g32":     run_sleep("restart", 2500, 1'b1, 1800, 12, 33);
      "sleep_complete_g32": run_sleep("restart", 1500, 1'b0, 0, 24, 40);
      "sleep_open_g8":      run_sleep("restart_2k_g8", 500, 1'b1, 1500, 5, 60);
      default:              fail({"unknown test '", test_name, "'"});
    endcase
    finish_bench(1'b1);
  end
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog at %0.3f ms", $realtime / 1.0e6));
    finish_bench(1'b0);
  end

  task automatic finish_bench(input bit completed);
    int total;
    total = errors + u_fft.errors + u_smp.errors + u_dmp.errors + u_host.errors;
    $display("test %s: %0d errors, %0d fft-port samples, %0d demapper words, %0.3f ms", test_name, total, u_smp.count,
             u_dmp.count, $realtime / 1.0e6);
    if (completed && total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

endmodule
