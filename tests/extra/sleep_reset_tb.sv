module sce_sleep_reset_tb;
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

  // adc source modes
  localparam int ADC_IDLE         = 0;
  localparam int ADC_NOMINAL_FILE = 1;

  // limits of the checks
  localparam int      ENTRY_LIMIT_CYCLES = 100000;
  localparam int      CARRY_CYCLES       = 8192;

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
  logic    dmp_valid_at_fall;
  bit      tuner_off;
  int      valid_in_off;

  initial begin
    last_sample_cycle = 0;
    tuner_falls = 0;
    tuner_rises = 0;
    tuner_fall_cycle = 0;
    tuner_off = 1'b0;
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
      dmp_valid_at_fall = dmp_valid;
      tuner_off = 1'b1;
    end
  end

  // dmp_valid at the sleep edges of the off count, where the core clock may be stopped
  initial valid_in_off = 0;
  always @(posedge clk_sleep) begin
    if (started && tuner_off && dmp_valid === 1'b1) valid_in_off++;
  end

  always @(posedge tuner_pwr_req) begin
    if (started) tuner_rises++;
    tuner_off = 1'b0;
  end

  // case files, adc samples only
  logic [31:0] params [32];
  int          case_guard;
  int          case_symbol;
  int          case_thr_hi;
  int          case_thr_lo;
  int          case_adc_count;
  int          case_period;
  bit          case_4k;
  int          fft_size;
  int          carriers;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int guard_of(input int guard);
    return (fft_size / 32) << guard;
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
    if ($isunknown(params[0][0]) || params[2] !== 32'd0 || $isunknown(params[24]) || params[24] == 32'hFFFF_FFFF) begin
      fail({"case ", name, ": the runs need a periodic case with sco = 0"});
      return;
    end
    case_4k = params[0][0];
    fft_size = case_4k ? 4096 : 2048;
    carriers = case_4k ? 3409 : 1705;
    case_guard = int'(params[1][1:0]);
    case_thr_hi = int'(params[4][7:0]);
    case_thr_lo = int'(params[5][7:0]);
    case_adc_count = int'(params[6]);
    case_symbol = int'(params[11]);
    case_period = int'(params[24]);
    if (case_symbol != fft_size + guard_of(case_guard) || case_adc_count <= 0 || case_adc_count > (1 << 17)
        || case_adc_count % case_period != 0) begin
      fail($sformatf("case %s: symbol %0d, %0d samples and period %0d do not fit", name, case_symbol,
                     case_adc_count, case_period));
      return;
    end
    $readmemh({dir, "adc.hex"}, u_adc.file_samples, 0, case_adc_count - 1);
    u_adc.file_length = case_adc_count;
    note($sformatf("case %s: %s, guard %0d, %0d adc samples", name, case_4k ? "4K" : "2K", guard_of(case_guard),
                   case_adc_count));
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
    reg_write(REG_CONTROL, {28'd0, 2'(case_guard), case_4k, 1'b1});
    #(2000.0);

    // closed loop through the fft model
    u_fft.collecting = 1'b0;
    u_fft.fft_size = fft_size;
    u_fft.last_carrier = carriers - 1;
    u_fft.latency = latency;
    u_fft.slot_phase = 1;
    u_fft.rotate_phase = 1'b1;
    u_fft.transform_enable = 1'b1;
    u_dmp.carriers_per_symbol = carriers;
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

  // off time with the adc clock stopped, and the signal on in the same time; back awake with the
  // index of the burst's first FFT-port sample
  task automatic off_time(input int rises, output int burst_first, output bit awake);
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
  endtask

  // the FFT model and the demapper port at the start of an off count
  task automatic check_entry(input string step);
    if (!queue_empty_at_fall || carriers_at_fall != outputs_at_fall) begin
      fail($sformatf("%s: %0d carriers into the block and %0d out of the demapper port at the entry, the FFT engine %s",
                     step, carriers_at_fall, outputs_at_fall, queue_empty_at_fall ? "empty" : "still holding carriers"));
    end
    if (dmp_valid_at_fall !== 1'b0) fail($sformatf("%s: dmp_valid %b when the off count started", step, dmp_valid_at_fall));
  endtask

  // Core reset while locked, with the FFT model going on through it, and SLEEP_COMMAND in the first
  // clk_reg cycle after rst_core_n rises. The FFT model holds a complete window from its N-th sample
  // at the port until its carriers come back, or has a window open, cut after a given number of
  // samples once the window before it has come back. The off count must start after every carrier
  // of the FFT model has left the demapper port, and after the wake no sample may reach the FFT
  // port before a window start, also when a second core reset comes during the off count. The burst
  // then locks again, calibrates, and a sleep with the
  // context valid must end its drain and resume.
  task automatic run_reset_sleep(input string name, input int latency, input bit open, input int open_samples,
                                 input int hold, input int length, input int off_hold);
    bit ok;
    bit awake;
    bit reached;
    int done;
    int starts;
    int first;
    int falls;
    int rises;
    int release_cycle;
    int stop_cycle;
    int bound;
    int burst_first;
    int edges;
    int j;
    realtime at;
    logic [31:0] status;
    logic [31:0] unused;

    acquire(name, latency, ok);
    if (!ok) return;
    watchdog_ns = 40.0e6;
    reg_write(REG_SLEEP_LENGTH, 32'(length));
    reg_write(REG_WAKE_LEAD, 32'd2);

    // the reset point
    done = u_fft.windows_done;
    starts = u_smp.starts;
    first = 0;
    if (open) begin
      while (!(u_smp.starts > starts)) @(posedge clk_core);
      first = u_smp.count;
      while (!(u_smp.count >= first - 1 + open_samples)) @(posedge clk_core);
      if (!u_fft.queue_empty() || !u_fft.collecting || u_fft.carriers_sent != u_fft.windows_done * carriers) begin
        fail("reset: the window before the open one has not come back, or no window is open");
        return;
      end
    end else begin
      while (!(u_fft.windows_done > done)) @(posedge clk_core);
      @(posedge clk_core);
      if (u_fft.carriers_sent != (u_fft.windows_done - 1) * carriers) begin
        fail("reset: carriers of the complete window, or of the one before, are on the port");
        return;
      end
    end
    note($sformatf("reset: %0d-cycle core reset %s, %0d windows transformed", hold,
                   open ? $sformatf("%0d samples into an open window", u_smp.count - first + 1)
                        : "after a window's N-th sample", u_fft.windows_done));
    // the engine abandons a window still open at the next window start
    u_fft.allow_incomplete = open;
    falls = tuner_falls;
    rises = tuner_rises;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (hold) @(posedge clk_core);

    // the release a little after a clk_reg edge, with the write presented at once, so that it is
    // taken at the next edge, in the first clk_reg cycle after the release
    @(posedge clk_reg);
    #(1.0);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    u_host.hold_access(1'b1, REG_SLEEP_COMMAND, 32'd1, 8, unused, edges, ok);
    if (!ok || edges != 1) fail($sformatf("reset: SLEEP_COMMAND taken at clk_reg edge %0d after the release", edges));

    // The entry skips the boundary wait. The FFT model's carriers come back within its latency and
    // the 4-cycle pace, and the drain ends at most 8,192 cycles after the last sample that the block
    // sent after the release.
    bound = 1000 + (latency + 4 * carriers > CARRY_CYCLES ? latency + 4 * carriers : CARRY_CYCLES) + 200
            + $rtoi(5.0 * sleep_period / core_period);
    while (tuner_falls == falls && cycle - release_cycle < ENTRY_LIMIT_CYCLES) @(posedge clk_core);
    if (tuner_falls == falls) begin
      fail($sformatf("sleep after the reset: tuner_pwr_req still high %0d core cycles after the release",
                     cycle - release_cycle));
      return;
    end
    note($sformatf("sleep after the reset: off count started %0d core cycles after the release, bound %0d, %0d windows transformed",
                   tuner_fall_cycle - release_cycle, bound, u_fft.windows_done));
    if (tuner_fall_cycle - release_cycle > bound) fail("sleep after the reset: the entry took longer than the bound");
    check_entry("sleep after the reset");

    // a second core reset, inside the off count, which the window cut by the sleep outlasts
    if (off_hold > 0) begin
      repeat (4) @(posedge clk_sleep);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      repeat (off_hold) @(posedge clk_core);
      #(0.3 * core_period);
      rst_core_n = 1'b1;
      note($sformatf("off count: %0d-cycle core reset at sleep edge 4", off_hold));
    end

    off_time(rises, burst_first, awake);
    if (!awake) return;
    if (valid_in_off != 0) fail($sformatf("sleep after the reset: dmp_valid 1 at %0d sleep edges of the off count", valid_in_off));

    // the window cut by the stop stays held: the first FFT-port sample of the burst starts a window
    while (!(u_smp.count > burst_first) && $realtime < watchdog_ns) @(posedge clk_core);
    if (!u_smp.log_start[burst_first]) begin
      starts = u_smp.starts;
      while (!(u_smp.starts > starts) && u_smp.count < burst_first + 10 * case_symbol && $realtime < watchdog_ns)
        @(posedge clk_core);
      for (j = burst_first; j < u_smp.count && !u_smp.log_start[j]; j++) ;
      fail($sformatf("wake after the reset: %0d FFT-port samples before the first window start%s", j - burst_first,
                     j < u_smp.count ? "" : " (no start within ten symbols)"));
    end
    poll_state(STATE_LOCKED, 10.0 * case_symbol * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail("wake after the reset: no lock within 10 symbols");
      return;
    end
    note($sformatf("wake after the reset: locked, %0d window starts at the port, %0d windows abandoned", u_smp.starts,
                   u_fft.windows_dropped));

    // a sleep with the context valid
    calibration_wait(ok);
    if (!ok) return;
    #(0.4 * case_symbol * SAMPLE_NS);
    falls = tuner_falls;
    rises = tuner_rises;
    reg_write(REG_SLEEP_COMMAND, 32'd1);
    bound = latency + 4 * carriers + 200 + $rtoi(5.0 * sleep_period / core_period);
    while (tuner_falls == falls && cycle - last_sample_cycle < ENTRY_LIMIT_CYCLES) @(posedge clk_core);
    stop_cycle = last_sample_cycle;
    if (tuner_falls == falls) begin
      fail($sformatf("next sleep: tuner_pwr_req still high %0d core cycles after the stop, so the off count has not started",
                     cycle - stop_cycle));
      return;
    end
    note($sformatf("next sleep: off count started %0d core cycles after the stop, bound %0d", tuner_fall_cycle - stop_cycle,
                   bound));
    if (tuner_fall_cycle - stop_cycle > bound) fail("next sleep: the entry took longer than the bound");
    if (u_fft.collecting) fail("next sleep: entry inside an FFT window");
    check_entry("next sleep");
    valid_in_off = 0;
    off_time(rises, burst_first, awake);
    if (!awake) return;
    if (valid_in_off != 0) fail($sformatf("next sleep: dmp_valid 1 at %0d sleep edges of the off count", valid_in_off));
    poll_state(STATE_LOCKED, 4.0 * case_symbol * SAMPLE_NS, reached, at);
    if (!reached || u_smp.count <= burst_first) begin
      fail("next sleep: no lock after the wake-up");
      return;
    end
    note($sformatf("next sleep: locked %0.0f samples after burst start, states %05b",
                   (at - u_smp.log_time[burst_first]) / SAMPLE_NS, seen_states[4:0]));
    if (!seen_states[STATE_RESUME] || seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) begin
      fail($sformatf("next sleep: the burst after the wake-up did not resume (states %05b)", seen_states[4:0]));
    end
    reg_read(REG_STATUS, status);
    if (status[7] !== 1'b0 || status[4] !== 1'b1) fail($sformatf("next sleep: STATUS %08h after the resume", status));
  endtask

  // run selection: case, FFT latency, open window and its samples, reset cycles, sleep length
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_rate = $rtoi(7000.0 / core_period + 0.5);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    note($sformatf("core clock %0.3f ns, CORE_RATE %0d", core_period, core_rate));
    case (test_name)
      "complete_4k_g32":  run_reset_sleep("restart_4k_g32", 900, 1'b0, 0, 29, 20, 0);
      "complete_4k_g32b": run_reset_sleep("restart_4k_g32", 2500, 1'b0, 0, 2, 59, 0);
      "complete_4k_g4":   run_reset_sleep("restart_4k_g4", 1700, 1'b0, 0, 41, 33, 0);
      "complete_2k_g16":  run_reset_sleep("restart_2k_g16", 1200, 1'b0, 0, 17, 45, 0);
      "open_2k_g16":      run_reset_sleep("restart_2k_g16", 1500, 1'b1, 675, 23, 27, 0);
      "open_2k_g8":       run_reset_sleep("restart_2k_g8", 900, 1'b1, 1900, 5, 52, 0);
      "open_4k_g32":      run_reset_sleep("restart_4k_g32", 2000, 1'b1, 3000, 12, 38, 0);
      "open_2k_g32":      run_reset_sleep("restart", 2500, 1'b1, 200, 41, 20, 0);
      "open_4k_g32_off":  run_reset_sleep("restart_4k_g32", 1100, 1'b1, 1000, 8, 44, 19);
      default:            fail({"unknown test '", test_name, "'"});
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
