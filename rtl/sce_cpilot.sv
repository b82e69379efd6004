module sce_cpilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mode_4k,
  input  logic [16:0] fft_car_i,
  input  logic [16:0] fft_car_q,
  input  logic        fft_car_valid,
  input  logic        fft_car_first,
  input  logic        fft_car_last,
  input  logic        ctx_load,
  input  logic [7:0]  ctx_int_offset,
  input  logic [1:0]  ctx_sp_phase,
  input  logic        resume_valid,
  input  logic [15:0] resume_symbols,
  input  logic        context_drop,
  input  logic        dop_valid,
  input  logic [13:0] dop_new_i,
  input  logic [13:0] dop_new_q,
  input  logic [13:0] dop_old_i,
  input  logic [13:0] dop_old_q,
  output logic        cp_valid,
  output logic [16:0] cp_i,
  output logic [16:0] cp_q,
  output logic [11:0] cp_k,
  output logic        cp_first,
  output logic        cp_last,
  output logic        cp_cpilot,
  output logic        cp_spilot,
  output logic        cp_tps,
  output logic        cp_prbs,
  output logic        int_valid,
  output logic [7:0]  int_offset,
  output logic [1:0]  doppler_class,
  output logic [1:0]  sp_phase,
  output logic [15:0] symbols_received
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  // the time filter's delay from cp_valid to dop_valid
  localparam int DOP_DELAY = 11;

  // the last product of a pair is summed 5 cycles after its dop_valid
  localparam logic [4:0] DOP_EVAL_DELAY = 5'(DOP_DELAY + 6);

  localparam int HOLDOFF_SYMBOLS = 3;

  // continual pilots and tps carriers of 2K, EN 300 744, section 4.5.3
  function automatic logic cpilot_2k(input logic [10:0] k);
    case (k)
      11'd0, 11'd48, 11'd54, 11'd87, 11'd141, 11'd156, 11'd192, 11'd201,
      11'd255, 11'd279, 11'd282, 11'd333, 11'd432, 11'd450, 11'd483,
      11'd525, 11'd531, 11'd618, 11'd636, 11'd714, 11'd759, 11'd765,
      11'd780, 11'd804, 11'd873, 11'd888, 11'd918, 11'd939, 11'd942,
      11'd969, 11'd984, 11'd1050, 11'd1101, 11'd1107, 11'd1110, 11'd1137,
      11'd1140, 11'd1146, 11'd1206, 11'd1269, 11'd1323, 11'd1377, 11'd1491,
      11'd1683, 11'd1704:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic tps_2k(input logic [10:0] k);
    case (k)
      11'd34, 11'd50, 11'd209, 11'd346, 11'd413, 11'd569, 11'd595, 11'd688,
      11'd790, 11'd901, 11'd1073, 11'd1219, 11'd1262, 11'd1286, 11'd1469,
      11'd1594, 11'd1687:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [1:0] sp_index(input logic [3:0] mod12);
    case (mod12)
      4'd3:
        return 2'd1;
      4'd6:
        return 2'd2;
      4'd9:
        return 2'd3;
      default:
        return 2'd0;
    endcase
  endfunction

  logic [11:0] kmax;

  assign kmax = mode_4k ? 12'(sce_pkg::LAST_CARRIER_4K) : 12'(sce_pkg::LAST_CARRIER_2K);

  // The fft goes on returning the symbol under way through a core reset.
  // Carriers are taken only from the next fft_car_first on, so that the rest
  // of that symbol is neither numbered nor passed on.
  logic first_seen;
  logic carrier_take;

  assign carrier_take = fft_car_valid & (fft_car_first | first_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
    end else if (fft_car_valid && fft_car_first) begin
      first_seen <= 1'b1;
    end
  end

  // input register
  logic        in_valid;
  logic [16:0] in_i;
  logic [16:0] in_q;
  logic        in_first;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= carrier_take;
    end
  end

  logic carrier_in_load;
  logic clk_carrier_in;

  assign carrier_in_load = carrier_take;

  sce_clock_gate u_carrier_in_gate (
    .clk         (clk),
    .enable      (carrier_in_load),
    .test_enable (gates_open),
    .gclk        (clk_carrier_in)
  );

  always_ff @(posedge clk_carrier_in or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else if (carrier_take) begin
      in_i <= fft_car_i;
      in_q <= fft_car_q;
      in_first <= fft_car_first;
      in_last <= fft_car_last;
    end
  end

  // symbol count
  logic symbol_count_load;
  logic clk_symbol_count;

  assign symbol_count_load = carrier_take & fft_car_last;

  sce_clock_gate u_symbol_count_gate (
    .clk         (clk),
    .enable      (symbol_count_load),
    .test_enable (gates_open),
    .gclk        (clk_symbol_count)
  );

  always_ff @(posedge clk_symbol_count or negedge rst_n) begin
    if (!rst_n) begin
      symbols_received <= '0;
    end else if (carrier_take && fft_car_last) begin
      symbols_received <= symbols_received + 16'd1;
    end
  end

  // carrier counters
  logic [11:0] k_next;
  logic [3:0]  mod12_next;
  logic [10:0] prbs_next;
  logic [16:0] cp_window;
  logic [7:0]  tps_window;
  logic [11:0] k_cur;
  logic [3:0]  mod12_cur;
  logic [10:0] prbs_cur;
  logic [11:0] ahead;
  logic [10:0] ahead_fold;
  logic        ahead_in_band;
  logic        cp_ahead;
  logic        tps_ahead;
  logic [16:0] cp_window_cur;
  logic [8:0]  tps_window_cur;
  logic [11:0] to_end;

  assign k_cur = in_first ? 12'd0 : k_next;
  assign mod12_cur = in_first ? 4'd0 : mod12_next;
  assign prbs_cur = in_first ? 11'h7ff : prbs_next;

  // table lookups run 8 carriers ahead for the offset search
  assign ahead = k_cur + 12'd8;
  assign ahead_fold = (ahead > 12'd1704) ? 11'(ahead - 12'd1704) : ahead[10:0];
  assign ahead_in_band = (ahead <= kmax);
  assign cp_ahead = ahead_in_band & cpilot_2k(ahead_fold);
  assign tps_ahead = ahead_in_band & tps_2k(ahead_fold);

  // bit 8 + s holds the pilot flag of carrier k - s; carriers 1 to 8 carry
  // no pilot and no tps in either mode, so a symbol starts from a constant
  assign cp_window_cur = in_first ? 17'h00100 : {cp_window[15:0], cp_ahead};
  assign tps_window_cur = in_first ? 9'h000 : {tps_window, tps_ahead};

  assign to_end = kmax - k_cur;

  // shift s is final after carrier Kmax + s, or Kmax - 21 + s for s > 0
  logic        done_cur;
  logic [4:0]  done_slot_cur;

  assign done_cur = (k_cur <= kmax) && ((to_end <= 12'd8) || (to_end >= 12'd13 && to_end <= 12'd20));
  assign done_slot_cur = !done_cur ? 5'd8 : ((to_end <= 12'd8) ? 5'(12'd8 - to_end) : 5'(12'd29 - to_end));

  // per carrier attributes, held until the next carrier
  logic        car_first;
  logic        car_last;
  logic        car_complete;
  logic        car_sp_grid;
  logic [1:0]  car_sp_index;
  logic        car_done;
  logic        car_done_start;
  logic [4:0]  car_done_slot;
  logic [20:0] square_i;
  logic [20:0] square_q;
  logic signed [10:0] coarse_i;
  logic signed [10:0] coarse_q;
  logic        phase_known;

  assign coarse_i = in_i[16:6];
  assign coarse_q = in_q[16:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
    end else begin
      cp_valid <= in_valid;
    end
  end

  logic carrier_load;
  logic clk_carrier;

  assign carrier_load = in_valid;

  sce_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (carrier_load),
    .test_enable (gates_open),
    .gclk        (clk_carrier)
  );

  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      k_next <= '0;
      mod12_next <= '0;
      prbs_next <= '1;
      cp_window <= '0;
      tps_window <= '0;
      cp_i <= '0;
      cp_q <= '0;
      cp_k <= '0;
      cp_first <= 1'b0;
      cp_last <= 1'b0;
      cp_cpilot <= 1'b0;
      cp_spilot <= 1'b0;
      cp_tps <= 1'b0;
      cp_prbs <= 1'b0;
      car_first <= 1'b0;
      car_last <= 1'b0;
      car_complete <= 1'b0;
      car_sp_grid <= 1'b0;
      car_sp_index <= '0;
      car_done <= 1'b0;
      car_done_start <= 1'b0;
      car_done_slot <= '0;
      square_i <= '0;
      square_q <= '0;
    end else begin
      if (in_valid) begin
        k_next <= k_cur + 12'd1;
        mod12_next <= (mod12_cur == 4'd11) ? 4'd0 : mod12_cur + 4'd1;
        prbs_next <= {prbs_cur[0] ^ prbs_cur[2], prbs_cur[10:1]};
        cp_window <= cp_window_cur;
        tps_window <= tps_window_cur[7:0];

        // carrier stream
        cp_i <= in_i;
        cp_q <= in_q;
        cp_k <= k_cur;
        cp_first <= in_first;
        cp_last <= in_last;
        cp_cpilot <= cp_window_cur[8];
        cp_tps <= tps_window_cur[8];
        cp_prbs <= prbs_cur[0];
        cp_spilot <= phase_known & (mod12_cur == {sp_phase, 2'b00} - {2'b00, sp_phase});

        // search attributes
        car_first <= in_first;
        car_last <= in_last;
        car_complete <= in_last & (k_cur == kmax);
        car_sp_grid <= (mod12_cur == 4'd0 || mod12_cur == 4'd3 || mod12_cur == 4'd6 || mod12_cur == 4'd9) & ~cp_window_cur[8];
        car_sp_index <= sp_index(mod12_cur);
        car_done <= done_cur;
        car_done_start <= (to_end == 12'd20);
        car_done_slot <= done_slot_cur;
        square_i <= 21'(coarse_i * coarse_i);
        square_q <= 21'(coarse_q * coarse_q);
      end
    end
  end

  // power, search and phase sums
  logic        power_valid;
  logic        sum_valid;
  logic        compare_valid;
  logic        decide_valid;
  logic [15:0] power;
  logic [21:0] shift_sum [17];
  logic [23:0] phase_sum [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      sum_valid <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      power_valid <= in_valid;
      sum_valid <= power_valid;
      compare_valid <= sum_valid;
      decide_valid <= compare_valid;
    end
  end

  logic power_load;
  logic clk_power;

  assign power_load = power_valid;

  sce_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_load),
    .test_enable (gates_open),
    .gclk        (clk_power)
  );

  always_ff @(posedge clk_power or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (power_valid) begin
      power <= 16'((22'(square_i) + 22'(square_q)) >> 6);
    end
  end

  // each sum is clocked only when it clears or adds a pilot's power, because
  // a carrier that adds zero leaves it unchanged
  for (genvar s = 0; s < 17; s++) begin : g_shift_sum
    logic [21:0] total;
    logic        shift_sum_load;
    logic        clk_shift_sum;

    assign shift_sum_load = sum_valid & (car_first | cp_window[s]);

    sce_clock_gate u_shift_sum_gate (
      .clk         (clk),
      .enable      (shift_sum_load),
      .test_enable (gates_open),
      .gclk        (clk_shift_sum)
    );

    always_ff @(posedge clk_shift_sum or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else if (sum_valid) begin
        total <= (car_first ? 22'd0 : total) + (cp_window[s] ? 22'(power) : 22'd0);
      end
    end

    assign shift_sum[s] = total;
  end

  for (genvar j = 0; j < 4; j++) begin : g_phase_sum
    logic [23:0] total;
    logic        phase_sum_load;
    logic        clk_phase_sum;

    assign phase_sum_load = sum_valid & (car_first | (car_sp_grid & (car_sp_index == 2'(j))));

    sce_clock_gate u_phase_sum_gate (
      .clk         (clk),
      .enable      (phase_sum_load),
      .test_enable (gates_open),
      .gclk        (clk_phase_sum)
    );

    always_ff @(posedge clk_phase_sum or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else if (sum_valid) begin
        total <= (car_first ? 24'd0 : total) + ((car_sp_grid && car_sp_index == 2'(j)) ? 24'(power) : 24'd0);
      end
    end

    assign phase_sum[j] = total;
  end

  // best shift, compared as the sums complete
  logic [21:0] done_sum;
  logic [21:0] best_sum;
  logic [4:0]  best_slot;
  logic        best_take;

  always_comb begin
    done_sum = '0;
    for (int s = 0; s < 17; s++) begin
      if (car_done_slot == 5'(s)) begin
        done_sum = shift_sum[s];
      end
    end
  end

  assign best_take = car_done_start || (done_sum > best_sum) || (done_sum == best_sum && car_done_slot == 5'd8);

  // best_take is left out of the enable, as it ends a 22-bit comparison
  logic best_load;
  logic clk_best;

  assign best_load = compare_valid & car_done;

  sce_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (gates_open),
    .gclk        (clk_best)
  );

  always_ff @(posedge clk_best or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_slot <= 5'd8;
    end else if (compare_valid && car_done && best_take) begin
      best_sum <= done_sum;
      best_slot <= car_done_slot;
    end
  end

  // scattered-pilot phase
  logic [1:0]  resume_skip;
  logic        unused_resume;
  logic [1:0]  phase_low;
  logic [1:0]  phase_high;
  logic [23:0] phase_low_sum;
  logic [23:0] phase_high_sum;
  logic [1:0]  phase_detected;
  logic        phase_miss;

  assign resume_skip = resume_symbols[1:0];
  assign unused_resume = ^resume_symbols[15:2];

  assign phase_low = (phase_sum[1] > phase_sum[0]) ? 2'd1 : 2'd0;
  assign phase_low_sum = (phase_sum[1] > phase_sum[0]) ? phase_sum[1] : phase_sum[0];
  assign phase_high = (phase_sum[3] > phase_sum[2]) ? 2'd3 : 2'd2;
  assign phase_high_sum = (phase_sum[3] > phase_sum[2]) ? phase_sum[3] : phase_sum[2];
  assign phase_detected = (phase_high_sum > phase_low_sum) ? phase_high : phase_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_phase <= '0;
      phase_known <= 1'b0;
      phase_miss <= 1'b0;
    end else if (context_drop) begin
      phase_known <= 1'b0;
      phase_miss <= 1'b0;
    end else if (ctx_load) begin
      sp_phase <= ctx_sp_phase;
      phase_known <= 1'b1;
      phase_miss <= 1'b0;
    end else if (resume_valid) begin
      sp_phase <= sp_phase + resume_skip;
    end else if (compare_valid && car_last) begin
      if (!car_complete) begin
        sp_phase <= sp_phase + {1'b0, phase_known};
      end else if (!phase_known || phase_miss) begin
        sp_phase <= phase_detected + 2'd1;
        phase_known <= 1'b1;
        phase_miss <= 1'b0;
      end else if (phase_detected == sp_phase) begin
        sp_phase <= sp_phase + 2'd1;
      end else begin
        sp_phase <= sp_phase + 2'd1;
        phase_miss <= 1'b1;
      end
    end
  end

  // integer offset decision
  logic [1:0] holdoff;
  logic [4:0] best_shift;

  assign best_shift = best_slot - 5'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_valid <= 1'b0;
      int_offset <= '0;
      holdoff <= '0;
    end else begin
      int_valid <= 1'b0;
      if (context_drop) begin
        int_offset <= '0;
        holdoff <= '0;
      end else if (ctx_load) begin
        int_offset <= ctx_int_offset;
      end else if (decide_valid && car_last) begin
        if (holdoff != 2'd0) begin
          holdoff <= holdoff - 2'd1;
        end else if (car_complete) begin
          int_offset <= {{3{best_shift[4]}}, best_shift};
          if (best_shift != 5'd0) begin
            int_valid <= 1'b1;
            holdoff <= 2'(HOLDOFF_SYMBOLS);
          end
        end
      end
    end
  end

  // doppler pair products, one multiplier over four cycles
  logic [13:0] pair_new_i;
  logic [13:0] pair_new_q;
  logic [13:0] pair_old_i;
  logic [13:0] pair_old_q;
  logic [3:0]  pair_step;
  logic signed [13:0] factor_a;
  logic signed [13:0] factor_b;
  logic signed [27:0] product;
  logic        product_valid;
  logic        product_den;

  always_comb begin
    factor_a = pair_new_i;
    factor_b = pair_old_i;
    if (pair_step[1]) begin
      factor_a = pair_new_q;
      factor_b = pair_old_q;
    end else if (pair_step[2]) begin
      factor_a = pair_new_i;
      factor_b = pair_new_i;
    end else if (pair_step[3]) begin
      factor_a = pair_new_q;
      factor_b = pair_new_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_step <= '0;
      product_valid <= 1'b0;
      product_den <= 1'b0;
    end else begin
      pair_step <= {pair_step[2:0], dop_valid};
      product_valid <= |pair_step;
      product_den <= pair_step[2] | pair_step[3];
    end
  end

  logic pair_load;
  logic clk_pair;

  assign pair_load = dop_valid;

  sce_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (gates_open),
    .gclk        (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_new_i <= '0;
      pair_new_q <= '0;
      pair_old_i <= '0;
      pair_old_q <= '0;
    end else if (dop_valid) begin
      pair_new_i <= dop_new_i;
      pair_new_q <= dop_new_q;
      pair_old_i <= dop_old_i;
      pair_old_q <= dop_old_q;
    end
  end

  logic product_load;
  logic clk_product;

  assign product_load = |pair_step;

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gates_open),
    .gclk        (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (|pair_step) begin
      product <= factor_a * factor_b;
    end
  end

  // end of a symbol's pairs, found by delaying cp_last
  logic [4:0] eval_count;
  logic       eval_parity;
  logic       symbol_parity;
  logic       eval_now;

  assign eval_now = (eval_count == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_count <= '0;
      eval_parity <= 1'b0;
      symbol_parity <= 1'b0;
    end else begin
      if (cp_valid && cp_first) begin
        symbol_parity <= ~symbol_parity;
      end
      if (cp_valid && cp_last) begin
        eval_count <= DOP_EVAL_DELAY;
        eval_parity <= symbol_parity;
      end else if (eval_count != 5'd0) begin
        eval_count <= eval_count - 5'd1;
      end
    end
  end

  // doppler sums and class
  logic signed [34:0] dop_num;
  logic signed [34:0] dop_den;
  logic signed [38:0] num_scaled;
  logic signed [38:0] den_scaled;
  logic [1:0]  dop_measured;
  logic [1:0]  dop_result [2];
  logic        dop_add_num;
  logic        dop_add_den;

  assign dop_add_num = product_valid & ~product_den;
  assign dop_add_den = product_valid & product_den;
  assign num_scaled = 39'(dop_num) <<< 4;
  assign den_scaled = 39'(dop_den) <<< 4;

  always_comb begin
    if (num_scaled > den_scaled - 39'(dop_den)) begin
      dop_measured = 2'd0;
    end else if ((39'(dop_num) <<< 2) > (39'(dop_den) <<< 1) + 39'(dop_den)) begin
      dop_measured = 2'd1;
    end else if ((39'(dop_num) <<< 1) > 39'(dop_den)) begin
      dop_measured = 2'd2;
    end else begin
      dop_measured = 2'd3;
    end
  end

  logic doppler_load;
  logic clk_doppler;

  assign doppler_load = context_drop | eval_now | product_valid | (in_valid & in_first);

  sce_clock_gate u_doppler_gate (
    .clk         (clk),
    .enable      (doppler_load),
    .test_enable (gates_open),
    .gclk        (clk_doppler)
  );

  always_ff @(posedge clk_doppler or negedge rst_n) begin
    if (!rst_n) begin
      dop_num <= '0;
      dop_den <= '0;
      dop_result[0] <= '0;
      dop_result[1] <= '0;
      doppler_class <= '0;
    end else if (context_drop) begin
      dop_num <= '0;
      dop_den <= '0;
      dop_result[0] <= '0;
      dop_result[1] <= '0;
      doppler_class <= '0;
    end else begin
      if (eval_now) begin
        dop_num <= dop_add_num ? 35'(product) : 35'd0;
        dop_den <= dop_add_den ? 35'(product) : 35'd0;
        dop_result[eval_parity] <= (dop_den == 35'd0) ? dop_result[~eval_parity] : dop_measured;
      end else begin
        if (dop_add_num) begin
          dop_num <= dop_num + 35'(product);
        end
        if (dop_add_den) begin
          dop_den <= dop_den + 35'(product);
        end
      end
      if (in_valid && in_first) begin
        doppler_class <= dop_result[~symbol_parity];
      end
    end
  end

endmodule
