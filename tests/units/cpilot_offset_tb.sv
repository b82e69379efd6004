`timescale 1ns / 1ps

module cpilot_offset_tb;

  localparam real PERIOD_NS = 13.333;

  logic        clk;
  logic        rst_n;
  logic        mode_4k;
  logic [16:0] fft_car_i;
  logic [16:0] fft_car_q;
  logic        fft_car_valid;
  logic        fft_car_first;
  logic        fft_car_last;
  logic        int_valid;
  logic [7:0]  int_offset;
  logic [1:0]  sp_phase;

  sce_cpilot u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .mode_4k          (mode_4k),
    .fft_car_i        (fft_car_i),
    .fft_car_q        (fft_car_q),
    .fft_car_valid    (fft_car_valid),
    .fft_car_first    (fft_car_first),
    .fft_car_last     (fft_car_last),
    .ctx_load         (1'b0),
    .ctx_int_offset   (8'd0),
    .ctx_sp_phase     (2'd0),
    .resume_valid     (1'b0),
    .resume_symbols   (16'd0),
    .context_drop     (1'b0),
    .dop_valid        (1'b0),
    .dop_new_i        (14'd0),
    .dop_new_q        (14'd0),
    .dop_old_i        (14'd0),
    .dop_old_q        (14'd0),
    .cp_valid         (),
    .cp_i             (),
    .cp_q             (),
    .cp_k             (),
    .cp_first         (),
    .cp_last          (),
    .cp_cpilot        (),
    .cp_spilot        (),
    .cp_tps           (),
    .cp_prbs          (),
    .int_valid        (int_valid),
    .int_offset       (int_offset),
    .doppler_class    (),
    .sp_phase         (sp_phase),
    .symbols_received ()
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // int_valid pulses since the last reset
  int pulses;

  always @(posedge clk) begin
    if (!rst_n) begin
      pulses <= 0;
    end else if (int_valid) begin
      pulses <= pulses + 1;
    end
  end

  int    file;
  int    mode_value;
  int    shift;
  int    count;
  int    carrier_i;
  int    carrier_q;
  string word;

  // The bench drives and samples at the falling edge, so that no stimulus
  // or probe races the flops' own updates.
  initial begin
    string path;
    rst_n = 1'b0;
    mode_4k = 1'b0;
    fft_car_i = '0;
    fft_car_q = '0;
    fft_car_valid = 1'b0;
    fft_car_first = 1'b0;
    fft_car_last = 1'b0;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("ERROR no +stimulus=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      $finish;
    end

    // one symbol per part, each from reset
    while ($fscanf(file, "%s %d %d %d", word, mode_value, shift, count) == 4) begin
      @(negedge clk);
      rst_n = 1'b0;
      mode_4k = mode_value[0];
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);

      // one carrier every four cycles, as the FFT engine sends them
      for (int k = 0; k < count; k++) begin
        if ($fscanf(file, "%h %h", carrier_i, carrier_q) != 2) begin
          $display("ERROR stimulus ends after %0d of %0d carriers", k, count);
          $finish;
        end
        fft_car_valid = 1'b1;
        fft_car_i = 17'(carrier_i);
        fft_car_q = 17'(carrier_q);
        fft_car_first = k == 0;
        fft_car_last = k == count - 1;
        @(negedge clk);
        fft_car_valid = 1'b0;
        fft_car_first = 1'b0;
        fft_car_last = 1'b0;
        repeat (3) @(negedge clk);
      end
      repeat (64) @(negedge clk);
      $display("SYMBOL mode_4k=%0d shift=%0d int_valid_pulses=%0d int_offset=%0d sp_phase=%0d", mode_value,
               shift, pulses, $signed(int_offset), sp_phase);
    end
    $fclose(file);
    $display("DONE");
    $finish;
  end

endmodule
