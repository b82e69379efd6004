`timescale 1ns / 1ps

module gi_corr_step_tb;

  localparam real PERIOD_NS = 13.333;

  logic        clk;
  logic        rst_n;
  logic        mode_4k;
  logic [1:0]  guard;
  logic [7:0]  thr_hi;
  logic [7:0]  thr_lo;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [15:0] smp_count;
  logic        int_step;
  logic        peak_valid;
  logic [15:0] peak_pos;
  logic        peak_hi;
  logic        peak_lo;
  logic        cfo_frac_valid;
  logic [15:0] cfo_frac;

  sce_gi_corr u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .mode_4k         (mode_4k),
    .guard           (guard),
    .thr_hi          (thr_hi),
    .thr_lo          (thr_lo),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .smp_count       (smp_count),
    .search_restrict (1'b0),
    .search_center   (16'd0),
    .resume_valid    (1'b0),
    .burst_start     (1'b0),
    .int_step        (int_step),
    .peak_valid      (peak_valid),
    .peak_pos        (peak_pos),
    .peak_hi         (peak_hi),
    .peak_lo         (peak_lo),
    .cfo_frac_valid  (cfo_frac_valid),
    .cfo_frac        (cfo_frac)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // samples taken since the last reset
  int sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 0;
    end else if (in_valid) begin
      sent <= sent + 1;
    end
  end

  // The bench drives and samples at the falling edge, so that no stimulus
  // or probe races the flops' own updates.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (peak_valid === 1'b1) begin
        $display("PEAK sent=%0d pos=%0d hi=%0d lo=%0d", sent, peak_pos, peak_hi, peak_lo);
      end
      if (cfo_frac_valid === 1'b1) begin
        $display("CFO sent=%0d value=%0d", sent, cfo_frac);
      end
    end
  end

  // integer steps: configuration and sample index of each, in order
  int    steps_file;
  int    step_part [$];
  int    step_sample [$];
  int    part;

  int    file;
  int    spacing;
  int    mode_value;
  int    guard_value;
  int    thr_hi_value;
  int    thr_lo_value;
  int    count;
  int    sample_i;
  int    sample_q;
  string word;

  initial begin
    string path;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    smp_count = '0;
    mode_4k = 1'b0;
    guard = '0;
    thr_hi = '0;
    thr_lo = '0;
    spacing = 4;
    int_step = 1'b0;
    part = 0;
    void'($value$plusargs("spacing=%d", spacing));
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("ERROR no +stimulus=FILE");
      $finish;
    end
    if (!$value$plusargs("steps=%s", path)) begin
      $display("ERROR no +steps=FILE");
      $finish;
    end
    steps_file = $fopen(path, "r");
    if (steps_file == 0) begin
      $display("ERROR cannot read %s", path);
      $finish;
    end
    while ($fscanf(steps_file, "%d %d", mode_value, count) == 2) begin
      step_part.push_back(mode_value);
      step_sample.push_back(count);
    end
    $fclose(steps_file);
    void'($value$plusargs("stimulus=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      $finish;
    end

    // one part per configuration, each from reset
    while ($fscanf(file, "%s %d %d %d %d %d", word, mode_value, guard_value, thr_hi_value, thr_lo_value,
                   count) == 6) begin
      @(negedge clk);
      rst_n = 1'b0;
      mode_4k = mode_value[0];
      guard = 2'(guard_value);
      thr_hi = 8'(thr_hi_value);
      thr_lo = 8'(thr_lo_value);
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      $display("CONFIG mode_4k=%0d guard=%0d thr_hi=%0d thr_lo=%0d samples=%0d spacing=%0d", mode_value,
               guard_value, thr_hi_value, thr_lo_value, count, spacing);

      for (int n = 0; n < count; n++) begin
        if ($fscanf(file, "%h %h", sample_i, sample_q) != 2) begin
          $display("ERROR stimulus ends after %0d of %0d samples", n, count);
          $finish;
        end
        in_valid = 1'b1;
        in_i = 12'(sample_i);
        in_q = 12'(sample_q);
        smp_count = 16'(n);
        int_step = step_part.size() > 0 && step_part[0] == part && step_sample[0] == n;
        if (int_step) begin
          $display("STEP sent=%0d", n);
          void'(step_part.pop_front());
          void'(step_sample.pop_front());
        end
        @(negedge clk);
        in_valid = 1'b0;
        int_step = 1'b0;
        repeat (spacing - 1) @(negedge clk);
      end
      repeat (64) @(negedge clk);
      part++;
    end
    $fclose(file);
    $display("DONE");
    $finish;
  end

endmodule
