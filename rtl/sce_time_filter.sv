module sce_time_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mode_4k,
  input  logic [1:0]  doppler_class,
  input  logic        state_invalidate,
  input  logic        win_move_valid,
  input  logic [7:0]  win_move,
  input  logic [15:0] symbols_sent,
  input  logic [15:0] symbols_lost,
  input  logic [15:0] symbols_unmarked,
  input  logic        resume_valid,
  input  logic [15:0] resume_symbols,
  input  logic        cp_valid,
  input  logic [16:0] cp_i,
  input  logic [16:0] cp_q,
  input  logic [11:0] cp_k,
  input  logic        cp_first,
  input  logic        cp_last,
  input  logic        cp_cpilot,
  input  logic        cp_spilot,
  input  logic        cp_tps,
  input  logic        cp_prbs,
  output logic        dop_valid,
  output logic [13:0] dop_new_i,
  output logic [13:0] dop_new_q,
  output logic [13:0] dop_old_i,
  output logic [13:0] dop_old_q,
  output logic        tf_valid,
  output logic [16:0] tf_i,
  output logic [16:0] tf_q,
  output logic [11:0] tf_k,
  output logic        tf_first,
  output logic        tf_last,
  output logic        tf_pilot,
  output logic        tf_tps,
  output logic        est_valid,
  output logic [13:0] est_i,
  output logic [13:0] est_q,
  output logic        est_ok,
  output logic        busy
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  // quarter-wave sine, floor(16384 sin(pi i / 512) + 0.5), written by
  // scripts/gen_sine_table.py
  function automatic logic [14:0] sine_table(input logic [8:0] index);
    case (index)
      9'd0: return 15'd0;
      9'd1: return 15'd101;
      9'd2: return 15'd201;
      9'd3: return 15'd302;
      9'd4: return 15'd402;
      9'd5: return 15'd503;
      9'd6: return 15'd603;
      9'd7: return 15'd704;
      9'd8: return 15'd804;
      9'd9: return 15'd904;
      9'd10: return 15'd1005;
      9'd11: return 15'd1105;
      9'd12: return 15'd1205;
      9'd13: return 15'd1306;
      9'd14: return 15'd1406;
      9'd15: return 15'd1506;
      9'd16: return 15'd1606;
      9'd17: return 15'd1706;
      9'd18: return 15'd1806;
      9'd19: return 15'd1906;
      9'd20: return 15'd2006;
      9'd21: return 15'd2105;
      9'd22: return 15'd2205;
      9'd23: return 15'd2305;
      9'd24: return 15'd2404;
      9'd25: return 15'd2503;
      9'd26: return 15'd2603;
      9'd27: return 15'd2702;
      9'd28: return 15'd2801;
      9'd29: return 15'd2900;
      9'd30: return 15'd2999;
      9'd31: return 15'd3098;
      9'd32: return 15'd3196;
      9'd33: return 15'd3295;
      9'd34: return 15'd3393;
      9'd35: return 15'd3492;
      9'd36: return 15'd3590;
      9'd37: return 15'd3688;
      9'd38: return 15'd3786;
      9'd39: return 15'd3883;
      9'd40: return 15'd3981;
      9'd41: return 15'd4078;
      9'd42: return 15'd4176;
      9'd43: return 15'd4273;
      9'd44: return 15'd4370;
      9'd45: return 15'd4467;
      9'd46: return 15'd4563;
      9'd47: return 15'd4660;
      9'd48: return 15'd4756;
      9'd49: return 15'd4852;
      9'd50: return 15'd4948;
      9'd51: return 15'd5044;
      9'd52: return 15'd5139;
      9'd53: return 15'd5235;
      9'd54: return 15'd5330;
      9'd55: return 15'd5425;
      9'd56: return 15'd5520;
      9'd57: return 15'd5614;
      9'd58: return 15'd5708;
      9'd59: return 15'd5803;
      9'd60: return 15'd5897;
      9'd61: return 15'd5990;
      9'd62: return 15'd6084;
      9'd63: return 15'd6177;
      9'd64: return 15'd6270;
      9'd65: return 15'd6363;
      9'd66: return 15'd6455;
      9'd67: return 15'd6547;
      9'd68: return 15'd6639;
      9'd69: return 15'd6731;
      9'd70: return 15'd6823;
      9'd71: return 15'd6914;
      9'd72: return 15'd7005;
      9'd73: return 15'd7096;
      9'd74: return 15'd7186;
      9'd75: return 15'd7276;
      9'd76: return 15'd7366;
      9'd77: return 15'd7456;
      9'd78: return 15'd7545;
      9'd79: return 15'd7635;
      9'd80: return 15'd7723;
      9'd81: return 15'd7812;
      9'd82: return 15'd7900;
      9'd83: return 15'd7988;
      9'd84: return 15'd8076;
      9'd85: return 15'd8163;
      9'd86: return 15'd8250;
      9'd87: return 15'd8337;
      9'd88: return 15'd8423;
      9'd89: return 15'd8509;
      9'd90: return 15'd8595;
      9'd91: return 15'd8680;
      9'd92: return 15'd8765;
      9'd93: return 15'd8850;
      9'd94: return 15'd8935;
      9'd95: return 15'd9019;
      9'd96: return 15'd9102;
      9'd97: return 15'd9186;
      9'd98: return 15'd9269;
      9'd99: return 15'd9352;
      9'd100: return 15'd9434;
      9'd101: return 15'd9516;
      9'd102: return 15'd9598;
      9'd103: return 15'd9679;
      9'd104: return 15'd9760;
      9'd105: return 15'd9841;
      9'd106: return 15'd9921;
      9'd107: return 15'd10001;
      9'd108: return 15'd10080;
      9'd109: return 15'd10159;
      9'd110: return 15'd10238;
      9'd111: return 15'd10316;
      9'd112: return 15'd10394;
      9'd113: return 15'd10471;
      9'd114: return 15'd10549;
      9'd115: return 15'd10625;
      9'd116: return 15'd10702;
      9'd117: return 15'd10778;
      9'd118: return 15'd10853;
      9'd119: return 15'd10928;
      9'd120: return 15'd11003;
      9'd121: return 15'd11077;
      9'd122: return 15'd11151;
      9'd123: return 15'd11224;
      9'd124: return 15'd11297;
      9'd125: return 15'd11370;
      9'd126: return 15'd11442;
      9'd127: return 15'd11514;
      9'd128: return 15'd11585;
      9'd129: return 15'd11656;
      9'd130: return 15'd11727;
      9'd131: return 15'd11797;
      9'd132: return 15'd11866;
      9'd133: return 15'd11935;
      9'd134: return 15'd12004;
      9'd135: return 15'd12072;
      9'd136: return 15'd12140;
      9'd137: return 15'd12207;
      9'd138: return 15'd12274;
      9'd139: return 15'd12340;
      9'd140: return 15'd12406;
      9'd141: return 15'd12472;
      9'd142: return 15'd12537;
      9'd143: return 15'd12601;
      9'd144: return 15'd12665;
      9'd145: return 15'd12729;
      9'd146: return 15'd12792;
      9'd147: return 15'd12854;
      9'd148: return 15'd12916;
      9'd149: return 15'd12978;
      9'd150: return 15'd13039;
      9'd151: return 15'd13100;
      9'd152: return 15'd13160;
      9'd153: return 15'd13219;
      9'd154: return 15'd13279;
      9'd155: return 15'd13337;
      9'd156: return 15'd13395;
      9'd157: return 15'd13453;
      9'd158: return 15'd13510;
      9'd159: return 15'd13567;
      9'd160: return 15'd13623;
      9'd161: return 15'd13678;
      9'd162: return 15'd13733;
      9'd163: return 15'd13788;
      9'd164: return 15'd13842;
      9'd165: return 15'd13896;
      9'd166: return 15'd13949;
      9'd167: return 15'd14001;
      9'd168: return 15'd14053;
      9'd169: return 15'd14104;
      9'd170: return 15'd14155;
      9'd171: return 15'd14206;
      9'd172: return 15'd14256;
      9'd173: return 15'd14305;
      9'd174: return 15'd14354;
      9'd175: return 15'd14402;
      9'd176: return 15'd14449;
      9'd177: return 15'd14497;
      9'd178: return 15'd14543;
      9'd179: return 15'd14589;
      9'd180: return 15'd14635;
      9'd181: return 15'd14680;
      9'd182: return 15'd14724;
      9'd183: return 15'd14768;
      9'd184: return 15'd14811;
      9'd185: return 15'd14854;
      9'd186: return 15'd14896;
      9'd187: return 15'd14937;
      9'd188: return 15'd14978;
      9'd189: return 15'd15019;
      9'd190: return 15'd15059;
      9'd191: return 15'd15098;
      9'd192: return 15'd15137;
      9'd193: return 15'd15175;
      9'd194: return 15'd15213;
      9'd195: return 15'd15250;
      9'd196: return 15'd15286;
      9'd197: return 15'd15322;
      9'd198: return 15'd15357;
      9'd199: return 15'd15392;
      9'd200: return 15'd15426;
      9'd201: return 15'd15460;
      9'd202: return 15'd15493;
      9'd203: return 15'd15525;
      9'd204: return 15'd15557;
      9'd205: return 15'd15588;
      9'd206: return 15'd15619;
      9'd207: return 15'd15649;
      9'd208: return 15'd15679;
      9'd209: return 15'd15707;
      9'd210: return 15'd15736;
      9'd211: return 15'd15763;
      9'd212: return 15'd15791;
      9'd213: return 15'd15817;
      9'd214: return 15'd15843;
      9'd215: return 15'd15868;
      9'd216: return 15'd15893;
      9'd217: return 15'd15917;
      9'd218: return 15'd15941;
      9'd219: return 15'd15964;
      9'd220: return 15'd15986;
      9'd221: return 15'd16008;
      9'd222: return 15'd16029;
      9'd223: return 15'd16049;
      9'd224: return 15'd16069;
      9'd225: return 15'd16088;
      9'd226: return 15'd16107;
      9'd227: return 15'd16125;
      9'd228: return 15'd16143;
      9'd229: return 15'd16160;
      9'd230: return 15'd16176;
      9'd231: return 15'd16192;
      9'd232: return 15'd16207;
      9'd233: return 15'd16221;
      9'd234: return 15'd16235;
      9'd235: return 15'd16248;
      9'd236: return 15'd16261;
      9'd237: return 15'd16273;
      9'd238: return 15'd16284;
      9'd239: return 15'd16295;
      9'd240: return 15'd16305;
      9'd241: return 15'd16315;
      9'd242: return 15'd16324;
      9'd243: return 15'd16332;
      9'd244: return 15'd16340;
      9'd245: return 15'd16347;
      9'd246: return 15'd16353;
      9'd247: return 15'd16359;
      9'd248: return 15'd16364;
      9'd249: return 15'd16369;
      9'd250: return 15'd16373;
      9'd251: return 15'd16376;
      9'd252: return 15'd16379;
      9'd253: return 15'd16381;
      9'd254: return 15'd16383;
      9'd255: return 15'd16384;
      9'd256: return 15'd16384;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic signed [13:0] round_sat14(input logic signed [30:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((value + 31'sd8192) >>> 14);
    if (rounded > 17'sd8191) begin
      return 14'sd8191;
    end
    if (rounded < -17'sd8192) begin
      return -14'sd8192;
    end
    return rounded[13:0];
  endfunction

  function automatic logic signed [13:0] pilot_channel(input logic signed [16:0] y, input logic w);
    logic signed [19:0] h;
    logic signed [19:0] triple;
    h = w ? -20'(y) : 20'(y);
    triple = h + (h <<< 1);
    return 14'((triple + 20'sd16) >>> 5);
  endfunction

  // A move is tagged with the number of windows before the one that it
  // starts that come back from the fft, and applies to the pass of that
  // symbol, because the fft returns the windows it completes in the order
  // of their starts. symbols_unmarked adds the windows from before a core
  // reset, which have come back before the detector can lock again.
  // symbols_lost counts an abandoned window one cycle after the start that
  // abandons it. That start never carries a move, since the lock detector
  // reports moves only in the locked state, where the window before a
  // start is complete.
  logic        move_pending;
  logic [7:0]  move_value;
  logic [15:0] move_tag;
  logic [15:0] symbol_index;
  logic        move_due;
  logic [7:0]  pass_move;

  assign move_due = move_pending && (move_tag == symbol_index);
  assign pass_move = move_due ? move_value : 8'd0;

  // symbol gate
  logic symbol_load;
  logic clk_symbol;

  assign symbol_load = (cp_valid && cp_first) || win_move_valid || resume_valid;

  sce_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load),
    .test_enable (gates_open),
    .gclk        (clk_symbol)
  );

  always_ff @(posedge clk_symbol or negedge rst_n) begin
    if (!rst_n) begin
      move_pending <= 1'b0;
      move_value   <= '0;
      move_tag     <= '0;
      symbol_index <= '0;
    end else begin
      if (cp_valid && cp_first) begin
        symbol_index <= symbol_index + 16'd1;
        if (move_due) begin
          move_pending <= 1'b0;
        end
      end
      if (win_move_valid) begin
        move_pending <= 1'b1;
        move_value   <= win_move;
        move_tag     <= symbols_sent + symbols_unmarked - symbols_lost - 16'd1;
      end
    end
  end

  // age bias of the first pass after a resume
  logic       bias_valid;
  logic [7:0] bias_value;

  always_ff @(posedge clk_symbol or negedge rst_n) begin
    if (!rst_n) begin
      bias_valid <= 1'b0;
      bias_value <= '0;
    end else begin
      if (cp_valid && cp_first) begin
        bias_valid <= 1'b0;
      end
      if (resume_valid) begin
        bias_valid <= 1'b1;
        bias_value <= (resume_symbols > 16'd255) ? 8'd255 : resume_symbols[7:0];
      end
    end
  end

  // pass settings and carrier counters
  logic [1:0]  pass_class;
  logic [7:0]  pass_bias;
  logic [15:0] ramp_phase;
  logic [15:0] ramp_step;
  logic [1:0]  mod3_next;
  logic [1:0]  bank_next;
  logic [8:0]  addr_next;
  logic [1:0]  class_cur;
  logic [7:0]  bias_cur;
  logic [1:0]  mod3_cur;
  logic [1:0]  bank_cur;
  logic [8:0]  addr_cur;
  logic        bearing_cur;
  logic signed [15:0] move_wide;
  logic [15:0] ramp_start;
  logic [15:0] ramp_start_step;
  logic [15:0] phase_cur;
  logic [15:0] step_cur;
  logic        pass_active;

  assign class_cur = cp_first ? doppler_class : pass_class;
  assign bias_cur = cp_first ? (bias_valid ? bias_value : 8'd0) : pass_bias;
  assign mod3_cur = cp_first ? 2'd0 : mod3_next;
  assign bank_cur = cp_first ? 2'd0 : bank_next;
  assign addr_cur = cp_first ? 9'd0 : addr_next;
  assign bearing_cur = (mod3_cur == 2'd0);

  // ramp phase in 2^-16 turn: (3 c p - 27264) D with c = 2^16 / N
  assign move_wide = 16'($signed(pass_move));
  assign ramp_start = 16'd0 - 16'(move_wide * 16'sd27264);
  assign ramp_start_step = mode_4k ? 16'(move_wide * 16'sd48) : 16'(move_wide * 16'sd96);
  assign phase_cur = cp_first ? ramp_start : ramp_phase;
  assign step_cur = cp_first ? ramp_start_step : ramp_step;

  // carrier gate, pass settings and stage a
  logic carrier_load;
  logic clk_carrier;

  assign carrier_load = cp_valid || pass_active;

  sce_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (carrier_load),
    .test_enable (gates_open),
    .gclk        (clk_carrier)
  );

  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      pass_class <= '0;
      pass_bias <= '0;
      ramp_phase <= '0;
      ramp_step <= '0;
      mod3_next <= '0;
      bank_next <= '0;
      addr_next <= '0;
    end else if (cp_valid) begin
      pass_class <= class_cur;
      pass_bias <= bias_cur;
      ramp_step <= step_cur;
      mod3_next <= (mod3_cur == 2'd2) ? 2'd0 : mod3_cur + 2'd1;
      if (bearing_cur) begin
        ramp_phase <= phase_cur + step_cur;
        bank_next <= (bank_cur == 2'd2) ? 2'd0 : bank_cur + 2'd1;
        addr_next <= (bank_cur == 2'd2) ? addr_cur + 9'd1 : addr_cur;
      end
    end
  end

  // carrier position in the pipeline, one bit per cycle
  logic [11:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], cp_valid};
    end
  end

  // stage a: read, pilot channel, sine and cosine
  logic [16:0] a_i;
  logic [16:0] a_q;
  logic [11:0] a_k;
  logic        a_first;
  logic        a_last;
  logic        a_pilot;
  logic        a_cpilot;
  logic        a_tps;
  logic        a_prbs;
  logic        a_bearing;
  logic        a_use;
  logic [1:0]  a_bank;
  logic [8:0]  a_addr;
  logic [15:0] a_phase;
  logic [1:0]  a_class;
  logic [7:0]  a_bias;

  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      a_k <= '0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_pilot <= 1'b0;
      a_cpilot <= 1'b0;
      a_tps <= 1'b0;
      a_prbs <= 1'b0;
      a_bearing <= 1'b0;
      a_use <= 1'b0;
      a_bank <= '0;
      a_addr <= '0;
      a_phase <= '0;
      a_class <= '0;
      a_bias <= '0;
    end else begin
      if (cp_valid) begin
        a_i <= cp_i;
        a_q <= cp_q;
        a_k <= cp_k;
        a_first <= cp_first;
        a_last <= cp_last;
        a_pilot <= cp_cpilot | cp_spilot;
        a_cpilot <= cp_cpilot;
        a_tps <= cp_tps;
        a_prbs <= cp_prbs;
        a_bearing <= bearing_cur;
        a_bank <= bank_cur;
        a_addr <= addr_cur;
        a_phase <= phase_cur;
        a_class <= class_cur;
        a_bias <= bias_cur;
      end
      if (pass_active) begin
        a_use <= 1'b0;
      end else if (cp_valid) begin
        a_use <= bearing_cur;
      end
    end
  end

  logic [9:0]  table_phase;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  offset_rev;
  logic [8:0]  table_index;
  logic        table_negate;
  logic [14:0] table_value;
  logic signed [15:0] table_signed;
  logic signed [15:0] sin_value;
  logic signed [15:0] cos_value;
  logic signed [13:0] hp_i;
  logic signed [13:0] hp_q;

  assign table_phase = 10'((a_phase + 16'd32) >> 6);
  assign quadrant = table_phase[9:8];
  assign offset = table_phase[7:0];
  assign offset_rev = 9'd256 - {1'b0, offset};

  // one table, sine in the first cycle and cosine in the second
  assign table_index = (stage_valid[2] ^ quadrant[0]) ? offset_rev : {1'b0, offset};
  assign table_negate = stage_valid[2] ? (quadrant[0] ^ quadrant[1]) : quadrant[1];
  assign table_value = sine_table(table_index);
  assign table_signed = table_negate ? -16'($signed({1'b0, table_value})) : 16'($signed({1'b0, table_value}));

  logic sine_load;
  logic clk_sine;
  logic cosine_load;
  logic clk_cosine;

  assign sine_load = stage_valid[1];
  assign cosine_load = stage_valid[2];

  sce_clock_gate u_sine_gate (
    .clk         (clk),
    .enable      (sine_load),
    .test_enable (gates_open),
    .gclk        (clk_sine)
  );

  sce_clock_gate u_cosine_gate (
    .clk         (clk),
    .enable      (cosine_load),
    .test_enable (gates_open),
    .gclk        (clk_cosine)
  );

  always_ff @(posedge clk_sine or negedge rst_n) begin
    if (!rst_n) begin
      sin_value <= '0;
      hp_i <= '0;
      hp_q <= '0;
    end else begin
      if (stage_valid[1]) begin
        sin_value <= table_signed;
        hp_i <= pilot_channel(a_i, a_prbs);
        hp_q <= pilot_channel(a_q, a_prbs);
      end
    end
  end

  always_ff @(posedge clk_cosine or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= '0;
    end else begin
      if (stage_valid[2]) begin
        cos_value <= table_signed;
      end
    end
  end

  // state memories, bank b = u_state_mem{b} low and u_state_mem{b+3} high
  logic [2:0]  bank_cs;
  logic [2:0]  bank_we;
  logic [8:0]  bank_addr [3];
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic [31:0] mem_rdata [6];
  logic [31:0] mem_capture [6];
  logic        w_use;
  logic [1:0]  w_bank;
  logic [8:0]  w_addr;
  logic [31:0] w_low;
  logic [31:0] w_high;
  logic [8:0]  pass_addr;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = stage_valid[1] & a_use & (a_bank == 2'(b));
    assign bank_write = stage_valid[11] & w_use & (w_bank == 2'(b));
    assign bank_cs[b] = pass_active | bank_write | bank_read;
    assign bank_we[b] = pass_active | bank_write;
    assign bank_addr[b] = pass_active ? pass_addr : (bank_write ? w_addr : a_addr);
  end

  // an invalid word is age 255 with zero estimate and pilot
  assign write_low = pass_active ? 32'hf000_0000 : w_low;
  assign write_high = pass_active ? 32'hf000_0000 : w_high;

  sce_sram_512x32 u_state_mem0 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (bank_cs[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wmask     (4'hf),
    .wdata     (write_low),
    .rdata     (mem_rdata[0])
  );

  sce_sram_512x32 u_state_mem1 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (bank_cs[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wmask     (4'hf),
    .wdata     (write_low),
    .rdata     (mem_rdata[1])
  );

  sce_sram_512x32 u_state_mem2 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (bank_cs[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wmask     (4'hf),
    .wdata     (write_low),
    .rdata     (mem_rdata[2])
  );

  sce_sram_512x32 u_state_mem3 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (bank_cs[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wmask     (4'hf),
    .wdata     (write_high),
    .rdata     (mem_rdata[3])
  );

  sce_sram_512x32 u_state_mem4 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (bank_cs[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wmask     (4'hf),
    .wdata     (write_high),
    .rdata     (mem_rdata[4])
  );

  sce_sram_512x32 u_state_mem5 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (bank_cs[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wmask     (4'hf),
    .wdata     (write_high),
    .rdata     (mem_rdata[5])
  );

  // Each bank's capture flops are clocked only in the cycle after an access
  // to its macros, because read data change only after a macro clock edge,
  // which the wrapper passes only with cs. The flags reset to 1 because the
  // invalidate pass selects every macro from reset.
  logic [2:0] bank_clocked;
  logic       capture0_load;
  logic       capture1_load;
  logic       capture2_load;
  logic [2:0] clk_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clocked <= '1;
    end else begin
      bank_clocked <= bank_cs;
    end
  end

  assign capture0_load = bank_clocked[0];
  assign capture1_load = bank_clocked[1];
  assign capture2_load = bank_clocked[2];

  sce_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (capture0_load),
    .test_enable (gates_open),
    .gclk        (clk_capture[0])
  );

  sce_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (capture1_load),
    .test_enable (gates_open),
    .gclk        (clk_capture[1])
  );

  sce_clock_gate u_capture2_gate (
    .clk         (clk),
    .enable      (capture2_load),
    .test_enable (gates_open),
    .gclk        (clk_capture[2])
  );

  // read data arrive after the falling edge, so each macro's data go
  // straight into flops at its pins and the bank is chosen after them
  for (genvar m = 0; m < 6; m++) begin : g_capture
    always_ff @(posedge clk_capture[m % 3] or negedge rst_n) begin
      if (!rst_n) begin
        mem_capture[m] <= '0;
      end else begin
        mem_capture[m] <= mem_rdata[m];
      end
    end
  end

  // stage b: unpack and rotate
  logic [31:0] read_low;
  logic [31:0] read_high;

  assign read_low = (a_bank == 2'd2) ? mem_capture[2] : ((a_bank == 2'd1) ? mem_capture[1] : mem_capture[0]);
  assign read_high = (a_bank == 2'd2) ? mem_capture[5] : ((a_bank == 2'd1) ? mem_capture[4] : mem_capture[3]);

  logic [16:0] b_i;
  logic [16:0] b_q;
  logic [11:0] b_k;
  logic        b_first;
  logic        b_last;
  logic        b_pilot;
  logic        b_cpilot;
  logic        b_tps;
  logic        b_bearing;
  logic        b_use;
  logic [1:0]  b_bank;
  logic [8:0]  b_addr;
  logic [1:0]  b_class;
  logic [7:0]  b_bias;
  logic signed [13:0] b_e_i;
  logic signed [13:0] b_e_q;
  logic signed [13:0] b_p_i;
  logic signed [13:0] b_p_q;
  logic [7:0]  b_age;
  logic signed [13:0] b_hp_i;
  logic signed [13:0] b_hp_q;
  logic signed [15:0] b_sin;
  logic signed [15:0] b_cos;
  logic        stage_b_load;
  logic        clk_stage_b;

  assign stage_b_load = stage_valid[3] || pass_active;

  sce_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (stage_b_load),
    .test_enable (gates_open),
    .gclk        (clk_stage_b)
  );

  always_ff @(posedge clk_stage_b or negedge rst_n) begin
    if (!rst_n) begin
      b_i <= '0;
      b_q <= '0;
      b_k <= '0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_pilot <= 1'b0;
      b_cpilot <= 1'b0;
      b_tps <= 1'b0;
      b_bearing <= 1'b0;
      b_use <= 1'b0;
      b_bank <= '0;
      b_addr <= '0;
      b_class <= '0;
      b_bias <= '0;
      b_e_i <= '0;
      b_e_q <= '0;
      b_p_i <= '0;
      b_p_q <= '0;
      b_age <= '1;
      b_hp_i <= '0;
      b_hp_q <= '0;
      b_sin <= '0;
      b_cos <= '0;
    end else begin
      if (stage_valid[3]) begin
        b_i <= a_i;
        b_q <= a_q;
        b_k <= a_k;
        b_first <= a_first;
        b_last <= a_last;
        b_pilot <= a_pilot;
        b_cpilot <= a_cpilot;
        b_tps <= a_tps;
        b_bearing <= a_bearing;
        b_bank <= a_bank;
        b_addr <= a_addr;
        b_class <= a_class;
        b_bias <= a_bias;
        b_e_i <= a_use ? read_low[13:0] : 14'd0;
        b_e_q <= a_use ? read_low[27:14] : 14'd0;
        b_p_i <= a_use ? read_high[13:0] : 14'd0;
        b_p_q <= a_use ? read_high[27:14] : 14'd0;
        b_age <= a_use ? {read_high[31:28], read_low[31:28]} : 8'hff;
        b_hp_i <= hp_i;
        b_hp_q <= hp_q;
        b_sin <= sin_value;
        b_cos <= cos_value;
      end
      if (pass_active) begin
        b_use <= 1'b0;
      end else if (stage_valid[3]) begin
        b_use <= a_use;
      end
    end
  end

  // two multipliers take e_i, e_q, p_i, p_q in turn
  logic signed [13:0] factor;
  logic signed [29:0] product_cos;
  logic signed [29:0] product_sin;
  logic signed [30:0] rotate_re;
  logic signed [30:0] rotate_im;
  logic signed [13:0] rotated_re;
  logic signed [13:0] rotated_im;

  assign factor = stage_valid[4] ? b_e_i : (stage_valid[5] ? b_e_q : (stage_valid[6] ? b_p_i : b_p_q));

  logic product_load;
  logic clk_product;
  logic rotate_load;
  logic clk_rotate;

  assign product_load = |stage_valid[7:4];
  assign rotate_load = |stage_valid[8:5];

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gates_open),
    .gclk        (clk_product)
  );

  sce_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_load),
    .test_enable (gates_open),
    .gclk        (clk_rotate)
  );

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_cos <= '0;
      product_sin <= '0;
    end else begin
      if (|stage_valid[7:4]) begin
        product_cos <= factor * b_cos;
        product_sin <= factor * b_sin;
      end
    end
  end

  always_ff @(posedge clk_rotate or negedge rst_n) begin
    if (!rst_n) begin
      rotate_re <= '0;
      rotate_im <= '0;
    end else begin
      if (stage_valid[5] || stage_valid[7]) begin
        rotate_re <= 31'(product_cos);
        rotate_im <= 31'(product_sin);
      end
      if (stage_valid[6] || stage_valid[8]) begin
        rotate_re <= rotate_re - 31'(product_sin);
        rotate_im <= rotate_im + 31'(product_cos);
      end
    end
  end

  assign rotated_re = round_sat14(rotate_re);
  assign rotated_im = round_sat14(rotate_im);

  // stage c: update
  logic [16:0] c_i;
  logic [16:0] c_q;
  logic [11:0] c_k;
  logic        c_first;
  logic        c_last;
  logic        c_pilot;
  logic        c_cpilot;
  logic        c_tps;
  logic        c_bearing;
  logic        c_use;
  logic [1:0]  c_bank;
  logic [8:0]  c_addr;
  logic [1:0]  c_class;
  logic [7:0]  c_bias;
  logic signed [13:0] c_e_i;
  logic signed [13:0] c_e_q;
  logic signed [13:0] c_p_i;
  logic signed [13:0] c_p_q;
  logic [7:0]  c_age;
  logic signed [13:0] c_hp_i;
  logic signed [13:0] c_hp_q;
  logic        stage_c_load;
  logic        clk_stage_c;
  logic        pilot_load;
  logic        clk_pilot;

  assign stage_c_load = stage_valid[7] || pass_active;
  assign pilot_load = stage_valid[9];

  sce_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (stage_c_load),
    .test_enable (gates_open),
    .gclk        (clk_stage_c)
  );

  sce_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_load),
    .test_enable (gates_open),
    .gclk        (clk_pilot)
  );

  always_ff @(posedge clk_stage_c or negedge rst_n) begin
    if (!rst_n) begin
      c_i <= '0;
      c_q <= '0;
      c_k <= '0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_pilot <= 1'b0;
      c_cpilot <= 1'b0;
      c_tps <= 1'b0;
      c_bearing <= 1'b0;
      c_use <= 1'b0;
      c_bank <= '0;
      c_addr <= '0;
      c_class <= '0;
      c_bias <= '0;
      c_e_i <= '0;
      c_e_q <= '0;
      c_age <= '1;
      c_hp_i <= '0;
      c_hp_q <= '0;
    end else begin
      if (stage_valid[7]) begin
        c_i <= b_i;
        c_q <= b_q;
        c_k <= b_k;
        c_first <= b_first;
        c_last <= b_last;
        c_pilot <= b_pilot;
        c_cpilot <= b_cpilot;
        c_tps <= b_tps;
        c_bearing <= b_bearing;
        c_bank <= b_bank;
        c_addr <= b_addr;
        c_class <= b_class;
        c_bias <= b_bias;
        c_e_i <= rotated_re;
        c_e_q <= rotated_im;
        c_age <= b_age;
        c_hp_i <= b_hp_i;
        c_hp_q <= b_hp_q;
      end
      if (pass_active) begin
        c_use <= 1'b0;
      end else if (stage_valid[7]) begin
        c_use <= b_use;
      end
    end
  end

  always_ff @(posedge clk_pilot or negedge rst_n) begin
    if (!rst_n) begin
      c_p_i <= '0;
      c_p_q <= '0;
    end else begin
      if (stage_valid[9]) begin
        c_p_i <= rotated_re;
        c_p_q <= rotated_im;
      end
    end
  end

  function automatic logic signed [13:0] filter_step(
    input logic signed [13:0] estimate,
    input logic signed [13:0] target,
    input logic [1:0] class_code
  );
    logic signed [15:0] diff;
    logic signed [15:0] step;
    diff = 16'(target) - 16'(estimate);
    case (class_code)
      2'd0: step = (diff + 16'sd4) >>> 3;
      2'd1: step = (diff + 16'sd2) >>> 2;
      2'd2: step = (diff + 16'sd1) >>> 1;
      default: step = diff;
    endcase
    return 14'(16'(estimate) + step);
  endfunction

  logic        age_valid;
  logic signed [13:0] mean_i;
  logic signed [13:0] mean_q;
  logic signed [13:0] target_i;
  logic signed [13:0] target_q;
  logic signed [13:0] new_e_i;
  logic signed [13:0] new_e_q;
  logic signed [13:0] new_p_i;
  logic signed [13:0] new_p_q;
  logic [7:0]  new_age;
  logic [9:0]  age_sum;

  assign age_valid = (c_age != 8'hff);
  assign mean_i = 14'((15'(c_hp_i) + 15'(c_p_i) + 15'sd1) >>> 1);
  assign mean_q = 14'((15'(c_hp_q) + 15'(c_p_q) + 15'sd1) >>> 1);
  assign target_i = (c_class[1] || !age_valid) ? c_hp_i : mean_i;
  assign target_q = (c_class[1] || !age_valid) ? c_hp_q : mean_q;
  assign age_sum = {2'b00, c_age} + {2'b00, c_bias} + 10'd1;

  always_comb begin
    if (!c_use) begin
      new_e_i = '0;
      new_e_q = '0;
      new_p_i = '0;
      new_p_q = '0;
      new_age = 8'hff;
    end else if (c_pilot) begin
      new_e_i = age_valid ? filter_step(c_e_i, target_i, c_class) : c_hp_i;
      new_e_q = age_valid ? filter_step(c_e_q, target_q, c_class) : c_hp_q;
      new_p_i = c_hp_i;
      new_p_q = c_hp_q;
      new_age = 8'd0;
    end else begin
      new_e_i = c_e_i;
      new_e_q = c_e_q;
      new_p_i = c_p_i;
      new_p_q = c_p_q;
      new_age = !age_valid ? 8'hff : ((age_sum > 10'd254) ? 8'd254 : age_sum[7:0]);
    end
  end

  // outputs and write-back
  logic result_load;
  logic clk_result;
  logic estimate_load;
  logic clk_estimate;
  logic doppler_load;
  logic clk_doppler;

  assign result_load = stage_valid[10] || pass_active;
  assign estimate_load = stage_valid[10] && c_bearing;
  assign doppler_load = stage_valid[10] && c_cpilot;

  sce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (gates_open),
    .gclk        (clk_result)
  );

  sce_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_load),
    .test_enable (gates_open),
    .gclk        (clk_estimate)
  );

  sce_clock_gate u_doppler_gate (
    .clk         (clk),
    .enable      (doppler_load),
    .test_enable (gates_open),
    .gclk        (clk_doppler)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tf_valid <= 1'b0;
      est_valid <= 1'b0;
      dop_valid <= 1'b0;
    end else begin
      tf_valid <= stage_valid[10];
      est_valid <= stage_valid[10] & c_bearing;
      dop_valid <= stage_valid[10] & c_use & c_cpilot & age_valid;
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      tf_i <= '0;
      tf_q <= '0;
      tf_k <= '0;
      tf_first <= 1'b0;
      tf_last <= 1'b0;
      tf_pilot <= 1'b0;
      tf_tps <= 1'b0;
      w_use <= 1'b0;
    end else begin
      if (stage_valid[10]) begin
        tf_i <= c_i;
        tf_q <= c_q;
        tf_k <= c_k;
        tf_first <= c_first;
        tf_last <= c_last;
        tf_pilot <= c_pilot;
        tf_tps <= c_tps;
      end
      if (pass_active) begin
        w_use <= 1'b0;
      end else if (stage_valid[10]) begin
        w_use <= c_use & c_bearing;
      end
    end
  end

  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      est_i <= '0;
      est_q <= '0;
      est_ok <= 1'b0;
      w_bank <= '0;
      w_addr <= '0;
      w_low <= '0;
      w_high <= '0;
    end else begin
      if (stage_valid[10] && c_bearing) begin
        est_i <= new_e_i;
        est_q <= new_e_q;
        est_ok <= (new_age != 8'hff);
        w_bank <= c_bank;
        w_addr <= c_addr;
        w_low <= {new_age[3:0], new_e_q, new_e_i};
        w_high <= {new_age[7:4], new_p_q, new_p_i};
      end
    end
  end

  always_ff @(posedge clk_doppler or negedge rst_n) begin
    if (!rst_n) begin
      dop_new_i <= '0;
      dop_new_q <= '0;
      dop_old_i <= '0;
      dop_old_q <= '0;
    end else begin
      if (stage_valid[10] && c_use && c_cpilot && age_valid) begin
        dop_new_i <= c_hp_i;
        dop_new_q <= c_hp_q;
        dop_old_i <= c_p_i;
        dop_old_q <= c_p_q;
      end
    end
  end

  // invalidate pass over every address of all six macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b1;
      pass_addr <= '0;
    end else if (state_invalidate) begin
      pass_active <= 1'b1;
      pass_addr <= '0;
    end else if (pass_active) begin
      pass_addr <= pass_addr + 9'd1;
      if (pass_addr == 9'd511) begin
        pass_active <= 1'b0;
      end
    end
  end

  assign busy = pass_active | (|stage_valid);

endmodule
