module sce_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               mode_4k,
  input  logic               in_valid,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  input  logic               cfo_frac_valid,
  input  logic signed [15:0] cfo_frac,
  input  logic               int_valid,
  input  logic signed [7:0]  int_offset,
  input  logic               ctx_load,
  input  logic        [23:0] ctx_cfo,
  input  logic               resume_valid,
  input  logic        [23:0] resume_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               context_drop,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        [23:0] cfo_word,
  output logic               rot_valid,
  output logic signed [11:0] rot_i,
  output logic signed [11:0] rot_q,
  input  logic               win_start_next,
  input  logic               smp_hold,
  output logic signed [11:0] fft_smp_i,
  output logic signed [11:0] fft_smp_q,
  output logic               fft_smp_valid,
  output logic               fft_smp_start
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  // quarter wave, round(16384 sin(pi j / 512)) for j = 0 .. 256, written by
  // scripts/gen_sine_table.py
  localparam logic [14:0] SINE [257] = '{
    15'd0, 15'd101, 15'd201, 15'd302, 15'd402, 15'd503, 15'd603, 15'd704,
    15'd804, 15'd904, 15'd1005, 15'd1105, 15'd1205, 15'd1306, 15'd1406, 15'd1506,
    15'd1606, 15'd1706, 15'd1806, 15'd1906, 15'd2006, 15'd2105, 15'd2205, 15'd2305,
    15'd2404, 15'd2503, 15'd2603, 15'd2702, 15'd2801, 15'd2900, 15'd2999, 15'd3098,
    15'd3196, 15'd3295, 15'd3393, 15'd3492, 15'd3590, 15'd3688, 15'd3786, 15'd3883,
    15'd3981, 15'd4078, 15'd4176, 15'd4273, 15'd4370, 15'd4467, 15'd4563, 15'd4660,
    15'd4756, 15'd4852, 15'd4948, 15'd5044, 15'd5139, 15'd5235, 15'd5330, 15'd5425,
    15'd5520, 15'd5614, 15'd5708, 15'd5803, 15'd5897, 15'd5990, 15'd6084, 15'd6177,
    15'd6270, 15'd6363, 15'd6455, 15'd6547, 15'd6639, 15'd6731, 15'd6823, 15'd6914,
    15'd7005, 15'd7096, 15'd7186, 15'd7276, 15'd7366, 15'd7456, 15'd7545, 15'd7635,
    15'd7723, 15'd7812, 15'd7900, 15'd7988, 15'd8076, 15'd8163, 15'd8250, 15'd8337,
    15'd8423, 15'd8509, 15'd8595, 15'd8680, 15'd8765, 15'd8850, 15'd8935, 15'd9019,
    15'd9102, 15'd9186, 15'd9269, 15'd9352, 15'd9434, 15'd9516, 15'd9598, 15'd9679,
    15'd9760, 15'd9841, 15'd9921, 15'd10001, 15'd10080, 15'd10159, 15'd10238, 15'd10316,
    15'd10394, 15'd10471, 15'd10549, 15'd10625, 15'd10702, 15'd10778, 15'd10853, 15'd10928,
    15'd11003, 15'd11077, 15'd11151, 15'd11224, 15'd11297, 15'd11370, 15'd11442, 15'd11514,
    15'd11585, 15'd11656, 15'd11727, 15'd11797, 15'd11866, 15'd11935, 15'd12004, 15'd12072,
    15'd12140, 15'd12207, 15'd12274, 15'd12340, 15'd12406, 15'd12472, 15'd12537, 15'd12601,
    15'd12665, 15'd12729, 15'd12792, 15'd12854, 15'd12916, 15'd12978, 15'd13039, 15'd13100,
    15'd13160, 15'd13219, 15'd13279, 15'd13337, 15'd13395, 15'd13453, 15'd13510, 15'd13567,
    15'd13623, 15'd13678, 15'd13733, 15'd13788, 15'd13842, 15'd13896, 15'd13949, 15'd14001,
    15'd14053, 15'd14104, 15'd14155, 15'd14206, 15'd14256, 15'd14305, 15'd14354, 15'd14402,
    15'd14449, 15'd14497, 15'd14543, 15'd14589, 15'd14635, 15'd14680, 15'd14724, 15'd14768,
    15'd14811, 15'd14854, 15'd14896, 15'd14937, 15'd14978, 15'd15019, 15'd15059, 15'd15098,
    15'd15137, 15'd15175, 15'd15213, 15'd15250, 15'd15286, 15'd15322, 15'd15357, 15'd15392,
    15'd15426, 15'd15460, 15'd15493, 15'd15525, 15'd15557, 15'd15588, 15'd15619, 15'd15649,
    15'd15679, 15'd15707, 15'd15736, 15'd15763, 15'd15791, 15'd15817, 15'd15843, 15'd15868,
    15'd15893, 15'd15917, 15'd15941, 15'd15964, 15'd15986, 15'd16008, 15'd16029, 15'd16049,
    15'd16069, 15'd16088, 15'd16107, 15'd16125, 15'd16143, 15'd16160, 15'd16176, 15'd16192,
    15'd16207, 15'd16221, 15'd16235, 15'd16248, 15'd16261, 15'd16273, 15'd16284, 15'd16295,
    15'd16305, 15'd16315, 15'd16324, 15'd16332, 15'd16340, 15'd16347, 15'd16353, 15'd16359,
    15'd16364, 15'd16369, 15'd16373, 15'd16376, 15'd16379, 15'd16381, 15'd16383, 15'd16384,
    15'd16384
  };

  // frequency word
  logic        [23:0] word;
  logic        [23:0] word_next;
  logic        [23:0] int_step;
  logic signed [16:0] frac_round;
  logic        [23:0] frac_step;

  assign int_step = mode_4k ? 24'({{16{int_offset[7]}}, int_offset} << 12)
                            : 24'({{16{int_offset[7]}}, int_offset} << 13);
  assign frac_round = mode_4k ? 17'(cfo_frac) + 17'sd16 : 17'(cfo_frac) + 17'sd8;
  assign frac_step = mode_4k ? 24'(frac_round >>> 5) : 24'(frac_round >>> 4);

  always_comb begin
    word_next = word;
    if (ctx_load) begin
      word_next = ctx_cfo;
    end else begin
      if (int_valid) begin
        word_next = word_next + int_step;
      end
      if (cfo_frac_valid) begin
        word_next = word_next + frac_step;
      end
    end
  end

  // phase
  logic [23:0] phase;
  logic [23:0] phase_next;

  always_comb begin
    phase_next = phase;
    if (in_valid) begin
      phase_next = phase_next + word;
    end
    if (resume_valid) begin
      phase_next = phase_next + resume_phase;
    end
  end

  // word and phase clocks
  // word_next and phase_next keep the held values in every cycle in which
  // no term of the load is high, so the gates stop only edges that change
  // nothing
  logic word_load;
  logic phase_load;
  logic clk_word;
  logic clk_phase;

  assign word_load = ctx_load | int_valid | cfo_frac_valid;
  assign phase_load = in_valid | resume_valid;

  sce_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (gates_open),
    .gclk        (clk_word)
  );

  sce_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_load),
    .test_enable (gates_open),
    .gclk        (clk_phase)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  assign cfo_word = word;

  // sine table
  logic        [9:0]  index;
  logic        [1:0]  quadrant;
  logic        [7:0]  address;
  logic signed [15:0] direct;
  logic signed [15:0] mirror;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign index = 10'((12'(phase[23:13]) + 12'd1) >> 1);
  assign quadrant = index[9:8];
  assign address = index[7:0];
  assign direct = $signed({1'b0, SINE[{1'b0, address}]});
  assign mirror = $signed({1'b0, SINE[9'd256 - {1'b0, address}]});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = mirror;
        sine   = direct;
      end
      2'd1: begin
        cosine = -direct;
        sine   = mirror;
      end
      2'd2: begin
        cosine = -mirror;
        sine   = -direct;
      end
      default: begin
        cosine = direct;
        sine   = -mirror;
      end
    endcase
  end

  // pipeline clocks
  // each stage's data is used only in the cycle after its load, so it
  // holds in every other cycle
  logic               table_valid;
  logic               partial_valid;
  logic               sum_valid;
  logic               table_load;
  logic               partial_load;
  logic               sum_load;
  logic               clk_table;
  logic               clk_partial;
  logic               clk_sum;

  assign table_load = in_valid;
  assign partial_load = table_valid;
  assign sum_load = partial_valid;

  sce_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (gates_open),
    .gclk        (clk_table)
  );

  sce_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (gates_open),
    .gclk        (clk_partial)
  );

  sce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (gates_open),
    .gclk        (clk_sum)
  );

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      table_valid   <= in_valid;
      partial_valid <= table_valid;
      sum_valid     <= partial_valid;
    end
  end

  // table stage
  logic signed [13:0] table_i;
  logic signed [13:0] table_q;
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      table_i   <= '0;
      table_q   <= '0;
      table_cos <= '0;
      table_sin <= '0;
    end else if (table_load) begin
      table_i   <= in_i;
      table_q   <= in_q;
      table_cos <= cosine;
      table_sin <= sine;
    end
  end

  // partial products on the two bytes of cosine and sine
  logic signed [21:0] i_cos_high;
  logic signed [21:0] i_cos_low;
  logic signed [21:0] i_sin_high;
  logic signed [21:0] i_sin_low;
  logic signed [21:0] q_cos_high;
  logic signed [21:0] q_cos_low;
  logic signed [21:0] q_sin_high;
  logic signed [21:0] q_sin_low;

  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      i_cos_high <= '0;
      i_cos_low  <= '0;
      i_sin_high <= '0;
      i_sin_low  <= '0;
      q_cos_high <= '0;
      q_cos_low  <= '0;
      q_sin_high <= '0;
      q_sin_low  <= '0;
    end else if (partial_load) begin
      i_cos_high <= table_i * $signed(table_cos[15:8]);
      i_cos_low  <= table_i * $signed({1'b0, table_cos[7:0]});
      i_sin_high <= table_i * $signed(table_sin[15:8]);
      i_sin_low  <= table_i * $signed({1'b0, table_sin[7:0]});
      q_cos_high <= table_q * $signed(table_cos[15:8]);
      q_cos_low  <= table_q * $signed({1'b0, table_cos[7:0]});
      q_sin_high <= table_q * $signed(table_sin[15:8]);
      q_sin_low  <= table_q * $signed({1'b0, table_sin[7:0]});
    end
  end

  // complex products
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (sum_load) begin
      sum_i <= (30'(i_cos_high) <<< 8) + 30'(i_cos_low) + (30'(q_sin_high) <<< 8) + 30'(q_sin_low);
      sum_q <= (30'(q_cos_high) <<< 8) + 30'(q_cos_low) - (30'(i_sin_high) <<< 8) - 30'(i_sin_low);
    end
  end

  // rounding and saturation
  logic signed [14:0] round_i;
  logic signed [14:0] round_q;
  logic signed [11:0] sat_i;
  logic signed [11:0] sat_q;

  assign round_i = 15'((sum_i + 30'sd16384) >>> 15);
  assign round_q = 15'((sum_q + 30'sd16384) >>> 15);

  always_comb begin
    sat_i = round_i[11:0];
    if (round_i > 15'sd2047) begin
      sat_i = 12'sd2047;
    end else if (round_i < -15'sd2048) begin
      sat_i = -12'sd2048;
    end
    sat_q = round_q[11:0];
    if (round_q > 15'sd2047) begin
      sat_q = 12'sd2047;
    end else if (round_q < -15'sd2048) begin
      sat_q = -12'sd2048;
    end
  end

  logic rot_load;
  logic clk_rot;

  assign rot_load = sum_valid;

  sce_clock_gate u_rot_gate (
    .clk         (clk),
    .enable      (rot_load),
    .test_enable (gates_open),
    .gclk        (clk_rot)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk_rot or negedge rst_n) begin
    if (!rst_n) begin
      rot_i <= '0;
      rot_q <= '0;
    end else if (sum_valid) begin
      rot_i <= sat_i;
      rot_q <= sat_q;
    end
  end

  // fft port
  logic fft_load;
  logic clk_fft;

  assign fft_load = rot_valid;

  sce_clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (fft_load),
    .test_enable (gates_open),
    .gclk        (clk_fft)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_smp_valid <= 1'b0;
      fft_smp_start <= 1'b0;
    end else begin
      fft_smp_valid <= rot_valid & (win_start_next | ~smp_hold);
      fft_smp_start <= rot_valid & win_start_next;
    end
  end

  always_ff @(posedge clk_fft or negedge rst_n) begin
    if (!rst_n) begin
      fft_smp_i <= '0;
      fft_smp_q <= '0;
    end else if (rot_valid) begin
      fft_smp_i <= rot_i;
      fft_smp_q <= rot_q;
    end
  end

endmodule
