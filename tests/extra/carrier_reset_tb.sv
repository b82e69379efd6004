module sce_carrier_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // register map
  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_CONTROL   = 8'h01;
  localparam logic [7:0]  REG_THRESHOLD = 8'h02;
  localparam logic [7:0]  REG_SCO       = 8'h03;
  localparam logic [7:0]  REG_CORE_RATE = 8'h17;
  localparam logic [31:0] ID_VALUE      = 32'h5CE0_0100;
  localparam int          CORE_RATE_RESET = 525;

  localparam realtime SAMPLE_NS = 109.375;
  localparam realtime SLEEP_NS  = 30517.578 / 16.0;

  // Symbols come at the carrier pace with a gap of 1,500 cycles, which leaves
  // room for the reload and the invalidate pass that follow a core reset.
  localparam int SYMBOL_GAP = 1500;

  // file symbols in the order sent: three whole symbols from reset, which are
  // the reference, the symbol that the reset cuts, and the first three again
  localparam int SENT = 7;
  localparam int REFERENCE = 3;
  localparam int CUT = 3;
  localparam int FILE_SYMBOL [SENT] = '{0, 1, 2, 3, 0, 1, 2};

  localparam int DEPTH = 1 << 15;

  // clocks and resets
  logic    clk_core;
  logic    clk_adc;
  logic    clk_sleep;
  logic    clk_reg;
  realtime core_period;

  logic rst_core_n;
  logic rst_adc_n;
  logic rst_reg_n;
  logic rst_sleep_n;

  // ports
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
  logic [7:0]  scan_out;

  baradero_sce dut (
    .clk_core      (clk_core),
    .clk_adc       (clk_adc),
    .clk_sleep     (clk_sleep),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_adc_n     (rst_adc_n),
    .rst_reg_n     (rst_reg_n),
    .rst_sleep_n   (rst_sleep_n),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .adc_valid     (1'b0),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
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

  // clocks
  initial core_period = 13.333;

  initial begin
    clk_core = 1'b0;
    #(1.1);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(5.3);
    forever #(41.666 / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    clk_adc = 1'b0;
    #(3.7);
    forever #(27.34375 / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    clk_sleep = 1'b0;
    #(7.9);
    forever #(SLEEP_NS / 2.0) clk_sleep = ~clk_sleep;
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
  realtime watchdog_ns;
  string   run_name;

  initial begin
    errors = 0;
    cycle = 0;
    watchdog_ns = 1.0e6;
    run_name = "";
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  always @(posedge clk_core) cycle++;

  // carriers in and demapper words out, each with its cycle
  int          carriers_in;
  int          carrier_cycle [DEPTH];
  int          words_out;
  int          word_cycle [DEPTH];
  logic [47:0] word_value [DEPTH];

  // cut and release
  bit core_in_reset;
  bit after_release;
  int cut_carrier;
  int release_words;
  int cut_words;
  int resumed_carrier;
  int unknown_reports;

  initial begin
    carriers_in = 0;
    words_out = 0;
    core_in_reset = 1'b0;
    after_release = 1'b0;
    cut_carrier = 0;
    release_words = 0;
    cut_words = 0;
    resumed_carrier = DEPTH;
    unknown_reports = 0;
  end

  always @(negedge clk_core) begin
    if ($realtime > 50.0) begin
      if ($isunknown({dmp_valid, dmp_first, dmp_pilot, dmp_tps, dmp_yh_i, dmp_yh_q, dmp_h2, fft_smp_valid})) begin
        if (unknown_reports < 5) begin
          fail($sformatf("unknown output: dmp %b%b%b%b %h %h %h smp %b", dmp_valid, dmp_first, dmp_pilot, dmp_tps,
                         dmp_yh_i, dmp_yh_q, dmp_h2, fft_smp_valid));
        end else begin
          errors++;
        end
        unknown_reports++;
      end
      if (fft_smp_valid === 1'b1) fail("fft_smp_valid with CONTROL run = 0 and no samples");
    end

    if (fft_car_valid === 1'b1 && carriers_in < DEPTH) begin
      carrier_cycle[carriers_in] = cycle;
      carriers_in++;
    end

    if (dmp_valid === 1'b1) begin
      if (core_in_reset) fail("dmp_valid while rst_core_n is low");

      // Until the first carrier of the next symbol has gone in, every word
      // after the release comes from the rest of the cut symbol.
      if (after_release && carriers_in <= resumed_carrier) begin
        if (cut_words == 0) begin
          fail($sformatf("demapper word %0d after the core reset (first %b pilot %b tps %b h2 %0d) is from the rest of the cut symbol",
                         words_out - release_words, dmp_first, dmp_pilot, dmp_tps, dmp_h2));
        end
        cut_words++;
      end

      if (words_out < DEPTH) begin
        word_cycle[words_out] = cycle;
        word_value[words_out] = {dmp_pilot, dmp_tps, dmp_first, dmp_yh_i, dmp_yh_q, dmp_h2};
      end
      words_out++;
    end
  end

  // register port
  task automatic reg_check(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_host.read(addr, value);
    if (value !== expected) fail($sformatf("%s (0x%02h) reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // case files
  logic [31:0] params [32];
  logic [35:0] carrier_file [1 << 15];

  task automatic load_case(input string name, input bit mode_4k, input int carriers, output int guard, output bit ok);
    string dir;
    int file;
    dir = {"tests/cases/", name, "/"};
    ok = 1'b0;
    file = $fopen({dir, "carriers.hex"}, "r");
    if (file == 0) begin
      fail({"case file ", dir, "carriers.hex is missing"});
      return;
    end
    $fclose(file);
    for (int i = 0; i < 32; i++) params[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "params.hex"}, params);
    if (params[0] !== 32'(mode_4k) || params[8] === 32'hFFFF_FFFF || params[8] < 32'((CUT + 1) * carriers)) begin
      fail($sformatf("case %s: mode %h and %0d carriers, expected %0dK and at least %0d symbols", name, params[0],
                     params[8], mode_4k ? 4 : 2, CUT + 1));
      return;
    end
    $readmemh({dir, "carriers.hex"}, carrier_file);
    guard = int'(params[1][1:0]);
    ok = 1'b1;
  endtask

  // the run
  task automatic run_cut(input bit mode_4k, input int cut, input int hold);
    bit ok;
    int guard;
    int carriers;
    int period;
    int begin_cycle;
    int core_rate;
    int resumed_word;
    int reference_words;
    int reset_words;
    int early;
    int compared;
    int value_bad;
    int timing_bad;
    int erasures;
    int latency_ref;
    int latency_now;

    carriers = mode_4k ? 3409 : 1705;
    if (cut < 50 || cut > carriers - 1 - 150 || hold < 1 || hold > 40) begin
      fail($sformatf("cut at carrier %0d for %0d cycles is outside carriers 50 to %0d and 1 to 40 cycles", cut, hold,
                     carriers - 1 - 150));
      return;
    end
    period = 4 * carriers + SYMBOL_GAP;
    period = period + (4 - period % 4) % 4;
    core_rate = $rtoi(64.0 * SAMPLE_NS / core_period + 0.5);
    watchdog_ns = (SENT + 4) * period * core_period + 2.0e5;

    // power-on
    #(250.0);
    rst_sleep_n = 1'b1;
    #(55.0);
    rst_reg_n = 1'b1;
    #(65.0);
    rst_core_n = 1'b1;
    #(75.0);
    rst_adc_n = 1'b1;
    #(4.0 * SLEEP_NS + 2000.0);
    reg_check(REG_ID, ID_VALUE, "ID");

    load_case(mode_4k ? "carriers_4k" : "carriers_2k", mode_4k, carriers, guard, ok);
    if (!ok) return;

    u_host.write(REG_THRESHOLD, 32'h0000_4080);
    u_host.write(REG_SCO, 32'd0);
    if (core_rate != CORE_RATE_RESET) u_host.write(REG_CORE_RATE, 32'(core_rate));
    reg_check(REG_CORE_RATE, 32'(core_rate), "CORE_RATE");
    u_host.write(REG_CONTROL, {28'd0, 2'(guard), mode_4k, 1'b0});
    wait_cycles(2000);

    // every symbol queued at once, each at its slot phase
    u_dmp.carriers_per_symbol = carriers;
    u_fft.rotate_phase = 1'b0;
    begin_cycle = cycle + 16;
    begin_cycle = begin_cycle + (4 - begin_cycle % 4) % 4;
    for (int s = 0; s < SENT; s++) begin
      for (int k = 0; k < carriers; k++) begin
        u_fft.push(carrier_file[FILE_SYMBOL[s] * carriers + k], begin_cycle + s * period, s % 4);
      end
    end
    resumed_carrier = (CUT + 1) * carriers;

    // core reset while carrier cut of the cut symbol is on the port, the fft going on
    cut_carrier = CUT * carriers + cut;
    wait (carriers_in > cut_carrier);
    #(0.3);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    reset_words = words_out;
    u_dmp.have_word = 1'b0;
    u_dmp.allow_resync = 1'b1;
    repeat (hold) @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    release_words = words_out;
    after_release = 1'b1;

    for (int j = 0; j < (SENT - CUT + 1) * period && carriers_in < SENT * carriers; j++) @(posedge clk_core);
    wait_cycles(400);

    // reference: the words of the first three symbols from reset
    reference_words = REFERENCE * carriers;
    if (reset_words < reference_words) begin
      fail($sformatf("%0d demapper words before the core reset, expected at least the %0d of the first three symbols",
                     reset_words, reference_words));
      return;
    end
    erasures = 0;
    for (int i = reference_words - carriers; i < reference_words; i++) if (word_value[i][14:0] == 15'd0) erasures++;
    if (carriers - erasures < carriers / 8) begin
      fail($sformatf("%0d of the %0d words of the third symbol from reset are erasures", erasures, carriers));
    end

    // no word from the rest of the cut symbol
    if (cut_words != 0) fail($sformatf("%0d demapper words came from the rest of the cut symbol", cut_words));

    // symbols 2 to 4 as after a reset: each word and its delay from its carrier
    resumed_word = words_out;
    for (int i = release_words; i < words_out; i++) begin
      if (word_cycle[i] > carrier_cycle[resumed_carrier]) begin
        resumed_word = i;
        break;
      end
    end
    early = resumed_word - release_words;
    if (words_out - resumed_word != reference_words) begin
      fail($sformatf("%0d demapper words from symbols 2 to 4, expected %0d", words_out - resumed_word, reference_words));
    end
    compared = 0;
    value_bad = 0;
    timing_bad = 0;
    for (int i = 0; i < reference_words && resumed_word + i < words_out; i++) begin
      latency_ref = word_cycle[i] - carrier_cycle[i];
      latency_now = word_cycle[resumed_word + i] - carrier_cycle[resumed_carrier + i];
      if (word_value[resumed_word + i] !== word_value[i]) begin
        if (value_bad < 5) begin
          fail($sformatf("symbol %0d carrier %0d: word %012h after the core reset, %012h after power-on", 2 + i / carriers,
                         i % carriers, word_value[resumed_word + i], word_value[i]));
        end
        value_bad++;
      end else if (latency_now != latency_ref) begin
        if (timing_bad < 5) begin
          fail($sformatf("symbol %0d carrier %0d: out %0d cycles after its carrier, %0d after power-on", 2 + i / carriers,
                         i % carriers, latency_now, latency_ref));
        end
        timing_bad++;
      end
      compared++;
    end
    if (value_bad + timing_bad > 0) begin
      fail($sformatf("symbols 2 to 4: %0d of %0d words differ from those after power-on, %0d more out at another cycle",
                     value_bad, compared, timing_bad));
    end

    note($sformatf("%0dK at %0.3f ns, CORE_RATE %0d: %0d-cycle core reset at carrier %0d, %0d words before it, %0d from the cut symbol after it, %0d of %0d words of symbols 2 to 4 as after power-on",
                   mode_4k ? 4 : 2, core_period, core_rate, hold, cut, reset_words - reference_words, early,
                   compared - value_bad - timing_bad, reference_words));
  endtask

  // run selection
  initial begin
    real period;
    string mode;
    int cut;
    int hold;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("mode=%s", mode)) mode = "";
    if (!$value$plusargs("cut=%d", cut)) cut = 0;
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    run_name = $sformatf("%s cut %0d hold %0d", mode, cut, hold);
    case (mode)
      "2k":    run_cut(1'b0, cut, hold);
      "4k":    run_cut(1'b1, cut, hold);
      default: fail({"unknown mode '", mode, "', expected +mode=2k or +mode=4k"});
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
    total = errors + u_fft.errors + u_dmp.errors + u_host.errors;
    $display("carrier reset %s: %0d errors, %0d carriers in, %0d demapper words, %0.3f ms", run_name, total, carriers_in,
             words_out, $realtime / 1.0e6);
    if (completed && total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
