module sce_freq_interp #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mode_4k,

  input  logic        tf_valid,
  input  logic [16:0] tf_i,
  input  logic [16:0] tf_q,
  // the carrier index is counted here, so tf_k and tf_last are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] tf_k,
  input  logic        tf_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tf_first,
  input  logic        tf_pilot,
  input  logic        tf_tps,

  input  logic        est_valid,
  input  logic [13:0] est_i,
  input  logic [13:0] est_q,
  input  logic        est_ok,

  output logic        fi_valid,
  output logic [16:0] fi_y_i,
  output logic [16:0] fi_y_q,
  output logic [13:0] fi_h_i,
  output logic [13:0] fi_h_q,
  output logic        fi_first,
  output logic        fi_pilot,
  output logic        fi_tps,
  output logic        fi_h_ok,
  output logic        busy
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  import sce_pkg::*;

  // sizes
  localparam int LANES = (TAPS > 4) ? 2 : 1;
  localparam int STEPS = (TAPS + LANES - 1) / LANES;
  localparam int SETS = 3 * TAPS - 2;
  localparam int HALF = (TAPS - 1) / 2;
  localparam int HALF_LATE = (TAPS % 2 == 1) ? HALF - 1 : HALF;
  localparam int CAR_DEPTH = 3 * TAPS + 3;
  localparam int EST_DEPTH = 2 * TAPS + 2;
  localparam int CAR_PTR = $clog2(CAR_DEPTH);
  localparam int CAR_COUNT = $clog2(CAR_DEPTH + 1);
  localparam int EST_PTR = $clog2(EST_DEPTH);
  localparam int EST_COUNT = $clog2(EST_DEPTH + 1);
  localparam int CAR_WIDTH = 37;
  localparam int EST_WIDTH = 29;
  localparam int COEF_WIDTH = 14;
  localparam int ACC_WIDTH = 28;
  localparam int UNITY = 4096;
  localparam int TABLE_ENTRIES = 128;
  localparam int DRAIN_CYCLES = 6;

  // coefficient table
  function automatic longint floor_div(input longint numerator, input longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic logic [TABLE_ENTRIES*COEF_WIDTH-1:0] build_coefficients();
    logic [TABLE_ENTRIES*COEF_WIDTH-1:0] table_bits;
    longint numerator;
    longint denominator;
    longint value;
    longint others;
    int nearest;
    table_bits = '0;
    for (int set = 0; set < SETS; set++) begin
      nearest = (set + 1) / 3;
      others = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (tap != nearest) begin
          numerator = 1;
          denominator = 1;
          for (int node = 0; node < TAPS; node++) begin
            if (node != tap) begin
              numerator = numerator * (longint'(set) - 3 * longint'(node));
              denominator = denominator * 3 * (longint'(tap) - longint'(node));
            end
          end
          value = floor_div(2 * UNITY * numerator + denominator, 2 * denominator);
          others = others + value;
          table_bits[(set*TAPS+tap)*COEF_WIDTH +: COEF_WIDTH] = COEF_WIDTH'(value);
        end
      end
      table_bits[(set*TAPS+nearest)*COEF_WIDTH +: COEF_WIDTH] = COEF_WIDTH'(UNITY - others);
    end
    return table_bits;
  endfunction

  // padded to the full index range, so that every read is defined
  localparam logic [TABLE_ENTRIES*COEF_WIDTH-1:0] COEFFICIENTS = build_coefficients();

  function automatic logic [EST_PTR-1:0] est_wrap(input logic [EST_PTR:0] sum);
    if (sum >= (EST_PTR + 1)'(EST_DEPTH))
      return EST_PTR'(sum - (EST_PTR + 1)'(EST_DEPTH));
    return EST_PTR'(sum);
  endfunction

  function automatic logic [13:0] round_sat14(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-1:0] shifted;
    shifted = (value + ACC_WIDTH'(2048)) >>> 12;
    if (shifted > ACC_WIDTH'(8191))
      return 14'h1fff;
    if (shifted < -ACC_WIDTH'(8192))
      return 14'h2000;
    return shifted[13:0];
  endfunction

  // carrier buffer
  logic [CAR_WIDTH-1:0] car_mem [CAR_DEPTH];
  logic [CAR_PTR-1:0]   car_write;
  logic [CAR_PTR-1:0]   car_read;
  logic [CAR_COUNT-1:0] car_waiting;
  logic [CAR_COUNT-1:0] car_held;
  logic [CAR_WIDTH-1:0] car_out;

  // estimate buffer
  logic [EST_WIDTH-1:0] est_mem [EST_DEPTH];
  logic [EST_PTR-1:0]   est_write;
  logic [EST_PTR-1:0]   window_ptr;
  logic [EST_COUNT-1:0] est_avail;
  logic [EST_COUNT-1:0] est_release;

  // carrier position and plan for the next carrier
  logic [10:0] pilot_last;
  logic [10:0] top_start;
  logic [10:0] lead;
  logic [10:0] position_p;
  logic [1:0]  position_r;
  logic [10:0] window_start;
  logic [11:0] start_early;
  logic [10:0] start_next;
  logic [2:0]  center_next;
  logic [10:0] plan_start;
  logic        plan_step;
  logic [4:0]  plan_set;
  logic [2:0]  plan_center;
  logic        plan_pilot;
  logic        plan_end;
  logic [1:0]  cooldown;
  logic        issue;
  logic        out_fire;

  // tap sequencing
  logic               mac_active;
  logic [1:0]         mac_step;
  logic [EST_PTR-1:0] mac_ptr;
  logic [4:0]         mac_set;
  logic [2:0]         mac_center;
  logic               mac_pilot;

  logic                         tap_valid;
  logic                         tap_first;
  logic                         tap_last;
  logic                         tap_ok;
  logic signed [13:0]           tap_e_i [LANES];
  logic signed [13:0]           tap_e_q [LANES];
  logic signed [COEF_WIDTH-1:0] tap_coef [LANES];
  logic [LANES-1:0]             lane_ok;

  logic                         prod_valid;
  logic                         prod_first;
  logic                         prod_last;
  logic                         prod_ok;
  logic signed [ACC_WIDTH-1:0]  prod_i [LANES];
  logic signed [ACC_WIDTH-1:0]  prod_q [LANES];
  logic signed [ACC_WIDTH-1:0]  prod_sum_i;
  logic signed [ACC_WIDTH-1:0]  prod_sum_q;

  logic                         acc_done;
  logic                         acc_ok;
  logic signed [ACC_WIDTH-1:0]  acc_i;
  logic signed [ACC_WIDTH-1:0]  acc_q;

  logic [2:0] drain;

  // input side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      car_write <= '0;
    else if (tf_valid)
      car_write <= (car_write == CAR_PTR'(CAR_DEPTH - 1)) ? '0 : car_write + 1'b1;
  end

  // one gate for each buffer word, open only when that word is written
  for (genvar entry = 0; entry < CAR_DEPTH; entry++) begin : g_car_entry
    logic                 car_entry_load;
    logic                 clk_car_entry;
    logic [CAR_WIDTH-1:0] word;

    assign car_entry_load = tf_valid && (car_write == CAR_PTR'(entry));

    sce_clock_gate u_car_entry_gate (
      .clk         (clk),
      .enable      (car_entry_load),
      .test_enable (gates_open),
      .gclk        (clk_car_entry)
    );

    always_ff @(posedge clk_car_entry or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else if (tf_valid && (car_write == CAR_PTR'(entry)))
        word <= {tf_first, tf_pilot, tf_tps, tf_i, tf_q};
    end

    assign car_mem[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      est_write <= '0;
    else if (est_valid)
      est_write <= est_wrap({1'b0, est_write} + 1'b1);
  end

  // an invalid estimate is stored as zero so that an unwritten state word
  // never reaches the products
  for (genvar entry = 0; entry < EST_DEPTH; entry++) begin : g_est_entry
    logic                 est_entry_load;
    logic                 clk_est_entry;
    logic [EST_WIDTH-1:0] word;

    assign est_entry_load = est_valid && (est_write == EST_PTR'(entry));

    sce_clock_gate u_est_entry_gate (
      .clk         (clk),
      .enable      (est_entry_load),
      .test_enable (gates_open),
      .gclk        (clk_est_entry)
    );

    always_ff @(posedge clk_est_entry or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else if (est_valid && (est_write == EST_PTR'(entry)))
        word <= {est_ok, est_ok ? est_i : 14'd0, est_ok ? est_q : 14'd0};
    end

    assign est_mem[entry] = word;
  end

  // plan
  assign pilot_last = mode_4k ? 11'(PILOT_CARRIERS_4K - 1) : 11'(PILOT_CARRIERS_2K - 1);
  assign top_start = pilot_last - 11'(TAPS - 1);
  assign lead = (position_r == 2'd2) ? 11'(HALF_LATE) : 11'(HALF);

  assign start_early = {1'b0, position_p} - {1'b0, lead};

  always_comb begin
    if (start_early[11])
      start_next = '0;
    else if (start_early[10:0] > top_start)
      start_next = top_start;
    else
      start_next = start_early[10:0];
  end

  assign center_next = 3'(position_p - start_next);

  // the plan lags the position by one cycle, which the four-cycle issue
  // spacing always covers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_start <= '0;
      plan_step <= 1'b0;
      plan_set <= '0;
      plan_center <= '0;
      plan_pilot <= 1'b0;
      plan_end <= 1'b0;
    end else begin
      plan_start <= start_next;
      plan_step <= (start_next != window_start);
      plan_set <= 5'(3 * center_next) + 5'(position_r);
      plan_center <= center_next;
      plan_pilot <= (position_r == 2'd0);
      plan_end <= (position_p == pilot_last) && (position_r == 2'd0);
    end
  end

  // issue
  assign issue = (car_waiting != '0) && (cooldown == 2'd0) && (est_avail >= EST_COUNT'(TAPS) + EST_COUNT'(plan_step));
  assign out_fire = acc_done;

  always_comb begin
    if (!issue)
      est_release = '0;
    else if (plan_end)
      est_release = EST_COUNT'(TAPS);
    else
      est_release = EST_COUNT'(plan_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cooldown <= '0;
      window_ptr <= '0;
      est_avail <= '0;
      car_waiting <= '0;
      car_held <= '0;
    end else begin
      est_avail <= est_avail + EST_COUNT'(est_valid) - est_release;
      window_ptr <= est_wrap({1'b0, window_ptr} + (EST_PTR + 1)'(est_release));
      car_waiting <= car_waiting + CAR_COUNT'(tf_valid) - CAR_COUNT'(issue);
      car_held <= car_held + CAR_COUNT'(tf_valid) - CAR_COUNT'(out_fire);

      if (issue)
        cooldown <= 2'd3;
      else if (cooldown != 2'd0)
        cooldown <= cooldown - 1'b1;
    end
  end

  // carrier position
  logic position_load;
  logic clk_position;

  assign position_load = issue;

  sce_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (gates_open),
    .gclk        (clk_position)
  );

  always_ff @(posedge clk_position or negedge rst_n) begin
    if (!rst_n) begin
      position_p <= '0;
      position_r <= '0;
      window_start <= '0;
    end else if (issue) begin
      if (plan_end) begin
        position_p <= '0;
        position_r <= '0;
        window_start <= '0;
      end else begin
        window_start <= plan_start;
        if (position_r == 2'd2) begin
          position_p <= position_p + 1'b1;
          position_r <= '0;
        end else begin
          position_r <= position_r + 1'b1;
        end
      end
    end
  end

  // tap sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      mac_step <= '0;
      mac_ptr <= '0;
      mac_set <= '0;
      mac_center <= '0;
      mac_pilot <= 1'b0;
    end else if (issue) begin
      mac_active <= 1'b1;
      mac_step <= '0;
      mac_ptr <= est_wrap({1'b0, window_ptr} + (EST_PTR + 1)'(plan_step));
      mac_set <= plan_set;
      mac_center <= plan_center;
      mac_pilot <= plan_pilot;
    end else if (mac_active) begin
      mac_active <= (mac_step != 2'(STEPS - 1));
      mac_step <= mac_step + 1'b1;
      mac_ptr <= est_wrap({1'b0, mac_ptr} + (EST_PTR + 1)'(LANES));
    end
  end

  // tap and product gates
  logic tap_load;
  logic clk_tap;
  logic product_load;
  logic clk_product;

  assign tap_load = mac_active;
  assign product_load = tap_valid;

  sce_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (gates_open),
    .gclk        (clk_tap)
  );

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gates_open),
    .gclk        (clk_product)
  );

  // tap read and coefficient
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]           tap;
    logic                 in_range;
    logic                 needed;
    logic [EST_PTR-1:0]   address;
    logic [EST_WIDTH-1:0] entry;
    logic [6:0]           index;

    assign tap = 3'(mac_step * LANES + lane);
    assign in_range = (tap < 3'(TAPS));
    assign needed = in_range && (!mac_pilot || (tap == mac_center));
    assign address = est_wrap({1'b0, mac_ptr} + (EST_PTR + 1)'(lane));
    always_comb begin
      entry = '0;
      for (int slot = 0; slot < EST_DEPTH; slot++)
        if (address == EST_PTR'(slot))
          entry = est_mem[slot];
    end
    assign index = in_range ? 7'(mac_set * TAPS + tap) : '0;
    assign lane_ok[lane] = entry[EST_WIDTH-1] || !needed;

    always_ff @(posedge clk_tap or negedge rst_n) begin
      if (!rst_n) begin
        tap_e_i[lane] <= '0;
        tap_e_q[lane] <= '0;
        tap_coef[lane] <= '0;
      end else if (mac_active) begin
        tap_e_i[lane] <= entry[27:14];
        tap_e_q[lane] <= entry[13:0];
        tap_coef[lane] <= in_range ? COEFFICIENTS[index*COEF_WIDTH +: COEF_WIDTH] : '0;
      end
    end

    always_ff @(posedge clk_product or negedge rst_n) begin
      if (!rst_n) begin
        prod_i[lane] <= '0;
        prod_q[lane] <= '0;
      end else if (tap_valid) begin
        prod_i[lane] <= tap_e_i[lane] * tap_coef[lane];
        prod_q[lane] <= tap_e_q[lane] * tap_coef[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_ok <= 1'b0;
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      prod_ok <= 1'b0;
    end else begin
      tap_valid <= mac_active;
      tap_first <= mac_active && (mac_step == 2'd0);
      tap_last <= mac_active && (mac_step == 2'(STEPS - 1));
      tap_ok <= &lane_ok;
      prod_valid <= tap_valid;
      prod_first <= tap_first;
      prod_last <= tap_last;
      prod_ok <= tap_ok;
    end
  end

  // accumulate
  logic accumulator_load;
  logic clk_accumulator;

  assign accumulator_load = prod_valid;

  sce_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_load),
    .test_enable (gates_open),
    .gclk        (clk_accumulator)
  );

  always_comb begin
    prod_sum_i = '0;
    prod_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      prod_sum_i = prod_sum_i + prod_i[lane];
      prod_sum_q = prod_sum_q + prod_q[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acc_done <= 1'b0;
    else
      acc_done <= prod_valid && prod_last;
  end

  always_ff @(posedge clk_accumulator or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      acc_ok <= 1'b0;
    end else if (prod_valid) begin
      acc_i <= (prod_first ? '0 : acc_i) + prod_sum_i;
      acc_q <= (prod_first ? '0 : acc_q) + prod_sum_q;
      acc_ok <= (prod_first || acc_ok) && prod_ok;
    end
  end

  // output
  always_comb begin
    car_out = '0;
    for (int slot = 0; slot < CAR_DEPTH; slot++)
      if (car_read == CAR_PTR'(slot))
        car_out = car_mem[slot];
  end

  logic output_load;
  logic clk_output;

  assign output_load = out_fire;

  sce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (gates_open),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fi_valid <= 1'b0;
    else
      fi_valid <= out_fire;
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      car_read <= '0;
      fi_y_i <= '0;
      fi_y_q <= '0;
      fi_h_i <= '0;
      fi_h_q <= '0;
      fi_first <= 1'b0;
      fi_pilot <= 1'b0;
      fi_tps <= 1'b0;
      fi_h_ok <= 1'b0;
    end else if (out_fire) begin
      car_read <= (car_read == CAR_PTR'(CAR_DEPTH - 1)) ? '0 : car_read + 1'b1;
      fi_first <= car_out[36];
      fi_pilot <= car_out[35];
      fi_tps <= car_out[34];
      fi_y_i <= car_out[33:17];
      fi_y_q <= car_out[16:0];
      fi_h_i <= round_sat14(acc_i);
      fi_h_q <= round_sat14(acc_q);
      fi_h_ok <= acc_ok;
    end
  end

  // busy covers the equalizer's pipeline after the last carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain <= '0;
    else if (out_fire)
      drain <= 3'(DRAIN_CYCLES);
    else if (drain != '0)
      drain <= drain - 1'b1;
  end

  assign busy = (car_held != '0) || (est_avail != '0) || (drain != '0);

endmodule
