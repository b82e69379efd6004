module sce_regs (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        cfg_run,
  output logic        cfg_mode_4k,
  output logic [1:0]  cfg_guard,
  output logic [7:0]  cfg_thr_hi,
  output logic [7:0]  cfg_thr_lo,
  output logic [15:0] cfg_sco,
  output logic        cfg_loaded,
  output logic        ctx_load,
  output logic [12:0] ctx_timing,
  output logic [23:0] ctx_cfo,
  output logic [7:0]  ctx_int_offset,
  output logic [1:0]  ctx_sp_phase,
  output logic        sleep_cmd_toggle,
  output logic [23:0] sleep_len,
  output logic [15:0] wake_lead,
  output logic [9:0]  cfg_core_rate,
  output logic [6:0]  cfg_rate_weight,
  output logic [12:0] cfg_rate_phase,
  output logic [7:0]  cfg_gap_limit,

  input  logic        st_locked,
  input  logic [2:0]  st_lock_state,
  input  logic [12:0] st_timing,
  input  logic [23:0] st_cfo,
  input  logic [7:0]  st_int_offset,
  input  logic [1:0]  st_doppler,
  input  logic [1:0]  st_sp_phase,
  input  logic [15:0] st_symbols,
  input  logic        st_context_valid,
  input  logic [23:0] st_cal_samples,
  input  logic        st_overflow,
  input  logic        st_drop,
  input  logic        st_sleeping,

  // the FFT engine holds or may hold windows of the block (core level), and
  // whether it has done so since the reg domain's reset
  input  logic        fft_busy,
  output logic        fft_seen
);

  // addresses
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD      = 8'h02;
  localparam logic [7:0] ADDR_SCO            = 8'h03;
  localparam logic [7:0] ADDR_CTX_TIMING     = 8'h04;
  localparam logic [7:0] ADDR_CTX_CFO        = 8'h05;
  localparam logic [7:0] ADDR_CTX_MISC       = 8'h06;
  localparam logic [7:0] ADDR_SLEEP_LENGTH   = 8'h07;
  localparam logic [7:0] ADDR_WAKE_LEAD      = 8'h08;
  localparam logic [7:0] ADDR_SLEEP_COMMAND  = 8'h09;
  localparam logic [7:0] ADDR_STATUS         = 8'h10;
  localparam logic [7:0] ADDR_TIMING         = 8'h11;
  localparam logic [7:0] ADDR_CFO            = 8'h12;
  localparam logic [7:0] ADDR_SYMBOLS        = 8'h13;
  localparam logic [7:0] ADDR_CALIBRATION    = 8'h14;
  localparam logic [7:0] ADDR_CORE_RATE      = 8'h17;

  localparam logic [31:0] BLOCK_ID = 32'h5CE0_0100;

  // pending items, copies first
  localparam int PEND_CONTROL       = 0;
  localparam int PEND_THRESHOLD     = 1;
  localparam int PEND_SCO           = 2;
  localparam int PEND_CTX_TIMING    = 3;
  localparam int PEND_CTX_CFO       = 4;
  localparam int PEND_CTX_MISC      = 5;
  localparam int PEND_SLEEP_LENGTH  = 6;
  localparam int PEND_WAKE_LEAD     = 7;
  localparam int PEND_CTX_LOAD      = 8;
  localparam int PEND_SLEEP_COMMAND = 9;
  localparam int PEND_CORE_RATE     = 10;
  localparam int COPIES             = 8;

  localparam logic [9:0] RATE_RESET = 10'd525;
  localparam logic [23:0] CAL_RESET = 24'd9142857;

  // transfer kinds
  localparam logic [3:0] KIND_NONE           = 4'd0;
  localparam logic [3:0] KIND_STOP           = 4'd1;
  localparam logic [3:0] KIND_CONTROL_CONFIG = 4'd2;
  localparam logic [3:0] KIND_CONTROL        = 4'd3;
  localparam logic [3:0] KIND_THRESHOLD      = 4'd4;
  localparam logic [3:0] KIND_SCO            = 4'd5;
  localparam logic [3:0] KIND_CTX_TIMING     = 4'd6;
  localparam logic [3:0] KIND_CTX_CFO        = 4'd7;
  localparam logic [3:0] KIND_CTX_MISC       = 4'd8;
  localparam logic [3:0] KIND_SLEEP_LENGTH   = 4'd9;
  localparam logic [3:0] KIND_WAKE_LEAD      = 4'd10;
  localparam logic [3:0] KIND_CTX_LOAD       = 4'd11;
  localparam logic [3:0] KIND_SLEEP_COMMAND  = 4'd12;
  localparam logic [3:0] KIND_CORE_RATE      = 4'd13;

  // reg domain

  logic        take;
  logic        write;
  logic        read;
  logic [31:0] read_value;

  logic [3:0]  control_q;
  logic [15:0] threshold_q;
  logic [15:0] sco_q;
  logic [12:0] ctx_timing_q;
  logic [23:0] ctx_cfo_q;
  logic [9:0]  ctx_misc_q;
  logic [23:0] sleep_length_q;
  logic [15:0] wake_lead_q;
  logic [9:0]  core_rate_q;

  logic        status_locked;
  logic [2:0]  status_lock_state;
  logic        status_context_valid;
  logic        status_sleeping;
  logic        status_overflow;
  logic        status_lost;
  logic [1:0]  status_doppler;
  logic [1:0]  status_sp_phase;
  logic [7:0]  status_int_offset;
  logic [12:0] status_timing;
  logic [23:0] status_cfo;
  logic [15:0] status_symbols;
  logic [23:0] status_cal_samples;

  logic [10:0] pending;
  logic [10:0] write_set;
  logic [10:0] serve_clear;
  logic [3:0]  serve_kind;
  logic [23:0] serve_data;
  logic        launch;

  logic        run_on;
  logic        sent_known;
  logic        mode_sent;
  logic [1:0]  guard_sent;
  logic        control_config_pending;
  logic        config_pending;

  logic        transfer_toggle;
  logic [3:0]  transfer_kind;
  logic [23:0] transfer_data;
  logic        transfer_ack_sync;
  logic [1:0]  ack_known;
  logic        transfer_busy;

  logic        reload_sync;
  logic        reload_start;
  logic        round_active;
  logic        round_done;
  logic [1:0]  holdoff;

  logic        snapshot_sync;
  logic        snapshot_ack;
  logic        snapshot_new;

  // core-domain signals seen here only through synchronizers or held words
  logic        transfer_ack;
  logic        reload_request;
  logic        snapshot_toggle;
  logic [96:0] snapshot_hold;

  // register port
  assign take  = reg_req & ~reg_ack;
  assign write = take & reg_we;
  assign read  = take & ~reg_we;

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID:             read_value = BLOCK_ID;
      ADDR_CONTROL:        read_value = {28'd0, control_q};
      ADDR_THRESHOLD:      read_value = {16'd0, threshold_q};
      ADDR_SCO:            read_value = {16'd0, sco_q};
      ADDR_CTX_TIMING:     read_value = {19'd0, ctx_timing_q};
      ADDR_CTX_CFO:        read_value = {8'd0, ctx_cfo_q};
      ADDR_CTX_MISC:       read_value = {22'd0, ctx_misc_q};
      ADDR_SLEEP_LENGTH:   read_value = {8'd0, sleep_length_q};
      ADDR_WAKE_LEAD:      read_value = {16'd0, wake_lead_q};
      ADDR_STATUS:         read_value = {8'd0, status_int_offset, 4'd0, status_sp_phase, status_doppler,
                                         status_lost, status_overflow, status_sleeping, status_context_valid,
                                         status_lock_state, status_locked};
      ADDR_TIMING:         read_value = {19'd0, status_timing};
      ADDR_CFO:            read_value = {8'd0, status_cfo};
      ADDR_SYMBOLS:        read_value = {16'd0, status_symbols};
      ADDR_CALIBRATION:    read_value = {8'd0, status_cal_samples};
      ADDR_CORE_RATE:      read_value = {22'd0, core_rate_q};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= take;
      reg_rdata <= read ? read_value : 32'd0;
    end
  end

  // register file
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      control_q      <= 4'd0;
      threshold_q    <= 16'h4080;
      sco_q          <= 16'd0;
      ctx_timing_q   <= 13'd0;
      ctx_cfo_q      <= 24'd0;
      ctx_misc_q     <= 10'd0;
      sleep_length_q <= 24'd0;
      wake_lead_q    <= 16'd0;
      core_rate_q    <= RATE_RESET;
    end else if (write) begin
      case (reg_addr)
        ADDR_CONTROL:      control_q      <= reg_wdata[3:0];
        ADDR_THRESHOLD:    threshold_q    <= reg_wdata[15:0];
        ADDR_SCO:          sco_q          <= reg_wdata[15:0];
        ADDR_CTX_TIMING:   ctx_timing_q   <= reg_wdata[12:0];
        ADDR_CTX_CFO:      ctx_cfo_q      <= reg_wdata[23:0];
        ADDR_CTX_MISC:     ctx_misc_q     <= reg_wdata[9:0];
        ADDR_SLEEP_LENGTH: sleep_length_q <= reg_wdata[23:0];
        ADDR_WAKE_LEAD:    wake_lead_q    <= reg_wdata[15:0];
        ADDR_CORE_RATE:    core_rate_q    <= reg_wdata[9:0];
        default:           ;
      endcase
    end
  end

  always_comb begin
    write_set = 11'd0;
    write_set[PEND_CONTROL]       = write & (reg_addr == ADDR_CONTROL);
    write_set[PEND_THRESHOLD]     = write & (reg_addr == ADDR_THRESHOLD);
    write_set[PEND_SCO]           = write & (reg_addr == ADDR_SCO);
    write_set[PEND_CTX_TIMING]    = write & (reg_addr == ADDR_CTX_TIMING);
    write_set[PEND_CTX_CFO]       = write & (reg_addr == ADDR_CTX_CFO);
    write_set[PEND_CTX_MISC]      = write & (reg_addr == ADDR_CTX_MISC);
    write_set[PEND_SLEEP_LENGTH]  = write & (reg_addr == ADDR_SLEEP_LENGTH);
    write_set[PEND_WAKE_LEAD]     = write & (reg_addr == ADDR_WAKE_LEAD);
    write_set[PEND_CTX_LOAD]      = write & (reg_addr == ADDR_CTX_MISC) & reg_wdata[16];
    write_set[PEND_SLEEP_COMMAND] = write & (reg_addr == ADDR_SLEEP_COMMAND);
    write_set[PEND_CORE_RATE]     = write & (reg_addr == ADDR_CORE_RATE);
  end

  // transfer order
  // a mode, guard, threshold or sco change never reaches a running core:
  // a stop goes ahead of it and the run bit follows it
  assign control_config_pending = pending[PEND_CONTROL] & (~sent_known | (control_q[3:1] != {guard_sent, mode_sent}));
  assign config_pending         = pending[PEND_THRESHOLD] | pending[PEND_SCO] | control_config_pending;

  always_comb begin
    serve_kind  = KIND_NONE;
    serve_data  = 24'd0;
    serve_clear = 11'd0;
    if (config_pending && run_on) begin
      serve_kind = KIND_STOP;
    end else if (pending[PEND_THRESHOLD]) begin
      serve_kind                  = KIND_THRESHOLD;
      serve_data                  = {8'd0, threshold_q};
      serve_clear[PEND_THRESHOLD] = 1'b1;
    end else if (pending[PEND_SCO]) begin
      serve_kind            = KIND_SCO;
      serve_data            = {8'd0, sco_q};
      serve_clear[PEND_SCO] = 1'b1;
    end else if (control_config_pending) begin
      serve_kind = KIND_CONTROL_CONFIG;
      serve_data = {20'd0, control_q[3:1], 1'b0};
    end else if (pending[PEND_CTX_TIMING]) begin
      serve_kind                   = KIND_CTX_TIMING;
      serve_data                   = {11'd0, ctx_timing_q};
      serve_clear[PEND_CTX_TIMING] = 1'b1;
    end else if (pending[PEND_CTX_CFO]) begin
      serve_kind                = KIND_CTX_CFO;
      serve_data                = ctx_cfo_q;
      serve_clear[PEND_CTX_CFO] = 1'b1;
    end else if (pending[PEND_CTX_MISC]) begin
      serve_kind                 = KIND_CTX_MISC;
      serve_data                 = {14'd0, ctx_misc_q};
      serve_clear[PEND_CTX_MISC] = 1'b1;
    end else if (pending[PEND_SLEEP_LENGTH]) begin
      serve_kind                     = KIND_SLEEP_LENGTH;
      serve_data                     = sleep_length_q;
      serve_clear[PEND_SLEEP_LENGTH] = 1'b1;
    end else if (pending[PEND_WAKE_LEAD]) begin
      serve_kind                  = KIND_WAKE_LEAD;
      serve_data                  = {8'd0, wake_lead_q};
      serve_clear[PEND_WAKE_LEAD] = 1'b1;
    end else if (pending[PEND_CORE_RATE]) begin
      serve_kind                  = KIND_CORE_RATE;
      serve_data                  = {14'd0, core_rate_q};
      serve_clear[PEND_CORE_RATE] = 1'b1;
    end else if (pending[PEND_CONTROL]) begin
      serve_kind                = KIND_CONTROL;
      serve_data                = {20'd0, control_q};
      serve_clear[PEND_CONTROL] = 1'b1;
    end else if (pending[PEND_CTX_LOAD]) begin
      serve_kind                 = KIND_CTX_LOAD;
      serve_clear[PEND_CTX_LOAD] = 1'b1;
    end else if (pending[PEND_SLEEP_COMMAND]) begin
      serve_kind                      = KIND_SLEEP_COMMAND;
      serve_clear[PEND_SLEEP_COMMAND] = 1'b1;
    end
  end

  // A reg reset leaves the core's acknowledge as it was, so the reg side
  // stays busy until its synchronizer has refilled with it.
  assign transfer_busy = (transfer_toggle ^ transfer_ack_sync) | ~ack_known[1];
  assign launch        = ~transfer_busy & (serve_kind != KIND_NONE);

  // reload after a core reset
  assign reload_start = reload_sync & ~round_active & (holdoff == 2'd0);
  assign round_done   = round_active & ~transfer_busy & ~(|pending[COPIES-1:0]) & ~pending[PEND_CORE_RATE];

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      pending      <= 11'd0;
      round_active <= 1'b0;
      holdoff      <= 2'd0;
    end else begin
      // a core rate at its reset value matches the core's reset copy, so the
      // reload leaves it out and takes exactly as long as before the field
      pending <= (pending & ~(launch ? serve_clear : 11'd0)) | write_set
               | (reload_start ? {core_rate_q != RATE_RESET, 2'b00, {COPIES{1'b1}}} : 11'd0);
      if (reload_start) begin
        round_active <= 1'b1;
      end else if (round_done) begin
        round_active <= 1'b0;
      end
      // the reload request falls a few cycles after the last copy's
      // acknowledge, so a new round waits for it
      if (round_done) begin
        holdoff <= 2'd3;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // what the core was last sent; after a reg reset the core may be running
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      run_on     <= 1'b1;
      sent_known <= 1'b0;
      mode_sent  <= 1'b0;
      guard_sent <= 2'd0;
    end else if (reload_start) begin
      run_on     <= 1'b0;
      sent_known <= 1'b0;
    end else if (launch) begin
      case (serve_kind)
        KIND_STOP: begin
          run_on <= 1'b0;
        end
        KIND_CONTROL_CONFIG: begin
          run_on     <= 1'b0;
          sent_known <= 1'b1;
          mode_sent  <= control_q[1];
          guard_sent <= control_q[3:2];
        end
        KIND_CONTROL: begin
          run_on     <= control_q[0];
          sent_known <= 1'b1;
          mode_sent  <= control_q[1];
          guard_sent <= control_q[3:2];
        end
        default: ;
      endcase
    end
  end

  // held transfer word
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      transfer_toggle <= 1'b0;
      transfer_kind   <= KIND_NONE;
      transfer_data   <= 24'd0;
    end else if (launch) begin
      transfer_toggle <= ~transfer_toggle;
      transfer_kind   <= serve_kind;
      transfer_data   <= serve_data;
    end
  end

  sce_sync u_transfer_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (transfer_ack),
    .q     (transfer_ack_sync)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ack_known <= 2'b00;
    end else begin
      ack_known <= {ack_known[0], 1'b1};
    end
  end

  sce_sync u_reload_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (reload_request),
    .q     (reload_sync)
  );

  sce_sync u_snapshot_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (snapshot_toggle),
    .q     (snapshot_sync)
  );

  // A core reset leaves the FFT engine as it is, so whether the engine may
  // still hold windows of the block is kept here, where rst_core_n does not
  // reach. The bit sets with the core's level and stays set until the reg
  // domain resets.
  logic fft_busy_sync;

  sce_sync u_fft_busy_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (fft_busy),
    .q     (fft_busy_sync)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      fft_seen <= 1'b0;
    end else if (fft_busy_sync) begin
      fft_seen <= 1'b1;
    end
  end

  // status registers
  assign snapshot_new = snapshot_sync ^ snapshot_ack;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      snapshot_ack         <= 1'b0;
      status_locked        <= 1'b0;
      status_lock_state    <= 3'd0;
      status_context_valid <= 1'b0;
      status_sleeping      <= 1'b0;
      status_doppler       <= 2'd0;
      status_sp_phase      <= 2'd0;
      status_int_offset    <= 8'd0;
      status_timing        <= 13'd0;
      status_cfo           <= 24'd0;
      status_symbols       <= 16'd0;
      status_cal_samples   <= 24'd0;
    end else if (snapshot_new) begin
      snapshot_ack         <= snapshot_sync;
      status_locked        <= snapshot_hold[0];
      status_lock_state    <= snapshot_hold[3:1];
      status_context_valid <= snapshot_hold[4];
      status_sleeping      <= snapshot_hold[5];
      status_doppler       <= snapshot_hold[8:7];
      status_sp_phase      <= snapshot_hold[10:9];
      status_int_offset    <= snapshot_hold[18:11];
      status_timing        <= snapshot_hold[31:19];
      status_cfo           <= snapshot_hold[55:32];
      status_symbols       <= snapshot_hold[71:56];
      status_cal_samples   <= snapshot_hold[95:72];
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      status_overflow <= 1'b0;
    end else if (snapshot_new && snapshot_hold[6]) begin
      status_overflow <= 1'b1;
    end else if (write && (reg_addr == ADDR_STATUS) && reg_wdata[6]) begin
      status_overflow <= 1'b0;
    end
  end

  // lost lock, sticky like the overflow: a snapshot that reports a loss
  // sets it, a write of STATUS with bit 7 set clears it, and a report in
  // the cycle of that write wins
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      status_lost <= 1'b0;
    end else if (snapshot_new && snapshot_hold[96]) begin
      status_lost <= 1'b1;
    end else if (write && (reg_addr == ADDR_STATUS) && reg_wdata[7]) begin
      status_lost <= 1'b0;
    end
  end

  // core domain

  logic        transfer_sync;
  logic        transfer_take;
  logic [7:0]  received;
  logic [7:0]  received_next;
  logic        loaded_next;
  logic        snapshot_ack_sync;
  logic        snapshot_take;
  logic        overflow_seen;
  logic        locked_before;
  logic        drop_before;
  logic        lost_now;
  logic        lost_seen;

  sce_sync u_transfer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_toggle),
    .q     (transfer_sync)
  );

  sce_sync u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // No transfer is taken while a core rate is derived, so the next one finds
  // the derived values in place. The rate's own transfer is acknowledged
  // when it is taken, so the acknowledge never covers a later edge.
  logic        rate_busy;
  logic        rate_start;
  logic        rate_last;

  assign transfer_take = (transfer_sync ^ transfer_ack) & ~rate_busy;
  assign rate_start    = transfer_take & (transfer_kind == KIND_CORE_RATE);

  // control counts only after every other copy, so that a stale control
  // transfer taken just after a reset cannot raise cfg_loaded ahead of
  // the run bit of the reload
  always_comb begin
    received_next = received;
    if (transfer_take) begin
      case (transfer_kind)
        KIND_CONTROL:      received_next[PEND_CONTROL]      = received[PEND_CONTROL] | (&received[COPIES-1:1]);
        KIND_THRESHOLD:    received_next[PEND_THRESHOLD]    = 1'b1;
        KIND_SCO:          received_next[PEND_SCO]          = 1'b1;
        KIND_CTX_TIMING:   received_next[PEND_CTX_TIMING]   = 1'b1;
        KIND_CTX_CFO:      received_next[PEND_CTX_CFO]      = 1'b1;
        KIND_CTX_MISC:     received_next[PEND_CTX_MISC]     = 1'b1;
        KIND_SLEEP_LENGTH: received_next[PEND_SLEEP_LENGTH] = 1'b1;
        KIND_WAKE_LEAD:    received_next[PEND_WAKE_LEAD]    = 1'b1;
        default:           ;
      endcase
    end
  end

  assign loaded_next = &received_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_ack   <= 1'b0;
      received       <= 8'd0;
      cfg_loaded     <= 1'b0;
      reload_request <= 1'b1;
    end else begin
      if (!rate_busy) begin
        transfer_ack <= transfer_sync;
      end
      received       <= received_next;
      cfg_loaded     <= loaded_next;
      reload_request <= ~loaded_next;
    end
  end

  // copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run        <= 1'b0;
      cfg_mode_4k    <= 1'b0;
      cfg_guard      <= 2'd0;
      cfg_thr_hi     <= 8'h80;
      cfg_thr_lo     <= 8'h40;
      cfg_sco        <= 16'd0;
      ctx_timing     <= 13'd0;
      ctx_cfo        <= 24'd0;
      ctx_int_offset <= 8'd0;
      ctx_sp_phase   <= 2'd0;
      sleep_len      <= 24'd0;
      wake_lead      <= 16'd0;
    end else if (transfer_take) begin
      case (transfer_kind)
        KIND_STOP: begin
          cfg_run <= 1'b0;
        end
        KIND_CONTROL_CONFIG: begin
          cfg_run     <= 1'b0;
          cfg_mode_4k <= transfer_data[1];
          cfg_guard   <= transfer_data[3:2];
        end
        // run stays low until the whole reload has arrived
        KIND_CONTROL: begin
          cfg_run     <= transfer_data[0] & loaded_next;
          cfg_mode_4k <= transfer_data[1];
          cfg_guard   <= transfer_data[3:2];
        end
        KIND_THRESHOLD: begin
          cfg_thr_hi <= transfer_data[7:0];
          cfg_thr_lo <= transfer_data[15:8];
        end
        KIND_SCO: begin
          cfg_sco <= transfer_data[15:0];
        end
        KIND_CTX_TIMING: begin
          ctx_timing <= transfer_data[12:0];
        end
        KIND_CTX_CFO: begin
          ctx_cfo <= transfer_data;
        end
        KIND_CTX_MISC: begin
          ctx_int_offset <= transfer_data[7:0];
          ctx_sp_phase   <= transfer_data[9:8];
        end
        KIND_SLEEP_LENGTH: begin
          sleep_len <= transfer_data;
        end
        KIND_WAKE_LEAD: begin
          wake_lead <= transfer_data[15:0];
        end
        default: ;
      endcase
    end
  end

  // core rate and the values derived from it
  // The weight is round(33600 / rate) rather than round(2^15 / rate), so
  // that 525 gives the 2^6 of release 1.3.1 and the resume words stay
  // exactly as they were at the reset value.
  localparam int RATE_STEPS = 23;

  logic [4:0]  rate_step;
  logic [22:0] phase_dividend;
  logic [10:0] phase_remainder;
  logic [10:0] phase_shift;
  logic        phase_fits;
  logic [22:0] weight_dividend;
  logic [10:0] weight_remainder;
  logic [10:0] weight_shift;
  logic        weight_fits;
  logic [22:0] phase_quotient;
  logic [22:0] weight_quotient;

  assign rate_last    = rate_busy & (rate_step == 5'(RATE_STEPS - 1));
  assign phase_shift  = {phase_remainder[9:0], phase_dividend[22]};
  assign phase_fits   = phase_shift >= {1'b0, cfg_core_rate};
  assign weight_shift = {weight_remainder[9:0], weight_dividend[22]};
  assign weight_fits  = weight_shift >= {1'b0, cfg_core_rate};

  // the last quotient bits join in the cycle that rounds them
  assign phase_quotient  = {phase_dividend[21:0], phase_fits};
  assign weight_quotient = {weight_dividend[21:0], weight_fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_core_rate    <= RATE_RESET;
      cfg_rate_weight  <= 7'd64;
      cfg_rate_phase   <= 13'd3995;
      cfg_gap_limit    <= 8'd136;
      rate_busy        <= 1'b0;
      rate_step        <= 5'd0;
      phase_dividend   <= 23'd0;
      phase_remainder  <= 11'd0;
      weight_dividend  <= 23'd0;
      weight_remainder <= 11'd0;
    end else if (rate_start) begin
      cfg_core_rate    <= transfer_data[9:0];
      rate_busy        <= 1'b1;
      rate_step        <= 5'd0;
      phase_dividend   <= 23'h400000;
      phase_remainder  <= 11'd0;
      weight_dividend  <= 23'd67200;
      weight_remainder <= 11'd0;
    end else if (rate_busy) begin
      rate_step        <= rate_step + 5'd1;
      phase_dividend   <= phase_quotient;
      phase_remainder  <= phase_fits ? phase_shift - {1'b0, cfg_core_rate} : phase_shift;
      weight_dividend  <= weight_quotient;
      weight_remainder <= weight_fits ? weight_shift - {1'b0, cfg_core_rate} : weight_shift;
      if (rate_last) begin
        rate_busy       <= 1'b0;
        cfg_rate_phase  <= 13'((phase_quotient + 23'd1) >> 1);
        cfg_rate_weight <= 7'((weight_quotient + 23'd1) >> 1);
        cfg_gap_limit   <= 8'((cfg_core_rate + 10'd3) >> 2) + 8'd4;
      end
    end
  end

  // events; one that arrives before the reload is complete is stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_load         <= 1'b0;
      sleep_cmd_toggle <= 1'b0;
    end else begin
      ctx_load <= transfer_take & (transfer_kind == KIND_CTX_LOAD) & cfg_loaded;
      if (transfer_take && (transfer_kind == KIND_SLEEP_COMMAND) && cfg_loaded) begin
        sleep_cmd_toggle <= ~sleep_cmd_toggle;
      end
    end
  end

  // Loss of lock by the miss rule: the detector went from LOCKED to SEARCH
  // without a context drop, the only other way between those states. It is
  // taken one cycle late from the lock state that the snapshot reads anyway,
  // so that the detector itself is left as it was. Out of LOCKED the state
  // is SEARCH, RESUME or IDLE, of which only SEARCH has bit 0 set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_before <= 1'b0;
      drop_before   <= 1'b0;
    end else begin
      locked_before <= st_locked;
      drop_before   <= st_drop;
    end
  end

  assign lost_now = locked_before & ~st_locked & st_lock_state[0] & ~drop_before;

  // status snapshot
  // The word that a reset presents holds the core's reset values, asleep
  // and the nominal calibration, since the reg side may load it.
  assign snapshot_take = ~(snapshot_ack_sync ^ snapshot_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_toggle <= 1'b0;
      snapshot_hold   <= {1'b0, CAL_RESET, 66'd0, 1'b1, 5'd0};
      overflow_seen   <= 1'b0;
      lost_seen       <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_toggle <= ~snapshot_toggle;
      snapshot_hold   <= {lost_seen | lost_now, st_cal_samples, st_symbols, st_cfo, st_timing, st_int_offset, st_sp_phase, st_doppler,
                          overflow_seen | st_overflow, st_sleeping, st_context_valid, st_lock_state, st_locked};
      overflow_seen   <= 1'b0;
      lost_seen       <= 1'b0;
    end else begin
      overflow_seen <= overflow_seen | st_overflow;
      lost_seen     <= lost_seen | lost_now;
    end
  end

endmodule
