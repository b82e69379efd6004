module baradero_sce #(
  parameter int INTERP_TAPS = 2
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_sleep,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_reg_n,
  input  logic        rst_sleep_n,

  // adc
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_valid,

  // samples to the fft
  output logic [11:0] fft_smp_i,
  output logic [11:0] fft_smp_q,
  output logic        fft_smp_valid,
  output logic        fft_smp_start,

  // carriers from the fft
  input  logic [16:0] fft_car_i,
  input  logic [16:0] fft_car_q,
  input  logic        fft_car_valid,
  input  logic        fft_car_first,
  input  logic        fft_car_last,

  // demapper
  output logic [14:0] dmp_yh_i,
  output logic [14:0] dmp_yh_q,
  output logic [14:0] dmp_h2,
  output logic        dmp_valid,
  output logic        dmp_first,
  output logic        dmp_pilot,
  output logic        dmp_tps,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // tuner
  output logic        tuner_pwr_req,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout; the ports stand here so that
  // the rtl and the layout have the same pins
  assign scan_out = 8'd0;

  // clock and reset structure
  logic clk;
  logic rst_n;
  logic rst_free_n;
  logic rst_adc_sync_n;
  logic rst_reg_sync_n;
  logic rst_sleep_sync_n;
  logic core_clk_enable;
  logic core_clk_request;
  logic adc_enable;
  logic adc_rst_in_n;

  sce_reset_sync u_rst_free (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_free_n)
  );

  sce_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_clk_enable),
    .test_enable (test_mode),
    .gclk        (clk)
  );

  // the datapath's synchronizer is a sink of the gated tree, so its
  // release starts at the same latency as its loads
  sce_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // the adc side stays in reset while the tuner is off
  assign adc_rst_in_n = rst_adc_n & adc_enable;

  sce_reset_sync u_rst_adc (
    .clk       (clk_adc),
    .rst_in_n  (adc_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adc_sync_n)
  );

  sce_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  sce_reset_sync u_rst_sleep (
    .clk       (clk_sleep),
    .rst_in_n  (rst_sleep_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sleep_sync_n)
  );

  // core configuration copies
  logic        cfg_run;
  logic        cfg_mode_4k;
  logic [1:0]  cfg_guard;
  logic [7:0]  cfg_thr_hi;
  logic [7:0]  cfg_thr_lo;
  logic [15:0] cfg_sco;
  logic        cfg_loaded;
  logic        ctx_load;
  logic [12:0] ctx_timing;
  logic [23:0] ctx_cfo;
  logic [7:0]  ctx_int_offset;
  logic [1:0]  ctx_sp_phase;

  // sleep configuration, core-domain copies
  logic        sleep_cmd_toggle;
  logic [23:0] sleep_len;
  logic [15:0] wake_lead;
  logic [9:0]  cfg_core_rate;
  logic [6:0]  cfg_rate_weight;
  logic [12:0] cfg_rate_phase;
  logic [7:0]  cfg_gap_limit;

  // sample path
  logic        accept;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        fifo_overflow;
  logic        adc_gap;
  logic        adc_reset_seen;
  logic        frw_valid;
  logic [13:0] frw_i;
  logic [13:0] frw_q;
  logic        rot_valid;
  logic [11:0] rot_i;
  logic [11:0] rot_q;
  logic [23:0] cfo_word;

  // timing
  logic [15:0] smp_count;
  logic        win_start_next;
  logic        sym_boundary;
  logic        peak_valid;
  logic [15:0] peak_pos;
  logic        peak_hi;
  logic        peak_lo;
  logic        cfo_frac_valid;
  logic        cfo_update;
  logic        int_update;
  logic [15:0] cfo_frac;
  logic        search_restrict;
  logic [15:0] search_center;
  logic        locked;
  logic [2:0]  lock_state;
  logic [12:0] timing_pos;
  logic [15:0] symbols_sent;
  logic        win_move_valid;
  logic [7:0]  win_move;

  // carrier path
  logic        cp_valid;
  logic [16:0] cp_i;
  logic [16:0] cp_q;
  logic [11:0] cp_k;
  logic        cp_first;
  logic        cp_last;
  logic        cp_cpilot;
  logic        cp_spilot;
  logic        cp_tps;
  logic        cp_prbs;
  logic        int_valid;
  logic [7:0]  int_offset;
  logic [1:0]  doppler_class;
  logic [1:0]  sp_phase;
  logic [15:0] symbols_received;
  logic        dop_valid;
  logic [13:0] dop_new_i;
  logic [13:0] dop_new_q;
  logic [13:0] dop_old_i;
  logic [13:0] dop_old_q;
  logic        tf_valid;
  logic [16:0] tf_i;
  logic [16:0] tf_q;
  logic [11:0] tf_k;
  logic        tf_first;
  logic        tf_last;
  logic        tf_pilot;
  logic        tf_tps;
  logic        est_valid;
  logic [13:0] est_i;
  logic [13:0] est_q;
  logic        est_ok;
  logic        tf_busy;
  logic        fi_valid;
  logic [16:0] fi_y_i;
  logic [16:0] fi_y_q;
  logic [13:0] fi_h_i;
  logic [13:0] fi_h_q;
  logic        fi_first;
  logic        fi_pilot;
  logic        fi_tps;
  logic        fi_h_ok;
  logic        fi_busy;

  // sleep and resume
  logic        resume_valid;
  logic        burst_start;
  logic        smp_hold;
  logic        fft_busy;
  logic        fft_seen;
  logic [15:0] symbols_lost;
  logic [15:0] symbols_unmarked;
  logic        symbol_first;
  logic [15:0] resume_symbols;
  logic [12:0] resume_offset;
  logic [23:0] resume_phase;
  logic        context_valid;
  logic        context_drop;
  logic        state_invalidate;
  logic        tf_invalidate;
  logic [23:0] cal_samples;
  logic        sleeping;

  sce_adc_fifo u_adc_fifo (
    .clk_adc        (clk_adc),
    .rst_adc_n      (rst_adc_sync_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .accept         (accept),
    .gap_limit      (cfg_gap_limit),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .overflow       (fifo_overflow),
    .adc_gap        (adc_gap),
    .adc_reset_seen (adc_reset_seen)
  );

  sce_farrow u_farrow (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sco       (cfg_sco),
    .in_valid  (smp_valid),
    .in_i      (smp_i),
    .in_q      (smp_q),
    .out_valid (frw_valid),
    .out_i     (frw_i),
    .out_q     (frw_q)
  );

  // with acquisition off the host owns the frequency word
  assign cfo_update = cfo_frac_valid & cfg_run;
  assign int_update = int_valid & cfg_run;

  sce_rotator u_rotator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .mode_4k        (cfg_mode_4k),
    .in_valid       (frw_valid),
    .in_i           (frw_i),
    .in_q           (frw_q),
    .cfo_frac_valid (cfo_update),
    .cfo_frac       (cfo_frac),
    .int_valid      (int_update),
    .int_offset     (int_offset),
    .ctx_load       (ctx_load),
    .ctx_cfo        (ctx_cfo),
    .resume_valid   (resume_valid),
    .resume_phase   (resume_phase),
    .context_drop   (context_drop),
    .cfo_word       (cfo_word),
    .rot_valid      (rot_valid),
    .rot_i          (rot_i),
    .rot_q          (rot_q),
    .win_start_next (win_start_next),
    .smp_hold       (smp_hold),
    .fft_smp_i      (fft_smp_i),
    .fft_smp_q      (fft_smp_q),
    .fft_smp_valid  (fft_smp_valid),
    .fft_smp_start  (fft_smp_start)
  );

  sce_gi_corr u_gi_corr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .mode_4k         (cfg_mode_4k),
    .guard           (cfg_guard),
    .thr_hi          (cfg_thr_hi),
    .thr_lo          (cfg_thr_lo),
    .in_valid        (rot_valid),
    .in_i            (rot_i),
    .in_q            (rot_q),
    .smp_count       (smp_count),
    .search_restrict (search_restrict),
    .search_center   (search_center),
    .resume_valid    (resume_valid),
    .burst_start     (burst_start),
    .int_step        (int_update),
    .peak_valid      (peak_valid),
    .peak_pos        (peak_pos),
    .peak_hi         (peak_hi),
    .peak_lo         (peak_lo),
    .cfo_frac_valid  (cfo_frac_valid),
    .cfo_frac        (cfo_frac)
  );

  sce_lock u_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .run             (cfg_run),
    .mode_4k         (cfg_mode_4k),
    .guard           (cfg_guard),
    .in_valid        (rot_valid),
    .peak_valid      (peak_valid),
    .peak_pos        (peak_pos),
    .peak_hi         (peak_hi),
    .peak_lo         (peak_lo),
    .ctx_load        (ctx_load),
    .ctx_timing      (ctx_timing),
    .resume_valid    (resume_valid),
    .resume_offset   (resume_offset),
    .context_drop    (context_drop),
    .smp_count       (smp_count),
    .search_restrict (search_restrict),
    .search_center   (search_center),
    .win_start_next  (win_start_next),
    .sym_boundary    (sym_boundary),
    .locked          (locked),
    .lock_state      (lock_state),
    .timing_pos      (timing_pos),
    .symbols_sent    (symbols_sent),
    .win_move_valid  (win_move_valid),
    .win_move        (win_move)
  );

  sce_cpilot u_cpilot (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .mode_4k          (cfg_mode_4k),
    .fft_car_i        (fft_car_i),
    .fft_car_q        (fft_car_q),
    .fft_car_valid    (fft_car_valid),
    .fft_car_first    (fft_car_first),
    .fft_car_last     (fft_car_last),
    .ctx_load         (ctx_load),
    .ctx_int_offset   (ctx_int_offset),
    .ctx_sp_phase     (ctx_sp_phase),
    .resume_valid     (resume_valid),
    .resume_symbols   (resume_symbols),
    .context_drop     (context_drop),
    .dop_valid        (dop_valid),
    .dop_new_i        (dop_new_i),
    .dop_new_q        (dop_new_q),
    .dop_old_i        (dop_old_i),
    .dop_old_q        (dop_old_q),
    .cp_valid         (cp_valid),
    .cp_i             (cp_i),
    .cp_q             (cp_q),
    .cp_k             (cp_k),
    .cp_first         (cp_first),
    .cp_last          (cp_last),
    .cp_cpilot        (cp_cpilot),
    .cp_spilot        (cp_spilot),
    .cp_tps           (cp_tps),
    .cp_prbs          (cp_prbs),
    .int_valid        (int_valid),
    .int_offset       (int_offset),
    .doppler_class    (doppler_class),
    .sp_phase         (sp_phase),
    .symbols_received (symbols_received)
  );

  // estimates kept for the old carrier positions are useless once the
  // rotator takes out an integer offset
  assign tf_invalidate = state_invalidate | int_valid;

  assign symbol_first = cp_valid & cp_first;

  sce_time_filter u_time_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .mode_4k          (cfg_mode_4k),
    .doppler_class    (doppler_class),
    .state_invalidate (tf_invalidate),
    .win_move_valid   (win_move_valid),
    .win_move         (win_move),
    .symbols_sent     (symbols_sent),
    .symbols_lost     (symbols_lost),
    .symbols_unmarked (symbols_unmarked),
    .resume_valid     (resume_valid),
    .resume_symbols   (resume_symbols),
    .cp_valid         (cp_valid),
    .cp_i             (cp_i),
    .cp_q             (cp_q),
    .cp_k             (cp_k),
    .cp_first         (cp_first),
    .cp_last          (cp_last),
    .cp_cpilot        (cp_cpilot),
    .cp_spilot        (cp_spilot),
    .cp_tps           (cp_tps),
    .cp_prbs          (cp_prbs),
    .dop_valid        (dop_valid),
    .dop_new_i        (dop_new_i),
    .dop_new_q        (dop_new_q),
    .dop_old_i        (dop_old_i),
    .dop_old_q        (dop_old_q),
    .tf_valid         (tf_valid),
    .tf_i             (tf_i),
    .tf_q             (tf_q),
    .tf_k             (tf_k),
    .tf_first         (tf_first),
    .tf_last          (tf_last),
    .tf_pilot         (tf_pilot),
    .tf_tps           (tf_tps),
    .est_valid        (est_valid),
    .est_i            (est_i),
    .est_q            (est_q),
    .est_ok           (est_ok),
    .busy             (tf_busy)
  );

  sce_freq_interp #(
    .TAPS (INTERP_TAPS)
  ) u_freq_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .mode_4k   (cfg_mode_4k),
    .tf_valid  (tf_valid),
    .tf_i      (tf_i),
    .tf_q      (tf_q),
    .tf_k      (tf_k),
    .tf_first  (tf_first),
    .tf_last   (tf_last),
    .tf_pilot  (tf_pilot),
    .tf_tps    (tf_tps),
    .est_valid (est_valid),
    .est_i     (est_i),
    .est_q     (est_q),
    .est_ok    (est_ok),
    .fi_valid  (fi_valid),
    .fi_y_i    (fi_y_i),
    .fi_y_q    (fi_y_q),
    .fi_h_i    (fi_h_i),
    .fi_h_q    (fi_h_q),
    .fi_first  (fi_first),
    .fi_pilot  (fi_pilot),
    .fi_tps    (fi_tps),
    .fi_h_ok   (fi_h_ok),
    .busy      (fi_busy)
  );

  sce_equalizer u_equalizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .fi_valid  (fi_valid),
    .fi_y_i    (fi_y_i),
    .fi_y_q    (fi_y_q),
    .fi_h_i    (fi_h_i),
    .fi_h_q    (fi_h_q),
    .fi_first  (fi_first),
    .fi_pilot  (fi_pilot),
    .fi_tps    (fi_tps),
    .fi_h_ok   (fi_h_ok),
    .dmp_yh_i  (dmp_yh_i),
    .dmp_yh_q  (dmp_yh_q),
    .dmp_h2    (dmp_h2),
    .dmp_valid (dmp_valid),
    .dmp_first (dmp_first),
    .dmp_pilot (dmp_pilot),
    .dmp_tps   (dmp_tps)
  );

  sce_sequencer u_sequencer (
    .clk_sleep        (clk_sleep),
    .rst_sleep_n      (rst_sleep_sync_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sleep_cmd_toggle (sleep_cmd_toggle),
    .sleep_len        (sleep_len),
    .wake_lead        (wake_lead),
    .mode_4k          (cfg_mode_4k),
    .guard            (cfg_guard),
    .cfg_run          (cfg_run),
    .cfg_loaded       (cfg_loaded),
    .core_rate        (cfg_core_rate),
    .rate_weight      (cfg_rate_weight),
    .rate_phase       (cfg_rate_phase),
    .locked           (locked),
    .sym_boundary     (sym_boundary),
    .smp_valid        (smp_valid),
    .adc_gap          (adc_gap),
    .adc_reset_seen   (adc_reset_seen),
    .ctx_load         (ctx_load),
    .cfo_word         (cfo_word),
    .symbols_sent     (symbols_sent),
    .symbols_received (symbols_received),
    .symbol_first     (symbol_first),
    .fft_smp_valid    (fft_smp_valid),
    .dmp_valid        (dmp_valid),
    .tf_busy          (tf_busy),
    .fi_busy          (fi_busy),
    .fft_seen         (fft_seen),
    .tuner_pwr_req    (tuner_pwr_req),
    .adc_enable       (adc_enable),
    .core_clk_request (core_clk_request),
    .accept           (accept),
    .resume_valid     (resume_valid),
    .resume_symbols   (resume_symbols),
    .resume_offset    (resume_offset),
    .resume_phase     (resume_phase),
    .context_valid    (context_valid),
    .context_drop     (context_drop),
    .state_invalidate (state_invalidate),
    .burst_start      (burst_start),
    .smp_hold         (smp_hold),
    .symbols_lost     (symbols_lost),
    .symbols_unmarked (symbols_unmarked),
    .cal_samples      (cal_samples),
    .sleeping         (sleeping),
    .fft_busy         (fft_busy)
  );

  sce_clock_ctrl u_clock_ctrl (
    .clk_free         (clk_core),
    .rst_free_n       (rst_free_n),
    .core_clk_request (core_clk_request),
    .core_clk_enable  (core_clk_enable)
  );

  sce_regs u_regs (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_run          (cfg_run),
    .cfg_mode_4k      (cfg_mode_4k),
    .cfg_guard        (cfg_guard),
    .cfg_thr_hi       (cfg_thr_hi),
    .cfg_thr_lo       (cfg_thr_lo),
    .cfg_sco          (cfg_sco),
    .cfg_loaded       (cfg_loaded),
    .ctx_load         (ctx_load),
    .ctx_timing       (ctx_timing),
    .ctx_cfo          (ctx_cfo),
    .ctx_int_offset   (ctx_int_offset),
    .ctx_sp_phase     (ctx_sp_phase),
    .sleep_cmd_toggle (sleep_cmd_toggle),
    .sleep_len        (sleep_len),
    .wake_lead        (wake_lead),
    .cfg_core_rate    (cfg_core_rate),
    .cfg_rate_weight  (cfg_rate_weight),
    .cfg_rate_phase   (cfg_rate_phase),
    .cfg_gap_limit    (cfg_gap_limit),
    .st_locked        (locked),
    .st_lock_state    (lock_state),
    .st_timing        (timing_pos),
    .st_cfo           (cfo_word),
    .st_int_offset    (int_offset),
    .st_doppler       (doppler_class),
    .st_sp_phase      (sp_phase),
    .st_symbols       (symbols_sent),
    .st_context_valid (context_valid),
    .st_cal_samples   (cal_samples),
    .st_overflow      (fifo_overflow),
    .st_drop          (context_drop),
    .st_sleeping      (sleeping),
    .fft_busy         (fft_busy),
    .fft_seen         (fft_seen)
  );

endmodule
