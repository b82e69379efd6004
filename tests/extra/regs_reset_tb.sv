module sce_regs_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // register map
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_THRESHOLD      = 8'h02;
  localparam logic [7:0] REG_CONTEXT_TIMING = 8'h04;
  localparam logic [7:0] REG_SLEEP_LENGTH   = 8'h07;
  localparam logic [7:0] REG_WAKE_LEAD      = 8'h08;
  localparam logic [7:0] REG_SLEEP_COMMAND  = 8'h09;
  localparam logic [7:0] REG_STATUS         = 8'h10;
  localparam logic [7:0] REG_CALIBRATION    = 8'h14;
  localparam logic [7:0] REG_CORE_RATE      = 8'h17;
  localparam logic [31:0] CALIBRATION_RESET = 32'd9142857;

  localparam int STATE_IDLE = 0;

  localparam realtime NOMINAL_SLEEP_NS = 30517.578;
  localparam realtime FAST_SLEEP_NS    = 1000.0;

  localparam int ADC_IDLE            = 0;
  localparam int ADC_NOMINAL_PATTERN = 2;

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
  string   test_name;
  realtime watchdog_ns;
  int      core_rate;
  bit      started;

  initial begin
    errors = 0;
    started = 1'b0;
    watchdog_ns = 2.0e6;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // sleep edges and the tuner power request
  int sleep_edges;
  int tuner_falls;
  int tuner_rises;
  int tuner_fall_edge;
  int tuner_rise_edge;

  initial begin
    sleep_edges = 0;
    tuner_falls = 0;
    tuner_rises = 0;
    tuner_fall_edge = 0;
    tuner_rise_edge = 0;
  end

  always @(posedge clk_sleep) sleep_edges++;

  always @(negedge tuner_pwr_req) begin
    if (started) begin
      tuner_falls++;
      tuner_fall_edge = sleep_edges;
    end
  end

  always @(posedge tuner_pwr_req) begin
    if (started) begin
      tuner_rises++;
      tuner_rise_edge = sleep_edges;
    end
  end

  // register port
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    u_host.write(addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    u_host.read(addr, data);
  endtask

  // The access is raised while rst_reg_n is low and must be taken in the first cycle out of reset.
  task automatic reg_reset_with(input bit we, input logic [7:0] addr, input logic [31:0] data,
                                input realtime low_ns, output logic [31:0] value);
    logic [31:0] held_value;
    int held_edges;
    bit held_ok;
    rst_reg_n = 1'b0;
    fork
      u_host.hold_access(we, addr, data, 12, held_value, held_edges, held_ok);
    join_none
    #(low_ns);
    rst_reg_n = 1'b1;
    #(1.0);
    wait (!u_host.busy);
    value = held_value;
    if (!held_ok) begin
      fail($sformatf("access to 0x%02h from inside the clk_reg reset never acknowledged", addr));
    end else if (held_edges != 3) begin
      fail($sformatf("access to 0x%02h from inside the clk_reg reset acknowledged after edge %0d of the release, expected 3",
                     addr, held_edges));
    end
  endtask

  // The register host sees a reset only at a clk_reg edge, so every pulse spans one.
  task automatic align_reset(input realtime low_ns);
    @(posedge clk_reg);
    if (low_ns < reg_period) begin
      #(reg_period - low_ns / 2.0);
    end else begin
      #(0.3 * reg_period);
    end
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
    #(3.0 * sleep_period + 3000.0);
    if (core_rate != 525) reg_write(REG_CORE_RATE, 32'(core_rate));
  endtask

  task automatic start_adc();
    u_adc.time_origin = $realtime;
    u_adc.valid_phase = 0;
    u_adc.resync = 1'b1;
    adc_clock_on = 1'b1;
    u_adc.mode = ADC_NOMINAL_PATTERN;
  endtask

  task automatic stop_adc();
    u_adc.mode = ADC_IDLE;
    repeat (2) @(posedge clk_adc);
    adc_clock_on = 1'b0;
  endtask

  task automatic wait_awake(output bit awake);
    logic [31:0] status;
    awake = 1'b0;
    for (int j = 0; j < 200; j++) begin
      reg_read(REG_STATUS, status);
      if (status[5] === 1'b0) begin
        awake = 1'b1;
        return;
      end
    end
    fail("STATUS still shows sleeping 400 clk_reg cycles after the wake-up");
  endtask

  // sleep command, then the fall of tuner_pwr_req with the adc stopped
  int rises_before;

  task automatic enter_sleep(output bit ok);
    int falls;
    falls = tuner_falls;
    rises_before = tuner_rises;
    reg_write(REG_SLEEP_COMMAND, 32'd1);
    for (int j = 0; j < 4000 && tuner_falls == falls; j++) @(posedge clk_reg);
    ok = tuner_falls != falls;
    if (!ok) fail("tuner_pwr_req did not fall within 4000 clk_reg cycles of the sleep command");
    stop_adc();
  endtask

  // the rise of tuner_pwr_req, its distance from the fall, and the wake-up with a burst
  task automatic finish_sleep(input int length, input int lead, input string what, output bit ok);
    int off_edges;
    bit awake;
    ok = 1'b0;
    while (tuner_rises == rises_before && sleep_edges - tuner_fall_edge < length + 12) @(posedge clk_sleep);
    if (tuner_rises == rises_before) begin
      fail($sformatf("%s: tuner_pwr_req did not rise within %0d sleep cycles", what, length + 12));
      return;
    end
    off_edges = tuner_rise_edge - tuner_fall_edge;
    if (off_edges < length - lead - 1 || off_edges > length - lead + 4) begin
      fail($sformatf("%s: tuner_pwr_req rose %0d sleep edges after it fell, expected SLEEP_LENGTH %0d less WAKE_LEAD %0d",
                     what, off_edges, length, lead));
    end else begin
      note($sformatf("%s: tuner_pwr_req rose %0d sleep edges after it fell (%0d less %0d)", what, off_edges, length, lead));
    end
    #((lead + 1) * sleep_period);
    start_adc();
    wait_awake(awake);
    ok = awake;
  endtask

  // held status word at a core reset

  // CALIBRATION read back to back from the release of short core resets, with no calibration
  // window ended, so every read must give the nominal value.
  task automatic run_held_word();
    logic [31:0] value;
    int lengths [10];
    int edges;
    bit ok;

    watchdog_ns = 0.6e6;
    power_on(NOMINAL_SLEEP_NS);
    lengths = '{2, 3, 5, 9, 14, 22, 31, 40, 53, 61};
    foreach (lengths[n]) begin
      repeat (n % 4) @(posedge clk_reg);
      #(n * 3.7);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      repeat (lengths[n]) @(negedge clk_core);
      rst_core_n = 1'b1;
      fork
        u_host.hold_access(1'b0, REG_CALIBRATION, 32'd0, 4, value, edges, ok);
      join_none
      #(1.0);
      wait (!u_host.busy);
      if (!ok) fail("CALIBRATION read at the core release never acknowledged");
      for (int j = 0; j < 12; j++) begin
        if (j > 0) reg_read(REG_CALIBRATION, value);
        if (value !== CALIBRATION_RESET) begin
          fail($sformatf("CALIBRATION read %0d after a core reset of %0d cycles reads %0d, expected %0d", j,
                         lengths[n], value, CALIBRATION_RESET));
        end
      end
      #(4000.0);
    end
    reg_read(REG_CALIBRATION, value);
    if (value !== CALIBRATION_RESET) fail($sformatf("CALIBRATION reads %0d after the core resets", value));
  endtask

  // A core reset during an off count: the core part is asleep until the count ends, and the status
  // registers must show it, with the nominal calibration.
  task automatic run_held_sleep();
    logic [31:0] status;
    logic [31:0] value;
    bit ok;
    int ends;
    int offsets [3];

    watchdog_ns = 1.5e6;
    power_on(FAST_SLEEP_NS);
    start_adc();
    #(3000.0);
    offsets = '{6, 19, 33};
    foreach (offsets[n]) begin
      reg_write(REG_SLEEP_LENGTH, 32'd60);
      reg_write(REG_WAKE_LEAD, 32'd4);
      enter_sleep(ok);
      if (!ok) return;
      repeat (offsets[n]) @(posedge clk_sleep);
      #((n + 1) * 7.3);
      rst_core_n = 1'b0;
      repeat (10 + 9 * n) @(negedge clk_core);
      rst_core_n = 1'b1;

      // until the end of the count
      ends = tuner_fall_edge + 60 - 1;
      while (sleep_edges < ends) begin
        reg_read(REG_STATUS, status);
        reg_read(REG_CALIBRATION, value);
        if (sleep_edges >= ends) break;
        if (status[5] !== 1'b1) begin
          fail($sformatf("STATUS %08h does not show sleeping, %0d sleep cycles into an off count of 60, after a core reset",
                         status, sleep_edges - tuner_fall_edge));
          break;
        end
        if (value !== CALIBRATION_RESET) begin
          fail($sformatf("CALIBRATION reads %0d during the off count after a core reset, expected %0d", value,
                         CALIBRATION_RESET));
          break;
        end
        #(0.37 * sleep_period);
      end
      finish_sleep(60, 4, $sformatf("off count with a core reset after %0d sleep cycles", offsets[n]), ok);
      if (!ok) return;
      reg_read(REG_CALIBRATION, value);
      if (value !== CALIBRATION_RESET) fail($sformatf("CALIBRATION reads %0d after the wake-up", value));
    end
  endtask

  // register handshake after a reg reset

  // Six sleep cycles into the off count, with the core clock stopped, a reset of the reg domain
  // alone and a SLEEP_LENGTH write taken in its first cycle. The next off count must use it.
  task automatic run_handshake_sleep();
    logic [31:0] value;
    bit ok;
    int first_length [3];
    int second_length [3];
    int second_lead [3];
    realtime low_ns [3];

    watchdog_ns = 1.5e6;
    power_on(FAST_SLEEP_NS);
    start_adc();
    #(3000.0);
    first_length = '{37, 44, 31};
    second_length = '{67, 72, 60};
    second_lead = '{6, 4, 5};
    low_ns = '{1.0, 55.0, 100.0};
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < round; j++) reg_write(REG_CONTEXT_TIMING, 32'(100 + j));
      reg_write(REG_SLEEP_LENGTH, 32'(first_length[round]));
      reg_write(REG_WAKE_LEAD, 32'd3);
      enter_sleep(ok);
      if (!ok) return;
      repeat (6) @(posedge clk_sleep);
      align_reset(low_ns[round]);
      reg_reset_with(1'b1, REG_SLEEP_LENGTH, 32'(second_length[round]), low_ns[round], value);
      reg_write(REG_WAKE_LEAD, 32'(second_lead[round]));
      reg_read(REG_SLEEP_LENGTH, value);
      if (value !== 32'(second_length[round])) fail($sformatf("SLEEP_LENGTH reads %0d after the reset", value));
      finish_sleep(first_length[round], 3, $sformatf("round %0d, off count across the reset", round), ok);
      if (!ok) return;
      enter_sleep(ok);
      if (!ok) return;
      finish_sleep(second_length[round], second_lead[round], $sformatf("round %0d, off count after it", round), ok);
      if (!ok) return;
    end
  endtask

  // The same reset during a sleep that follows a running detector, with THRESHOLD as the first
  // write: the stop ahead of it must reach the core, which then shows idle.
  task automatic run_handshake_threshold();
    logic [31:0] value;
    logic [31:0] status;
    bit ok;

    watchdog_ns = 1.5e6;
    power_on(FAST_SLEEP_NS);
    start_adc();
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_CONTROL, 32'h0000_0001);
      #(3000.0);
      reg_read(REG_STATUS, status);
      if (status[3:1] == 3'(STATE_IDLE)) fail($sformatf("STATUS %08h shows idle with CONTROL run = 1", status));
      for (int j = 0; j < round; j++) reg_write(REG_CONTEXT_TIMING, 32'(200 + j));
      reg_write(REG_SLEEP_LENGTH, 32'd40);
      reg_write(REG_WAKE_LEAD, 32'd3);
      enter_sleep(ok);
      if (!ok) return;
      repeat (6) @(posedge clk_sleep);
      align_reset(3.0 + 40.0 * round);
      reg_reset_with(1'b1, REG_THRESHOLD, 32'h0000_3070 + 32'(round), 3.0 + 40.0 * round, value);
      reg_read(REG_THRESHOLD, value);
      if (value !== 32'h0000_3070 + 32'(round)) fail($sformatf("THRESHOLD reads %08h after the reset", value));
      finish_sleep(40, 3, $sformatf("round %0d, off count across the reset", round), ok);
      if (!ok) return;
      for (int j = 0; j < 6; j++) begin
        reg_read(REG_STATUS, status);
        if (status[3:1] != 3'(STATE_IDLE)) begin
          fail($sformatf("round %0d: STATUS %08h after the wake-up, expected idle from the stop ahead of THRESHOLD", round,
                         status));
          break;
        end
      end
    end
  endtask

  // A reg reset while the core derives a newly written CORE_RATE, with the core clock running: the
  // write taken in the first cycle out of reset must reach its copy.
  task automatic run_handshake_rate();
    logic [31:0] value;
    bit ok;
    int second_length [3];
    int second_lead [3];

    watchdog_ns = 1.0e6;
    power_on(FAST_SLEEP_NS);
    start_adc();
    reg_write(REG_SLEEP_LENGTH, 32'd37);
    reg_write(REG_WAKE_LEAD, 32'd3);
    #(3000.0);
    second_length = '{67, 75, 62};
    second_lead = '{6, 4, 5};
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < round; j++) reg_write(REG_CONTEXT_TIMING, 32'(300 + j));
      #(1000.0);
      // The reset falls once the core has taken the transfer, which the write's last edge launched,
      // and rises just after the next clk_reg edge.
      reg_write(REG_CORE_RATE, 32'(core_rate));
      #(29.0 + 3.0 * round);
      reg_reset_with(1'b1, REG_SLEEP_LENGTH, 32'(second_length[round]), reg_period - 27.0 - 3.0 * round, value);
      reg_write(REG_WAKE_LEAD, 32'(second_lead[round]));
      reg_write(REG_CORE_RATE, 32'(core_rate));
      enter_sleep(ok);
      if (!ok) return;
      finish_sleep(second_length[round], second_lead[round],
                   $sformatf("round %0d, off count after a clk_reg reset during the CORE_RATE derivation", round), ok);
      if (!ok) return;
      reg_write(REG_SLEEP_LENGTH, 32'd37);
      reg_write(REG_WAKE_LEAD, 32'd3);
    end
  endtask

  // run selection

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_rate = $rtoi(7000.0 / core_period + 0.5);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    note($sformatf("test %s, core clock %0.3f ns, CORE_RATE %0d", test_name, core_period, core_rate));
    case (test_name)
      "held_word":           run_held_word();
      "held_sleep":          run_held_sleep();
      "handshake_sleep":     run_handshake_sleep();
      "handshake_threshold": run_handshake_threshold();
      "handshake_rate":      run_handshake_rate();
      default:               fail({"unknown test '", test_name, "'"});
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
    $display("test %s: %0d errors, %0d register accesses, %0.3f ms", test_name, total, u_host.accesses,
             $realtime / 1.0e6);
    if (completed && total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

endmodule
