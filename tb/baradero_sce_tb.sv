module baradero_sce_tb;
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
  localparam logic [7:0] REG_TIMING         = 8'h11;
  localparam logic [7:0] REG_CFO            = 8'h12;
  localparam logic [7:0] REG_SYMBOLS        = 8'h13;
  localparam logic [7:0] REG_CALIBRATION    = 8'h14;
  localparam logic [31:0] ID_VALUE          = 32'h5CE0_0100;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h0000_4080;

  localparam logic [31:0] CONTROL_AFTER_REG_RESET = 32'h0;
  localparam logic [31:0] CALIBRATION_RESET       = 32'd9142857;

  // lock states
  localparam int STATE_IDLE   = 0;
  localparam int STATE_SEARCH = 1;
  localparam int STATE_VERIFY = 2;
  localparam int STATE_LOCKED = 3;
  localparam int STATE_RESUME = 4;

  localparam realtime SAMPLE_NS        = 109.375;
  localparam realtime NOMINAL_SLEEP_NS = 30517.578;
  localparam real     CYCLES_PER_SAMPLE = 525.0 / 64.0;
  localparam int      FFT_LATENCY = 64;

  // adc source modes
  localparam int ADC_IDLE         = 0;
  localparam int ADC_NOMINAL_FILE = 1;
  localparam int ADC_NOMINAL_PATTERN = 2;
  localparam int ADC_BURST_PATTERN   = 3;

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
  realtime last_core_edge;
  bit      started;
  string   test_name;
  realtime watchdog_ns;

  initial begin
    errors = 0;
    cycle = 0;
    started = 1'b0;
    watchdog_ns = 1.0e6;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    last_core_edge = $realtime;
  end

  // adc captures by core edge
  localparam int CAPTURE_DEPTH = 1 << 19;
  int      capture_count;
  int      capture_cycle [CAPTURE_DEPTH];
  bit      capture_tie   [CAPTURE_DEPTH];
  realtime last_capture_time;

  initial begin
    capture_count = 0;
    last_capture_time = -1.0;
  end

  always @(posedge clk_adc) begin
    if (adc_valid && capture_count < CAPTURE_DEPTH) begin
      capture_cycle[capture_count] = cycle;
      capture_tie[capture_count] = (last_core_edge == $realtime);
      last_capture_time = $realtime;
      capture_count++;
    end
  end

  always @(posedge clk_core) begin
    if (capture_count > 0 && last_capture_time == $realtime) capture_tie[capture_count - 1] = 1'b1;
  end

  // unknown outputs
  int unknown_reports;
  initial unknown_reports = 0;

  always @(negedge clk_core) begin
    if ($realtime > 50.0) begin
      if ($isunknown({fft_smp_i, fft_smp_q, fft_smp_valid, fft_smp_start, dmp_yh_i, dmp_yh_q, dmp_h2,
                      dmp_valid, dmp_first, dmp_pilot, dmp_tps, reg_ack, reg_rdata, tuner_pwr_req, scan_out})) begin
        if (unknown_reports < 5) begin
          fail($sformatf("unknown output: smp %b%b %h %h dmp %b%b%b%b %h %h %h reg %b %h tuner %b scan %h",
                         fft_smp_valid, fft_smp_start, fft_smp_i, fft_smp_q, dmp_valid, dmp_first, dmp_pilot,
                         dmp_tps, dmp_yh_i, dmp_yh_q, dmp_h2, reg_ack, reg_rdata, tuner_pwr_req, scan_out));
        end else begin
          errors++;
        end
        unknown_reports++;
      end
    end
  end

  // valids low in core reset and while the core clock is stopped
  bit quiet;
  bit core_in_reset;
  int quiet_reports;

  initial begin
    quiet = 1'b0;
    core_in_reset = 1'b0;
    quiet_reports = 0;
  end

  always @(negedge clk_core) begin
    if ((quiet || core_in_reset) && (fft_smp_valid === 1'b1 || dmp_valid === 1'b1)) begin
      if (quiet_reports < 5) begin
        fail($sformatf("fft_smp_valid %b dmp_valid %b while %s", fft_smp_valid, dmp_valid,
                       core_in_reset ? "rst_core_n is low" : "the core clock is stopped"));
      end else begin
        errors++;
      end
      quiet_reports++;
    end
  end

  // sleep clock edges
  int sleep_edges;
  initial sleep_edges = 0;
  always @(posedge clk_sleep) sleep_edges++;

  // sleep edges by core cycle, for the calibration windows
  localparam int EDGE_DEPTH = 4096;
  bit      edge_log_on;
  int      edge_count;
  int      edge_cycle [EDGE_DEPTH];
  realtime edge_lead  [EDGE_DEPTH];

  initial begin
    edge_log_on = 1'b0;
    edge_count = 0;
  end

  always @(posedge clk_sleep) begin
    if (edge_log_on && edge_count < EDGE_DEPTH) begin
      edge_cycle[edge_count] = cycle;
      edge_lead[edge_count] = $realtime - last_core_edge;
      edge_count++;
    end
  end

  // tuner power request
  int      tuner_falls;
  int      tuner_rises;
  realtime tuner_fall_time;
  realtime tuner_rise_time;
  int      tuner_fall_edge;
  int      tuner_rise_edge;
  bit      entry_check;
  bit      entry_allow_partial;

  initial begin
    tuner_falls = 0;
    tuner_rises = 0;
    tuner_fall_time = 0;
    tuner_rise_time = 0;
    entry_check = 1'b0;
    entry_allow_partial = 1'b0;
  end

  always @(negedge tuner_pwr_req) begin
    if (started) begin
      tuner_falls++;
      tuner_fall_time = $realtime;
      tuner_fall_edge = sleep_edges;
      if (entry_check) begin
        check_sleep_entry();
        quiet = 1'b1;
      end
    end
  end

  always @(posedge tuner_pwr_req) begin
    if (started) begin
      tuner_rises++;
      tuner_rise_time = $realtime;
      tuner_rise_edge = sleep_edges;
    end
  end

  // sleep entry at a window end, every carrier back out
  function automatic void check_sleep_entry();
    int carriers_in;
    int carriers_out;
    if (fft_smp_valid !== 1'b0) fail("fft_smp_valid high as tuner_pwr_req falls");
    if (dmp_valid !== 1'b0) fail("dmp_valid high as tuner_pwr_req falls");
    if (u_fft.collecting && !entry_allow_partial) begin
      fail($sformatf("sleep inside an FFT window, after %0d of %0d samples", u_fft.window_count, u_fft.fft_size));
    end
    if (!u_fft.queue_empty()) begin
      fail($sformatf("sleep with %0d carriers still due from the FFT", u_fft.queue_tail - u_fft.queue_head));
    end
    carriers_in = u_fft.carriers_sent;
    carriers_out = u_dmp.count;
    if (carriers_in != carriers_out) begin
      fail($sformatf("sleep with %0d carriers into the block and %0d out of the demapper port", carriers_in, carriers_out));
    end
    note($sformatf("sleep entry: %0d windows, %0d carriers in, %0d out, %0d samples since the last window start",
                   u_fft.windows_done, carriers_in, carriers_out, u_fft.smp_since_start));
  endfunction

  // symbol geometry
  function automatic int fft_size_of(input bit mode_4k);
    return mode_4k ? 4096 : 2048;
  endfunction

  function automatic int guard_of(input bit mode_4k, input int guard);
    return (mode_4k ? 128 : 64) << guard;
  endfunction

  function automatic int last_carrier_of(input bit mode_4k);
    return mode_4k ? 3408 : 1704;
  endfunction

  function automatic int symbol_of(input bit mode_4k, input int guard);
    return fft_size_of(mode_4k) + guard_of(mode_4k, guard);
  endfunction

  function automatic int symbol_cycles(input bit mode_4k, input int guard);
    return $rtoi(symbol_of(mode_4k, guard) * CYCLES_PER_SAMPLE + 0.5);
  endfunction

  // test case
  logic [31:0] params [32];
  logic [35:0] carrier_file [1 << 16];
  logic [23:0] smp_expected [1 << 17];
  bit          case_mode;
  int          case_guard;
  int          case_sco;
  int          case_cfo;
  int          case_thr_hi;
  int          case_thr_lo;
  int          case_adc_count;
  int          case_smp_count;
  int          case_car_count;
  int          case_dmp_count;
  int          case_offset;
  int          case_symbol;
  int          case_true_cfo;
  bit          case_periodic;
  bit          case_symbol_aligned;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int signed_bits(input logic [31:0] value, input int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  function automatic int word(input int index);
    return int'(params[index]);
  endfunction

  // case files
  task automatic load_case(input string name, input bit need_adc, input bit need_smp, input bit need_car,
                           input bit need_dmp, output bit ok);
    string dir;
    string path;
    int i;

    ok = 1'b0;
    dir = {"tests/cases/", name, "/"};
    path = {dir, "params.hex"};
    if (!file_exists(path)) begin
      fail({"case ", name, ": ", path, " is missing"});
      return;
    end
    for (i = 0; i < 32; i++) params[i] = 32'hFFFF_FFFF;
    $readmemh(path, params);
    for (i = 0; i < 13; i++) begin
      if (params[i] === 32'hFFFF_FFFF || $isunknown(params[i])) begin
        fail($sformatf("case %s: params.hex has no word %0d", name, i));
        return;
      end
    end
    case_mode = params[0][0];
    case_guard = int'(params[1][1:0]);
    case_sco = signed_bits(params[2], 16);
    case_cfo = signed_bits(params[3], 24);
    case_thr_hi = int'(params[4][7:0]);
    case_thr_lo = int'(params[5][7:0]);
    case_adc_count = word(6);
    case_smp_count = word(7);
    case_car_count = word(8);
    case_dmp_count = word(9);
    case_offset = word(10);
    case_symbol = word(11);
    case_true_cfo = signed_bits(params[12], 24);
    if (case_symbol != symbol_of(case_mode, case_guard)) begin
      fail($sformatf("case %s: symbol length %0d does not match mode %0d guard %0d", name, case_symbol,
                     case_mode, case_guard));
      return;
    end

    if (need_adc) begin
      path = {dir, "adc.hex"};
      if (!file_exists(path)) begin
        fail({"case ", name, ": ", path, " is missing"});
        return;
      end
      if (case_adc_count <= 0 || case_adc_count > (1 << 17)) begin
        fail($sformatf("case %s: %0d adc samples is outside what the source holds", name, case_adc_count));
        return;
      end
      $readmemh(path, u_adc.file_samples, 0, case_adc_count - 1);
      u_adc.file_length = case_adc_count;
      case_periodic = params[24] !== 32'hFFFF_FFFF && word(24) > 0 && case_adc_count % word(24) == 0
                      && word(24) % (4 * case_symbol) == 0;
      case_symbol_aligned = case_adc_count % case_symbol == 0;
    end

    if (need_smp) begin
      path = {dir, "fft_smp.hex"};
      if (!file_exists(path)) begin
        fail({"case ", name, ": ", path, " is missing"});
        return;
      end
      if (case_smp_count <= 0 || case_smp_count > (1 << 17)) begin
        fail($sformatf("case %s: %0d expected samples is outside what the bench holds", name, case_smp_count));
        return;
      end
      $readmemh(path, smp_expected, 0, case_smp_count - 1);
    end

    if (need_car) begin
      path = {dir, "carriers.hex"};
      if (!file_exists(path)) begin
        fail({"case ", name, ": ", path, " is missing"});
        return;
      end
      if (case_car_count <= 0 || case_car_count > (1 << 16) || case_car_count % (last_carrier_of(case_mode) + 1) != 0) begin
        fail($sformatf("case %s: %0d carriers is not a whole number of symbols the bench holds", name, case_car_count));
        return;
      end
      $readmemh(path, carrier_file, 0, case_car_count - 1);
    end

    if (need_dmp) begin
      path = {dir, "dmp.hex"};
      if (!file_exists(path)) begin
        fail({"case ", name, ": ", path, " is missing"});
        return;
      end
      if (case_dmp_count <= 0 || case_dmp_count > (1 << 16)) begin
        fail($sformatf("case %s: %0d demapper words is outside what the bench holds", name, case_dmp_count));
        return;
      end
      $readmemh(path, u_dmp.expected, 0, case_dmp_count - 1);
      u_dmp.expected_count = case_dmp_count;
    end

    note($sformatf("case %s: %0dK, guard %0d, sco %0d, offset %0d, symbol %0d, %0d adc samples, periodic %0d", name,
                   case_mode ? 4 : 2, case_guard, case_sco, case_offset, case_symbol, case_adc_count, case_periodic));
    ok = 1'b1;
  endtask

  // register port
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    u_host.write(addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    u_host.read(addr, data);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%02h) reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
    end
  endtask

  task automatic configure(input bit mode_4k, input int guard, input bit run, input int thr_hi,
                           input int thr_lo, input int sco);
    reg_write(REG_THRESHOLD, {16'd0, 8'(thr_lo), 8'(thr_hi)});
    reg_write(REG_SCO, {16'd0, 16'(sco)});
    reg_write(REG_CONTROL, {28'd0, 2'(guard), mode_4k, run});
  endtask

  // lock state from STATUS
  int      seen_states;
  realtime state_time [8];

  task automatic read_state(output int state, output logic [31:0] status);
    reg_read(REG_STATUS, status);
    state = int'(status[3:1]);
    if (state < 8 && !seen_states[state]) state_time[state] = $realtime;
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

  function automatic void clear_states();
    seen_states = 0;
  endfunction

  // The status registers keep the snapshot from before a sleep until the burst resumes and
  // STATUS.sleeping falls, so lock states count only from then on.
  task automatic wait_awake(input realtime limit_ns, output bit awake);
    logic [31:0] status;
    realtime begin_time;
    begin_time = $realtime;
    awake = 1'b0;
    while ($realtime - begin_time < limit_ns) begin
      reg_read(REG_STATUS, status);
      if (status[5] === 1'b0) begin
        awake = 1'b1;
        clear_states();
        seen_states[status[3:1]] = 1'b1;
        state_time[status[3:1]] = $realtime;
        return;
      end
    end
    fail($sformatf("STATUS still shows sleeping %0.1f us after the wake-up", limit_ns / 1000.0));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // power-on
  task automatic power_on(input realtime sleep_ns);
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
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  // closed loop through the fft model
  task automatic start_closed_loop(input int phase, input bit loop);
    u_fft.collecting = 1'b0;
    u_fft.fft_size = fft_size_of(case_mode);
    u_fft.last_carrier = last_carrier_of(case_mode);
    u_fft.latency = FFT_LATENCY;
    u_fft.slot_phase = phase;
    u_fft.rotate_phase = 1'b1;
    u_fft.transform_enable = 1'b1;
    u_dmp.carriers_per_symbol = last_carrier_of(case_mode) + 1;
    u_smp.pattern_check = 1'b0;
    u_adc.file_loop = loop;
    u_adc.file_ended = 1'b0;
    u_adc.content_shift = 0;
    u_adc.time_origin = $realtime + 2.0 * adc_period;
    u_adc.valid_phase = 1;
    u_adc.resync = 1'b1;
    adc_clock_on = 1'b1;
    u_adc.mode = ADC_NOMINAL_FILE;
  endtask

  // The rotation keeps the magnitude of a sample within one LSB, so fft-port samples are matched
  // to adc samples by magnitude.
  function automatic bit magnitude_match(input logic [23:0] port_value, input logic [23:0] adc_value);
    real port_magnitude;
    real adc_magnitude;
    real i_value;
    real q_value;
    i_value = real'($signed(port_value[23:12]));
    q_value = real'($signed(port_value[11:0]));
    port_magnitude = $sqrt(i_value * i_value + q_value * q_value);
    i_value = real'($signed(adc_value[23:12]));
    q_value = real'($signed(adc_value[11:0]));
    adc_magnitude = $sqrt(i_value * i_value + q_value * q_value);
    // saturated rail
    if (port_value[23:12] == 12'h7FF || port_value[23:12] == 12'h800 || port_value[11:0] == 12'h7FF
        || port_value[11:0] == 12'h800) begin
      return adc_magnitude >= 2046.0 && port_magnitude - adc_magnitude <= 1.01;
    end
    return (port_magnitude - adc_magnitude <= 1.01) && (adc_magnitude - port_magnitude <= 1.01);
  endfunction

  // start of the adc run behind the port
  function automatic bit find_chain(input int out_first, input int sent_first, input int sent_last,
                                    output int skip, output int sent_match);
    int candidates;
    int offset;
    int m;
    int t;
    bit all;
    skip = 0;
    sent_match = 0;
    for (offset = 0; offset <= 3; offset++) begin
      candidates = 0;
      for (m = sent_first; m <= sent_last; m++) begin
        all = 1'b1;
        for (t = 0; t < 32; t++) begin
          if (out_first + offset + t >= u_smp.count || m + t >= u_adc.sent_count) begin
            all = 1'b0;
            break;
          end
          if (!magnitude_match(u_smp.log_value[out_first + offset + t], u_adc.sent_value[m + t])) begin
            all = 1'b0;
            break;
          end
        end
        if (all) begin
          candidates++;
          sent_match = m;
        end
      end
      if (candidates == 1) begin
        skip = offset;
        return 1'b1;
      end
      if (candidates > 1) return 1'b0;
    end
    return 1'b0;
  endfunction

  // no sample lost or repeated
  function automatic int verify_chain(input int out_from, input int sent_from, input int out_to, input string what);
    int j;
    int m;
    int misses;
    misses = 0;
    for (j = out_from; j < out_to; j++) begin
      m = sent_from + (j - out_from);
      if (m >= u_adc.sent_count) begin
        fail($sformatf("%s: fft-port sample %0d has no adc sample behind it", what, j));
        return misses + 1;
      end
      if (!magnitude_match(u_smp.log_value[j], u_adc.sent_value[m])) begin
        if (misses == 0) begin
          fail($sformatf("%s: fft-port sample %0d (%06h) is not adc sample %0d (%06h): a sample was lost or repeated",
                         what, j, u_smp.log_value[j], m, u_adc.sent_value[m]));
        end else begin
          errors++;
        end
        misses++;
      end
    end
    return misses;
  endfunction

  function automatic int centred(input int value, input int length);
    int position;
    position = ((value % length) + length) % length;
    if (position >= length / 2) position -= length;
    return position;
  endfunction

  // window starts against the case grid, by adc sample
  function automatic int check_windows_chain(input int out_from, input int out_to, input int out_base,
                                             input int sent_base, input string what);
    int j;
    int m;
    int position;
    int windows;
    windows = 0;
    for (j = out_from; j < out_to; j++) begin
      if (u_smp.log_start[j]) begin
        m = sent_base + (j - out_base);
        if (m < 0 || m >= u_adc.sent_count) begin
          fail($sformatf("%s: window start at fft-port sample %0d has no adc sample behind it", what, j));
          continue;
        end
        position = centred(u_adc.sent_content[m] - case_offset, case_symbol);
        if (position < -word(21) || position > word(22)) begin
          fail($sformatf("%s: window starts %0d samples from the useful part, limits -%0d and +%0d", what,
                         position, word(21), word(22)));
        end
        windows++;
      end
    end
    return windows;
  endfunction

  // window starts against the case grid, by port count
  function automatic int check_windows_count(input int out_from, input int out_to, input int out_base,
                                             input string what);
    int j;
    int windows;
    real reference;
    real position;
    reference = out_base + 2.0 + case_offset / (1.0 + case_sco / 16777216.0);
    windows = 0;
    for (j = out_from; j < out_to; j++) begin
      if (u_smp.log_start[j]) begin
        position = j - reference;
        position = position - case_symbol * $floor(position / case_symbol + 0.5);
        if (position < -word(21) - 0.5 || position > word(22) + 0.5) begin
          fail($sformatf("%s: window starts %0.1f samples from the useful part, limits -%0d and +%0d", what,
                         position, word(21), word(22)));
        end
        windows++;
      end
    end
    return windows;
  endfunction

  task automatic stop_adc();
    u_adc.mode = ADC_IDLE;
    repeat (2) @(posedge clk_adc);
    adc_clock_on = 1'b0;
  endtask

  task automatic restart_adc(input int mode, input int valid_phase, input int content_jump);
    u_adc.content_shift += content_jump;
    u_adc.valid_phase = valid_phase;
    u_adc.resync = 1'b1;
    adc_clock_on = 1'b1;
    u_adc.mode = mode;
  endtask

  // The entry takes at most one symbol of boundary wait, the drain of the last window's carriers,
  // 16 quiet cycles and four sleep edges of handshake.
  function automatic realtime entry_bound(input bit boundary_wait);
    real cycles;
    cycles = (boundary_wait ? symbol_cycles(case_mode, case_guard) : 0) + FFT_LATENCY
             + 4 * (last_carrier_of(case_mode) + 1) + 200;
    return cycles * core_period + 6.0 * reg_period + 5.0 * sleep_period;
  endfunction

  // sleep and wake-up
  // With compress above 1 the sleep clock runs that much faster through the middle of the off count,
  // and the signal is moved on by the time that this part of the count stands for.
  task automatic sleep_cycle(input int off_cycles, input int lead, input real adc_delay_cycles, input int valid_phase,
                             input int content_jump, input int adc_mode, input realtime entry_limit,
                             input bit allow_partial, input int compress, output bit ok);
    int falls;
    int rises;
    int fast_cycles;
    int off_edges;
    realtime command_time;
    realtime normal_period;
    realtime skipped;
    logic [31:0] status;

    ok = 1'b0;
    reg_write(REG_SLEEP_LENGTH, 32'(off_cycles));
    reg_write(REG_WAKE_LEAD, 32'(lead));
    falls = tuner_falls;
    rises = tuner_rises;
    entry_allow_partial = allow_partial;
    entry_check = 1'b1;
    command_time = $realtime;
    reg_write(REG_SLEEP_COMMAND, 32'd1);

    while (tuner_falls == falls && $realtime - command_time < entry_limit) @(posedge clk_reg);
    entry_check = 1'b0;
    if (tuner_falls == falls) begin
      fail($sformatf("tuner_pwr_req still high %0.1f us after the sleep command", entry_limit / 1000.0));
      return;
    end
    note($sformatf("tuner_pwr_req fell %0.2f us after the sleep command (bound %0.2f us)",
                   (tuner_fall_time - command_time) / 1000.0, entry_limit / 1000.0));

    stop_adc();
    #(3.0 * sleep_period);
    reg_read(REG_STATUS, status);
    if (status[5] !== 1'b1) fail($sformatf("STATUS %08h does not show sleeping while the core clock is stopped", status));

    skipped = 0;
    fast_cycles = off_cycles - lead - 16;
    if (compress > 1 && fast_cycles > 0) begin
      normal_period = sleep_period;
      @(posedge clk_sleep);
      sleep_period = normal_period / compress;
      repeat (fast_cycles) @(posedge clk_sleep);
      sleep_period = normal_period;
      skipped = fast_cycles * (normal_period - normal_period / compress);
    end

    while (tuner_rises == rises && sleep_edges - tuner_fall_edge < off_cycles + 12) @(posedge clk_sleep);
    if (tuner_rises == rises) begin
      fail("tuner_pwr_req did not rise within the off length");
      quiet = 1'b0;
      return;
    end
    off_edges = tuner_rise_edge - tuner_fall_edge;
    if (off_edges < off_cycles - lead - 1 || off_edges > off_cycles - lead + 4) begin
      fail($sformatf("tuner_pwr_req rose %0d sleep edges after it fell, expected %0d less the lead of %0d",
                     off_edges, off_cycles, lead));
    end

    // core clock stopped until the count ends
    fork
      begin
        #((lead > 1 ? lead - 1 : 0) * sleep_period);
        quiet = 1'b0;
      end
    join_none

    #(adc_delay_cycles * sleep_period);
    restart_adc(adc_mode, valid_phase, content_jump + $rtoi(skipped / SAMPLE_NS + 0.5));
    ok = 1'b1;
  endtask

  // calibration
  task automatic calibration_check();
    logic [31:0] value;
    real expected;
    real measured;
    int polls;
    value = CALIBRATION_RESET;
    polls = 0;
    while (value[23:0] == CALIBRATION_RESET[23:0] && polls < 100000) begin
      #(20.0 * sleep_period);
      reg_read(REG_CALIBRATION, value);
      polls += 20;
      if (polls > 2500) break;
    end
    expected = sleep_period / SAMPLE_NS * (1.0 - case_sco / 16777216.0) * 32768.0;
    measured = real'(value[23:0]);
    note($sformatf("calibration %0.5f samples per sleep cycle, true %0.5f", measured / 32768.0, expected / 32768.0));
    if (value[23:0] == CALIBRATION_RESET[23:0]) begin
      fail("no calibration window completed within 2,500 sleep cycles");
    end else if (measured < expected - 64.0 || measured > expected + 64.0) begin
      fail($sformatf("CALIBRATION reads %0.0f, true %0.0f (Q9.15)", measured, expected));
    end
  endtask

  // fft-port samples before a core cycle, from the log position given
  function automatic int samples_before(input int at_cycle, input int from);
    int j;
    j = from;
    while (j < u_smp.count && u_smp.log_cycle[j] < at_cycle) j++;
    return j;
  endfunction

  // A tick is seen in the cycle that begins with the second core edge after the sleep edge, and its
  // phase is the number of core cycles since the cycle after the last fft_smp_valid before it.
  function automatic int tick_phase(input int tick_cycle, input int samples);
    if (samples == 0) return 31;
    return tick_cycle - u_smp.log_cycle[samples - 1] - 1 > 31 ? 31 : tick_cycle - u_smp.log_cycle[samples - 1] - 1;
  endfunction

  // window value in 1/32 sample over the ticks of two logged sleep edges, with the tick a given
  // number of core edges after its sleep edge
  function automatic int window_value(input int first_edge, input int last_edge, input int delay);
    int start_cycle;
    int end_cycle;
    int start_samples;
    int end_samples;
    int delta;
    start_cycle = edge_cycle[first_edge] + delay;
    end_cycle = edge_cycle[last_edge] + delay;
    start_samples = samples_before(start_cycle, 0);
    end_samples = samples_before(end_cycle, start_samples);
    delta = tick_phase(end_cycle, end_samples) - tick_phase(start_cycle, start_samples);
    return 32 * (end_samples - start_samples) + ((delta * 3995 + 512) >>> 10);
  endfunction

  // Two calibration windows from an even sample stream. The sleep clock runs a little slower than
  // 2.6 samples, so that the second window ends six core cycles later in the sample period than it
  // starts and its phase term (23) sets the low bits of its value. The first window after reset
  // loads CALIBRATION with its value, and the second moves it a quarter of the way to its own, both
  // exactly. A tick one cycle later than the two-flop synchronizer gives is also accepted.
  task automatic calibration_exact();
    int stream_first;
    int first_edge;
    int w;
    int d;
    int bound;
    int value;
    int expected [2];
    logic [31:0] read;
    realtime normal_period;

    normal_period = sleep_period;
    sleep_period = 284.407;
    #(4.0 * normal_period);
    edge_count = 0;
    edge_log_on = 1'b1;
    #(10.0 * sleep_period);
    stream_first = u_smp.count;
    u_adc.time_origin = $realtime;
    u_adc.valid_phase = 1;
    u_adc.resync = 1'b1;
    u_adc.mode = ADC_NOMINAL_PATTERN;
    wait (u_smp.count > stream_first);

    // the first window starts at the first tick after the first sample
    first_edge = 0;
    forever begin
      wait (edge_count > first_edge);
      if (edge_cycle[first_edge] + 2 > u_smp.log_cycle[stream_first]) break;
      first_edge++;
    end

    for (w = 0; w < 2; w++) begin
      wait (edge_count > first_edge + 1024 * (w + 1) + 3);
      #(10.0 * reg_period);
      for (d = 0; d < 2; d++) begin
        value = window_value(first_edge + 1024 * w, first_edge + 1024 * (w + 1), d + 2);
        expected[d] = (w == 0) ? value : expected[d] + ((value - expected[d] + 2) >>> 2);
      end
      reg_read(REG_CALIBRATION, read);
      note($sformatf("calibration window %0d: CALIBRATION %0d, expected %0d (%0d with the tick a cycle later)", w, read,
                     expected[0], expected[1]));
      if (read !== 32'(expected[0]) && read !== 32'(expected[1])) begin
        fail($sformatf("CALIBRATION reads %0d after window %0d, expected %0d or %0d", read, w, expected[0], expected[1]));
      end
    end
    // a sleep edge on a core edge would leave its cycle to the order of events
    for (w = 0; w < 3; w++) begin
      bound = first_edge + 1024 * w;
      if (edge_lead[bound] < 0.001 || edge_lead[bound] > core_period - 0.001) fail($sformatf("calibration window bound %0d: the sleep edge falls on a core edge", w));
    end
    u_adc.mode = ADC_IDLE;
    edge_log_on = 1'b0;
    sleep_period = normal_period;
    #(2.0 * sleep_period);
  endtask

  // acquisition from power-on
  task automatic acquire(input string name, input int loop_need, input bit need_sco_zero, input int phase,
                         input realtime sleep_ns, output bit ok, output realtime lock_time, output realtime start_time);
    bit loaded;
    bit reached;
    bit loop;
    int deadline;
    ok = 1'b0;
    lock_time = 0;
    start_time = 0;
    power_on(sleep_ns);
    load_case(name, 1'b1, 1'b0, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    loop = 1'b0;
    if (loop_need == 1) begin
      if (!case_periodic) begin
        fail($sformatf("case %s is not periodic (word 24), so it cannot be played across an off time", name));
        return;
      end
      loop = 1'b1;
    end else if (loop_need == 2) begin
      loop = case_periodic || case_symbol_aligned;
    end
    if (need_sco_zero && case_sco != 0) begin
      fail($sformatf("case %s: this run needs sco = 0 to follow samples through the port", name));
      return;
    end
    configure(case_mode, case_guard, 1'b1, case_thr_hi, case_thr_lo, case_sco);
    #(2000.0);
    start_closed_loop(phase, loop);
    wait (u_adc.sent_count > 0);
    start_time = u_adc.sent_time[0];
    // Word 20 of a periodic case bounds the lock after burst start, so the first lock gets 10 symbols.
    deadline = case_periodic ? 10 * case_symbol : word(20);
    clear_states();
    poll_state(STATE_LOCKED, (deadline + 200) * SAMPLE_NS, reached, lock_time);
    if (!reached) begin
      fail($sformatf("case %s: no lock within %0d samples of the first", name, deadline));
      return;
    end
    note($sformatf("case %s: locked %0.0f samples (%0.2f symbols) after the first sample", name,
                   (lock_time - start_time) / SAMPLE_NS, (lock_time - start_time) / (case_symbol * SAMPLE_NS)));
    if (lock_time - start_time > deadline * SAMPLE_NS) begin
      fail($sformatf("case %s: lock after %0.0f samples, deadline %0d", name, (lock_time - start_time) / SAMPLE_NS, deadline));
    end
    ok = 1'b1;
  endtask

  // runs

  task automatic run_workload();
    int first;
    int burst_samples;
    int j;
    int k;
    int latency;
    int fixed_latency;
    int measured;
    int out_base;
    int windows;
    real per_sample;
    real per_carrier;
    logic [31:0] status;
    bit loaded;
    bit reached;
    realtime lock_at;
    realtime begin_time;

    watchdog_ns = 8.0e6;
    power_on(NOMINAL_SLEEP_NS);

    // sample burst
    configure(1'b0, 0, 1'b0, 128, 64, 0);
    #(2000.0);
    u_smp.pattern_check = 1'b1;
    u_smp.pattern_floor = 0;
    u_smp.zeros_allowed = 2;
    first = u_smp.count;
    burst_samples = 24;
    u_adc.time_origin = $realtime;
    u_adc.resync = 1'b1;
    u_adc.burst_left = burst_samples;
    u_adc.mode = ADC_BURST_PATTERN;
    for (j = 0; j < 2000 && u_smp.count < first + burst_samples; j++) @(posedge clk_core);
    wait_cycles(300);
    if (u_smp.count - first != burst_samples) begin
      fail($sformatf("burst of %0d adc samples gave %0d fft-port samples", burst_samples, u_smp.count - first));
    end else begin
      per_sample = real'(u_smp.log_cycle[first + burst_samples - 1] - u_smp.log_cycle[first]) / (burst_samples - 1);
      $display("FIGURE cycles_per_sample %0.3f", per_sample);
    end
    for (j = 0; j < 3; j++) reg_read(REG_STATUS, status);
    if (status[6] !== 1'b0) fail("the elastic buffer filled during the 24-sample burst (STATUS overflow set)");

    // The latency runs from the cycle in which the read side sees a sample, two core edges after its
    // adc edge through the pointer synchronizer, to fft_smp_valid.
    u_adc.valid_phase = 2;
    first = u_smp.count;
    u_adc.mode = ADC_NOMINAL_PATTERN;
    for (j = 0; j < 2000 && u_smp.count < first + 64; j++) @(posedge clk_core);
    u_adc.mode = ADC_IDLE;
    wait_cycles(300);
    if (u_smp.count != capture_count) begin
      fail($sformatf("%0d adc samples taken but %0d fft-port samples out", capture_count, u_smp.count));
    end
    fixed_latency = -1;
    measured = 0;
    for (j = first; j < first + 64 && j < u_smp.count; j++) begin
      if (capture_tie[j]) continue;
      latency = u_smp.log_cycle[j] - (capture_cycle[j] + 2);
      if (fixed_latency < 0) fixed_latency = latency;
      if (latency != fixed_latency) fail($sformatf("sample %0d: latency %0d cycles, others %0d", j, latency, fixed_latency));
      measured++;
    end
    if (measured < 32) begin
      fail("too few samples to measure the sample latency");
    end else begin
      $display("FIGURE sample_latency_cycles %0d", fixed_latency);
      if (fixed_latency > 12) fail($sformatf("sample latency %0d cycles exceeds 12", fixed_latency));
    end

    // 4K carrier symbol
    load_traffic("carriers_4k", loaded);
    if (!loaded) return;
    configure(1'b1, case_guard, 1'b0, 128, 64, 0);
    wait_cycles(5000);
    u_dmp.carriers_per_symbol = 3409;
    k = u_dmp.symbols;
    queue_file_symbol(0, cycle + 10, 0);
    for (j = 0; j < 20000 && u_dmp.symbols <= k; j++) @(posedge clk_core);
    if (u_dmp.symbols <= k) begin
      fail("the 4K symbol did not come out of the demapper port");
    end else begin
      per_carrier = real'(u_dmp.last_symbol_last_cycle - u_dmp.last_symbol_first_cycle) / 3408.0;
      $display("FIGURE cycles_per_carrier %0.3f", per_carrier);
    end

    // nominal rate, closed loop
    load_case("workload", 1'b1, 1'b0, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    configure(case_mode, case_guard, 1'b1, case_thr_hi, case_thr_lo, case_sco);
    wait_cycles(5000);
    out_base = u_smp.count;
    start_closed_loop(3, 1'b0);
    wait (u_adc.sent_count > capture_count - 1 && u_adc.mode == ADC_NOMINAL_FILE);
    begin_time = $realtime;
    clear_states();
    poll_state(STATE_LOCKED, (word(20) + 200) * SAMPLE_NS, reached, lock_at);
    if (!reached) begin
      fail($sformatf("no lock within %0d samples at the nominal rate (word 20)", word(20)));
      return;
    end
    wait (u_adc.file_ended);
    wait_cycles(2000);
    windows = check_windows_count(out_base, u_smp.count, out_base, "workload");
    if (windows < 2) fail($sformatf("workload: %0d windows after lock", windows));
    if (u_dmp.symbols - k < 2) fail("fewer than two symbols out of the demapper port in closed loop");
    note($sformatf("workload: lock after %0.0f samples, %0d windows, %0d symbols out", (lock_at - begin_time) / SAMPLE_NS,
                   windows, u_dmp.symbols - k - 1));
  endtask

  // bit-exact sample path
  task automatic samples_case(input string name);
    bit loaded;
    int j;
    int shown;
    int mismatches;
    int base;

    load_case(name, 1'b1, 1'b1, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    configure(case_mode, case_guard, 1'b0, case_thr_hi, case_thr_lo, case_sco);
    reg_write(REG_CONTEXT_CFO, 32'(case_cfo) & 32'h00FF_FFFF);
    reg_write(REG_CONTEXT_MISC, 32'h0001_0000);
    #(3000.0);

    base = u_smp.count;
    u_adc.file_loop = 1'b0;
    u_adc.file_ended = 1'b0;
    u_adc.content_shift = 0;
    u_adc.time_origin = $realtime + 2.0 * adc_period;
    u_adc.valid_phase = 0;
    u_adc.resync = 1'b1;
    u_adc.mode = ADC_NOMINAL_FILE;
    wait (u_adc.file_ended);
    wait_cycles(500);
    u_adc.mode = ADC_IDLE;

    mismatches = 0;
    shown = 0;
    for (j = 0; base + j < u_smp.count && j < case_smp_count; j++) begin
      if (u_smp.log_value[base + j] !== smp_expected[j]) begin
        if (shown < 10) begin
          fail($sformatf("%s: fft-port sample %0d is %06h, expected %06h", name, j, u_smp.log_value[base + j], smp_expected[j]));
          shown++;
        end else begin
          errors++;
        end
        mismatches++;
      end
    end
    if (u_smp.count - base != case_smp_count) begin
      fail($sformatf("%s: %0d fft-port samples, expected %0d", name, u_smp.count - base, case_smp_count));
    end
    note($sformatf("%s: %0d samples compared, %0d differ", name, j, mismatches));
  endtask

  task automatic run_samples_2k();
    watchdog_ns = 4.0e6;
    power_on(NOMINAL_SLEEP_NS / 16.0);
    samples_case("samples_2k");

    // core reset clears the rotator phase
    rst_core_n = 1'b0;
    #(20.0 * core_period);
    rst_core_n = 1'b1;
    #(3000.0);
    samples_case("samples_2k_slow");
  endtask

  task automatic run_carriers(input string name);
    bit loaded;
    int carriers;
    int symbols;
    int period;
    int begin_cycle;
    int s;
    int k;
    int j;
    int words;
    int bad;

    power_on(NOMINAL_SLEEP_NS / 16.0);
    load_case(name, 1'b0, 1'b0, 1'b1, 1'b1, loaded);
    if (!loaded) return;
    carriers = last_carrier_of(case_mode) + 1;
    symbols = case_car_count / carriers;
    period = symbol_cycles(case_mode, case_guard);
    watchdog_ns = $realtime + (symbols + 2) * period * core_period + 1.0e5;
    configure(case_mode, case_guard, 1'b0, case_thr_hi, case_thr_lo, case_sco);
    wait_cycles(5000);

    note($sformatf("%s: expected words are for %0d interpolator taps", name, word(19)));
    u_dmp.carriers_per_symbol = carriers;
    u_dmp.compare = 1'b1;
    u_fft.rotate_phase = 1'b0;
    begin_cycle = cycle + 16;
    for (s = 0; s < symbols; s++) begin
      for (k = 0; k < carriers; k++) begin
        u_fft.push(carrier_file[s * carriers + k], begin_cycle + s * period, s % 4);
      end
    end
    for (j = 0; j < (symbols + 1) * period && u_dmp.count < case_dmp_count; j++) @(posedge clk_core);
    wait_cycles(200);
    if (u_dmp.count != case_dmp_count) begin
      fail($sformatf("%s: %0d demapper words, expected %0d", name, u_dmp.count, case_dmp_count));
    end
    for (s = 0; s < symbols; s++) begin
      bad = 0;
      for (k = 0; k < carriers; k++) begin
        words = s * carriers + k;
        if (words < u_dmp.count && u_dmp.received[words] !== u_dmp.expected[words]) bad++;
      end
      note($sformatf("%s: symbol %0d at slot phase %0d, %0d of %0d words differ", name, s, s % 4, bad, carriers));
    end
  endtask

  task automatic run_acq(input string name);
    bit ok;
    realtime lock_time;
    realtime start_time;
    int windows;
    int error;
    int state;
    int j;
    logic [31:0] status;
    logic [31:0] cfo;
    logic [31:0] symbols;
    real expected_out;
    int block;
    int repeat_at;

    watchdog_ns = 40.0e6;
    acquire(name, 0, 1'b0, 2, NOMINAL_SLEEP_NS / 16.0, ok, lock_time, start_time);
    if (!ok) return;
    u_adc.file_loop = !case_mode && case_symbol_aligned;

    // In 2K the source repeats one and a half blocks of samples just after lock. The correlation
    // peak of this case lies about midway between two block ends, so it then lies one block later.
    block = guard_of(case_mode, case_guard) / 16;
    repeat_at = -1;
    if (!case_mode) begin
      repeat_at = u_smp.count;
      u_adc.content_shift -= block + block / 2;
    end

    // lock held to the end
    clear_states();
    while (u_adc.sent_count < case_adc_count - case_symbol / 2 && !u_adc.file_ended) begin
      read_state(state, status);
      #(2000.0);
    end
    if (seen_states != (1 << STATE_LOCKED)) fail($sformatf("%s: lock state left locked after acquisition (states %b)", name, seen_states));
    reg_read(REG_CFO, cfo);
    error = signed_bits(cfo - 32'(case_true_cfo), 24);
    note($sformatf("%s: frequency word %0d, true %0d, tolerance %0d", name, signed_bits(cfo, 24), case_true_cfo, word(23)));
    if (error > word(23) || error < -word(23)) begin
      fail($sformatf("%s: frequency word off by %0d, tolerance %0d (word 23)", name, error, word(23)));
    end
    reg_read(REG_SYMBOLS, symbols);
    if (int'(symbols[15:0]) < u_smp.starts - 1 || int'(symbols[15:0]) > u_smp.starts) begin
      fail($sformatf("%s: SYMBOLS reads %0d with %0d window starts at the port", name, symbols[15:0], u_smp.starts));
    end
    wait_cycles(500);
    expected_out = u_adc.sent_count * (1.0 - case_sco / 16777216.0);
    if (u_smp.count < expected_out - 3.0 || u_smp.count > expected_out + 3.0) begin
      fail($sformatf("%s: %0d adc samples in, %0d fft-port samples out, %0.1f expected", name, u_adc.sent_count,
                     u_smp.count, expected_out));
    end
    if (repeat_at < 0) begin
      windows = check_windows_count(0, u_smp.count, 0, name);
    end else begin
      windows = check_windows_count(0, repeat_at, 0, name) + check_windows_count(repeat_at, u_smp.count, block + block / 2, name);
    end
    if (windows < 2) fail($sformatf("%s: only %0d windows after lock", name, windows));
    note($sformatf("%s: %0d windows, %0d symbols out of the demapper port", name, windows, u_dmp.symbols));

    if (!case_mode) begin
      check_block_move(repeat_at, block);
      if (!u_adc.file_loop) begin
        fail($sformatf("%s is not a whole number of symbols, so it cannot be played on", name));
        return;
      end
      lower_threshold_loss();
    end
  endtask

  // The window moves by +B once two peaks in a row lie one block late, and may move by one block
  // either way after that.
  task automatic check_block_move(input int first, input int block);
    int j;
    int last_start;
    int spacing;
    int later;
    int earlier;
    last_start = -1;
    later = 0;
    earlier = 0;
    for (j = first; j < u_smp.count; j++) begin
      if (!u_smp.log_start[j]) continue;
      if (last_start >= 0) begin
        spacing = j - last_start;
        if (spacing == case_symbol + block) begin
          later++;
        end else if (spacing == case_symbol - block) begin
          earlier++;
        end else if (spacing != case_symbol) begin
          fail($sformatf("block move: window starts %0d samples apart, symbol %0d, block %0d", spacing, case_symbol, block));
        end
      end
      last_start = j;
    end
    note($sformatf("block move: %0d moves of +%0d and %0d of -%0d", later, block, earlier, block));
    if (later == 0) fail($sformatf("block move: no window move of +%0d after the signal came %0d samples later", block, block + block / 2));
  endtask

  // With the signal at 0 dB SNR every peak passes an upper threshold of 0.25 and fails a lower one
  // of 0.75. The detector then locks at the fourth agreeing peak and searches again at the third
  // miss, exactly three symbols later.
  task automatic lower_threshold_loss();
    bit reached;
    int state;
    logic [31:0] status;
    realtime rise;
    realtime fall;
    real symbols;

    u_adc.noise_amplitude = 900;
    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the acquisition and the block move");
    reg_write(REG_THRESHOLD, 32'h0000_C040);
    reg_write(REG_CONTROL, {28'd0, 2'(case_guard), case_mode, 1'b1});
    poll_state(STATE_SEARCH, 20.0 * reg_period, reached, rise);
    if (!reached) begin
      fail("lower threshold: no search after a new THRESHOLD and CONTROL");
      return;
    end
    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the stop from locked ahead of a new THRESHOLD");
    clear_states();
    poll_state(STATE_LOCKED, 12.0 * case_symbol * SAMPLE_NS, reached, rise);
    if (!reached) begin
      fail("lower threshold: no lock at 0 dB SNR with an upper threshold of 0.25");
      return;
    end
    lost_lock_in_reg_reset(rise);
    fall = 0;
    state = STATE_LOCKED;
    while (state == STATE_LOCKED && $realtime - rise < 5.0 * case_symbol * SAMPLE_NS) begin
      read_state(state, status);
      fall = $realtime;
    end
    if (state == STATE_LOCKED) begin
      fail($sformatf("lower threshold: lock held %0.1f symbols with every peak below the lower threshold",
                     (fall - rise) / (case_symbol * SAMPLE_NS)));
      return;
    end
    symbols = (fall - rise) / (case_symbol * SAMPLE_NS);
    note($sformatf("lower threshold: locked for %0.3f symbols, then state %0d", symbols, state));
    if (state != STATE_SEARCH) fail($sformatf("lower threshold: lock fell to state %0d, not search", state));
    if (symbols < 2.75 || symbols > 3.25) fail($sformatf("lower threshold: lock fell %0.3f symbols after it rose, not at the third missed peak", symbols));
  endtask

  // The third missed peak falls inside a clk_reg reset from 2.7 to 3.15 symbols after the lock. The
  // core side takes one snapshot as the reset begins and holds it, and keeps the loss until the next.
  // After the release the held word arrives in the third cycle out of reset and the loss in the sixth,
  // because three core cycles are shorter than one clk_reg cycle. Back-to-back accesses from the second
  // cycle on place a STATUS write with bit 7 = 1 in exactly that sixth cycle.
  task automatic lost_lock_in_reg_reset(input realtime rise);
    int state;
    int j;
    logic [31:0] status;
    logic [31:0] first_read;
    logic [31:0] held;
    logic [31:0] after;

    state = STATE_LOCKED;
    while (state == STATE_LOCKED && $realtime - rise < 2.7 * case_symbol * SAMPLE_NS) begin
      read_state(state, status);
      if (status[7] !== 1'b0) begin
        fail($sformatf("lost lock: STATUS %08h while locked, before the third missed peak", status));
        return;
      end
    end
    if (state != STATE_LOCKED) return;

    @(posedge clk_reg);
    #(0.3 * reg_period);
    rst_reg_n = 1'b0;
    #(rise + 3.15 * case_symbol * SAMPLE_NS - $realtime);
    @(posedge clk_reg);
    #(0.3 * reg_period);
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    #(1.0);

    // accesses taken in cycles 2, 4, 6 and 8 out of reset
    reg_read(REG_STATUS, first_read);
    reg_read(REG_STATUS, held);
    reg_write(REG_STATUS, 32'h0000_0080);
    reg_read(REG_STATUS, after);
    if (first_read !== 32'h0) fail($sformatf("lost lock: STATUS %08h in the second cycle after the clk_reg reset, before any snapshot", first_read));
    if (held[3:1] != 3'(STATE_LOCKED) || held[7] !== 1'b0) begin
      fail($sformatf("lost lock: STATUS %08h from the word held across the clk_reg reset, expected locked and no loss", held));
    end
    if (after[3:1] != 3'(STATE_SEARCH)) begin
      fail($sformatf("lost lock: STATUS %08h in the eighth cycle after the clk_reg reset, so the loss did not fall inside it", after));
    end else if (after[7] !== 1'b1) begin
      fail($sformatf("lost lock: STATUS %08h, so a loss reported in the cycle of a write with bit 7 = 1 was cleared", after));
    end
    if (after[7] !== 1'b1) return;

    // clear only by a write with bit 7 = 1
    reg_read(REG_STATUS, status);
    if (status[7] !== 1'b1) fail($sformatf("lost lock: STATUS %08h, cleared by a read", status));
    reg_write(REG_STATUS, 32'hFFFF_FF7F);
    reg_read(REG_STATUS, status);
    if (status[7] !== 1'b1) fail($sformatf("lost lock: STATUS %08h, cleared by a write with bit 7 = 0", status));
    reg_write(REG_STATUS, 32'h0000_0080);
    for (j = 0; j < 4; j++) begin
      reg_read(REG_STATUS, status);
      if (status[7] !== 1'b0) fail($sformatf("lost lock: STATUS %08h after a write with bit 7 = 1", status));
    end
    note($sformatf("lost lock: held word %08h, report with the clearing write %08h", held, after));

    // A second clk_reg reset checks the cycles that the first relied on. With reads in the odd cycles
    // the held word comes after cycle 2 and the next snapshot by cycle 6. The even reads above put the
    // held word by cycle 3, and two snapshots are at least three cycles apart, so they are cycles 3 and 6.
    @(posedge clk_reg);
    #(0.3 * reg_period);
    rst_reg_n = 1'b0;
    #(6.0 * reg_period);
    @(posedge clk_reg);
    #(0.3 * reg_period);
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    #(1.0);
    reg_read(REG_STATUS, first_read);
    reg_read(REG_STATUS, status);
    reg_read(REG_TIMING, held);
    reg_read(REG_TIMING, after);
    if (first_read !== 32'h0 || status !== 32'h0) begin
      fail($sformatf("snapshot cycles: STATUS %08h and %08h in cycles 1 and 3 after a clk_reg reset, before any snapshot", first_read, status));
    end
    if (held === after) fail($sformatf("snapshot cycles: TIMING %08h in cycles 5 and 7 after a clk_reg reset, so no snapshot by cycle 6", held));
  endtask

  // Traffic comes from a carrier case, whose symbols give no integer offset and so leave the
  // rotator alone.
  bit traffic_on;
  int traffic_symbols;
  int traffic_next;
  initial begin
    traffic_on = 1'b0;
    traffic_symbols = 0;
    traffic_next = 0;
  end

  function automatic void queue_file_symbol(input int symbol, input int release_cycle, input int phase);
    int carriers;
    int k;
    carriers = last_carrier_of(case_mode) + 1;
    for (k = 0; k < carriers; k++) u_fft.push(carrier_file[symbol * carriers + k], release_cycle, phase);
    u_fft.symbols_queued++;
  endfunction

  task automatic load_traffic(input string name, output bit ok);
    load_case(name, 1'b0, 1'b0, 1'b1, 1'b0, ok);
    traffic_symbols = case_car_count / (last_carrier_of(case_mode) + 1);
    traffic_next = 0;
  endtask

  // clk_reg reset alone
  logic [31:0] held_value;
  int          held_edges;
  bit          held_ok;

  task automatic reg_reset_alone();
    @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    #(4.0 * reg_period);
    fork
      u_host.hold_access(1'b0, REG_ID, 32'd0, 12, held_value, held_edges, held_ok);
    join_none
    #(2.0 * reg_period + 7.0);
    rst_reg_n = 1'b1;
    #(1.0);
    wait (!u_host.busy);
    if (!held_ok) begin
      fail("read held across the clk_reg reset was never acknowledged");
    end else begin
      if (held_value !== ID_VALUE) fail($sformatf("ID read in the first cycle after the clk_reg reset returned %08h", held_value));
      // The domain leaves reset two edges after rst_reg_n rises and takes the access in its first
      // cycle, so the acknowledge follows the third edge.
      if (held_edges != 3) begin
        fail($sformatf("read held from inside the clk_reg reset acknowledged after edge %0d of the release, expected 3", held_edges));
      end
    end
  endtask

  task automatic run_resets();
    bit ok;
    int release_slot;
    int first_after;
    int last_before;
    int j;
    int symbols_before;
    int words_before;
    int falls;
    int rises;
    realtime assert_time;
    realtime release_time;

    watchdog_ns = 12.0e6;
    power_on(NOMINAL_SLEEP_NS / 16.0);
    configure(1'b0, 0, 1'b0, 128, 64, 0);
    #(2000.0);

    // pattern samples throughout
    u_smp.pattern_check = 1'b1;
    u_smp.pattern_floor = 0;
    u_smp.zeros_allowed = 2;
    u_adc.time_origin = $realtime;
    u_adc.valid_phase = 0;
    u_adc.resync = 1'b1;
    u_adc.mode = ADC_NOMINAL_PATTERN;
    wait_cycles(4000);

    // clk_sleep reset alone while awake
    falls = tuner_falls;
    #(0.37 * sleep_period);
    rst_sleep_n = 1'b0;
    #(1.0);
    if (tuner_pwr_req !== 1'b1) fail("tuner_pwr_req is not 1 while rst_sleep_n is low");
    #(5.0 * sleep_period);
    if (tuner_pwr_req !== 1'b1) fail("tuner_pwr_req is not 1 while rst_sleep_n is low");
    rst_sleep_n = 1'b1;
    #(30.0 * sleep_period);
    if (tuner_falls != falls) fail("tuner_pwr_req fell during or after a reset of clk_sleep alone");
    if (tuner_pwr_req !== 1'b1) fail("tuner_pwr_req low after a reset of clk_sleep alone");

    // sleep command at the clk_sleep release
    falls = tuner_falls;
    rises = tuner_rises;
    u_smp.gap_allowed = 1;
    reg_write(REG_SLEEP_LENGTH, 32'd30);
    reg_write(REG_WAKE_LEAD, 32'd6);
    #(0.61 * sleep_period);
    rst_sleep_n = 1'b0;
    #(4.0 * sleep_period);
    entry_allow_partial = 1'b1;
    entry_check = 1'b1;
    @(posedge clk_reg);
    #(reg_period * 0.6);
    rst_sleep_n = 1'b1;
    fork
      begin
        u_host.hold_access(1'b1, REG_SLEEP_COMMAND, 32'd1, 8, held_value, held_edges, held_ok);
        if (!held_ok) fail("sleep command after the clk_sleep reset not acknowledged");
      end
    join_none
    for (j = 0; j < 20 && tuner_falls == falls; j++) #(sleep_period);
    entry_check = 1'b0;
    if (tuner_falls != falls + 1) fail("no power-down after a sleep command at the clk_sleep release");
    stop_adc();
    for (j = 0; j < 40 && tuner_rises == rises; j++) #(sleep_period);
    if (tuner_rises != rises + 1) fail("no wake-up after the sleep command at the clk_sleep release");
    #(6.0 * sleep_period);
    quiet = 1'b0;
    restart_adc(ADC_NOMINAL_PATTERN, 0, 0);
    #(40.0 * sleep_period);
    if (tuner_falls != falls + 1) fail("a second power-down followed the one sleep command");
    if (u_smp.count == 0 || u_smp.log_time[u_smp.count - 1] < $realtime - 20.0 * SAMPLE_NS) begin
      fail("samples did not resume after the wake-up");
    end
    u_smp.gap_allowed = 0;

    // These carriers belong to no window of the block, so the run has no sleep after them.
    load_traffic("carriers_2k", ok);
    if (!ok) return;
    u_dmp.carriers_per_symbol = 1705;
    fork
      forever begin
        if (traffic_on) begin
          queue_file_symbol(traffic_next % traffic_symbols, cycle + 8, traffic_next % 4);
          traffic_next++;
        end
        wait_cycles(case_mode ? 16000 : 8000);
      end
    join_none
    traffic_on = 1'b1;
    wait_cycles(20000);

    // adc reset alone
    u_smp.gap_allowed = 1;
    #(37.3);
    assert_time = $realtime;
    rst_adc_n = 1'b0;
    #(1000.0);
    forever begin
      @(posedge clk_adc);
      #(1.0);
      if (adc_valid) break;
    end
    release_time = $realtime;
    release_slot = u_adc.drive_slot;
    rst_adc_n = 1'b1;
    wait_cycles(600);
    last_before = -1;
    first_after = -1;
    for (j = 0; j < u_smp.count; j++) begin
      if (u_smp.log_slot[j] < 0) continue;
      if (u_smp.log_time[j] < assert_time) last_before = u_smp.log_slot[j];
      if (u_smp.log_slot[j] >= release_slot && first_after < 0) first_after = u_smp.log_slot[j];
    end
    for (j = 0; j < u_adc.sent_count; j++) begin
      if (u_adc.sent_time[j] > assert_time && u_adc.sent_time[j] < release_time) begin
        for (int m = 0; m < u_smp.count; m++) begin
          if (u_smp.log_slot[m] == u_adc.sent_slot[j]) begin
            fail($sformatf("adc slot %0d, taken while rst_adc_n was low, reached the fft port", u_adc.sent_slot[j]));
          end
        end
      end
    end
    if (first_after == release_slot) fail("the sample on the first adc edge after rst_adc_n rose was taken");
    if (first_after < 0 || first_after > release_slot + 3) begin
      fail($sformatf("samples resumed at slot %0d, more than 3 after the release slot %0d", first_after, release_slot));
    end
    note($sformatf("adc reset: last slot before %0d, release slot %0d, first after %0d", last_before, release_slot, first_after));
    u_smp.gap_allowed = 0;

    // clk_reg reset alone in 4K
    traffic_on = 1'b0;
    wait_cycles(10000);
    reg_write(REG_CONTROL, 32'h0000_0002);
    load_traffic("carriers_4k", ok);
    if (!ok) return;
    wait_cycles(5000);
    u_dmp.carriers_per_symbol = 3409;
    traffic_on = 1'b1;
    wait_cycles(16000);
    symbols_before = u_dmp.symbols;
    reg_reset_alone();
    reg_check(REG_CONTROL, CONTROL_AFTER_REG_RESET, 32'hFFFF_FFFF, "CONTROL after a clk_reg reset");
    reg_check(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD after a clk_reg reset");
    for (j = 0; j < 60000 && u_dmp.symbols < symbols_before + 2; j++) @(posedge clk_core);
    if (u_dmp.symbols < symbols_before + 2) fail("4K symbols stopped after the clk_reg reset");
    reg_write(REG_CONTROL, 32'h0000_0002);

    // core reset alone
    // The copies come back from the register file after the reset, so the next symbol is still 4K.
    wait_cycles(3000);
    u_smp.gap_allowed = 1;
    u_smp.zeros_allowed = 2;
    u_dmp.allow_resync = 1'b1;
    #(3.1);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    u_dmp.have_word = 1'b0;
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while rst_core_n is low");
    #(40.0 * core_period);
    traffic_on = 1'b0;
    u_fft.flush_queue();
    wait_cycles(8);
    words_before = u_dmp.count;
    u_fft.push({2'b10, 17'd1000, 17'd1000}, cycle + 1, (cycle + 2) % 4);
    wait (fft_car_valid === 1'b1);
    #(1.0);
    release_time = $realtime;
    release_slot = u_adc.next_slot;
    fork
      begin
        u_host.hold_access(1'b1, REG_THRESHOLD, 32'h0000_3070, 8, held_value, held_edges, held_ok);
        if (!held_ok || held_edges > 2) fail($sformatf("write in the first clk_reg cycle after the core reset: %0d edges", held_edges));
      end
    join_none
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    wait_cycles(3000);
    if (u_dmp.count != words_before) begin
      fail($sformatf("%0d demapper words from a carrier sent on the first core edge after the core reset", u_dmp.count - words_before));
    end
    reg_check(REG_THRESHOLD, 32'h0000_3070, 32'hFFFF_FFFF, "THRESHOLD written after the core reset");
    symbols_before = u_dmp.symbols;
    words_before = u_dmp.count;
    u_dmp.resync();
    queue_file_symbol(0, cycle + 8, 1);
    for (j = 0; j < 20000 && u_dmp.symbols <= symbols_before; j++) @(posedge clk_core);
    wait_cycles(100);
    if (u_dmp.count - words_before != 3409) begin
      fail($sformatf("%0d demapper words after the core reset, expected one 4K symbol of 3409", u_dmp.count - words_before));
    end
    first_after = -1;
    for (j = 0; j < u_smp.count; j++) begin
      if (u_smp.log_slot[j] < 0) continue;
      if (u_smp.log_time[j] > release_time && first_after < 0) first_after = u_smp.log_slot[j];
    end
    if (first_after < 0 || first_after > release_slot + 46) begin
      fail($sformatf("samples resumed at slot %0d after the core reset, more than 5 us after the release slot %0d",
                     first_after, release_slot));
    end
    note($sformatf("core reset: release slot %0d, first slot after %0d", release_slot, first_after));
    u_smp.gap_allowed = 0;
  endtask

  task automatic run_sleep();
    bit ok;
    bit loaded;
    bit reached;
    realtime lock_time;
    realtime start_time;
    realtime at;
    int state;
    int carriers;
    int n;
    int first;
    int bound;
    bit awake;
    logic [31:0] status;

    watchdog_ns = 40.0e6;
    acquire("restart", 1, 1'b0, 1, NOMINAL_SLEEP_NS / 16.0, ok, lock_time, start_time);
    if (!ok) return;
    calibration_check();

    // 2K entry
    #(0.37 * case_symbol * SAMPLE_NS);
    sleep_cycle(40, 8, 1.0, 3, 0, ADC_NOMINAL_FILE, entry_bound(1'b1), 1'b0, 1, ok);
    if (!ok) return;
    wait_awake(20.0 * sleep_period, awake);
    if (!awake) return;
    poll_state(STATE_LOCKED, 2.0 * word(20) * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail("no lock after the 2K wake-up");
      return;
    end
    if (!seen_states[STATE_RESUME]) fail("the 2K burst after the sleep did not start in resume");
    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the 2K sleep and wake-up");

    // adc reset, then a sleep command
    carriers = u_fft.carriers_sent;
    wait (u_fft.carriers_sent > carriers + 100);
    u_fft.allow_incomplete = 1'b1;
    rst_adc_n = 1'b0;
    #(500.0);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0) fail($sformatf("context still valid after the adc reset (STATUS %08h)", status));
    sleep_cycle(40, 8, 1.0, 0, 0, ADC_NOMINAL_FILE, entry_bound(1'b0), 1'b1, 1, ok);
    if (!ok) return;
    #(2.0 * adc_period);
    rst_adc_n = 1'b1;
    wait_awake(20.0 * sleep_period, awake);
    if (!awake) return;
    for (n = 0; n < 40; n++) read_state(state, status);
    if (seen_states[STATE_RESUME]) fail("resume after a burst whose context the adc reset dropped");
    if (!seen_states[STATE_SEARCH] && !seen_states[STATE_VERIFY]) fail("no new acquisition after the adc reset");
    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the adc reset dropped the context in lock");
    u_fft.allow_incomplete = 1'b0;

    // 4K entry
    reg_write(REG_CONTROL, {28'd0, 2'(case_guard), case_mode, 1'b0});
    stop_adc();
    wait_cycles(4000);
    load_case("acq_4k", 1'b1, 1'b0, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    configure(case_mode, case_guard, 1'b1, case_thr_hi, case_thr_lo, case_sco);
    wait_cycles(5000);
    start_closed_loop(2, case_symbol_aligned);
    clear_states();
    poll_state(STATE_LOCKED, (word(20) + 200) * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail("no lock in 4K for the sleep run");
      return;
    end
    #(0.61 * case_symbol * SAMPLE_NS);

    // The off count of 400 sleep cycles stands for about 1.5 symbols, so the advance holds a
    // whole 4K symbol and its remainder locks only with the 4K symbol length.
    sleep_cycle(400, 8, 1.0, 1, 0, ADC_NOMINAL_FILE, entry_bound(1'b1), 1'b0, 16, ok);
    if (!ok) return;
    first = u_smp.count;
    wait_awake(20.0 * sleep_period, awake);
    if (!awake) return;
    bound = 2 * fft_size_of(case_mode) + guard_of(case_mode, case_guard) * 7 / 4
            + guard_of(case_mode, case_guard) / 16 + 4;
    poll_state(STATE_LOCKED, (bound + case_symbol) * SAMPLE_NS, reached, at);
    if (!reached || u_smp.count <= first) begin
      fail("no lock after the 4K wake-up");
      return;
    end
    note($sformatf("4K wake-up: locked %0.0f samples after the first sample of the burst, bound %0d",
                   (at - u_smp.log_time[first]) / SAMPLE_NS, bound));
    if (!seen_states[STATE_RESUME]) fail("the 4K burst after the sleep did not start in resume");
    if (seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) fail("the 4K burst after the sleep fell back to acquisition");
    reg_check(REG_STATUS, 32'h0, 32'h0000_0080, "STATUS lost_lock after the 4K sleep and wake-up");
    if (at - u_smp.log_time[first] > bound * SAMPLE_NS) begin
      fail($sformatf("4K wake-up: lock %0.0f samples after burst start, bound %0d", (at - u_smp.log_time[first]) / SAMPLE_NS, bound));
    end

    restart_reset();
    sleep_in_search();
  endtask

  // A sleep taken in full search cuts the correlator's first window after its guard peak. The burst
  // restarts the history, so none of the window's block ends after the wake-up is eligible, and the
  // window must still report the peak from before the sleep at its end w. Search then turns to
  // verify by sample w + 4, long before the N + G/4 samples that any peak of the new burst needs.
  task automatic sleep_in_search();
    bit loaded;
    bit ok;
    bit awake;
    bit found;
    int base;
    int sent_base;
    int skip;
    int sent_match;
    int fft_size;
    int guard;
    int block;
    int content_zero;
    int guard_peak;
    int cut;
    int window_end;
    int limit;
    int state;
    logic [31:0] status;

    power_on(NOMINAL_SLEEP_NS);
    load_case("resume", 1'b1, 1'b0, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    fft_size = fft_size_of(case_mode);
    guard = guard_of(case_mode, case_guard);
    block = guard / 16;
    if (case_mode || case_sco != 0 || guard < 512) begin
      fail("case resume must be 2K with sco = 0 and G = N/4, so that the first window holds its guard peak");
      return;
    end
    configure(case_mode, case_guard, 1'b1, case_thr_hi, case_thr_lo, case_sco);
    #(2000.0);
    base = u_smp.count;
    sent_base = u_adc.sent_count;

    // guard peak 260 samples before the end of the first window
    start_closed_loop(1, 1'b1);
    u_adc.content_shift = 260;
    wait (u_smp.count > base + 600);
    if (!find_chain(base, sent_base, sent_base + 200, skip, sent_match)) begin
      fail("sleep in search: the first fft-port samples follow no run of adc samples");
      return;
    end
    content_zero = u_adc.sent_content[sent_match] - skip;
    guard_peak = modulo(longint'(case_offset) - 1 + fft_size - content_zero, case_symbol);
    window_end = case_symbol - 1;
    if (guard_peak < fft_size + guard / 4 - 1 + block || guard_peak > window_end - 4 * block) begin
      fail($sformatf("sleep in search: guard peak at sample %0d, outside the eligible part of the first window", guard_peak));
      return;
    end

    // sleep command four blocks after the guard peak
    wait (u_smp.count >= base + guard_peak + 4 * block - 16);
    read_state(state, status);
    if (state != STATE_SEARCH) fail($sformatf("sleep in search: lock state %0d before the sleep, expected search", state));
    sleep_cycle(6, 2, 1.0, 2, 0, ADC_NOMINAL_FILE, entry_bound(1'b0), 1'b0, 1, ok);
    if (!ok) return;
    cut = u_smp.count - base;
    if (cut < guard_peak + block || cut > window_end - block) begin
      fail($sformatf("sleep in search: %0d samples before the sleep, outside %0d to %0d", cut, guard_peak + block,
                     window_end - block));
      return;
    end
    wait_awake(20.0 * sleep_period, awake);
    if (!awake) return;
    if (!seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) begin
      fail($sformatf("sleep in search: lock state %b at the wake-up, expected search", seen_states));
    end

    // report of the cut window, seen through a snapshot up to eight clk_reg cycles old
    limit = window_end + 12;
    while (u_smp.count <= base + limit && !seen_states[STATE_VERIFY]) read_state(state, status);
    found = seen_states[STATE_VERIFY];
    note($sformatf("sleep in search: guard peak at sample %0d, sleep after sample %0d, window end %0d, %0d samples after burst start",
                   guard_peak, cut - 1, window_end, window_end - cut));
    if (!found) begin
      fail($sformatf("sleep in search: still searching at sample %0d, so the window cut by the sleep was not reported at its end (%0d)",
                     limit, window_end));
    end else if (state_time[STATE_VERIFY] < u_smp.log_time[base + window_end]) begin
      fail($sformatf("sleep in search: verify %0.2f us before the end of the cut window",
                     (u_smp.log_time[base + window_end] - state_time[STATE_VERIFY]) / 1000.0));
    end else begin
      note($sformatf("sleep in search: verify %0.2f us after the window end", (state_time[STATE_VERIFY] - u_smp.log_time[base + window_end]) / 1000.0));
    end
  endtask

  // restart burst
  // Burst start is the first adc sample that reaches the fft port.
  task automatic restart_burst(input string what, input int off_cycles, input int lead, input real adc_delay,
                               input int valid_phase, input int content_jump, input int compress, input realtime lock_limit,
                               output bit ok, output int out_first, output int skip, output int sent_match,
                               output realtime burst_start, output realtime lock_at);
    bit reached;
    bit slept;
    bit awake;
    int sent_first;

    ok = 1'b0;
    out_first = 0;
    skip = 0;
    sent_match = 0;
    burst_start = 0;
    lock_at = 0;
    sleep_cycle(off_cycles, lead, adc_delay, valid_phase, content_jump, ADC_NOMINAL_FILE, entry_bound(1'b1), 1'b0, compress, slept);
    if (!slept) return;
    out_first = u_smp.count;
    sent_first = u_adc.sent_count;
    wait_awake((lead + 12) * sleep_period, awake);
    if (!awake) return;
    poll_state(STATE_LOCKED, lock_limit + 2.0 * case_symbol * SAMPLE_NS, reached, lock_at);
    if (!find_chain(out_first, sent_first, sent_first + 600, skip, sent_match)) begin
      fail($sformatf("%s: the first fft-port samples of the burst follow no run of adc samples", what));
      return;
    end
    burst_start = u_adc.sent_time[sent_match];
    if (!reached) begin
      fail($sformatf("%s: no lock", what));
      return;
    end
    note($sformatf("%s: burst start %0d adc samples after the adc returned, lock after %0.0f samples (%0.0f core cycles), bound %0.0f",
                   what, sent_match - sent_first, (lock_at - burst_start) / SAMPLE_NS,
                   (lock_at - burst_start) / core_period, lock_limit / SAMPLE_NS));
    if (lock_at - burst_start > lock_limit) begin
      fail($sformatf("%s: lock %0.0f samples after burst start, bound %0.0f", what, (lock_at - burst_start) / SAMPLE_NS,
                     lock_limit / SAMPLE_NS));
    end
    if (skip > 2) fail($sformatf("%s: %0d fft-port samples before the first one from the burst", what, skip));
    ok = 1'b1;
  endtask

  // burst checks after lock
  task automatic finish_burst(input string what, input int out_first, input int skip, input int sent_match,
                              input realtime lock_at);
    int out_last;
    int lock_out;
    int windows;
    int j;
    out_last = u_smp.count;
    void'(verify_chain(out_first + skip, sent_match, out_last, what));
    lock_out = out_last;
    for (j = out_first; j < out_last; j++) begin
      if (u_smp.log_time[j] >= lock_at) begin
        lock_out = j;
        break;
      end
    end
    windows = check_windows_chain(lock_out, out_last, out_first + skip, sent_match, what);
    if (windows < 1) fail($sformatf("%s: no window after lock", what));
  endtask

  `include "sce_tb_restart.svh"

  task automatic run_resume_offset();
    bit ok;
    realtime lock_time;
    realtime start_time;
    realtime burst_start;
    realtime lock_at;
    int out_first;
    int skip;
    int sent_match;

    watchdog_ns = 60.0e6;
    acquire("resume", 1, 1'b1, 1, NOMINAL_SLEEP_NS / 16.0, ok, lock_time, start_time);
    if (!ok) return;
    if (case_mode || guard_of(1'b0, case_guard) / 2 < 100 + guard_of(1'b0, case_guard) / 16) begin
      fail("case resume must be 2K with a guard of N/8 or more, so that 100 samples lie inside the resume search");
      return;
    end
    calibration_check();

    // signal moved by 100 samples
    restart_burst("100 samples off", 200, 6, 1.1, 2, 100, 1, 2.0 * case_symbol * SAMPLE_NS,
                  ok, out_first, skip, sent_match, burst_start, lock_at);
    if (!ok) return;
    if (!seen_states[STATE_RESUME]) fail("100 samples off: the burst did not start in resume");
    if (seen_states[STATE_SEARCH] || seen_states[STATE_VERIFY]) fail("100 samples off: the resume fell back to acquisition");
    #(1.1 * case_symbol * SAMPLE_NS);
    finish_burst("100 samples off", out_first, skip, sent_match, lock_at);

    // signal moved by 1,000 samples
    restart_burst("1000 samples off", 200, 6, 1.7, 0, 1000, 1, 10.0 * case_symbol * SAMPLE_NS,
                  ok, out_first, skip, sent_match, burst_start, lock_at);
    if (!ok) return;
    if (!seen_states[STATE_SEARCH] && !seen_states[STATE_VERIFY]) fail("1000 samples off: no fall-back to acquisition");
    #(1.1 * case_symbol * SAMPLE_NS);
    finish_burst("1000 samples off", out_first, skip, sent_match, lock_at);
  endtask

  task automatic run_regs();
    bit ok;
    bit loaded;
    bit reached;
    realtime at;
    int j;
    int p;
    int state;
    int first_window;
    int starts;
    int last_start;
    int falls;
    int rises;
    bit awake;
    realtime command_time;
    logic [31:0] status;
    logic [7:0] addresses [18];
    logic [7:0] rw_address [8];
    logic [31:0] rw_mask [8];
    logic [31:0] rw_reset [8];
    logic [31:0] patterns [3];
    logic [7:0] frozen_address [5];
    logic [31:0] frozen [5];

    watchdog_ns = 40.0e6;
    power_on(NOMINAL_SLEEP_NS / 16.0);
    frozen_address[0] = REG_STATUS;
    frozen_address[1] = REG_TIMING;
    frozen_address[2] = REG_CFO;
    frozen_address[3] = REG_SYMBOLS;
    frozen_address[4] = REG_CALIBRATION;

    // reset values and fields
    rw_address[0] = REG_CONTROL;
    rw_mask[0] = 32'h0000_000F;
    rw_reset[0] = 32'h0;
    rw_address[1] = REG_THRESHOLD;
    rw_mask[1] = 32'h0000_FFFF;
    rw_reset[1] = THRESHOLD_RESET;
    rw_address[2] = REG_SCO;
    rw_mask[2] = 32'h0000_FFFF;
    rw_reset[2] = 32'h0;
    rw_address[3] = REG_CONTEXT_TIMING;
    rw_mask[3] = 32'h0000_1FFF;
    rw_reset[3] = 32'h0;
    rw_address[4] = REG_CONTEXT_CFO;
    rw_mask[4] = 32'h00FF_FFFF;
    rw_reset[4] = 32'h0;
    rw_address[5] = REG_CONTEXT_MISC;
    rw_mask[5] = 32'h0000_03FF;
    rw_reset[5] = 32'h0;
    rw_address[6] = REG_SLEEP_LENGTH;
    rw_mask[6] = 32'h00FF_FFFF;
    rw_reset[6] = 32'h0;
    rw_address[7] = REG_WAKE_LEAD;
    rw_mask[7] = 32'h0000_FFFF;
    rw_reset[7] = 32'h0;
    patterns[0] = 32'hFFFE_FFFE;
    patterns[1] = 32'h5A5A_5A5A;
    patterns[2] = 32'hA5A4_A5A5;

    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (j = 0; j < 8; j++) reg_check(rw_address[j], rw_reset[j], 32'hFFFF_FFFF, "reset value");
    reg_check(REG_SLEEP_COMMAND, 32'h0, 32'hFFFF_FFFF, "SLEEP_COMMAND");
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    reg_check(REG_TIMING, 32'h0, 32'hFFFF_FFFF, "TIMING after reset");
    reg_check(REG_CFO, 32'h0, 32'hFFFF_FFFF, "CFO after reset");
    reg_check(REG_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS after reset");
    reg_check(REG_CALIBRATION, CALIBRATION_RESET, 32'hFFFF_FFFF, "CALIBRATION before the first window");
    for (j = 0; j < 8; j++) begin
      for (p = 0; p < 3; p++) begin
        reg_write(rw_address[j], patterns[p]);
        reg_check(rw_address[j], patterns[p] & rw_mask[j], 32'hFFFF_FFFF, "read-write field");
      end
      reg_write(rw_address[j], rw_reset[j]);
    end
    reg_write(REG_CONTROL, 32'h0000_0003);
    reg_check(REG_CONTROL, 32'h0000_0003, 32'hFFFF_FFFF, "CONTROL run and mode");
    reg_write(REG_CONTROL, 32'h0);

    // read-only and unused addresses
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_CFO, 32'hFFFF_FFFF);
    reg_check(REG_CFO, 32'h0, 32'hFFFF_FFFF, "CFO after a write");
    reg_write(REG_SYMBOLS, 32'hFFFF_FFFF);
    reg_check(REG_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFBF);
    reg_check(REG_STATUS, 32'h0, 32'h0000_00FF, "STATUS after a write");
    addresses[0] = 8'h0A;
    addresses[1] = 8'h0B;
    addresses[2] = 8'h0C;
    addresses[3] = 8'h0D;
    addresses[4] = 8'h0E;
    addresses[5] = 8'h0F;
    addresses[6] = 8'h15;
    addresses[7] = 8'h16;
    addresses[8] = 8'h1F;
    addresses[9] = 8'h20;
    addresses[10] = 8'h21;
    addresses[11] = 8'h41;
    addresses[12] = 8'h81;
    addresses[13] = 8'h87;
    addresses[14] = 8'h90;
    addresses[15] = 8'hC2;
    addresses[16] = 8'hF1;
    addresses[17] = 8'hFF;
    for (j = 0; j < 18; j++) begin
      reg_write(addresses[j], 32'hFFFF_FFFE);
      reg_check(addresses[j], 32'h0, 32'hFFFF_FFFF, "unused address");
    end
    for (j = 0; j < 8; j++) reg_check(rw_address[j], rw_reset[j], 32'hFFFF_FFFF, "register after writes elsewhere");

    // overflow flag
    u_adc.time_origin = $realtime;
    u_adc.resync = 1'b1;
    u_adc.burst_left = 60;
    u_adc.mode = ADC_BURST_PATTERN;
    #(3000.0);
    u_adc.mode = ADC_IDLE;
    status = 0;
    for (j = 0; j < 8 && status[6] !== 1'b1; j++) reg_read(REG_STATUS, status);
    if (status[6] !== 1'b1) fail("STATUS overflow not set after 60 samples on consecutive adc edges");
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, 32'h0000_0040, 32'h0000_0040, "STATUS overflow after writing 0 to it");
    reg_write(REG_STATUS, 32'h0000_0040);
    for (j = 0; j < 12 && status[6] !== 1'b0; j++) reg_read(REG_STATUS, status);
    if (status[6] !== 1'b0) fail("STATUS overflow not cleared by writing 1 to it");

    calibration_exact();

    // lock in 4K
    load_case("acq_4k", 1'b1, 1'b0, 1'b0, 1'b0, loaded);
    if (!loaded) return;
    if (!case_mode) begin
      fail("case acq_4k is not a 4K case");
      return;
    end
    configure(case_mode, case_guard, 1'b1, case_thr_hi, case_thr_lo, case_sco);
    #(2000.0);
    start_closed_loop(3, case_symbol_aligned);
    clear_states();
    poll_state(STATE_LOCKED, (word(20) + 200) * SAMPLE_NS, reached, at);
    if (!reached) begin
      fail("no lock in 4K for the register run");
      return;
    end

    // clk_reg reset alone with lock held
    #(0.3 * case_symbol * SAMPLE_NS);
    first_window = u_smp.count;
    reg_reset_alone();
    reg_check(REG_CONTROL, CONTROL_AFTER_REG_RESET, 32'hFFFF_FFFF, "CONTROL after a clk_reg reset");
    reg_check(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD after a clk_reg reset");
    #(8.0 * reg_period);
    clear_states();
    for (j = 0; j < 4; j++) read_state(state, status);
    if (seen_states != (1 << STATE_LOCKED)) fail($sformatf("STATUS %08h after the clk_reg reset, lock held before", status));
    if (status[7] !== 1'b0) fail($sformatf("STATUS %08h shows a loss of lock after the clk_reg reset, lock held", status));
    #(1.2 * case_symbol * SAMPLE_NS);
    for (j = 0; j < 4; j++) read_state(state, status);
    if (seen_states != (1 << STATE_LOCKED)) fail("lock state changed after the clk_reg reset");
    starts = 0;
    last_start = -1;
    for (j = first_window; j < u_smp.count; j++) begin
      if (u_smp.log_start[j]) begin
        if (last_start >= 0 && (j - last_start < case_symbol - guard_of(case_mode, case_guard) / 16
                                || j - last_start > case_symbol + guard_of(case_mode, case_guard) / 16)) begin
          fail($sformatf("window starts %0d samples apart around the clk_reg reset, symbol %0d", j - last_start, case_symbol));
        end
        last_start = j;
        starts++;
      end
    end
    if (starts < 1) fail("no window start after the clk_reg reset");

    // writes while the core clock is stopped
    reg_write(REG_SLEEP_LENGTH, 32'd120);
    reg_write(REG_WAKE_LEAD, 32'd10);
    falls = tuner_falls;
    rises = tuner_rises;
    entry_allow_partial = 1'b0;
    entry_check = 1'b1;
    command_time = $realtime;
    reg_write(REG_SLEEP_COMMAND, 32'd1);
    while (tuner_falls == falls && $realtime - command_time < entry_bound(1'b1)) @(posedge clk_reg);
    entry_check = 1'b0;
    if (tuner_falls == falls) begin
      fail("no sleep for the writes while the core clock is stopped");
      return;
    end
    stop_adc();
    #(4.0 * sleep_period);
    for (j = 0; j < 5; j++) reg_read(frozen_address[j], frozen[j]);
    reg_write(REG_THRESHOLD, 32'h0000_2060);
    reg_write(REG_CONTROL, {28'd0, 2'(case_guard), case_mode, 1'b0});
    reg_check(REG_THRESHOLD, 32'h0000_2060, 32'hFFFF_FFFF, "THRESHOLD written while the core clock is stopped");
    reg_check(REG_CONTROL, {28'd0, 2'(case_guard), case_mode, 1'b0}, 32'hFFFF_FFFF,
              "CONTROL written while the core clock is stopped");
    reg_read(REG_STATUS, status);
    if (status[5] !== 1'b1) fail($sformatf("STATUS %08h does not show sleeping", status));

    // The writes stay pending and no snapshot is taken until the clock starts again, so the status
    // registers keep what they showed as the sleep began, lock state included.
    if (frozen[0][3:1] != 3'(STATE_LOCKED)) fail($sformatf("STATUS %08h as the sleep began, lock held before", frozen[0]));
    #(2.0 * sleep_period);
    for (j = 0; j < 5; j++) begin
      reg_check(frozen_address[j], frozen[j], 32'hFFFF_FFFF, "status register while the core clock is stopped");
    end
    for (j = 0; j < 200 && tuner_rises == rises; j++) #(sleep_period);
    if (tuner_rises == rises) begin
      fail("no wake-up in the register run");
      return;
    end
    #(10.0 * sleep_period);
    quiet = 1'b0;
    restart_adc(ADC_NOMINAL_FILE, 1, 0);
    wait_awake(20.0 * sleep_period, awake);
    if (!awake) return;
    for (j = 0; j < 6; j++) read_state(state, status);
    if (state != STATE_IDLE) fail($sformatf("run = 0 written while the clock was stopped has not reached the core (STATUS %08h)", status));
    if (status[7] !== 1'b0) fail($sformatf("STATUS %08h shows a loss of lock after run = 0 from the resume", status));
  endtask

  // window moves
  // The guard ends of this case lie between two block ends, so the window moves back and forth by one
  // block. Only the phase ramp of each move keeps the MER of the four symbols after it.
  logic [31:0] tx_file [1 << 16];
  int          window_start [4096];

  function automatic real symbol_mer(input int symbol, input int tx_symbol, output int used, output int erased);
    int k;
    int carriers;
    logic [47:0] w;
    logic [31:0] t;
    real zi;
    real zq;
    real ti;
    real tq;
    real h2;
    real cross_i;
    real cross_q;
    real power;
    real gi;
    real gq;
    real signal;
    real noise;
    real ei;
    real eq;
    carriers = last_carrier_of(case_mode) + 1;
    used = 0;
    erased = 0;
    cross_i = 0.0;
    cross_q = 0.0;
    power = 0.0;
    for (k = 0; k < carriers; k++) begin
      w = u_dmp.received[symbol * carriers + k];
      if (w[47] || w[46]) continue;
      if (w[14:0] == 15'd0) begin
        erased++;
        continue;
      end
      h2 = real'(w[14:0]);
      zi = real'($signed(w[44:30])) / h2;
      zq = real'($signed(w[29:15])) / h2;
      t = tx_file[tx_symbol * carriers + k];
      ti = real'($signed(t[31:16])) / 4096.0;
      tq = real'($signed(t[15:0])) / 4096.0;
      cross_i += ti * zi + tq * zq;
      cross_q += tq * zi - ti * zq;
      power += zi * zi + zq * zq;
      used++;
    end
    if (used == 0 || power == 0.0) return -99.0;
    gi = cross_i / power;
    gq = cross_q / power;
    signal = 0.0;
    noise = 0.0;
    for (k = 0; k < carriers; k++) begin
      w = u_dmp.received[symbol * carriers + k];
      if (w[47] || w[46] || w[14:0] == 15'd0) continue;
      h2 = real'(w[14:0]);
      zi = real'($signed(w[44:30])) / h2;
      zq = real'($signed(w[29:15])) / h2;
      t = tx_file[tx_symbol * carriers + k];
      ti = real'($signed(t[31:16])) / 4096.0;
      tq = real'($signed(t[15:0])) / 4096.0;
      ei = gi * zi - gq * zq - ti;
      eq = gi * zq + gq * zi - tq;
      signal += ti * ti + tq * tq;
      noise += ei * ei + eq * eq;
    end
    if (noise == 0.0) return 99.0;
    return 10.0 * $log10(signal / noise);
  endfunction

  task automatic run_window_move();
    bit ok;
    realtime lock_time;
    realtime start_time;
    string path;
    int windows;
    int carriers;
    int n;
    int m;
    int j;
    int moves;
    int tx_symbol;
    int used;
    int erased;
    real mer;

    watchdog_ns = 20.0e6;
    acquire("window_move", 0, 1'b0, 1, NOMINAL_SLEEP_NS / 16.0, ok, lock_time, start_time);
    if (!ok) return;
    path = "tests/cases/window_move/tx.hex";
    if (!file_exists(path) || params[26] === 32'hFFFF_FFFF || word(26) * (last_carrier_of(case_mode) + 1) > (1 << 16)) begin
      fail({path, " is missing or longer than the bench holds"});
      return;
    end
    carriers = last_carrier_of(case_mode) + 1;
    $readmemh(path, tx_file, 0, word(26) * carriers - 1);

    wait (u_adc.file_ended);
    wait_cycles(FFT_LATENCY + 4 * carriers + 2000);
    if (check_windows_count(0, u_smp.count, 0, "window_move") < 2) fail("window_move: fewer than two windows");

    windows = 0;
    for (j = 0; j < u_smp.count && windows < 4096; j++) begin
      if (u_smp.log_start[j]) begin
        window_start[windows] = j;
        windows++;
      end
    end
    if (u_dmp.count != u_fft.windows_done * carriers || u_fft.windows_done < windows - 1) begin
      fail($sformatf("window_move: %0d window starts, %0d windows transformed, %0d demapper words", windows,
                     u_fft.windows_done, u_dmp.count));
      return;
    end

    moves = 0;
    for (n = 1; n < u_fft.windows_done; n++) begin
      if (window_start[n] - window_start[n - 1] == case_symbol) continue;
      moves++;
      note($sformatf("window_move: window %0d moved by %0d samples", n, window_start[n] - window_start[n - 1] - case_symbol));
      for (m = n; m < n + 4 && m < u_fft.windows_done; m++) begin
        tx_symbol = $rtoi($floor((window_start[m] - 2 - case_offset) / real'(case_symbol) + 0.5));
        if (tx_symbol < 0 || tx_symbol >= word(26)) begin
          fail($sformatf("window_move: window %0d has no transmitted symbol", m));
          continue;
        end
        mer = symbol_mer(m, tx_symbol, used, erased);
        note($sformatf("window_move: window %0d (symbol %0d) MER %0.1f dB over %0d data carriers, %0d erased", m,
                       tx_symbol, mer, used, erased));
        if (mer < 20.0) fail($sformatf("window_move: MER %0.1f dB in window %0d after a move, limit 20 dB", mer, m));
      end
    end
    if (moves == 0) fail("window_move: no window move happened, so the ramp was not exercised");
    window_ramp_exact();
  endtask

  // The same acquisition again from reset, with the carriers of window_ramp played into the windows
  // in place of the transform. The windows before the first move must give the words of dmp.hex,
  // and the window of the move the words of ramp.hex for its window and step, bit for bit.
  logic [47:0] ramp_expected [1 << 16];
  int          ramp_symbols;
  int          ramp_played;

  task automatic window_ramp_exact();
    bit ok;
    realtime lock_time;
    realtime start_time;
    int carriers;
    int ramp_first;
    int ramp_last;
    int ramp_step;
    int windows;
    int moved;
    int step;
    int base;
    int bad;
    int n;
    int k;
    int j;

    load_case("window_ramp", 1'b0, 1'b0, 1'b1, 1'b1, ok);
    if (!ok) return;
    carriers = last_carrier_of(case_mode) + 1;
    ramp_symbols = case_car_count / carriers;
    ramp_first = word(23);
    ramp_last = word(24);
    ramp_step = word(25);
    if (ramp_last - ramp_first + 1 <= 0 || 2 * (ramp_last - ramp_first + 1) * carriers > (1 << 16)) begin
      fail("window_ramp: ramp.hex is longer than the bench holds");
      return;
    end
    $readmemh("tests/cases/window_ramp/ramp.hex", ramp_expected, 0, 2 * (ramp_last - ramp_first + 1) * carriers - 1);

    // back to reset, where the demapper outputs may fall
    u_adc.mode = ADC_IDLE;
    u_dmp.have_word = 1'b0;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_sleep_n = 1'b0;
    #(2000.0);
    u_fft.transform_enable = 1'b0;
    u_fft.flush_queue();
    u_fft.windows_done = 0;
    u_adc.sent_count = 0;
    u_smp.count = 0;
    u_dmp.count = 0;
    u_dmp.resync();

    ramp_played = 0;
    fork
      begin
        wait (u_fft.transform_enable);
        u_fft.transform_enable = 1'b0;
        while (ramp_played < ramp_symbols) begin
          wait (u_fft.windows_done > ramp_played);
          queue_file_symbol(ramp_played, cycle + FFT_LATENCY, u_fft.next_phase());
          ramp_played++;
        end
      end
    join_none
    acquire("window_move", 0, 1'b0, 1, NOMINAL_SLEEP_NS / 16.0, ok, lock_time, start_time);
    if (!ok) return;
    wait (u_adc.file_ended);
    wait_cycles(FFT_LATENCY + 4 * carriers + 2000);

    windows = 0;
    moved = 0;
    step = 0;
    for (j = 0; j < u_smp.count && windows < 4096; j++) begin
      if (!u_smp.log_start[j]) continue;
      window_start[windows] = j;
      if (windows > 0 && moved == 0 && window_start[windows] - window_start[windows - 1] != case_symbol) begin
        moved = windows;
        step = window_start[windows] - window_start[windows - 1] - case_symbol;
      end
      windows++;
    end
    if (moved == 0) begin
      fail("window_ramp: no window move in the second acquisition");
      return;
    end
    note($sformatf("window_ramp: window %0d moved by %0d samples", moved, step));
    if (moved < ramp_first || moved > ramp_last || moved >= ramp_symbols || (step != ramp_step && step != -ramp_step)) begin
      fail($sformatf("window_ramp: ramp.hex has no words for a move of %0d at window %0d", step, moved));
      return;
    end
    if (u_dmp.count < (moved + 1) * carriers) begin
      fail($sformatf("window_ramp: %0d demapper words, %0d expected by window %0d", u_dmp.count,
                     (moved + 1) * carriers, moved));
      return;
    end

    for (n = 0; n <= moved; n++) begin
      base = 2 * (moved - ramp_first) + (step > 0);
      bad = 0;
      for (k = 0; k < carriers; k++) begin
        if (u_dmp.received[n * carriers + k] !== (n < moved ? u_dmp.expected[n * carriers + k]
                                                            : ramp_expected[base * carriers + k])) begin
          if (bad < 4) fail($sformatf("window_ramp: window %0d carrier %0d is %012h, expected %012h", n, k,
                                      u_dmp.received[n * carriers + k],
                                      n < moved ? u_dmp.expected[n * carriers + k] : ramp_expected[base * carriers + k]));
          bad++;
        end
      end
      note($sformatf("window_ramp: window %0d, move %0d, %0d of %0d words differ", n, n == moved ? step : 0, bad,
                     carriers));
    end
  endtask

  // run selection

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "workload":      run_workload();
      "samples_2k":    run_samples_2k();
      "carriers_2k":   run_carriers("carriers_2k");
      "carriers_4k":   run_carriers("carriers_4k");
      "acq_2k":        run_acq("acq_2k");
      "acq_4k":        run_acq("acq_4k");
      "resets":        run_resets();
      "sleep":         run_sleep();
      "restart":       run_restart();
      "resume_offset": run_resume_offset();
      "regs":          run_regs();
      "window_move":   run_window_move();
      default:         fail({"unknown test '", test_name, "'"});
    endcase
    finish_bench(1'b1);
  end

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog at %0.3f ms", $realtime / 1.0e6));
    finish_bench(1'b0);
  end

  function automatic int all_errors();
    return errors + u_fft.errors + u_smp.errors + u_dmp.errors + u_host.errors;
  endfunction

  task automatic finish_bench(input bit completed);
    int total;
    total = all_errors();
    $display("test %s: %0d errors, %0d register accesses, %0d fft-port samples, %0d demapper words, %0.3f ms",
             test_name, total, u_host.accesses, u_smp.count, u_dmp.count, $realtime / 1.0e6);
    if (completed && total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
