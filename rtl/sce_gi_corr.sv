module sce_gi_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mode_4k,
  input  logic [1:0]  guard,
  input  logic [7:0]  thr_hi,
  input  logic [7:0]  thr_lo,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [15:0] smp_count,
  input  logic        search_restrict,
  input  logic [15:0] search_center,
  input  logic        resume_valid,
  input  logic        burst_start,
  // the unit bench of the angle leaves it open
  input  logic        int_step = 1'b0,
  output logic        peak_valid,
  output logic [15:0] peak_pos,
  output logic        peak_hi,
  output logic        peak_lo,
  output logic        cfo_frac_valid,
  output logic [15:0] cfo_frac
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  import sce_pkg::*;

  localparam int CORDIC_STEPS = 14;

  function automatic logic signed [3:0] quantize(input logic [11:0] value);
    logic signed [12:0] rounded;
    logic signed [4:0]  coarse;
    rounded = $signed({value[11], value}) + 13'sd128;
    coarse  = 5'(rounded >>> 8);
    if (coarse > 5'sd7) begin
      return 4'sd7;
    end
    return coarse[3:0];
  endfunction

  function automatic logic [15:0] cordic_angle(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // sizes
  logic [12:0] fft_len;
  logic [10:0] guard_len;
  logic [6:0]  block_len;
  logic [5:0]  block_mask;
  logic [12:0] history_min;
  logic [9:0]  window_last;
  logic [15:0] half_guard;
  logic [15:0] range_end_min;

  assign fft_len       = fft_size(mode_4k);
  assign guard_len     = guard_length(mode_4k, guard);
  assign block_len     = 7'(guard_len >> 4);
  assign block_mask    = 6'(block_len - 7'd1);
  assign history_min   = fft_len + 13'(guard_len >> 2);
  assign window_last   = (10'd16 << (3'd5 - 3'(guard))) + 10'd15;
  assign half_guard    = 16'(guard_len >> 1);
  assign range_end_min = half_guard - 16'(block_len);

  // quantizer and sample registers
  logic signed [3:0] x_i;
  logic signed [3:0] x_q;
  logic [15:0]       x_index;
  logic              valid_1;
  logic              valid_2;
  logic              valid_3;
  logic              valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // sample clock
  logic sample_load;
  logic clk_sample;

  assign sample_load = in_valid;

  sce_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (gates_open),
    .gclk        (clk_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      x_i     <= '0;
      x_q     <= '0;
      x_index <= '0;
    end else if (in_valid) begin
      x_i     <= quantize(in_i);
      x_q     <= quantize(in_q);
      x_index <= smp_count;
    end
  end

  // the read of sample k - N goes one cycle ahead of the byte write of
  // sample k, so that 4K reads the old byte before it is replaced
  logic [1:0]  mem_cs;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [3:0]  mem_wmask;
  logic [31:0] mem_wdata;
  logic        read_macro;

  assign read_macro = smp_count[11] ^ ~mode_4k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_cs <= '0;
      mem_we <= 1'b0;
    end else if (in_valid) begin
      mem_cs <= read_macro ? 2'b10 : 2'b01;
      mem_we <= 1'b0;
    end else if (valid_1) begin
      mem_cs <= x_index[11] ? 2'b10 : 2'b01;
      mem_we <= 1'b1;
    end else begin
      mem_cs <= '0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (in_valid) begin
      mem_addr <= smp_count[10:2];
    end
  end

  // store clock
  logic store_load;
  logic clk_store;

  assign store_load = valid_1;

  sce_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_load),
    .test_enable (gates_open),
    .gclk        (clk_store)
  );

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      mem_wmask <= '0;
      mem_wdata <= '0;
    end else if (valid_1 && !in_valid) begin
      mem_wmask <= 4'b0001 << x_index[1:0];
      mem_wdata <= {4{x_i, x_q}};
    end
  end

  logic [31:0] mem_rdata0;
  logic [31:0] mem_rdata1;

  sce_sram_512x32 u_corr_mem0 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (mem_cs[0]),
    .we        (mem_we),
    .addr      (mem_addr),
    .wmask     (mem_wmask),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata0)
  );

  sce_sram_512x32 u_corr_mem1 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (mem_cs[1]),
    .we        (mem_we),
    .addr      (mem_addr),
    .wmask     (mem_wmask),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata1)
  );

  // read capture, placed against the macros
  logic [31:0] read_word0;
  logic [31:0] read_word1;

  // The read data move only in the cycle after a macro edge, and the macros
  // are clocked only a cycle after in_valid or valid_1, so the capture clock
  // runs on valid_2 and valid_3. Only the words held from reset up to the
  // first read differ from an ungated capture, and no product reads them.
  logic capture_load;
  logic clk_capture;

  assign capture_load = valid_2 | valid_3;

  sce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (gates_open),
    .gclk        (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= '0;
      read_word1 <= '0;
    end else begin
      read_word0 <= mem_rdata0;
      read_word1 <= mem_rdata1;
    end
  end

  // history, block grid and pass bookkeeping
  logic        resume_seen;
  logic [12:0] history;
  logic [12:0] history_next;
  logic        restart;
  logic        paired_now;
  logic        eligible_now;
  logic        block_end_now;
  logic [15:0] center_distance;
  logic        in_range;
  logic        range_end;
  logic        range_center;
  logic        center_seen;
  logic        window_end;
  logic        mode_change;
  logic        consider_now;
  logic        pass_end_now;
  logic        pass_seen;
  logic        window_whole;
  logic        report_now;

  logic        mode_block;
  logic [9:0]  window_count;
  logic        pass_has;
  logic        pass_center;
  logic        window_partial;

  logic        smp_paired;
  logic        smp_block_end;
  logic        smp_macro;
  logic [1:0]  smp_lane;

  logic        blk_consider;
  logic        blk_first;
  logic        blk_pass_end;
  logic        blk_report;
  logic [15:0] blk_pos;

  assign restart       = resume_seen;
  assign history_next  = restart ? 13'd1 : (&history ? history : history + 13'd1);
  assign paired_now    = history_next > fft_len;
  assign eligible_now  = history_next >= history_min;
  assign block_end_now = (x_index[5:0] & block_mask) == block_mask;

  assign center_distance = x_index - 16'(fft_len) - search_center;
  assign in_range        = ($signed(center_distance) >= -$signed(half_guard))
                         & ($signed(center_distance) <= $signed(half_guard));
  assign range_end       = in_range & ($signed(center_distance) > $signed(range_end_min));
  assign range_center    = center_distance[15] & ($signed(center_distance) >= -$signed({9'd0, block_len}));
  assign window_end      = window_count >= window_last;
  assign mode_change     = search_restrict ^ mode_block;

  assign consider_now = eligible_now & (~search_restrict | in_range);
  assign pass_end_now = search_restrict ? range_end : window_end;
  assign pass_seen    = (pass_has & ~mode_change) | consider_now;
  assign center_seen  = (pass_center & ~mode_change) | (range_center & eligible_now);
  assign window_whole = ~window_partial & ~mode_change;
  assign report_now   = pass_end_now & pass_seen & (search_restrict ? center_seen : window_whole);

  // the samples ahead of resume_valid lack the rotator's correction for the
  // off time and their pairs would turn against the rest of a short first
  // window, so the history restarts again with the pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_seen <= 1'b0;
    end else if (burst_start || resume_valid) begin
      resume_seen <= 1'b1;
    end else if (valid_1) begin
      resume_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      history       <= '0;
      smp_paired    <= 1'b0;
      smp_block_end <= 1'b0;
      smp_macro     <= 1'b0;
      smp_lane      <= '0;
    end else if (valid_1) begin
      history       <= history_next;
      smp_paired    <= paired_now;
      smp_block_end <= block_end_now;
      smp_macro     <= x_index[11] ^ ~mode_4k;
      smp_lane      <= x_index[1:0];
    end
  end

  // block ends are at least 16 cycles apart, longer than the block
  // pipeline, so their flags are held here instead of piped
  logic block_load;
  logic clk_block;

  assign block_load = valid_1 & block_end_now;

  sce_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (gates_open),
    .gclk        (clk_block)
  );

  always_ff @(posedge clk_block or negedge rst_n) begin
    if (!rst_n) begin
      mode_block     <= 1'b0;
      window_count   <= '0;
      pass_has       <= 1'b0;
      pass_center    <= 1'b0;
      window_partial <= 1'b0;
      blk_consider   <= 1'b0;
      blk_first      <= 1'b0;
      blk_pass_end   <= 1'b0;
      blk_report     <= 1'b0;
      blk_pos        <= '0;
    end else if (valid_1 && block_end_now) begin
      mode_block     <= search_restrict;
      window_count   <= window_end ? 10'd0 : window_count + 10'd1;
      pass_has       <= pass_end_now ? 1'b0 : pass_seen;
      pass_center    <= pass_end_now ? 1'b0 : center_seen;
      window_partial <= ~window_end & ~window_whole;
      blk_consider   <= consider_now;
      blk_first      <= mode_change;
      blk_pass_end   <= pass_end_now;
      blk_report     <= report_now;
      blk_pos        <= x_index - 16'(fft_len);
    end
  end

  // products x * conj(y) and energy
  logic signed [3:0] y_i;
  logic signed [3:0] y_q;
  logic [7:0]        delayed_byte;
  logic [31:0]       delayed_word;

  assign delayed_word = smp_macro ? read_word1 : read_word0;
  assign delayed_byte = delayed_word[8*smp_lane +: 8];
  assign y_i          = delayed_byte[7:4];
  assign y_q          = delayed_byte[3:0];

  logic signed [8:0] prod_i;
  logic signed [8:0] prod_q;
  logic [8:0]        prod_e;
  logic              product_load;
  logic              clk_product;

  assign product_load = valid_3;

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gates_open),
    .gclk        (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      prod_i <= '0;
      prod_q <= '0;
      prod_e <= '0;
    end else if (valid_3) begin
      if (smp_paired) begin
        prod_i <= 9'(x_i * y_i) + 9'(x_q * y_q);
        prod_q <= 9'(x_q * y_i) - 9'(x_i * y_q);
        prod_e <= 9'(x_i * x_i) + 9'(x_q * x_q) + 9'(y_i * y_i) + 9'(y_q * y_q);
      end else begin
        prod_i <= '0;
        prod_q <= '0;
        prod_e <= '0;
      end
    end
  end

  // block accumulator
  logic signed [14:0] acc_i;
  logic signed [14:0] acc_q;
  logic [14:0]        acc_e;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic [14:0]        sum_e;
  logic signed [14:0] new_i;
  logic signed [14:0] new_q;
  logic [14:0]        new_e;
  logic               valid_5;

  assign sum_i = acc_i + 15'(prod_i);
  assign sum_q = acc_q + 15'(prod_q);
  assign sum_e = acc_e + 15'(prod_e);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4 & smp_block_end;
    end
  end

  logic accumulate_load;
  logic clk_accumulate;

  assign accumulate_load = valid_4;

  sce_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_load),
    .test_enable (gates_open),
    .gclk        (clk_accumulate)
  );

  always_ff @(posedge clk_accumulate or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      acc_e <= '0;
    end else if (valid_4) begin
      if (smp_block_end) begin
        acc_i <= '0;
        acc_q <= '0;
        acc_e <= '0;
      end else begin
        acc_i <= sum_i;
        acc_q <= sum_q;
        acc_e <= sum_e;
      end
    end
  end

  logic total_load;
  logic clk_total;

  assign total_load = valid_4 & smp_block_end;

  sce_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (gates_open),
    .gclk        (clk_total)
  );

  always_ff @(posedge clk_total or negedge rst_n) begin
    if (!rst_n) begin
      new_i <= '0;
      new_q <= '0;
      new_e <= '0;
    end else if (valid_4) begin
      if (smp_block_end) begin
        new_i <= sum_i;
        new_q <= sum_q;
        new_e <= sum_e;
      end
    end
  end

  // sixteen block sums and the window sums
  logic signed [14:0] block_i [16];
  logic signed [14:0] block_q [16];
  logic [14:0]        block_e [16];
  logic signed [18:0] corr_i;
  logic signed [18:0] corr_q;
  logic [18:0]        energy;
  logic               valid_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  logic window_load;
  logic clk_window;

  assign window_load = valid_5;

  sce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (gates_open),
    .gclk        (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        block_i[b] <= '0;
        block_q[b] <= '0;
        block_e[b] <= '0;
      end
      corr_i <= '0;
      corr_q <= '0;
      energy <= '0;
    end else if (valid_5) begin
      block_i[0] <= new_i;
      block_q[0] <= new_q;
      block_e[0] <= new_e;
      for (int b = 1; b < 16; b++) begin
        block_i[b] <= block_i[b-1];
        block_q[b] <= block_q[b-1];
        block_e[b] <= block_e[b-1];
      end
      corr_i <= corr_i + 19'(new_i) - 19'(block_i[15]);
      corr_q <= corr_q + 19'(new_q) - 19'(block_q[15]);
      energy <= energy + 19'(new_e) - 19'(block_e[15]);
    end
  end

  // magnitude estimate
  logic [17:0]        mag_i;
  logic [17:0]        mag_q;
  logic [17:0]        mag_max;
  logic [17:0]        mag_min;
  logic signed [18:0] hold_i;
  logic signed [18:0] hold_q;
  logic [18:0]        hold_e;
  logic               valid_7;
  logic [20:0]        magnitude;
  logic               valid_8;
  logic signed [21:0] metric;
  logic               valid_9;

  assign mag_i = corr_i[18] ? 18'(-corr_i) : 18'(corr_i);
  assign mag_q = corr_q[18] ? 18'(-corr_q) : 18'(corr_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
    end
  end

  logic metric_load;
  logic clk_metric;

  assign metric_load = valid_6 | valid_7 | valid_8;

  sce_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_load),
    .test_enable (gates_open),
    .gclk        (clk_metric)
  );

  always_ff @(posedge clk_metric or negedge rst_n) begin
    if (!rst_n) begin
      mag_max <= '0;
      mag_min <= '0;
      hold_i  <= '0;
      hold_q  <= '0;
      hold_e  <= '0;
    end else if (valid_6) begin
      mag_max <= (mag_i > mag_q) ? mag_i : mag_q;
      mag_min <= (mag_i > mag_q) ? mag_q : mag_i;
      hold_i  <= corr_i;
      hold_q  <= corr_q;
      hold_e  <= energy;
    end
  end

  always_ff @(posedge clk_metric or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (valid_7) begin
      magnitude <= {mag_max, 3'b000} + {2'b00, mag_min, 1'b0} + {3'b000, mag_min};
    end
  end

  always_ff @(posedge clk_metric or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (valid_8) begin
      metric <= $signed({1'b0, magnitude}) - $signed({2'b00, hold_e, 1'b0}) - $signed({3'b000, hold_e});
    end
  end

  // peak search
  logic               best_valid;
  logic signed [21:0] best_metric;
  logic [20:0]        best_mag;
  logic [18:0]        best_e;
  logic signed [18:0] best_i;
  logic signed [18:0] best_q;
  logic [15:0]        best_pos;
  logic               best_live;
  logic               take;

  logic               report_load;
  logic [20:0]        report_mag;
  logic [18:0]        report_e;
  logic signed [18:0] report_i;
  logic signed [18:0] report_q;
  logic [15:0]        report_pos;

  assign best_live = best_valid & ~blk_first;
  assign take      = blk_consider & (~best_live | (metric > best_metric));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_load <= 1'b0;
    end else begin
      report_load <= valid_9 & blk_pass_end & blk_report;
    end
  end

  // take ends in a 22-bit compare, too late for a gate, so the peak clock
  // runs on every block's valid_9
  logic peak_load;
  logic clk_peak;

  assign peak_load = valid_9;

  sce_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (gates_open),
    .gclk        (clk_peak)
  );

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      best_valid  <= 1'b0;
      best_metric <= '0;
      best_mag    <= '0;
      best_e      <= '0;
      best_i      <= '0;
      best_q      <= '0;
      best_pos    <= '0;
      report_mag  <= '0;
      report_e    <= '0;
      report_i    <= '0;
      report_q    <= '0;
      report_pos  <= '0;
    end else if (valid_9) begin
      best_valid <= ~blk_pass_end & (best_live | take);
      if (take) begin
        best_metric <= metric;
        best_mag    <= magnitude;
        best_e      <= hold_e;
        best_i      <= hold_i;
        best_q      <= hold_q;
        best_pos    <= blk_pos;
      end
      if (blk_pass_end && blk_report) begin
        report_mag <= take ? magnitude : best_mag;
        report_e   <= take ? hold_e : best_e;
        report_i   <= take ? hold_i : best_i;
        report_q   <= take ? hold_q : best_q;
        report_pos <= take ? blk_pos : best_pos;
      end
    end
  end

  // thresholds
  logic [26:0] bound_hi;
  logic [26:0] bound_lo;
  logic        compare_load;
  logic        report_hi;
  logic        report_lo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_load <= 1'b0;
    end else begin
      compare_load <= report_load;
    end
  end

  logic bound_load;
  logic clk_bound;

  assign bound_load = report_load | compare_load;

  sce_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_load),
    .test_enable (gates_open),
    .gclk        (clk_bound)
  );

  always_ff @(posedge clk_bound or negedge rst_n) begin
    if (!rst_n) begin
      bound_hi  <= '0;
      bound_lo  <= '0;
      report_hi <= 1'b0;
      report_lo <= 1'b0;
    end else begin
      if (report_load) begin
        bound_hi <= thr_hi * report_e;
        bound_lo <= thr_lo * report_e;
      end
      if (compare_load) begin
        report_hi <= {report_mag, 6'b000000} > bound_hi;
        report_lo <= {report_mag, 6'b000000} > bound_lo;
      end
    end
  end

  // angle of the peak correlation
  logic signed [28:0] cordic_x;
  logic signed [28:0] cordic_y;
  logic [15:0]        cordic_z;
  logic [3:0]         cordic_step;
  logic               cordic_busy;
  logic signed [28:0] cordic_x_shift;
  logic signed [28:0] cordic_y_shift;
  logic signed [28:0] scaled_i;
  logic signed [28:0] scaled_q;

  assign scaled_i = {{2{report_i[18]}}, report_i, 8'd0};
  assign scaled_q = {{2{report_q[18]}}, report_q, 8'd0};

  assign cordic_x_shift = cordic_x >>> cordic_step;
  assign cordic_y_shift = cordic_y >>> cordic_step;

  logic cordic_load;
  logic clk_cordic;

  assign cordic_load = report_load | cordic_busy;

  sce_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (cordic_load),
    .test_enable (gates_open),
    .gclk        (clk_cordic)
  );

  always_ff @(posedge clk_cordic or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x    <= '0;
      cordic_y    <= '0;
      cordic_z    <= '0;
      cordic_step <= '0;
      cordic_busy <= 1'b0;
    end else if (report_load) begin
      cordic_x    <= report_i[18] ? -scaled_i : scaled_i;
      cordic_y    <= report_i[18] ? -scaled_q : scaled_q;
      cordic_z    <= report_i[18] ? 16'h8000 : 16'h0000;
      cordic_step <= '0;
      cordic_busy <= 1'b1;
    end else if (cordic_busy) begin
      if (!cordic_y[28]) begin
        cordic_x <= cordic_x + cordic_y_shift;
        cordic_y <= cordic_y - cordic_x_shift;
        cordic_z <= cordic_z + cordic_angle(cordic_step);
      end else begin
        cordic_x <= cordic_x - cordic_y_shift;
        cordic_y <= cordic_y + cordic_x_shift;
        cordic_z <= cordic_z - cordic_angle(cordic_step);
      end
      cordic_step <= cordic_step + 4'd1;
      cordic_busy <= cordic_step != 4'(CORDIC_STEPS - 1);
    end
  end

  // integer step
  // A window whose guard comes before an integer step and whose copy comes
  // after it also measures the step, int_offset * (k - step) / N cycles for
  // guard sample k. The step follows a window by the FFT's carrier pass, a
  // count of core cycles, so that error would move with the core clock. The
  // report of that window therefore leaves the frequency word alone.
  logic        step_seen;
  logic [15:0] step_pos;
  logic [15:0] step_distance;
  logic        step_inside;

  assign step_distance = peak_pos + 16'(fft_len) - step_pos;
  assign step_inside   = step_seen && step_distance < 16'(fft_len) + 16'(guard_len);

  // reports at fixed samples after the pass end. A report made stale
  // by a restart or a change of mode is dropped.
  logic       countdown_active;
  logic [2:0] countdown;
  logic       report_mode;

  logic report_start;
  logic report_step;

  assign report_start = valid_1 && block_end_now && report_now;
  assign report_step  = in_valid && countdown_active && !resume_valid && !report_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown_active <= 1'b0;
      countdown        <= '0;
      report_mode      <= 1'b0;
      peak_valid       <= 1'b0;
      cfo_frac_valid   <= 1'b0;
    end else begin
      peak_valid     <= 1'b0;
      cfo_frac_valid <= 1'b0;
      if (resume_valid) begin
        countdown_active <= 1'b0;
      end else if (report_start) begin
        countdown_active <= 1'b1;
        countdown        <= '0;
        report_mode      <= search_restrict;
      end else if (in_valid && countdown_active) begin
        countdown <= countdown + 3'd1;
        if (countdown == 3'd2 && search_restrict != report_mode) begin
          countdown_active <= 1'b0;
        end else if (countdown == 3'd2) begin
          peak_valid <= 1'b1;
        end
        if (countdown == 3'd6) begin
          countdown_active <= 1'b0;
          cfo_frac_valid   <= peak_hi & ~step_inside;
        end
      end
    end
  end

  // a step at or before the end of a reported window is done with
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_seen <= 1'b0;
      step_pos  <= '0;
    end else if (int_step) begin
      step_seen <= 1'b1;
      step_pos  <= smp_count;
    end else if (resume_valid || (report_step && countdown == 3'd6 && !step_distance[15])) begin
      step_seen <= 1'b0;
    end
  end

  // report_step takes in the late report_now, so the gate opens on its two
  // register terms alone
  logic output_load;
  logic clk_output;

  assign output_load = in_valid & countdown_active;

  sce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (gates_open),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      peak_pos <= '0;
      peak_hi  <= 1'b0;
      peak_lo  <= 1'b0;
      cfo_frac <= '0;
    end else if (report_step) begin
      if (countdown == 3'd2 && search_restrict == report_mode) begin
        peak_pos <= report_pos;
        peak_hi  <= report_hi;
        peak_lo  <= report_lo;
      end
      if (countdown == 3'd6) begin
        cfo_frac <= cordic_z;
      end
    end
  end

endmodule
