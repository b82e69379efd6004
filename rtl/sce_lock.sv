module sce_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic        mode_4k,
  input  logic [1:0]  guard,
  input  logic        in_valid,
  input  logic        peak_valid,
  input  logic [15:0] peak_pos,
  input  logic        peak_hi,
  input  logic        peak_lo,
  input  logic        ctx_load,
  input  logic [12:0] ctx_timing,
  input  logic        resume_valid,
  input  logic [12:0] resume_offset,
  input  logic        context_drop,
  output logic [15:0] smp_count,
  output logic        search_restrict,
  output logic [15:0] search_center,
  output logic        win_start_next,
  output logic        sym_boundary,
  output logic        locked,
  output logic [2:0]  lock_state,
  output logic [12:0] timing_pos,
  output logic [15:0] symbols_sent,
  output logic        win_move_valid,
  output logic [7:0]  win_move
);

  // The register gates are also open while the reset is asserted, so that
  // a reset held from power-up reaches the gated registers in simulation
  // too, where it acts only at a clock edge.
  logic gates_open;
  assign gates_open = test_mode | !rst_n;

  import sce_pkg::*;

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] SEARCH = 3'd1;
  localparam logic [2:0] VERIFY = 3'd2;
  localparam logic [2:0] LOCKED = 3'd3;
  localparam logic [2:0] RESUME = 3'd4;

  // sizes
  logic [12:0] fft_len;
  logic [10:0] guard_len;
  logic [12:0] symbol_len;
  logic [12:0] symbol_last;
  logic [12:0] window_first;
  logic [12:0] block_len;
  logic [12:0] half_guard;
  logic [12:0] half_symbol;
  logic [12:0] center_switch;

  assign fft_len       = fft_size(mode_4k);
  assign guard_len     = guard_length(mode_4k, guard);
  assign symbol_len    = symbol_length(mode_4k, guard);
  assign symbol_last   = symbol_len - 13'd1;
  assign window_first  = 13'(guard_len);
  assign block_len     = 13'(guard_len >> 4);
  assign half_guard    = 13'(guard_len >> 1);
  assign half_symbol   = {1'b0, symbol_len[12:1]};
  assign center_switch = 13'(guard_len >> 1) + 13'(guard_len >> 2);

  // registered state
  logic [2:0]         state;
  logic [12:0]        position;
  logic [1:0]         verify_count;
  logic [1:0]         miss_count;
  logic signed [7:0]  last_offset;
  logic               shift_pending;
  logic signed [10:0] shift_value;
  logic               shift_report;
  logic               move_outstanding;
  logic               context_loaded;
  logic               settling;
  logic               window_open;

  assign lock_state = state;
  assign timing_pos = position;

  // sample counter and symbol count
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
      smp_count <= '0;
    end else if (in_valid) begin
      smp_count <= smp_count + 16'd1;
    end
  end

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      symbols_sent <= '0;
    end else if (in_valid && win_start_next) begin
      symbols_sent <= symbols_sent + 16'd1;
    end
  end

  // peak offset from the grid, first step
  logic [12:0]        age;
  logic               first_valid;
  logic [12:0]        first_age;
  logic signed [13:0] first_z;
  logic               first_hi;
  logic               first_lo;

  assign age = 13'(smp_count - peak_pos - 16'(fft_len) - 16'd1);

  // one gate for both peak steps
  logic peak_load;
  logic clk_peak;

  assign peak_load = peak_valid | first_valid;

  sce_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (gates_open),
    .gclk        (clk_peak)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= peak_valid;
  end

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      first_age <= '0;
      first_z   <= '0;
      first_hi  <= 1'b0;
      first_lo  <= 1'b0;
    end else if (peak_valid) begin
      first_age <= age;
      first_z   <= $signed({1'b0, position}) - $signed({1'b0, age});
      first_hi  <= peak_hi;
      first_lo  <= peak_lo;
    end
  end

  // second step: wrap into half a symbol either side
  logic signed [13:0] wrapped;
  logic [12:0]        wrapped_size;
  logic               second_valid;
  logic signed [13:0] peak_offset;
  logic [12:0]        peak_anchor;
  logic               peak_agree;
  logic               peak_near;
  logic               second_hi;
  logic               second_lo;

  always_comb begin
    if (first_z >= $signed({1'b0, half_symbol})) begin
      wrapped = first_z - $signed({1'b0, symbol_len});
    end else if (first_z < -$signed({1'b0, half_symbol})) begin
      wrapped = first_z + $signed({1'b0, symbol_len});
    end else begin
      wrapped = first_z;
    end
  end

  assign wrapped_size = wrapped[13] ? 13'(-wrapped) : 13'(wrapped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk_peak or negedge rst_n) begin
    if (!rst_n) begin
      peak_offset <= '0;
      peak_anchor <= '0;
      peak_agree  <= 1'b0;
      peak_near   <= 1'b0;
      second_hi   <= 1'b0;
      second_lo   <= 1'b0;
    end else if (first_valid) begin
      peak_offset <= wrapped;
      peak_anchor <= (first_age >= symbol_len) ? first_age - symbol_len : first_age;
      peak_agree  <= wrapped_size <= block_len;
      peak_near   <= wrapped_size <= half_guard;
      second_hi   <= first_hi;
      second_lo   <= first_lo;
    end
  end

  // grid advance and pending shift
  logic [12:0]        position_step;
  logic [12:0]        position_base;
  logic signed [13:0] shifted;
  logic               shift_safe;
  logic               shift_apply;
  logic [13:0]        resume_sum;
  logic [12:0]        position_resumed;

  assign position_step    = (position >= symbol_last) ? 13'd0 : position + 13'd1;
  assign position_base    = in_valid ? position_step : position;
  assign shifted          = $signed({1'b0, position_step}) - 14'(shift_value);
  assign shift_safe       = (position_step <= window_first)
                          & (shifted >= 14'sd0)
                          & (shifted <= $signed({1'b0, window_first}));
  assign shift_apply      = in_valid & shift_pending & ~move_outstanding & shift_safe;
  assign resume_sum       = {1'b0, position_base} + {1'b0, resume_offset};
  assign position_resumed = (resume_sum >= {1'b0, symbol_len}) ? 13'(resume_sum - {1'b0, symbol_len}) : resume_sum[12:0];

  // next state
  logic [2:0]         state_next;
  logic [12:0]        position_next;
  logic [1:0]         verify_count_next;
  logic [1:0]         miss_count_next;
  logic signed [7:0]  last_offset_next;
  logic               shift_pending_next;
  logic signed [10:0] shift_value_next;
  logic               shift_report_next;
  logic               move_outstanding_next;
  logic [7:0]         win_move_next;
  logic               context_loaded_next;
  logic               settling_next;
  logic               marking_next;

  always_comb begin
    state_next            = state;
    position_next         = position_base;
    verify_count_next     = verify_count;
    miss_count_next       = miss_count;
    last_offset_next      = last_offset;
    shift_pending_next    = shift_pending;
    shift_value_next      = shift_value;
    shift_report_next     = shift_report;
    move_outstanding_next = move_outstanding;
    win_move_next         = win_move;
    settling_next         = settling;

    if (shift_apply) begin
      position_next      = 13'(shifted);
      shift_pending_next = 1'b0;
      if (shift_report) begin
        move_outstanding_next = 1'b1;
        win_move_next         = 8'(shift_value);
      end
    end

    if (in_valid && win_start_next && move_outstanding) begin
      move_outstanding_next = 1'b0;
    end

    if (!run) begin
      state_next = IDLE;
    end else if (state == IDLE) begin
      if ((context_loaded || ctx_load) && !context_drop) begin
        state_next = RESUME;
      end else begin
        state_next = SEARCH;
      end
    end else if (context_drop) begin
      state_next = SEARCH;
    end else if (ctx_load) begin
      state_next = RESUME;
    end else if (resume_valid) begin
      position_next = position_resumed;
      if (state == LOCKED || state == RESUME) begin
        state_next = RESUME;
      end else begin
        state_next = SEARCH;
      end
    end else if (second_valid) begin
      case (state)
        SEARCH: begin
          if (second_hi) begin
            state_next        = VERIFY;
            verify_count_next = 2'd1;
            position_next     = peak_anchor;
          end
        end
        VERIFY: begin
          if (!second_hi) begin
            state_next = SEARCH;
          end else begin
            position_next = peak_anchor;
            if (!peak_agree) begin
              verify_count_next = 2'd1;
            end else if (verify_count == 2'd3) begin
              state_next = LOCKED;
            end else begin
              verify_count_next = verify_count + 2'd1;
            end
          end
        end
        LOCKED: begin
          if (settling && second_lo && peak_near) begin
            miss_count_next    = 2'd0;
            settling_next      = 1'b0;
            shift_pending_next = peak_offset != 14'sd0;
            shift_value_next   = 11'(peak_offset);
            shift_report_next  = 1'b0;
          end else if (!settling && second_lo && peak_agree) begin
            miss_count_next = 2'd0;
            if (peak_offset == 14'sd0) begin
              last_offset_next = 8'sd0;
            end else if (peak_offset == 14'(last_offset)) begin
              shift_pending_next = 1'b1;
              shift_value_next   = 11'(peak_offset);
              shift_report_next  = 1'b1;
              last_offset_next   = 8'sd0;
            end else begin
              last_offset_next = 8'(peak_offset);
            end
          end else begin
            last_offset_next = 8'sd0;
            if (miss_count == 2'd2) begin
              state_next = SEARCH;
            end else begin
              miss_count_next = miss_count + 2'd1;
            end
          end
        end
        RESUME: begin
          if (second_hi && peak_near) begin
            state_next         = LOCKED;
            settling_next      = 1'b1;
            shift_pending_next = 1'b1;
            shift_value_next   = 11'(peak_offset);
            shift_report_next  = 1'b0;
          end else begin
            state_next = SEARCH;
          end
        end
        default: begin
        end
      endcase
    end

    if (ctx_load) begin
      position_next = (ctx_timing < symbol_len) ? ctx_timing : 13'd0;
    end

    if (state_next == LOCKED && state != LOCKED) begin
      miss_count_next  = 2'd0;
      last_offset_next = 8'sd0;
    end

    // shifts and move reports belong to the locked state only
    if (state_next != LOCKED) begin
      shift_pending_next    = 1'b0;
      move_outstanding_next = 1'b0;
      settling_next         = 1'b0;
    end
  end

  assign context_loaded_next = (state_next == IDLE) & ~context_drop & (context_loaded | ctx_load);
  assign marking_next        = (state_next == LOCKED) | (state_next == RESUME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      position         <= '0;
      verify_count     <= '0;
      miss_count       <= '0;
      last_offset      <= '0;
      shift_pending    <= 1'b0;
      shift_value      <= '0;
      shift_report     <= 1'b0;
      move_outstanding <= 1'b0;
      win_move         <= '0;
      context_loaded   <= 1'b0;
      settling         <= 1'b0;
      win_start_next   <= 1'b0;
      locked           <= 1'b0;
    end else begin
      state            <= state_next;
      position         <= position_next;
      verify_count     <= verify_count_next;
      miss_count       <= miss_count_next;
      last_offset      <= last_offset_next;
      shift_pending    <= shift_pending_next;
      shift_value      <= shift_value_next;
      shift_report     <= shift_report_next;
      move_outstanding <= move_outstanding_next;
      win_move         <= win_move_next;
      context_loaded   <= context_loaded_next;
      settling         <= settling_next;
      win_start_next   <= marking_next & (position_next == window_first);
      locked           <= state_next == LOCKED;
    end
  end

  // markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open    <= 1'b0;
      sym_boundary   <= 1'b0;
      win_move_valid <= 1'b0;
    end else begin
      sym_boundary   <= in_valid & window_open & (position == symbol_last);
      win_move_valid <= in_valid & win_start_next & move_outstanding;
      if (in_valid && win_start_next) begin
        window_open <= 1'b1;
      end else if (in_valid && position == symbol_last) begin
        window_open <= 1'b0;
      end
    end
  end

  // correlator controls, one cycle behind the state they describe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_restrict <= 1'b0;
      search_center   <= '0;
    end else begin
      search_restrict <= state == RESUME;
      if (position < center_switch) begin
        search_center <= smp_count - 16'(position) + 16'(guard_len) - 16'd1 - 16'(symbol_len);
      end else begin
        search_center <= smp_count - 16'(position) + 16'(guard_len) - 16'd1;
      end
    end
  end

endmodule
