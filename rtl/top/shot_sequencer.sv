module shot_sequencer (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             run,
  input  logic [23:0]      shot_len,
  input  logic [15:0]      pulse_len,
  input  logic [15:0]      leak_start,
  input  logic [11:0]      leak_half,
  input  logic [11:0]      acq_bin,
  input  logic [10:0]      bin_count,
  input  logic [14:0]      shots,
  input  logic [7:0]       step_first,
  input  logic [8:0]       step_count,
  input  logic [3:0]       drift_shift,
  input  logic             drift_pol,
  input  logic [3:0]       kp_shift,
  input  logic [3:0]       ki_shift,

  input  logic             pair_valid,
  input  logic             adc_active,
  input  logic             void_event,
  input  logic [3:0]       bins_done,
  input  logic             readout_done,

  output logic             plan_read,
  output logic [7:0]       plan_step,
  input  logic [3:0][31:0] plan_words,
  output logic [3:0][31:0] plan_freq,

  output logic             start,
  output logic             first,
  output logic [1:0]       leak,
  output logic             settle,
  output logic             probe,
  output logic [7:0]       step,

  output logic [11:0]      cfg_acq_bin,
  output logic [10:0]      cfg_bins,
  output logic             cfg_drift_pol,
  output logic [3:0]       cfg_drift_shift,
  output logic [3:0]       cfg_kp_shift,
  output logic [3:0]       cfg_ki_shift,

  output logic             readout_start,
  output logic             busy,
  output logic             readout,
  output logic             void_seen,
  output logic             void_restart,
  output logic             restarting
);

  typedef enum logic [2:0] {
    IDLE,
    PREP,
    ARMED,
    RUNNING,
    READOUT
  } state_t;

  state_t state;
  logic [1:0] prep_count;

  // copies taken at trace start
  logic [15:0] pulse_len_c;
  logic [15:0] leak_start_c;
  logic [11:0] leak_half_c;
  logic [23:0] shot_len_c;
  logic [14:0] shots_c;
  logic [7:0]  step_first_c;
  logic [8:0]  step_count_c;
  logic        copy_clk;

  // thresholds derived from the copies
  logic [16:0] leak_mid;
  logic [17:0] leak_end;
  logic [17:0] settle_at;
  logic [23:0] shot_last;
  logic [14:0] shots_last;
  // the last bin's final sample is {bins_last_hi, 6'h3f}: only the high bits are kept
  logic [12:0] bins_last_hi;

  // shot progress
  logic [23:0] sample;
  logic [14:0] shot;
  logic [7:0]  fetch_step;
  logic [8:0]  fetch_cycle;
  logic        at_start;
  logic        in_shot;
  logic        first_next;
  logic [1:0]  phase;
  logic        probe_state;
  logic        shot_over;
  logic        last_shot_started;
  logic        last_bins_passed;
  logic [3:0]  done_mask;
  logic [3:0]  bins_done_q;
  logic        read_done;
  logic        freq_clk;

  logic        consume;
  logic        pulse_tail;
  logic        sample_last;
  logic        shot_final;
  logic [1:0]  phase_now;
  logic        begin_trace;
  logic        restart;
  logic        prep_fetch;
  logic        shot_fetch;
  logic [7:0]  fetch_step_next;
  logic [8:0]  fetch_cycle_next;

  assign begin_trace = state == IDLE && run && adc_active && !void_event && !probe_state;
  assign restart     = state == RUNNING && void_event;

  // the current pair's flags, from the sample index
  assign consume     = pair_valid & in_shot;

  // The last shot's pulse can outlast the sequencer's count of the shot, which
  // stops when its bins are done, so its remaining pairs are counted here.
  assign pulse_tail  = pair_valid & !in_shot & probe_state;
  assign sample_last = sample == shot_last;
  assign shot_final  = shot == shots_last;

  always_comb begin
    if (sample == 24'(leak_start_c)) begin
      phase_now = 2'd1;
    end else if (sample == 24'(leak_mid)) begin
      phase_now = 2'd2;
    end else if (sample == 24'(leak_end)) begin
      phase_now = 2'd3;
    end else begin
      phase_now = phase;
    end
  end

  assign start  = consume & at_start;
  assign first  = consume & at_start & first_next;
  assign leak   = consume ? {phase_now == 2'd2, phase_now == 2'd1} : 2'b00;
  assign settle = consume & (sample == 24'(settle_at));
  assign step   = fetch_step;

  always_comb begin
    if (consume) begin
      if (at_start) begin
        probe = 1'b1;
      end else if (sample == 24'(pulse_len_c)) begin
        probe = 1'b0;
      end else begin
        probe = probe_state;
      end
    end else if (pulse_tail && (shot_over || sample == 24'(pulse_len_c))) begin
      probe = 1'b0;
    end else begin
      probe = probe_state;
    end
  end

  // copies, loaded when a trace starts and during reset, so that the reset
  // value loads on a clock edge even where the reset pin never toggles in
  // simulation
  clock_gate u_copy_gate (
    .clk     (core_clk),
    .enable  (begin_trace | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_len_c      <= 24'd67584;
      pulse_len_c     <= 16'd64;
      leak_start_c    <= 16'd128;
      leak_half_c     <= 12'd256;
      cfg_acq_bin     <= 12'd16;
      cfg_bins        <= 11'd1024;
      shots_c         <= 15'd16;
      step_first_c    <= 8'd0;
      step_count_c    <= 9'd256;
      cfg_drift_shift <= 4'd8;
      cfg_drift_pol   <= 1'b0;
      cfg_kp_shift    <= 4'd2;
      cfg_ki_shift    <= 4'd4;
    end else begin
      shot_len_c      <= shot_len;
      pulse_len_c     <= pulse_len;
      leak_start_c    <= leak_start;
      leak_half_c     <= leak_half;
      cfg_acq_bin     <= acq_bin;
      cfg_bins        <= bin_count;
      shots_c         <= shots;
      step_first_c    <= step_first;
      step_count_c    <= step_count;
      cfg_drift_shift <= drift_shift;
      cfg_drift_pol   <= drift_pol;
      cfg_kp_shift    <= kp_shift;
      cfg_ki_shift    <= ki_shift;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == PREP && prep_count == 2'd0) begin
      leak_mid   <= 17'(leak_start_c) + 17'(leak_half_c);
      leak_end   <= 18'(leak_start_c) + 18'({leak_half_c, 1'b0});
      settle_at  <= 18'(leak_start_c) + 18'({leak_half_c, 1'b0}) + 18'd32;
      shot_last  <= shot_len_c - 24'd1;
      shots_last <= shots_c - 15'd1;
      bins_last_hi <= 13'(cfg_acq_bin) + 13'(cfg_bins) - 13'd1;
    end
  end

  // plan prefetch: the first step before the first shot, the next step at every shot start
  assign prep_fetch = state == PREP && prep_count == 2'd0;
  assign shot_fetch = start;

  always_comb begin
    if (prep_fetch) begin
      fetch_step_next  = step_first_c;
      fetch_cycle_next = '0;
    end else if (fetch_cycle + 9'd1 == step_count_c) begin
      fetch_step_next  = step_first_c;
      fetch_cycle_next = '0;
    end else begin
      fetch_step_next  = fetch_step + 8'd1;
      fetch_cycle_next = fetch_cycle + 9'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_step  <= '0;
      fetch_cycle <= '0;
      plan_read   <= 1'b0;
      plan_step   <= '0;
      read_done   <= 1'b0;
    end else begin
      plan_read <= prep_fetch | shot_fetch;
      read_done <= plan_read;
      if (prep_fetch || shot_fetch) begin
        fetch_step  <= fetch_step_next;
        fetch_cycle <= fetch_cycle_next;
        plan_step   <= fetch_step_next;
      end
    end
  end

  clock_gate u_freq_gate (
    .clk     (core_clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    plan_freq <= plan_words;
  end

  // trace and shot control
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state             <= IDLE;
      prep_count        <= '0;
      sample            <= '0;
      shot              <= '0;
      at_start          <= 1'b0;
      in_shot           <= 1'b0;
      first_next        <= 1'b0;
      phase             <= '0;
      probe_state       <= 1'b0;
      shot_over         <= 1'b0;
      last_shot_started <= 1'b0;
      last_bins_passed  <= 1'b0;
      done_mask         <= '0;
      bins_done_q       <= '0;
      readout_start     <= 1'b0;
      void_seen         <= 1'b0;
      void_restart      <= 1'b0;
      restarting        <= 1'b0;
    end else begin
      bins_done_q   <= bins_done;
      readout_start <= 1'b0;
      void_seen     <= void_event;
      void_restart  <= restart;
      probe_state   <= probe;

      // A restarted last shot starts while the voided attempt's bins_done pulses
      // may still be on their way, so only pulses after its own last bin count.
      if (last_bins_passed) begin
        done_mask <= done_mask | bins_done_q;
      end

      if (pulse_tail) begin
        sample <= sample + 24'd1;
        if (sample_last) begin
          shot_over <= 1'b1;
        end
      end

      if (consume) begin
        phase <= phase_now;
        if (sample_last) begin
          sample <= '0;
          phase  <= '0;
          if (shot_final) begin
            in_shot   <= 1'b0;
            shot_over <= 1'b1;
          end else begin
            at_start <= 1'b1;
            shot     <= shot + 15'd1;
          end
        end else begin
          sample   <= sample + 24'd1;
          at_start <= 1'b0;
        end
        if (at_start) begin
          first_next <= 1'b0;
          if (shot_final) begin
            last_shot_started <= 1'b1;
            done_mask         <= '0;
          end
        end
        if (last_shot_started && sample == 24'({bins_last_hi, 6'h3f})) begin
          last_bins_passed <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (begin_trace) begin
            state      <= PREP;
            prep_count <= '0;
          end
        end
        PREP: begin
          prep_count <= prep_count + 2'd1;
          if (prep_count == 2'd2) begin
            state      <= ARMED;
            restarting <= 1'b0;
            shot_over  <= 1'b0;
            sample     <= '0;
            shot       <= '0;
            phase      <= '0;
            at_start   <= 1'b1;
            in_shot    <= 1'b1;
            first_next <= 1'b1;
          end
        end
        ARMED: begin
          if (consume) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (restart) begin
            state             <= PREP;
            restarting        <= 1'b1;
            prep_count        <= '0;
            in_shot           <= 1'b0;
            at_start          <= 1'b0;
            probe_state       <= 1'b0;
            last_shot_started <= 1'b0;
            last_bins_passed  <= 1'b0;
          end else if (last_bins_passed && done_mask == 4'hf) begin
            state             <= READOUT;
            in_shot           <= 1'b0;
            last_shot_started <= 1'b0;
            last_bins_passed  <= 1'b0;
            readout_start     <= 1'b1;
          end
        end
        READOUT: begin
          if (readout_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy    = state == PREP || state == ARMED || state == RUNNING;
  assign readout = state == READOUT;

endmodule
