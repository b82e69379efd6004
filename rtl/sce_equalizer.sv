module sce_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        fi_valid,
  input  logic [16:0] fi_y_i,
  input  logic [16:0] fi_y_q,
  input  logic [13:0] fi_h_i,
  input  logic [13:0] fi_h_q,
  input  logic        fi_first,
  input  logic        fi_pilot,
  input  logic        fi_tps,
  input  logic        fi_h_ok,

  output logic [14:0] dmp_yh_i,
  output logic [14:0] dmp_yh_q,
  output logic [14:0] dmp_h2,
  output logic        dmp_valid,
  output logic        dmp_first,
  output logic        dmp_pilot,
  output logic        dmp_tps
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  function automatic logic [14:0] round_sat15(input logic signed [31:0] value);
    logic signed [31:0] shifted;
    shifted = (value + 32'sd16384) >>> 15;
    if (shifted > 32'sd16383)
      return 15'h3fff;
    if (shifted < -32'sd16384)
      return 15'h4000;
    return shifted[14:0];
  endfunction

  function automatic logic [14:0] round_sat15_unsigned(input logic [31:0] value);
    logic [31:0] shifted;
    shifted = (value + 32'd2048) >> 12;
    if (shifted > 32'd32767)
      return 15'h7fff;
    return shifted[14:0];
  endfunction

  // phases 0 to 4 follow fi_valid, and the two multipliers take the
  // products of yh_i, yh_q and h2 in turn
  logic [4:0]         phase;
  logic signed [16:0] operand_a0;
  logic signed [16:0] operand_a1;
  logic signed [13:0] operand_b0;
  logic signed [13:0] operand_b1;
  logic signed [30:0] product0;
  logic signed [30:0] product1;
  logic signed [31:0] sum;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] sum_h;
  logic               flag_first;
  logic               flag_pilot;
  logic               flag_tps;
  logic               flag_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= {phase[3:0], fi_valid};
  end

  // operands
  logic operand_load;
  logic clk_operand;

  assign operand_load = fi_valid | phase[0] | phase[1];

  sce_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (gates_open),
    .gclk        (clk_operand)
  );

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_a0 <= '0;
      operand_a1 <= '0;
      operand_b0 <= '0;
      operand_b1 <= '0;
    end else if (fi_valid) begin
      operand_a0 <= fi_y_i;
      operand_a1 <= fi_y_q;
      operand_b0 <= fi_h_i;
      operand_b1 <= fi_h_q;
    end else if (phase[0]) begin
      operand_a0 <= fi_y_q;
      operand_a1 <= fi_y_i;
    end else if (phase[1]) begin
      operand_a0 <= 17'(signed'(fi_h_i));
      operand_a1 <= 17'(signed'(fi_h_q));
    end
  end

  // products
  logic product_load;
  logic clk_product;

  assign product_load = |phase[2:0];

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gates_open),
    .gclk        (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
    end else if (|phase[2:0]) begin
      product0 <= operand_a0 * operand_b0;
      product1 <= operand_a1 * operand_b1;
    end
  end

  // sums
  assign sum = phase[2] ? 32'(product0) - 32'(product1) : 32'(product0) + 32'(product1);

  logic real_load;
  logic clk_real;

  assign real_load = phase[1];

  sce_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (real_load),
    .test_enable (gates_open),
    .gclk        (clk_real)
  );

  always_ff @(posedge clk_real or negedge rst_n) begin
    if (!rst_n)
      sum_i <= '0;
    else if (phase[1])
      sum_i <= sum;
  end

  logic imaginary_load;
  logic clk_imaginary;

  assign imaginary_load = phase[2];

  sce_clock_gate u_imaginary_gate (
    .clk         (clk),
    .enable      (imaginary_load),
    .test_enable (gates_open),
    .gclk        (clk_imaginary)
  );

  always_ff @(posedge clk_imaginary or negedge rst_n) begin
    if (!rst_n)
      sum_q <= '0;
    else if (phase[2])
      sum_q <= sum;
  end

  logic energy_load;
  logic clk_energy;

  assign energy_load = phase[3];

  sce_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_load),
    .test_enable (gates_open),
    .gclk        (clk_energy)
  );

  always_ff @(posedge clk_energy or negedge rst_n) begin
    if (!rst_n)
      sum_h <= '0;
    else if (phase[3])
      sum_h <= sum;
  end

  // flags, loaded with sum_i
  always_ff @(posedge clk_real or negedge rst_n) begin
    if (!rst_n) begin
      flag_first <= 1'b0;
      flag_pilot <= 1'b0;
      flag_tps <= 1'b0;
      flag_ok <= 1'b0;
    end else if (phase[1]) begin
      flag_first <= fi_first;
      flag_pilot <= fi_pilot;
      flag_tps <= fi_tps;
      flag_ok <= fi_h_ok;
    end
  end

  // demapper port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dmp_valid <= 1'b0;
    else
      dmp_valid <= phase[4];
  end

  logic demapper_load;
  logic clk_demapper;

  assign demapper_load = phase[4];

  sce_clock_gate u_demapper_gate (
    .clk         (clk),
    .enable      (demapper_load),
    .test_enable (gates_open),
    .gclk        (clk_demapper)
  );

  always_ff @(posedge clk_demapper or negedge rst_n) begin
    if (!rst_n) begin
      dmp_yh_i <= '0;
      dmp_yh_q <= '0;
      dmp_h2 <= '0;
      dmp_first <= 1'b0;
      dmp_pilot <= 1'b0;
      dmp_tps <= 1'b0;
    end else if (phase[4]) begin
      dmp_yh_i <= flag_ok ? round_sat15(sum_i) : '0;
      dmp_yh_q <= flag_ok ? round_sat15(sum_q) : '0;
      dmp_h2 <= flag_ok ? round_sat15_unsigned(sum_h) : '0;
      dmp_first <= flag_first;
      dmp_pilot <= flag_pilot;
      dmp_tps <= flag_tps;
    end
  end

endmodule
