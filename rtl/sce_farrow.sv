module sce_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic signed [15:0] sco,
  input  logic               in_valid,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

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

  // timing nco
  logic        [23:0] mu;
  logic               skip;
  logic signed [25:0] step;
  logic               step_over;
  logic               step_under;
  logic        [23:0] step_fraction;
  logic        [23:0] mu_next;

  assign step = $signed({2'b00, mu}) + {{10{sco[15]}}, sco};
  assign step_over = ~step[25] & step[24];
  assign step_under = step[25];
  assign step_fraction = step[23:0];

  always_comb begin
    mu_next = step_fraction;
    if (skip) begin
      mu_next = mu;
    end else if (step_under) begin
      mu_next = step_fraction + {{8{sco[15]}}, sco};
    end
  end

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      mu   <= '0;
      skip <= 1'b0;
    end else if (in_valid) begin
      mu   <= mu_next;
      skip <= ~skip & step_over;
    end
  end

  // powers of mu
  // the pipeline alternates between the fraction of the next regular
  // output and that of the next input's extra output, starting with the
  // regular one after every nco step, so both are ready before the next
  // input can use them
  logic        power_extra;
  logic [15:0] power_feed;
  logic        square_extra;
  logic [15:0] square_m1;
  logic [23:0] square_low;
  logic [23:0] square_high;
  logic [15:0] square_round;
  logic        cube_in_extra;
  logic [15:0] cube_in_m1;
  logic [15:0] cube_in_m2;
  logic        cube_extra;
  logic [15:0] cube_m1;
  logic [15:0] cube_m2;
  logic [23:0] cube_low;
  logic [23:0] cube_high;
  logic [15:0] cube_round;
  logic [15:0] regular_m1;
  logic [15:0] regular_m2;
  logic [15:0] regular_m3;
  logic [15:0] extra_m1;
  logic [15:0] extra_m2;
  logic [15:0] extra_m3;

  assign power_feed = power_extra ? step_fraction[23:8] : mu[23:8];
  assign square_round = 16'(({square_high, 8'd0} + {8'd0, square_low} + 32'h0000_8000) >> 16);
  assign cube_round = 16'(({cube_high, 8'd0} + {8'd0, cube_low} + 32'h0000_8000) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_extra   <= 1'b0;
      square_extra  <= 1'b0;
      square_m1     <= '0;
      square_low    <= '0;
      square_high   <= '0;
      cube_in_extra <= 1'b0;
      cube_in_m1    <= '0;
      cube_in_m2    <= '0;
      cube_extra    <= 1'b0;
      cube_m1       <= '0;
      cube_m2       <= '0;
      cube_low      <= '0;
      cube_high     <= '0;
    end else begin
      power_extra   <= ~in_valid & ~power_extra;
      square_extra  <= power_extra;
      square_m1     <= power_feed;
      square_low    <= 24'(power_feed) * 24'(power_feed[7:0]);
      square_high   <= 24'(power_feed) * 24'(power_feed[15:8]);
      cube_in_extra <= square_extra;
      cube_in_m1    <= square_m1;
      cube_in_m2    <= square_round;
      cube_extra    <= cube_in_extra;
      cube_m1       <= cube_in_m1;
      cube_m2       <= cube_in_m2;
      cube_low      <= 24'(cube_in_m2) * 24'(cube_in_m1[7:0]);
      cube_high     <= 24'(cube_in_m2) * 24'(cube_in_m1[15:8]);
    end
  end

  // held powers
  logic regular_load;
  logic extra_load;
  logic clk_regular;
  logic clk_extra;

  assign regular_load = ~cube_extra;
  assign extra_load = cube_extra;

  sce_clock_gate u_regular_gate (
    .clk         (clk),
    .enable      (regular_load),
    .test_enable (gates_open),
    .gclk        (clk_regular)
  );

  sce_clock_gate u_extra_gate (
    .clk         (clk),
    .enable      (extra_load),
    .test_enable (gates_open),
    .gclk        (clk_extra)
  );

  always_ff @(posedge clk_regular or negedge rst_n) begin
    if (!rst_n) begin
      regular_m1 <= '0;
      regular_m2 <= '0;
      regular_m3 <= '0;
    end else if (!cube_extra) begin
      regular_m1 <= cube_m1;
      regular_m2 <= cube_m2;
      regular_m3 <= cube_round;
    end
  end

  always_ff @(posedge clk_extra or negedge rst_n) begin
    if (!rst_n) begin
      extra_m1 <= '0;
      extra_m2 <= '0;
      extra_m3 <= '0;
    end else if (cube_extra) begin
      extra_m1 <= cube_m1;
      extra_m2 <= cube_m2;
      extra_m3 <= cube_round;
    end
  end

  // output slots
  // an extra output waits four cycles for the products stage and is
  // cancelled by any input that arrives before it leaves, because that
  // input's output would follow it too closely
  logic       coef_valid;
  logic [4:0] extra_wait;
  logic       extra_launch;
  logic       product_valid;
  logic       product_extra;
  logic       sum_valid;
  logic       sum_extra;
  logic       out_load;

  assign extra_launch = extra_wait[4];
  assign out_load = sum_valid | (sum_extra & ~in_valid);

  logic clk_out;

  sce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (gates_open),
    .gclk        (clk_out)
  );

  // products and sum clocks
  // p and sum_q are used only in the cycle after their load, so they hold
  // in every other cycle
  logic products_load;
  logic sum_load;
  logic clk_products;
  logic clk_sum;

  assign products_load = coef_valid | extra_launch;
  assign sum_load = product_valid | product_extra;

  sce_clock_gate u_products_gate (
    .clk         (clk),
    .enable      (products_load),
    .test_enable (gates_open),
    .gclk        (clk_products)
  );

  sce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (gates_open),
    .gclk        (clk_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid    <= 1'b0;
      extra_wait    <= '0;
      product_valid <= 1'b0;
      product_extra <= 1'b0;
      sum_valid     <= 1'b0;
      sum_extra     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      coef_valid    <= in_valid & ~skip;
      extra_wait    <= {extra_wait[3:0] & {4{~in_valid}}, in_valid & ~skip & step_under};
      product_valid <= coef_valid;
      product_extra <= extra_launch & ~in_valid;
      sum_valid     <= product_valid;
      sum_extra     <= product_extra & ~in_valid;
      out_valid     <= out_load;
    end
  end

  // datapath, both rails alike
  logic signed [11:0] rail_in [2];
  logic signed [13:0] rail_out [2];
  logic        [15:0] use_m1;
  logic        [15:0] use_m2;
  logic        [15:0] use_m3;

  assign rail_in[0] = in_i;
  assign rail_in[1] = in_q;
  assign out_i = rail_out[0];
  assign out_q = rail_out[1];

  assign use_m1 = extra_launch ? extra_m1 : regular_m1;
  assign use_m2 = extra_launch ? extra_m2 : regular_m2;
  assign use_m3 = extra_launch ? extra_m3 : regular_m3;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail

    // window and coefficients
    logic signed [11:0] x2;
    logic signed [11:0] x1;
    logic signed [11:0] x0;
    logic signed [11:0] xm1;
    logic signed [12:0] c1;
    logic signed [15:0] c2;
    logic signed [14:0] c3;
    logic signed [11:0] c0_q;
    logic signed [12:0] c1_q;
    logic signed [15:0] c2_q;
    logic signed [14:0] c3_q;

    assign x2 = rail_in[rail];
    assign c1 = 13'(x1) - 13'(xm1);
    assign c2 = (16'(xm1) <<< 1) - 16'(x0) * 16'sd5 + (16'(x1) <<< 2) - 16'(x2);
    assign c3 = 15'(x0) * 15'sd3 - 15'(x1) * 15'sd3 + 15'(x2) - 15'(xm1);

    always_ff @(posedge clk_sample or negedge rst_n) begin
      if (!rst_n) begin
        x1   <= '0;
        x0   <= '0;
        xm1  <= '0;
        c0_q <= '0;
        c1_q <= '0;
        c2_q <= '0;
        c3_q <= '0;
      end else if (in_valid) begin
        x1   <= x2;
        x0   <= x1;
        xm1  <= x0;
        c0_q <= x0;
        c1_q <= c1;
        c2_q <= c2;
        c3_q <= c3;
      end
    end

    // partial products on the two bytes of each power
    logic signed [20:0] p1_low;
    logic signed [20:0] p1_high;
    logic signed [23:0] p2_low;
    logic signed [23:0] p2_high;
    logic signed [22:0] p3_low;
    logic signed [22:0] p3_high;
    logic signed [32:0] product_sum;
    logic signed [32:0] sum_q;
    logic signed [13:0] y;
    logic signed [13:0] y_q;

    always_ff @(posedge clk_products or negedge rst_n) begin
      if (!rst_n) begin
        p1_low  <= '0;
        p1_high <= '0;
        p2_low  <= '0;
        p2_high <= '0;
        p3_low  <= '0;
        p3_high <= '0;
      end else if (products_load) begin
        p1_low  <= c1_q * $signed({1'b0, use_m1[7:0]});
        p1_high <= c1_q * $signed({1'b0, use_m1[15:8]});
        p2_low  <= c2_q * $signed({1'b0, use_m2[7:0]});
        p2_high <= c2_q * $signed({1'b0, use_m2[15:8]});
        p3_low  <= c3_q * $signed({1'b0, use_m3[7:0]});
        p3_high <= c3_q * $signed({1'b0, use_m3[15:8]});
      end
    end

    // products
    assign product_sum = (33'(p1_high) <<< 8) + 33'(p1_low)
                       + (33'(p2_high) <<< 8) + 33'(p2_low)
                       + (33'(p3_high) <<< 8) + 33'(p3_low);

    always_ff @(posedge clk_sum or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else if (sum_load) begin
        sum_q <= product_sum;
      end
    end

    // sum and rounding
    // c0_q still holds this output's x0 here: the next input comes no
    // sooner than the cycle after, and an extra output in flight is
    // cancelled by it
    assign y = 14'((sum_q + 33'sd32768) >>> 16) + (14'(c0_q) <<< 1);

    always_ff @(posedge clk_out or negedge rst_n) begin
      if (!rst_n) begin
        y_q <= '0;
      end else if (out_load) begin
        y_q <= y;
      end
    end

    assign rail_out[rail] = y_q;

  end

endmodule
