`timescale 1ns / 1ps

module tone_channel_tb;

  localparam int MAX_TRACES = 16;
  localparam int MAX_SHOTS = 256;
  localparam int MAX_STIM = 65536;
  localparam int MAX_BINS = 8192;
  localparam int TRACE_WORDS = 17;
  localparam int SHOT_WORDS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int DONE_TIMEOUT = 1000;
  localparam int MAX_CYCLES = 4000000;
  localparam int MAX_ERRORS = 20;

  localparam int FLAG_BURST = 1;
  localparam int FLAG_READ_AFTER_RESET = 2;
  localparam int FLAG_COMPARE = 4;
  localparam int FLAG_IGNORE_GAPS = 8;
  localparam int FLAG_EXACT_RESET = 16;
  localparam int FLAG_TEST_MODE = 32;
  localparam int FLAG_RECORD = 64;
  localparam int SOURCE_FILE = 0;
  localparam int SOURCE_XORSHIFT = 1;
  localparam int SOURCE_HELD = 2;
  localparam int SOURCE_TONE = 3;
  localparam int SHOT_FIRST = 1;
  localparam int SHOT_MEAS = 2;
  localparam int SHOT_DONE = 4;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [13:0] smp_x = '0;
  logic [13:0] smp_y = '0;
  logic        shot_start = 1'b0;
  logic        shot_first = 1'b0;
  logic [1:0]  shot_leak = '0;
  logic        shot_settle = 1'b0;
  logic [31:0] shot_freq = '0;
  logic [11:0] cfg_acq_bin = '0;
  logic [10:0] cfg_bins = '0;
  logic        cfg_drift_pol = 1'b0;
  logic [3:0]  cfg_drift_shift = '0;
  logic        drift_valid;
  logic [63:0] drift_meas;
  logic [31:0] drift_corr = '0;
  logic        bins_rd_en = 1'b0;
  logic [9:0]  bins_rd_addr = '0;
  logic        bins_rd_valid;
  logic [47:0] bins_rd_data;
  logic        bins_done;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  tone_channel dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_x           (smp_x),
    .smp_y           (smp_y),
    .shot_start      (shot_start),
    .shot_first      (shot_first),
    .shot_leak       (shot_leak),
    .shot_settle     (shot_settle),
    .shot_freq       (shot_freq),
    .cfg_acq_bin     (cfg_acq_bin),
    .cfg_bins        (cfg_bins),
    .cfg_drift_pol   (cfg_drift_pol),
    .cfg_drift_shift (cfg_drift_shift),
    .drift_valid     (drift_valid),
    .drift_meas      (drift_meas),
    .drift_corr      (drift_corr),
    .bins_rd_en      (bins_rd_en),
    .bins_rd_addr    (bins_rd_addr),
    .bins_rd_valid   (bins_rd_valid),
    .bins_rd_data    (bins_rd_data),
    .bins_done       (bins_done),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // case data
  logic [31:0] trace_mem [MAX_TRACES * TRACE_WORDS + 1];
  logic [31:0] shot_mem [MAX_SHOTS * SHOT_WORDS];
  logic [47:0] bins_mem [MAX_BINS];
  logic [35:0] stim_mem [MAX_STIM];
  logic [47:0] readback [MAX_TRACES][1024];

  string test_name;
  real period_ns = 7.352;
  int unsigned cycle = 0;
  int errors = 0;
  bit measurements_expected = 1'b1;
  int shots_checked = 0;
  int bins_checked = 0;

  // expectations
  bit          checking = 1'b0;
  bit          meas_known = 1'b0;
  logic [63:0] meas_hold = '0;
  bit          drift_open = 1'b0;
  bit          drift_seen = 1'b0;
  logic [63:0] drift_expect = '0;
  logic [31:0] corr_next = '0;
  int unsigned drift_from = 0;
  bit          corr_pending = 1'b0;
  int unsigned corr_time = 0;
  int unsigned corr_delay = 0;
  bit          done_open = 1'b0;
  bit          done_seen = 1'b0;
  int unsigned done_from = 0;
  bit          burst = 1'b0;
  int          drift_latency = -1;
  int          done_latency = -1;
  int          pattern_credit = 0;

  // read slots, indexed by the cycle in which the data is due
  bit          slot_busy [8];
  logic [9:0]  slot_addr [8];
  logic [47:0] slot_new [8];
  logic [47:0] slot_old [8];
  bit          slot_either [8];
  bit          slot_optional [8];
  bit          slot_record [8];
  int          slot_trace [8];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.352;
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(period_ns * MAX_CYCLES);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [31:0] trace_word(input int trace, input int index);
    return trace_mem[1 + trace * TRACE_WORDS + index];
  endfunction

  function automatic logic [31:0] shot_word(input int shot, input int index);
    return shot_mem[shot * SHOT_WORDS + index];
  endfunction

  // tone source, phase in turns
  localparam real TONE_AMPLITUDE = 8000.0;
  real tone_cycles = 0.0;

  function automatic logic [13:0] tone_sample(input real cycles);
    return 14'($rtoi($floor(TONE_AMPLITUDE * $cos(2.0 * 3.141592653589793 * cycles) + 0.5)));
  endfunction

  // output checks, once per cycle at the falling edge
  task automatic check_outputs();
    int slot;
    slot = cycle % 8;

    if (drift_valid !== 1'b0) begin
      if (drift_valid !== 1'b1) begin
        fail("drift_valid unknown");
      end else if (!drift_open || drift_seen) begin
        fail("drift_valid outside its window");
      end else begin
        drift_seen = 1'b1;
        meas_hold = drift_expect;
        meas_known = 1'b1;
        if (drift_meas !== drift_expect) begin
          fail($sformatf("drift_meas %h, expected %h", drift_meas, drift_expect));
        end
        corr_pending = 1'b1;
        corr_time = cycle + corr_delay;
        if (burst) begin
          if (drift_latency < 0) begin
            drift_latency = int'(cycle - drift_from);
          end else if (drift_latency != int'(cycle - drift_from)) begin
            fail($sformatf("drift_valid %0d cycles after the window, before %0d", cycle - drift_from, drift_latency));
          end
        end
      end
    end
    if (meas_known && drift_meas !== meas_hold) begin
      fail($sformatf("drift_meas %h changed from %h", drift_meas, meas_hold));
      meas_hold = drift_meas;
    end

    if (bins_done !== 1'b0) begin
      if (bins_done !== 1'b1) begin
        fail("bins_done unknown");
      end else if (!done_open || done_seen) begin
        fail("bins_done outside its window");
      end else begin
        done_seen = 1'b1;
        if (burst) begin
          if (done_latency < 0) begin
            done_latency = int'(cycle - done_from);
          end else if (done_latency != int'(cycle - done_from)) begin
            fail($sformatf("bins_done %0d cycles after the last bin, before %0d", cycle - done_from, done_latency));
          end
        end
      end
    end

    if (slot_busy[slot]) begin
      slot_busy[slot] = 1'b0;
      if (bins_rd_valid === 1'b1) begin
        bins_checked++;
        readback[slot_trace[slot]][slot_addr[slot]] = bins_rd_data;
        if (bins_rd_data !== slot_new[slot] && !(slot_either[slot] && bins_rd_data === slot_old[slot]) &&
            !slot_record[slot]) begin
          fail($sformatf("bin %0d read %h, expected %h", slot_addr[slot], bins_rd_data, slot_new[slot]));
        end
      end else if (bins_rd_valid !== 1'b0 || !slot_optional[slot]) begin
        fail($sformatf("bins_rd_valid missing for bin %0d", slot_addr[slot]));
      end
    end else if (bins_rd_valid !== 1'b0) begin
      fail("bins_rd_valid without a request 3 cycles before");
    end
  endtask

  task automatic tick();
    @(negedge core_clk);
    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("cycle limit");
      $display("BENCH FAIL");
      $finish;
    end
    if (checking) begin
      check_outputs();
    end
    if (corr_pending && cycle == corr_time) begin
      drift_corr = corr_next;
      corr_pending = 1'b0;
    end
  endtask

  // input drive, between falling and rising edges
  task automatic set_idle();
    smp_valid = 1'b0;
    smp_x = 14'($urandom);
    smp_y = 14'($urandom);
    {shot_start, shot_first, shot_leak, shot_settle} = 5'($urandom);
  endtask

  task automatic set_blank_pair();
    smp_valid = 1'b1;
    smp_x = 14'($urandom);
    smp_y = 14'($urandom);
    {shot_start, shot_first, shot_leak, shot_settle} = '0;
  endtask

  task automatic set_pair(input logic [35:0] word);
    smp_valid = 1'b1;
    {shot_start, shot_first, shot_leak, shot_settle} = word[32:28];
    smp_x = word[27:14];
    smp_y = word[13:0];
  endtask

  task automatic set_no_read();
    bins_rd_en = 1'b0;
    bins_rd_addr = 10'($urandom);
  endtask

  function automatic bit pattern_pair();
    if (burst) begin
      return 1'b1;
    end
    pattern_credit += 100;
    if (pattern_credit >= 136) begin
      pattern_credit -= 136;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic set_traffic();
    if (pattern_pair()) begin
      set_blank_pair();
    end else begin
      set_idle();
    end
  endtask

  task automatic blank_cycle();
    set_traffic();
    set_no_read();
    tick();
  endtask

  // bin reads, every bin below count once, in random order
  task automatic read_bins(input int trace, input int count, input int offset,
                           input logic [31:0] reset_pair, input int acq, input int reset_at,
                           input bit again, input bit exact);
    int order [1024];
    int pick;
    int swap;
    int slot;
    int last;

    for (int k = 0; k < count; k++) begin
      order[k] = k;
    end
    for (int k = count - 1; k > 0; k--) begin
      pick = int'($urandom % (k + 1));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end

    for (int k = 0; k < count; k++) begin
      if (k == reset_at) begin
        pulse_reset(1'b0);
        return;
      end
      repeat (k == 0 || (reset_at >= 0 && k + 3 >= reset_at) ? 0 : $urandom % 3) begin
        blank_cycle();
      end
      set_traffic();
      bins_rd_en = 1'b1;
      bins_rd_addr = 10'(order[k]);
      slot = (cycle + 3) % 8;
      slot_busy[slot] = 1'b1;
      slot_addr[slot] = 10'(order[k]);
      slot_trace[slot] = trace;
      slot_new[slot] = again ? readback[trace][order[k]] : bins_mem[offset + order[k]];
      slot_old[slot] = bins_mem[offset + count + order[k]];
      slot_either[slot] = 1'b0;
      slot_optional[slot] = 1'b0;
      slot_record[slot] = (trace_word(trace, 15) & FLAG_RECORD) != 0;
      if (reset_pair != NONE && !again) begin
        // a bin whose samples all came 128 pairs before the reset holds the
        // reset shot's sum, one that the reset cut holds the sum before it,
        // and the few between may hold either, by the pipeline's depth
        last = 64 * (acq + order[k]) + 63;
        if (last >= int'(reset_pair)) begin
          slot_new[slot] = bins_mem[offset + count + order[k]];
        end else if (last + 128 > int'(reset_pair) && !exact) begin
          slot_either[slot] = 1'b1;
        end
      end
      tick();
    end
    set_no_read();
    repeat (4) begin
      blank_cycle();
    end
  endtask

  task automatic pulse_reset(input bit quiet);
    $display("core_rst_n low in cycle %0d", cycle);

    // reads in flight: data due before the reset acts, none after, and either
    // in the cycle in which it acts (asynchronous or synchronous clear)
    for (int k = 0; k < 8; k++) begin
      if (slot_busy[k] && (k - int'(cycle % 8) + 8) % 8 == 2) begin
        slot_optional[k] = 1'b1;
      end else if (slot_busy[k] && (k - int'(cycle % 8) + 8) % 8 != 1) begin
        slot_busy[k] = 1'b0;
      end
    end

    core_rst_n = 1'b0;
    drift_corr = '0;
    corr_pending = 1'b0;
    drift_open = 1'b0;
    done_open = 1'b0;
    meas_known = 1'b0;
    for (int k = 0; k < RESET_CYCLES + 2; k++) begin
      // junk flags and reads while the pin is low, none in the last cycles
      if (k >= RESET_CYCLES - 2) begin
        set_traffic();
        set_no_read();
      end else begin
        if ($urandom % 2) begin
          set_pair(36'($urandom) ^ {$urandom, 4'd0});
        end else begin
          set_idle();
        end
        // a quiet reset sends no read before the reset acts, which would move
        // the blocked write to the read's bank
        bins_rd_en = quiet && k < 3 ? 1'b0 : 1'($urandom);
        bins_rd_addr = 10'($urandom);
      end
      if (k == RESET_CYCLES) begin
        core_rst_n = 1'b1;
      end
      if (k == 2) begin
        meas_hold = '0;
        meas_known = 1'b1;
      end
      tick();
    end
  endtask

  task automatic run_trace(input int trace, input int shot_base);
    int shots;
    int acq;
    int count;
    int offset;
    int source;
    logic [31:0] state;
    int leak_start;
    int leak_half;
    logic [31:0] reset_shot;
    logic [31:0] reset_pair;
    int flags;
    int shot;
    int length;
    int window_last;
    int settle;
    int first_bin;
    int last_bin;
    int stim_base;
    int shot_flags;
    int gap;
    bit exact;
    int reset_index;
    logic [35:0] word;

    shots = int'(trace_word(trace, 0));
    acq = int'(trace_word(trace, 1));
    count = int'(trace_word(trace, 2));
    source = int'(trace_word(trace, 8));
    state = trace_word(trace, 9);
    leak_start = int'(trace_word(trace, 10));
    leak_half = int'(trace_word(trace, 11));
    reset_shot = trace_word(trace, 12);
    reset_pair = trace_word(trace, 13);
    offset = int'(trace_word(trace, 14));
    flags = int'(trace_word(trace, 15));
    burst = (flags & FLAG_BURST) != 0;
    exact = (flags & FLAG_EXACT_RESET) != 0;
    corr_delay = trace_word(trace, 7);
    test_mode = (flags & FLAG_TEST_MODE) != 0;

    cfg_acq_bin = 12'(acq);
    cfg_bins = 11'(count);
    cfg_drift_pol = trace_word(trace, 3) != 0;
    cfg_drift_shift = 4'(trace_word(trace, 4));
    drift_corr = trace_word(trace, 6);
    repeat (trace_word(trace, 5)) begin
      blank_cycle();
    end

    first_bin = 64 * acq;
    last_bin = 64 * (acq + count) - 1;
    for (int s = 0; s < shots; s++) begin
      shot = shot_base + s;
      stim_base = int'(shot_word(shot, 0));
      length = int'(shot_word(shot, 1));
      shot_flags = int'(shot_word(shot, 4));
      if (source == SOURCE_FILE) begin
        window_last = -1;
        settle = -1;
        for (int i = 0; i < length; i++) begin
          if (stim_mem[stim_base + i][30:29] != 2'b00) begin
            window_last = i;
          end
          if (stim_mem[stim_base + i][28]) begin
            settle = i;
          end
        end
      end else begin
        window_last = leak_start + 2 * leak_half - 1;
        settle = leak_start + 2 * leak_half + 32;
      end

      // An exact reset falls so that the first reset stage blocks the SRAM
      // write of the bin whose last pair is reset_pair. The write comes one
      // cycle before bins_done would, and the stage acts one cycle after the
      // pin, so the pin falls done_latency - 2 pairs after that pair.
      reset_index = int'(reset_pair);
      if (exact && reset_shot == 32'(s)) begin
        if (!burst || done_latency < 0) begin
          fail("exact reset without pairs on every cycle and a measured bins_done latency");
        end
        reset_index = int'(reset_pair) + done_latency - 2;
      end

      for (int i = 0; i < length; i++) begin
        if (reset_shot == 32'(s) && reset_index == i) begin
          pulse_reset(exact);
          if ((flags & FLAG_READ_AFTER_RESET) != 0) begin
            // and again after a shot's worth of pairs, which must write nothing
            read_bins(trace, count, offset, reset_pair, acq, -1, 1'b0, exact);
            repeat (last_bin + 256) begin
              blank_cycle();
            end
            read_bins(trace, count, offset, NONE, acq, -1, 1'b1, 1'b0);
          end
          return;
        end

        // the pair and its idle cycles
        if (source == SOURCE_FILE) begin
          word = stim_mem[stim_base + i];
          gap = (flags & FLAG_IGNORE_GAPS) != 0 ? 0 : int'(word[35:33]);
        end else begin
          if (source == SOURCE_XORSHIFT) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
          end
          word = '0;
          word[32] = i == 0;
          word[31] = i == 0 && (shot_flags & SHOT_FIRST) != 0;
          word[29] = i >= leak_start && i < leak_start + leak_half;
          word[30] = i >= leak_start + leak_half && i < leak_start + 2 * leak_half;
          word[28] = i == settle;
          if (source == SOURCE_TONE) begin
            word[27:14] = tone_sample(tone_cycles);
            word[13:0] = tone_sample(tone_cycles + 0.25);
            tone_cycles += real'(state) / 4294967296.0;
            tone_cycles -= $floor(tone_cycles);
          end else begin
            word[27:14] = source == SOURCE_HELD ? state[27:14] : state[31:18];
            word[13:0] = state[13:0];
          end
          gap = 0;
          while (!pattern_pair()) begin
            gap++;
          end
        end
        repeat (gap) begin
          set_idle();
          set_no_read();
          tick();
        end

        if (i == 0) begin
          shot_freq = shot_word(shot, 2);
          corr_next = shot_word(shot, 3);
        end
        if (i == settle && drift_open) begin
          drift_open = 1'b0;
          if (!drift_seen) begin
            fail($sformatf("no drift_valid between the window and the settle sample of shot %0d", s));
          end
        end
        if (i == first_bin && done_open) begin
          done_open = 1'b0;
          if (!done_seen) begin
            fail("no bins_done before the next shot's bins");
          end
        end

        set_pair(word);
        set_no_read();
        if (i == window_last && (shot_flags & SHOT_MEAS) != 0) begin
          drift_open = 1'b1;
          drift_seen = 1'b0;
          drift_from = cycle;
          drift_expect = {shot_word(shot, 6), shot_word(shot, 5)};
          shots_checked++;
        end
        if (i == last_bin && (shot_flags & SHOT_DONE) != 0) begin
          done_open = 1'b1;
          done_seen = 1'b0;
          done_from = cycle;
        end
        tick();
      end
    end

    // last bins, then the read-out
    for (int k = 0; k < DONE_TIMEOUT && !done_seen; k++) begin
      blank_cycle();
    end
    if (!done_seen) begin
      fail("no bins_done after the last shot");
    end
    done_open = 1'b0;
    read_bins(trace, int'(trace_word(trace, 16)), offset, NONE, acq,
              reset_shot == 32'(shots) ? int'(reset_pair) : -1, 1'b0, 1'b0);
    if ((flags & FLAG_COMPARE) != 0) begin
      for (int k = 0; k < count; k++) begin
        if (readback[trace][k] !== readback[flags >> 16][k]) begin
          fail($sformatf("bin %0d of trace %0d differs from trace %0d", k, trace, flags >> 16));
        end
      end
    end
    test_mode = 1'b0;
  endtask

  // Two traces of a tone of equal amplitude on X and Y (a quarter turn apart), one at the NCO frequency
  // (an eighth of the pair rate) and one 625 kHz above it, 0.8 of the way to the edge of the FIR output
  // band. Their bins' mean power gives the CIC and FIR response there relative to DC, which must stay
  // within +-0.1 dB.
  localparam real DROOP_LOW = 0.9886;
  localparam real DROOP_HIGH = 1.0116;
  localparam int DROOP_SHOTS = 4;
  localparam int DROOP_ACQ_BIN = 8;
  localparam int DROOP_BINS = 64;

  task automatic run_droop();
    logic [31:0] steps [2] = '{32'h2000_0000, 32'h2199_999A};
    logic [31:0] record [TRACE_WORDS];
    real power [2];
    real ratio;
    int shot;
    int length;
    length = 64 * (DROOP_ACQ_BIN + DROOP_BINS) + 64;
    measurements_expected = 1'b0;
    trace_mem[0] = 2;
    for (int t = 0; t < 2; t++) begin
      record = '{default: 32'd0};
      record[0] = DROOP_SHOTS;
      record[1] = DROOP_ACQ_BIN;
      record[2] = DROOP_BINS;
      record[8] = SOURCE_TONE;
      record[9] = steps[t];

      // no leak-through window, so no measurement, and the settle sample (40) lies well before the bins
      record[10] = 8;
      record[12] = NONE;
      record[13] = NONE;
      record[15] = FLAG_BURST | FLAG_RECORD;
      record[16] = DROOP_BINS;
      for (int w = 0; w < TRACE_WORDS; w++) trace_mem[1 + t * TRACE_WORDS + w] = record[w];
      for (int j = 0; j < DROOP_SHOTS; j++) begin
        shot = t * DROOP_SHOTS + j;
        for (int w = 0; w < SHOT_WORDS; w++) shot_mem[shot * SHOT_WORDS + w] = 32'd0;
        shot_mem[shot * SHOT_WORDS + 1] = length;
        shot_mem[shot * SHOT_WORDS + 2] = 32'h2000_0000;
        shot_mem[shot * SHOT_WORDS + 4] = (j == 0 ? SHOT_FIRST : 0) | SHOT_DONE;
        shot_mem[shot * SHOT_WORDS + 7] = length;
      end
    end

    for (int t = 0; t < 2; t++) begin
      tone_cycles = 0.0;
      run_trace(t, t * DROOP_SHOTS);
      power[t] = 0.0;
      for (int k = 0; k < DROOP_BINS; k++) power[t] += real'(readback[t][k]);
      power[t] /= real'(DROOP_SHOTS * DROOP_BINS);
    end
    if (power[0] <= 0.0) begin
      fail("no power in the bins of the tone at the NCO frequency");
      return;
    end
    ratio = $sqrt(power[1] / power[0]);
    $display("droop: mean bin power %0.1f at the NCO frequency and %0.1f 625 kHz above it, amplitude ratio %0.4f",
             power[0], power[1], ratio);
    if (ratio < DROOP_LOW || ratio > DROOP_HIGH) begin
      fail($sformatf("amplitude at 0.8 of the FIR output band is %0.4f of that at DC, outside %0.4f to %0.4f", ratio,
                     DROOP_LOW, DROOP_HIGH));
    end
  endtask

  initial begin
    int traces;
    int shot_base;
    bit file_source;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME");
      $display("BENCH FAIL");
      $finish;
    end
    if (test_name != "droop") begin
      $readmemh({"tests/cases/tone/", test_name, ".trace.hex"}, trace_mem);
      $readmemh({"tests/cases/tone/", test_name, ".shot.hex"}, shot_mem);
      $readmemh({"tests/cases/tone/", test_name, ".bins.hex"}, bins_mem);
      traces = int'(trace_mem[0]);
      file_source = 1'b0;
      for (int t = 0; t < traces; t++) begin
        file_source |= trace_word(t, 8) == SOURCE_FILE;
      end
      if (file_source) begin
        $readmemh({"tests/cases/tone/", test_name, ".stim.hex"}, stim_mem);
      end
    end

    // power-on reset, judged once it has acted
    foreach (slot_busy[k]) begin
      slot_busy[k] = 1'b0;
    end
    core_rst_n = 1'b0;
    set_idle();
    set_no_read();
    repeat (3) begin
      tick();
    end
    checking = 1'b1;
    meas_hold = '0;
    meas_known = 1'b1;
    repeat (RESET_CYCLES - 3) begin
      tick();
    end
    core_rst_n = 1'b1;
    repeat (2) begin
      blank_cycle();
    end

    if (test_name == "droop") begin
      run_droop();
      traces = 2;
    end else begin
      shot_base = 0;
      for (int t = 0; t < traces; t++) begin
        run_trace(t, shot_base);
        shot_base += int'(trace_word(t, 0));
      end
    end
    repeat (20) begin
      blank_cycle();
    end

    $display("%s: %0d traces, %0d measurements, %0d bin reads, %0d cycles",
             test_name, traces, shots_checked, bins_checked, cycle);
    if (drift_latency >= 0) begin
      $display("pairs on every cycle: drift_valid %0d cycles after the window, bins_done %0d after the last bin",
               drift_latency, done_latency);
    end
    if (errors == 0 && (shots_checked > 0 || !measurements_expected) && bins_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
