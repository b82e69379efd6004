`timescale 1ns/1ps

module regs_core_rate_tb;

  localparam real REG_HALF_NS  = 20.833;
  localparam real CORE_HALF_NS = 5.5555;

  logic        clk_reg = 1'b0;
  logic        clk = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_loaded;
  logic [9:0]  core_rate;
  logic [6:0]  rate_weight;
  logic [12:0] rate_phase;
  logic [7:0]  gap_limit;

  int passed = 0;
  int failed = 0;

  always #(REG_HALF_NS) clk_reg = ~clk_reg;
  always #(CORE_HALF_NS) clk = ~clk;

  sce_regs u_regs (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .cfg_run          (),
    .cfg_mode_4k      (),
    .cfg_guard        (),
    .cfg_thr_hi       (),
    .cfg_thr_lo       (),
    .cfg_sco          (),
    .cfg_loaded       (cfg_loaded),
    .ctx_load         (),
    .ctx_timing       (),
    .ctx_cfo          (),
    .ctx_int_offset   (),
    .ctx_sp_phase     (),
    .sleep_cmd_toggle (),
    .sleep_len        (),
    .wake_lead        (),
    .cfg_core_rate    (core_rate),
    .cfg_rate_weight  (rate_weight),
    .cfg_rate_phase   (rate_phase),
    .cfg_gap_limit    (gap_limit),
    .st_locked        (1'b0),
    .st_lock_state    (3'd0),
    .st_timing        (13'd0),
    .st_cfo           (24'd0),
    .st_int_offset    (8'd0),
    .st_doppler       (2'd0),
    .st_sp_phase      (2'd0),
    .st_symbols       (16'd0),
    .st_context_valid (1'b0),
    .st_cal_samples   (24'd0),
    .st_overflow      (1'b0),
    .st_drop          (1'b0),
    .st_sleeping      (1'b0)
  );

  // passes inside the sweep are counted, and printed at the named rates only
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

  // core cycles of each derivation, and core rate transfers launched
  int busy_cycles;
  int last_busy;
  int rate_transfers;

  initial begin
    busy_cycles = 0;
    last_busy = 0;
    rate_transfers = 0;
  end

  always @(posedge clk) begin
    if (u_regs.rate_busy) begin
      busy_cycles++;
    end else if (busy_cycles != 0) begin
      last_busy = busy_cycles;
      busy_cycles = 0;
    end
  end

  always @(posedge clk_reg) begin
    if (u_regs.launch && u_regs.serve_kind == 4'd13) begin
      rate_transfers++;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'b0;
    value = reg_rdata;
  endtask

  // the expected values, from the formulas of the specification
  function automatic int weight_of(input int rate);
    return (2 * 33600 / rate + 1) / 2;
  endfunction

  function automatic int phase_of(input int rate);
    return ((1 << 22) / rate + 1) / 2;
  endfunction

  function automatic int limit_of(input int rate);
    return (rate + 3) / 4 + 4;
  endfunction

  task automatic check_rate(input int rate, input string when);
    bit ok;
    ok = core_rate == 10'(rate) && rate_weight == 7'(weight_of(rate)) && rate_phase == 13'(phase_of(rate))
         && gap_limit == 8'(limit_of(rate));
    result(ok, $sformatf("rate %0d %s: weight %0d, phase %0d, gap limit %0d (expected %0d, %0d, %0d)", rate, when,
                         rate_weight, rate_phase, gap_limit, weight_of(rate), phase_of(rate), limit_of(rate)));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (cfg_loaded === 1'b1);
    repeat (40) @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    int          transfers;

    #100;
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    wait (cfg_loaded === 1'b1);
    repeat (40) @(negedge clk);

    // reset values
    check_rate(525, "after reset");
    access(1'b0, 8'h17, 32'd0, value);
    result(value == 32'd525, $sformatf("CORE_RATE reads %0d after reset", value));
    result(rate_transfers == 0, $sformatf("%0d core rate transfers in the first reload", rate_transfers));

    // every value of the range
    for (int rate = 480; rate <= 840; rate++) begin
      quiet = !(rate inside {480, 525, 630, 840});
      access(1'b1, 8'h17, 32'(rate), value);
      repeat (16) @(negedge clk_reg);
      check_rate(rate, "written");
      result(last_busy == 23, $sformatf("rate %0d derived in %0d busy core cycles", rate, last_busy));
    end
    quiet = 1'b0;
    access(1'b0, 8'h17, 32'd0, value);
    result(value == 32'd840, $sformatf("CORE_RATE reads %0d after the last write", value));

    // a core reset reloads a rate other than 525, and leaves 525 out
    access(1'b1, 8'h17, 32'd630, value);
    repeat (16) @(negedge clk_reg);
    transfers = rate_transfers;
    core_reset();
    check_rate(630, "after a core reset");
    result(rate_transfers == transfers + 1, $sformatf("%0d core rate transfer in the reload at 630",
                                                      rate_transfers - transfers));

    access(1'b1, 8'h17, 32'd525, value);
    repeat (16) @(negedge clk_reg);
    transfers = rate_transfers;
    core_reset();
    check_rate(525, "after a core reset");
    result(rate_transfers == transfers, $sformatf("%0d core rate transfers in the reload at 525",
                                                  rate_transfers - transfers));

    $display("%0d passed, %0d failed", passed, failed);
    $display("DONE errors=%0d", failed);
    $finish;
  end

endmodule
