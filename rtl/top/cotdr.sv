module cotdr (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_x,
  input  logic [11:0] adc_y,
  output logic        probe_trigger,
  output logic [7:0]  probe_tone_index,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        trace_valid,
  input  logic        trace_ready,
  output logic [31:0] trace_data,
  output logic        trace_last,

  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // resets
  logic core_reset_n;
  logic sram_hold;
  logic adc_reset_n;
  logic write_reset_n;
  logic reg_reset_n;
  logic event_reset_n;
  logic adc_hold_unused;
  logic write_hold_unused;
  logic reg_hold_unused;
  logic event_hold_unused;

  reset_sync #(
    .STAGES       (3),
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n),
    .sram_hold (sram_hold)
  );

  reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b1)
  ) u_adc_reset (
    .clk       (adc_clk),
    .rst_n_in  (adc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_reset_n),
    .sram_hold (adc_hold_unused)
  );

  // the fifo write side also stays in reset while the core domain is
  reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b1)
  ) u_write_reset (
    .clk       (adc_clk),
    .rst_n_in  (adc_rst_n & core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (write_reset_n),
    .sram_hold (write_hold_unused)
  );

  reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b1)
  ) u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n),
    .sram_hold (reg_hold_unused)
  );

  // core-side event toggles follow the reg reset, not the core reset
  reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b0)
  ) u_event_reset (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (event_reset_n),
    .sram_hold (event_hold_unused)
  );

  // adc front end
  logic [11:0] sample_x;
  logic [11:0] sample_y;
  logic [15:0] gain_x;
  logic [15:0] gain_y;
  logic [3:0]  dc_shift;
  logic        balanced_valid;
  logic [13:0] balanced_x;
  logic [13:0] balanced_y;
  logic [23:0] dc_x;
  logic [23:0] dc_y;
  logic [15:0] lost_count;

  adc_capture u_adc_capture (
    .adc_clk  (adc_clk),
    .adc_x    (adc_x),
    .adc_y    (adc_y),
    .sample_x (sample_x),
    .sample_y (sample_y)
  );

  dc_gain u_dc_gain (
    .adc_clk    (adc_clk),
    .rst_n      (adc_reset_n),
    .scan_en    (scan_en),
    .sample_x   (sample_x),
    .sample_y   (sample_y),
    .gain_x     (gain_x),
    .gain_y     (gain_y),
    .dc_shift   (dc_shift),
    .pair_valid (balanced_valid),
    .pair_x     (balanced_x),
    .pair_y     (balanced_y),
    .dc_x       (dc_x),
    .dc_y       (dc_y)
  );

  logic        pair_valid;
  logic [13:0] pair_x;
  logic [13:0] pair_y;
  logic        adc_active;
  logic        void_event;

  adc_fifo u_adc_fifo (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_reset_n),
    .write_rst_n (write_reset_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .write_valid (balanced_valid),
    .write_x     (balanced_x),
    .write_y     (balanced_y),
    .lost_count  (lost_count),
    .read_valid  (pair_valid),
    .read_x      (pair_x),
    .read_y      (pair_y),
    .adc_active  (adc_active),
    .void_event  (void_event)
  );

  // registers
  logic        plan_request;
  logic [9:0]  plan_addr;
  logic        plan_write;
  logic [31:0] plan_wdata;
  logic        plan_grant;
  logic [31:0] plan_rdata;
  logic        run;
  logic        drift_en;
  logic [23:0] shot_len;
  logic [15:0] pulse_len;
  logic [15:0] leak_start;
  logic [11:0] leak_half;
  logic [11:0] acq_bin;
  logic [10:0] bin_count;
  logic [14:0] shots;
  logic [7:0]  step_first;
  logic [8:0]  step_count;
  logic [3:0]  drift_shift;
  logic        drift_pol;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        drift_clear;
  logic        busy;
  logic        readout;
  logic [7:0]  drift_latency;
  logic        trace_done;
  logic        void_seen;
  logic        void_restart;
  logic        restarting;
  logic        broadcast_valid;

  logic [3:0][31:0] drift_corr;

  reg_block u_reg_block (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .event_rst_n   (event_reset_n),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_reset_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .plan_request  (plan_request),
    .plan_addr     (plan_addr),
    .plan_write    (plan_write),
    .plan_wdata    (plan_wdata),
    .plan_grant    (plan_grant),
    .plan_rdata    (plan_rdata),
    .run           (run),
    .drift_en      (drift_en),
    .shot_len      (shot_len),
    .pulse_len     (pulse_len),
    .leak_start    (leak_start),
    .leak_half     (leak_half),
    .acq_bin       (acq_bin),
    .bin_count          (bin_count),
    .shots         (shots),
    .step_first    (step_first),
    .step_count    (step_count),
    .drift_shift   (drift_shift),
    .drift_pol     (drift_pol),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .drift_clear   (drift_clear),
    .busy          (busy),
    .readout       (readout),
    .drift_corr    (drift_corr),
    .drift_latency (drift_latency),
    .pair_read     (pair_valid),
    .trace_done    (trace_done),
    .void_seen     (void_seen),
    .void_restart  (void_restart),
    .gain_x        (gain_x),
    .gain_y        (gain_y),
    .dc_shift      (dc_shift),
    .dc_x          (dc_x),
    .dc_y          (dc_y),
    .lost_count    (lost_count)
  );

  // sweep plan and sequencer
  logic             plan_read;
  logic [7:0]       plan_step;
  logic [3:0][31:0] plan_words;
  logic [3:0][31:0] plan_freq;
  logic             flag_start;
  logic             flag_first;
  logic [1:0]       flag_leak;
  logic             flag_settle;
  logic             flag_probe;
  logic [7:0]       flag_step;
  logic [11:0]      cfg_acq_bin;
  logic [10:0]      cfg_bins;
  logic             cfg_drift_pol;
  logic [3:0]       cfg_drift_shift;
  logic [3:0]       cfg_kp_shift;
  logic [3:0]       cfg_ki_shift;
  logic             readout_start;
  logic [3:0]       bins_done;

  sweep_plan u_sweep_plan (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .sram_hold      (sram_hold),
    .sequencer_read (plan_read),
    .sequencer_step (plan_step),
    .plan_words     (plan_words),
    .access_request (plan_request),
    .access_addr    (plan_addr),
    .access_write   (plan_write),
    .access_wdata   (plan_wdata),
    .access_grant   (plan_grant),
    .access_rdata   (plan_rdata)
  );

  shot_sequencer u_shot_sequencer (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .run             (run),
    .shot_len        (shot_len),
    .pulse_len       (pulse_len),
    .leak_start      (leak_start),
    .leak_half       (leak_half),
    .acq_bin         (acq_bin),
    .bin_count            (bin_count),
    .shots           (shots),
    .step_first      (step_first),
    .step_count      (step_count),
    .drift_shift     (drift_shift),
    .drift_pol       (drift_pol),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .pair_valid      (pair_valid),
    .adc_active      (adc_active),
    .void_event      (void_event),
    .bins_done       (bins_done),
    .readout_done    (trace_done),
    .plan_read       (plan_read),
    .plan_step       (plan_step),
    .plan_words      (plan_words),
    .plan_freq       (plan_freq),
    .start           (flag_start),
    .first           (flag_first),
    .leak            (flag_leak),
    .settle          (flag_settle),
    .probe           (flag_probe),
    .step            (flag_step),
    .cfg_acq_bin     (cfg_acq_bin),
    .cfg_bins        (cfg_bins),
    .cfg_drift_pol   (cfg_drift_pol),
    .cfg_drift_shift (cfg_drift_shift),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .readout_start   (readout_start),
    .busy            (busy),
    .readout         (readout),
    .void_seen       (void_seen),
    .void_restart    (void_restart),
    .restarting      (restarting)
  );

  // broadcast to the partitions
  // Pairs read while the sequencer restarts after a void are not passed on, so that a
  // window cut short by the void ends on the restarted shot's start and gives no
  // measurement.
  assign broadcast_valid = pair_valid & !restarting;

  logic [3:0]       smp_valid;
  logic [3:0][13:0] smp_x;
  logic [3:0][13:0] smp_y;
  logic [3:0]       shot_start;
  logic [3:0]       shot_first;
  logic [3:0][1:0]  shot_leak;
  logic [3:0]       shot_settle;
  logic [3:0][31:0] shot_freq;

  sample_broadcast u_sample_broadcast (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .pair_valid       (broadcast_valid),
    .pair_x           (pair_x),
    .pair_y           (pair_y),
    .start            (flag_start),
    .first            (flag_first),
    .leak             (flag_leak),
    .settle           (flag_settle),
    .probe            (flag_probe),
    .step             (flag_step),
    .plan_freq        (plan_freq),
    .smp_valid        (smp_valid),
    .smp_x            (smp_x),
    .smp_y            (smp_y),
    .shot_start       (shot_start),
    .shot_first       (shot_first),
    .shot_leak        (shot_leak),
    .shot_settle      (shot_settle),
    .shot_freq        (shot_freq),
    .probe_trigger    (probe_trigger),
    .probe_tone_index (probe_tone_index)
  );

  // drift tracker
  logic [3:0]       drift_valid;
  logic [3:0][63:0] drift_meas;

  drift_tracker u_drift_tracker (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .enable      (drift_en),
    .clear       (drift_clear),
    .kp_shift    (cfg_kp_shift),
    .ki_shift    (cfg_ki_shift),
    .drift_valid (drift_valid),
    .drift_meas  (drift_meas),
    .drift_corr  (drift_corr),
    .latency     (drift_latency)
  );

  // trace readout
  logic [3:0]       bins_rd_en;
  logic [9:0]       bins_rd_addr;
  logic [3:0]       bins_rd_valid;
  logic [3:0][47:0] bins_rd_data;

  trace_readout u_trace_readout (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .start         (readout_start),
    .bin_count          (cfg_bins),
    .done          (trace_done),
    .bins_rd_en    (bins_rd_en),
    .bins_rd_addr  (bins_rd_addr),
    .bins_rd_valid (bins_rd_valid),
    .bins_rd_data  (bins_rd_data),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .trace_data    (trace_data),
    .trace_last    (trace_last)
  );

  // tone channels
  tone_channel u_tone0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .smp_valid       (smp_valid[0]),
    .smp_x           (smp_x[0]),
    .smp_y           (smp_y[0]),
    .shot_start      (shot_start[0]),
    .shot_first      (shot_first[0]),
    .shot_leak       (shot_leak[0]),
    .shot_settle     (shot_settle[0]),
    .shot_freq       (shot_freq[0]),
    .cfg_acq_bin     (cfg_acq_bin),
    .cfg_bins        (cfg_bins),
    .cfg_drift_pol   (cfg_drift_pol),
    .cfg_drift_shift (cfg_drift_shift),
    .drift_valid     (drift_valid[0]),
    .drift_meas      (drift_meas[0]),
    .drift_corr      (drift_corr[0]),
    .bins_rd_en      (bins_rd_en[0]),
    .bins_rd_addr    (bins_rd_addr),
    .bins_rd_valid   (bins_rd_valid[0]),
    .bins_rd_data    (bins_rd_data[0]),
    .bins_done       (bins_done[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0+:4]),
    .scan_out        (scan_out[0+:4])
  );

  tone_channel u_tone1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .smp_valid       (smp_valid[1]),
    .smp_x           (smp_x[1]),
    .smp_y           (smp_y[1]),
    .shot_start      (shot_start[1]),
    .shot_first      (shot_first[1]),
    .shot_leak       (shot_leak[1]),
    .shot_settle     (shot_settle[1]),
    .shot_freq       (shot_freq[1]),
    .cfg_acq_bin     (cfg_acq_bin),
    .cfg_bins        (cfg_bins),
    .cfg_drift_pol   (cfg_drift_pol),
    .cfg_drift_shift (cfg_drift_shift),
    .drift_valid     (drift_valid[1]),
    .drift_meas      (drift_meas[1]),
    .drift_corr      (drift_corr[1]),
    .bins_rd_en      (bins_rd_en[1]),
    .bins_rd_addr    (bins_rd_addr),
    .bins_rd_valid   (bins_rd_valid[1]),
    .bins_rd_data    (bins_rd_data[1]),
    .bins_done       (bins_done[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[4+:4]),
    .scan_out        (scan_out[4+:4])
  );

  tone_channel u_tone2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .smp_valid       (smp_valid[2]),
    .smp_x           (smp_x[2]),
    .smp_y           (smp_y[2]),
    .shot_start      (shot_start[2]),
    .shot_first      (shot_first[2]),
    .shot_leak       (shot_leak[2]),
    .shot_settle     (shot_settle[2]),
    .shot_freq       (shot_freq[2]),
    .cfg_acq_bin     (cfg_acq_bin),
    .cfg_bins        (cfg_bins),
    .cfg_drift_pol   (cfg_drift_pol),
    .cfg_drift_shift (cfg_drift_shift),
    .drift_valid     (drift_valid[2]),
    .drift_meas      (drift_meas[2]),
    .drift_corr      (drift_corr[2]),
    .bins_rd_en      (bins_rd_en[2]),
    .bins_rd_addr    (bins_rd_addr),
    .bins_rd_valid   (bins_rd_valid[2]),
    .bins_rd_data    (bins_rd_data[2]),
    .bins_done       (bins_done[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[8+:4]),
    .scan_out        (scan_out[8+:4])
  );

  tone_channel u_tone3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .smp_valid       (smp_valid[3]),
    .smp_x           (smp_x[3]),
    .smp_y           (smp_y[3]),
    .shot_start      (shot_start[3]),
    .shot_first      (shot_first[3]),
    .shot_leak       (shot_leak[3]),
    .shot_settle     (shot_settle[3]),
    .shot_freq       (shot_freq[3]),
    .cfg_acq_bin     (cfg_acq_bin),
    .cfg_bins        (cfg_bins),
    .cfg_drift_pol   (cfg_drift_pol),
    .cfg_drift_shift (cfg_drift_shift),
    .drift_valid     (drift_valid[3]),
    .drift_meas      (drift_meas[3]),
    .drift_corr      (drift_corr[3]),
    .bins_rd_en      (bins_rd_en[3]),
    .bins_rd_addr    (bins_rd_addr),
    .bins_rd_valid   (bins_rd_valid[3]),
    .bins_rd_data    (bins_rd_data[3]),
    .bins_done       (bins_done[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[12+:4]),
    .scan_out        (scan_out[12+:4])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
