`timescale 1ns/1ps

module cotdr_tb;

  localparam int STREAM_MAX = 8192;
  localparam int WORDS_MAX = 16384;
  localparam int PROGRAM_MAX = 1024;
  localparam int INFO_MAX = 256;
  localparam int DC_MAX = 4096;
  localparam int RECEIVE_MAX = 65536;
  localparam int DC_BLOCK = 16;
  localparam real ADC_PERIOD = 10.0;
  localparam real REG_PERIOD = 20.0;
  localparam real ADC_DATA_DELAY = 3.0;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] IRQ_STATUS = 16'h0001;
  localparam logic [15:0] IRQ_ENABLE = 16'h0002;
  localparam logic [15:0] ADC_GAIN_X = 16'h0010;
  localparam logic [15:0] ADC_GAIN_Y = 16'h0011;
  localparam logic [15:0] ADC_DC_CTRL = 16'h0012;
  localparam logic [15:0] ADC_STATUS = 16'h0013;
  localparam logic [15:0] ADC_DC_X = 16'h0014;
  localparam logic [15:0] ADC_DC_Y = 16'h0015;
  localparam logic [15:0] PAIRS_LOST = 16'h0016;
  localparam logic [15:0] CTRL = 16'h0100;
  localparam logic [15:0] STATUS = 16'h0101;
  localparam logic [15:0] SHOT_LEN = 16'h0102;
  localparam logic [15:0] PULSE_LEN = 16'h0103;
  localparam logic [15:0] LEAK_START = 16'h0104;
  localparam logic [15:0] LEAK_HALF = 16'h0105;
  localparam logic [15:0] ACQ_BIN = 16'h0106;
  localparam logic [15:0] BINS = 16'h0107;
  localparam logic [15:0] SHOTS = 16'h0108;
  localparam logic [15:0] STEP_FIRST = 16'h0109;
  localparam logic [15:0] STEP_COUNT = 16'h010A;
  localparam logic [15:0] DRIFT_CFG = 16'h010B;
  localparam logic [15:0] DRIFT_CLEAR = 16'h010C;
  localparam logic [15:0] DRIFT_CORR0 = 16'h0110;
  localparam logic [15:0] DRIFT_LATENCY = 16'h0114;
  localparam logic [15:0] PAIR_COUNT = 16'h0115;
  localparam logic [15:0] TRACE_COUNT = 16'h0116;
  localparam logic [15:0] VOID_COUNT = 16'h0117;
  localparam logic [15:0] PLAN = 16'h1000;

  // clocks
  real core_period = 7.352;
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic reg_clk = 1'b0;
  bit adc_clock_on = 1'b1;

  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [11:0] adc_x = '0;
  logic [11:0] adc_y = '0;
  logic probe_trigger;
  logic [7:0] probe_tone_index;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic trace_valid;
  logic trace_ready = 1'b0;
  logic [31:0] trace_data;
  logic trace_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  cotdr dut (
    .adc_clk          (adc_clk),
    .adc_rst_n        (adc_rst_n),
    .adc_x            (adc_x),
    .adc_y            (adc_y),
    .probe_trigger    (probe_trigger),
    .probe_tone_index (probe_tone_index),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .trace_valid      (trace_valid),
    .trace_ready      (trace_ready),
    .trace_data       (trace_data),
    .trace_last       (trace_last),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // the three clocks start at unrelated phases
  initial begin
    #1.3;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(ADC_PERIOD / 2.0);
      if (adc_clock_on || adc_clk) begin
        adc_clk = ~adc_clk;
      end
    end
  end

  // reg_stretch lengthens the next low phase of reg_clk
  real reg_stretch = 0.0;

  initial begin
    #0.7;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
      if (!reg_clk && reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
    end
  end

  // errors
  int errors = 0;
  string test_name;
  string step_name = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns [%s%s] %s", $realtime, test_name, step_name == "" ? "" : {"/", step_name}, message);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void begin_step(string name);
    step_name = name;
    $display("step %s", name);
  endfunction

  // case data
  logic [23:0] stream [0:STREAM_MAX-1];
  logic [47:0] program_words [0:PROGRAM_MAX-1];
  logic [31:0] expected_words [0:WORDS_MAX-1];
  logic [31:0] expected_corr [0:INFO_MAX-1];
  logic [31:0] info [0:INFO_MAX-1];
  logic [31:0] dc_bounds [0:DC_MAX-1];
  int stream_length = 1;

  function automatic int trace_field(int trace, int field);
    return int'(info[4 + 16 * trace + field]);
  endfunction

  function automatic int bins_of(int trace);
    return trace_field(trace, 0);
  endfunction

  function automatic int shots_of(int trace);
    return trace_field(trace, 1);
  endfunction

  function automatic int shot_len_of(int trace);
    return trace_field(trace, 2);
  endfunction

  function automatic int pulse_len_of(int trace);
    return trace_field(trace, 3);
  endfunction

  function automatic int leak_end_of(int trace);
    return trace_field(trace, 4) + 2 * trace_field(trace, 5);
  endfunction

  function automatic int step_of(int trace, int shot);
    return (trace_field(trace, 6) + shot % trace_field(trace, 7)) % 256;
  endfunction

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/top/", name};
    $readmemh({base, "_adc.hex"}, stream);
    $readmemh({base, "_prog.hex"}, program_words);
    $readmemh({base, "_trace.hex"}, expected_words);
    $readmemh({base, "_corr.hex"}, expected_corr);
    $readmemh({base, "_info.hex"}, info);
    stream_length = int'(info[0]);
    if (stream_length < 1 || stream_length > STREAM_MAX || $isunknown(info[1])) begin
      fail({"case files not readable: ", base});
      stream_length = 1;
    end
    if (info[3] != 0) begin
      $readmemh({base, "_dc.hex"}, dc_bounds);
    end
    $display("case %s: %0d samples, %0d traces, FIR_TAPS %0d", name, stream_length, info[1], info[2]);
  endtask

  // adc driver, sample 0 on the pins at the third rise after the reset
  int adc_rises = 0;
  int adc_sample = -1;
  realtime sample0_time = 0;

  always @(posedge adc_clk) begin
    if (adc_rst_n) begin
      adc_rises++;
    end else begin
      adc_rises = 0;
    end
    if (adc_rises == 3) begin
      sample0_time = $realtime;
    end
    #(ADC_DATA_DELAY);
    if (adc_rises >= 2) begin
      adc_sample = adc_rises - 2;
      {adc_x, adc_y} = stream[adc_sample % stream_length];
    end else begin
      adc_sample = -1;
      adc_x = 12'($urandom);
      adc_y = 12'($urandom);
    end
  end

  task automatic wait_sample(int index);
    while (adc_sample < index) begin
      @(posedge adc_clk);
    end
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // The task returns at the fall before the stretched rise, so an access started next leaves on it.
  task automatic stretch_reg_clock(real delay);
    @(posedge reg_clk);
    reg_stretch = delay;
    @(negedge reg_clk);
  endtask

  // One long low phase puts the core_clk rises half a core period after the reg_clk rises, so that
  // every trace started from here meets the register port and the ADC samples at the same phase.
  task automatic align_core_clock();
    real nominal;
    realtime rise;
    realtime target;
    nominal = core_period;
    @(posedge reg_clk);
    target = $realtime + nominal / 2.0;
    @(posedge core_clk);
    rise = $realtime;
    while (target < rise + nominal) target += REG_PERIOD;
    #1.0;
    core_period = 2.0 * (target - rise) - nominal;
    @(negedge core_clk);
    #1.0;
    core_period = nominal;
  endtask

  // register port
  bit access_busy = 1'b0;
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  logic [3:0] irq_enable_shadow = '0;
  int access_count = 0;
  realtime last_ack_time = 0;

  realtime reg_release_time = -1000.0;

  always @(negedge core_rst_n) core_reset_seen = 1'b1;
  always @(posedge reg_rst_n) reg_release_time = $realtime;
  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
    irq_enable_shadow = '0;
  end

  function automatic bit reg_domain(logic [15:0] address);
    return address < 16'h0100;
  endfunction

  // one process drives the port, so that the many accesses of a test stay small
  logic port_write;
  logic [15:0] port_address;
  logic [31:0] port_data;
  logic [31:0] port_value;
  bit port_done;
  int port_requests = 0;
  int port_served = 0;
  realtime port_started;
  realtime port_taken = 0;
  realtime port_limit;

  // a reg reset cuts the access, and the cpu side then drops its request
  initial begin
    forever begin
      wait (port_requests != port_served);
      port_done = 1'b0;
      port_value = '0;
      @(posedge reg_clk);
      #1.0;
      core_reset_seen = !core_rst_n;
      reg_reset_seen = !reg_rst_n;
      reg_write = port_write;
      reg_addr = port_address;
      reg_wdata = port_data;
      reg_req = 1'b1;
      port_started = $realtime;
      port_limit = reg_domain(port_address) ? 3 * REG_PERIOD : 6 * REG_PERIOD + 6 * core_period;

      // right after the reg reset the port also waits for its two-flop reset synchronizer
      if (port_started - reg_release_time < 3 * REG_PERIOD) port_limit += 2 * REG_PERIOD;
      fork
        wait (reg_ack === 1'b1);
        wait (reg_rst_n === 1'b0);
        #(50_000.0);
      join_any
      disable fork;
      if (reg_ack === 1'b1) begin
        if (!core_reset_seen && !reg_reset_seen && $realtime - port_taken > port_limit) begin
          fail($sformatf("ack of 0x%04h %0.1f ns after the port took it, limit %0.1f ns", port_address,
                         $realtime - port_taken, port_limit));
        end
        #0.5;
        port_value = reg_rdata;
        last_ack_time = $realtime;
        @(posedge reg_clk);
        #1.0;
        reg_req = 1'b0;
        fork
          wait (reg_ack === 1'b0);
          #(2_000.0);
        join_any
        disable fork;
        if (reg_ack !== 1'b0) fail($sformatf("ack of 0x%04h stays high after the request fell", port_address));
        port_done = 1'b1;
      end else if (reg_rst_n === 1'b0) begin
        reg_req = 1'b0;
      end else begin
        fail($sformatf("no ack for 0x%04h", port_address));
        reg_req = 1'b0;
      end
      if (port_done && port_write && port_address == IRQ_ENABLE) irq_enable_shadow = port_data[3:0];
      access_count++;
      port_served = port_requests;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit done);
    while (access_busy) @(posedge reg_clk);
    access_busy = 1'b1;
    port_write = write;
    port_address = address;
    port_data = data;
    port_requests++;
    wait (port_served == port_requests);
    value = port_value;
    done = port_done;
    access_busy = 1'b0;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit done;
    access(1'b1, address, data, value, done);
    if (!done) fail($sformatf("write 0x%04h not done", address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    bit done;
    access(1'b0, address, '0, value, done);
    if (!done) fail($sformatf("read 0x%04h not done", address));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
    end
  endtask

  // The design's assertions and the rise of reg_ack are judged only after the
  // power-on reset. From a random start a flop whose reset is low at time zero
  // sees no falling edge, so the reset synchronizers keep their random state
  // until their first clock rises, and the partitions run unreset until then.
  bit powered = 1'b0;

  initial begin
    $assertoff;
    wait (core_rst_n === 1'b1);
    powered = 1'b1;
    $asserton;
  end

  // port rules of the register interface
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(reg_ack) begin
    if (powered && reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack rose without a request");
    if (reg_ack === 1'b0 && reg_req === 1'b1 && reg_rst_n === 1'b1) fail("reg_ack fell while the request was high");
  end

  int reg_reset_cycles = 0;

  // reg_clk edges since the reg reset ended, and rises of the interrupt line
  int reg_edges = 0;
  realtime reg_rise_time = 0;
  int irq_rises = 0;

  // The acknowledge limits count from the rise at which the port takes the request, the first one after
  // reg_req rises, and not from the raise itself, which comes 19 ns earlier.
  always @(posedge reg_clk) begin
    reg_edges = reg_rst_n === 1'b1 ? reg_edges + 1 : 0;
    reg_rise_time = $realtime;
    if (reg_req === 1'b1 && port_taken < port_started) port_taken = $realtime;
  end

  always @(posedge reg_irq) irq_rises++;

  always @(posedge reg_clk) begin
    reg_reset_cycles = reg_rst_n === 1'b0 ? reg_reset_cycles + 1 : 0;
    if (reg_reset_cycles > 1 && reg_ack !== 1'b0) fail("reg_ack high during the reg reset");
    if (reg_ack === 1'b1 && previous_ack === 1'b1 && !reg_write && reg_rdata !== previous_rdata) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_rst_n === 1'b1 && irq_enable_shadow == 0 && reg_irq !== 1'b0) fail("reg_irq high with IRQ_ENABLE zero");
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  // interrupt line against a status read
  task automatic check_irq(logic [3:0] expected_status);
    logic [31:0] status;
    read_reg(IRQ_STATUS, status);
    if (status[3:0] !== expected_status) begin
      fail($sformatf("IRQ_STATUS 0x%0h, expected 0x%0h", status[3:0], expected_status));
    end
    if (reg_irq !== |(status[3:0] & irq_enable_shadow)) begin
      fail($sformatf("reg_irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", reg_irq, status[3:0], irq_enable_shadow));
    end
  endtask

  // reg_ack rises, and the clock rises that the crossing timing of the register port counts
  localparam int EDGES = 512;
  int ack_rises = 0;
  realtime ack_rise_time = 0;
  realtime core_edges [EDGES];
  realtime reg_edges_at [EDGES];
  int core_edge_count = 0;
  int reg_edge_count = 0;
  realtime probe_rise_at = -1.0;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
  end

  always @(posedge core_clk) begin
    core_edges[core_edge_count % EDGES] = $realtime;
    core_edge_count++;
  end

  always @(posedge reg_clk) begin
    reg_edges_at[reg_edge_count % EDGES] = $realtime;
    reg_edge_count++;
  end

  always @(posedge probe_trigger) probe_rise_at = $realtime;

  realtime offer_time = -1.0;

  // first offer since offer_time was cleared
  always @(posedge trace_valid) begin
    if (offer_time < 0.0) offer_time = $realtime;
  end

  // The n-th rise of a clock strictly after time t, or -1 when it has not come yet or lies too far
  // back. Where t comes from the other clock, a rise within 2 ps of it makes the order of the two
  // edges a matter of the simulator, so such a crossing is flagged and not judged.
  bit edge_near = 1'b0;

  function automatic realtime rise_after(bit core, realtime t, int n, bit crossing = 1'b0);
    int count;
    int i;
    realtime at;
    count = core ? core_edge_count : reg_edge_count;
    i = count - 1;
    while (i >= 0 && i > count - EDGES + 1) begin
      at = core ? core_edges[i % EDGES] : reg_edges_at[i % EDGES];
      if (at <= t) break;
      i--;
    end
    if (i < 0 || i <= count - EDGES + 1 || i + n >= count) return -1.0;
    at = core ? core_edges[i % EDGES] : reg_edges_at[i % EDGES];
    if (crossing && t - at < 0.002) edge_near = 1'b1;
    at = core ? core_edges[(i + 1) % EDGES] : reg_edges_at[(i + 1) % EDGES];
    if (crossing && at - t < 0.002) edge_near = 1'b1;
    return core ? core_edges[(i + n) % EDGES] : reg_edges_at[(i + n) % EDGES];
  endfunction

  // Crossing of a core-domain access raised at time raised, as the Register port section gives it:
  // the port takes it at the next reg_clk rise and passes it on at the one after, and the core side
  // sees it at the second core_clk rise after that and performs a register access at the next.
  function automatic realtime core_performs(realtime raised);
    realtime passed;
    realtime seen;
    passed = rise_after(1'b0, raised, 2, 1'b1);
    seen = rise_after(1'b1, passed, 2, 1'b1);
    return rise_after(1'b1, seen, 1);
  endfunction

  // reg_ack rises at the third reg_clk rise after the core side's acknowledge
  function automatic realtime ack_at(realtime core_ack);
    return rise_after(1'b0, core_ack, 3, 1'b1);
  endfunction

  // Back-to-back reads of one word. A read between two that differ must return one of their values,
  // never a mix; each such read counts in met.
  task automatic read_run(logic [15:0] address, int count, inout int met);
    logic [31:0] values [64];
    for (int i = 0; i < count && i < 64; i++) read_reg(address, values[i]);
    for (int i = 1; i + 1 < count && i + 1 < 64; i++) begin
      if (values[i - 1] !== values[i + 1]) begin
        met++;
        if (values[i] !== values[i - 1] && values[i] !== values[i + 1]) begin
          fail($sformatf("read of 0x%04h gave 0x%08h between 0x%08h and 0x%08h", address, values[i], values[i - 1],
                         values[i + 1]));
        end
      end
    end
  endtask

  int probe_rises = 0;

  // readout stream; ready_mode 3 holds a trace's final word while hold_final is set
  int ready_mode = 0;
  int ready_percent = 100;
  bit hold_final = 1'b0;
  logic [31:0] received [0:RECEIVE_MAX-1];
  int received_count = 0;
  int words_in_trace = 0;
  int expect_words = 0;
  int traces_received = 0;
  int trace_start_index [0:63];
  int trace_end_index [0:63];
  realtime last_word_time = 0;
  int last_word_rises = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  int core_reset_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (core_reset_cycles > 3 && trace_valid !== 1'b0) fail("trace_valid high during the core reset");
    if (core_reset_cycles > 3 && probe_trigger !== 1'b0) fail("probe_trigger high during the core reset");
    if (core_reset_cycles > 0) begin
      held_valid = 1'b0;
      words_in_trace = 0;
    end else begin
      if (held_valid && (trace_valid !== 1'b1 || trace_data !== held_data || trace_last !== held_last)) begin
        fail("trace_valid dropped or trace_data changed before the word moved");
      end
      if (trace_valid === 1'b1 && trace_ready === 1'b1) begin
        if (received_count < RECEIVE_MAX) received[received_count] = trace_data;
        if (words_in_trace == 0) trace_start_index[traces_received % 64] = received_count;
        received_count++;
        words_in_trace++;
        if (expect_words != 0 && (trace_last === 1'b1) != (words_in_trace == expect_words)) begin
          fail($sformatf("trace_last %b on word %0d of %0d", trace_last, words_in_trace, expect_words));
        end
        if (trace_last === 1'b1) begin
          trace_end_index[traces_received % 64] = received_count;
          traces_received++;
          words_in_trace = 0;
          last_word_time = $realtime;
          last_word_rises = probe_rises;
        end
        held_valid = 1'b0;
      end else begin
        held_valid = trace_valid === 1'b1;
        held_data = trace_data;
        held_last = trace_last;
      end
    end
    #0.5;
    case (ready_mode)
      0: trace_ready = 1'b1;
      1: trace_ready = $urandom_range(99) < ready_percent;
      3: trace_ready = !(hold_final && words_in_trace == expect_words - 1);
      default: trace_ready = 1'b0;
    endcase
  end

  // probe outputs
  realtime rise_time [0:1023];
  int rise_index [0:1023];
  realtime high_time [0:1023];
  logic previous_trigger = 1'b0;
  logic [7:0] previous_index = '0;
  realtime trigger_rose = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (probe_trigger === 1'b1 && previous_trigger !== 1'b1) begin
        rise_time[probe_rises % 1024] = $realtime;
        rise_index[probe_rises % 1024] = int'(probe_tone_index);
        high_time[probe_rises % 1024] = 0;
        probe_rises++;
        trigger_rose = $realtime;
      end else if (probe_tone_index !== previous_index) begin
        fail($sformatf("probe_tone_index changed from %0d to %0d without a trigger rise", previous_index, probe_tone_index));
      end
      if (probe_trigger !== 1'b1 && previous_trigger === 1'b1 && probe_rises > 0) begin
        high_time[(probe_rises - 1) % 1024] = $realtime - trigger_rose;
      end
    end
    previous_trigger = probe_trigger;
    previous_index = probe_tone_index;
  end

  // resets
  task automatic release_adc_reset();
    @(posedge adc_clk);
    #(ADC_PERIOD / 2.0);
    adc_rst_n = 1'b1;
  endtask

  // held for at least 4 adc_clk and 4 core_clk rises
  task automatic pulse_adc_reset();
    @(posedge adc_clk);
    #(1.0 + 6.0 * $urandom_range(0, 1000) / 1000.0);
    adc_rst_n = 1'b0;
    repeat (4) @(posedge adc_clk);
    release_adc_reset();
  endtask

  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_PERIOD * 0.4);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    repeat (5) @(posedge reg_clk);
    core_rst_n = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    expect_reg(ID, 32'hC07D0100);
  endtask

  task automatic wait_rises(int count, real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (probe_rises < count && $realtime < deadline) @(posedge core_clk);
  endtask

  task automatic wait_offered(real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (trace_valid !== 1'b1 && $realtime < deadline) @(posedge core_clk);
    if (trace_valid !== 1'b1) fail("no trace word offered");
  endtask

  task automatic wait_traces(int count, real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (traces_received < count && $realtime < deadline) @(posedge core_clk);
  endtask

  // register access cut by a reset
  logic [15:0] cut_address;
  logic [31:0] cut_data;
  logic [31:0] cut_value;
  bit cut_write;
  bit cut_done;
  real cut_offset;
  int cut_reset;

  task automatic cut_access();
    fork
      access(1'b1, cut_address, cut_data, cut_value, cut_done);
      begin
        #(cut_offset);
        case (cut_reset)
          0: pulse_reg_reset(4);
          1: pulse_core_reset(8);
          default: begin
            adc_rst_n = 1'b0;
            repeat (4) @(posedge adc_clk);
            release_adc_reset();
          end
        endcase
      end
    join
  endtask

  // Core register or plan access cut by a core reset. The core domain enters reset at the third core_clk
  // rise after core_rst_n falls and leaves it at the third rise after core_rst_n rises. An access whose
  // reg_ack rises after that was performed after the reset, and later is set for it.
  int cuts_after = 0;
  int cuts_captured = 0;
  int cuts_completed = 0;
  realtime cut_entered;
  realtime cut_left;

  task automatic cut_core_access(input bit write, input logic [15:0] address, input logic [31:0] data, output bit later);
    int rises;
    rises = ack_rises;
    cut_address = address;
    cut_data = data;
    cut_write = write;
    fork
      access(cut_write, cut_address, cut_data, cut_value, cut_done);
      begin
        #(cut_offset);
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        cut_entered = $realtime;
        repeat (5) @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        cut_left = $realtime;
      end
    join
    if (!cut_done || ack_rises != rises + 1) begin
      fail($sformatf("access to 0x%04h cut by the core reset acknowledged %0d times", address, ack_rises - rises));
    end
    later = ack_rise_time > cut_left;
    if (later) begin
      cuts_after++;
      if (ack_rise_time - cut_left > 6 * REG_PERIOD + 6 * core_period) begin
        fail($sformatf("access to 0x%04h acknowledged %0.1f ns after the core domain left reset", address,
                       ack_rise_time - cut_left));
      end
    end else if (ack_rise_time < cut_entered) begin
      cuts_completed++;
    end else begin
      cuts_captured++;
    end
  endtask

  // program segments
  int segment_start [0:31];
  int segments = 0;

  task automatic index_segments();
    segments = 0;
    segment_start[0] = 0;
    for (int i = 0; i < PROGRAM_MAX && segments < 31; i++) begin
      if ($isunknown(program_words[i])) break;
      if (program_words[i][47:32] == 16'hFFFF) begin
        segments++;
        segment_start[segments] = i + 1;
      end
    end
  endtask

  task automatic run_segment(int segment);
    for (int i = segment_start[segment]; i < segment_start[segment + 1] - 1; i++) begin
      write_reg(program_words[i][47:32], program_words[i][31:0]);
      if (program_words[i][47:32] == IRQ_ENABLE) irq_enable_shadow = program_words[i][3:0];
    end
  endtask

  task automatic wait_idle(real limit_ns = 400_000.0);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      read_reg(STATUS, status);
      if ($realtime - started > limit_ns) begin
        fail("block stays busy");
        break;
      end
    end while (status[1:0] != 0);
  endtask

  int trace_rise_base = 0;
  int trace_received_base = 0;
  int current_trace = 0;

  // a trace that starts with the first pair after an ADC reset
  task automatic start_trace(int trace, bit keep_running = 1'b0, int release_segment = -1);
    wait_idle();
    @(posedge adc_clk);
    #2.0;
    adc_rst_n = 1'b0;
    run_segment(trace_field(trace, 11));
    expect_reg(ADC_STATUS, 32'h4, 32'h4);
    write_reg(CTRL, {30'd0, trace_field(trace, 9) != 0, 1'b1});
    repeat (4) @(posedge adc_clk);
    current_trace = trace;
    expect_words = 6 * bins_of(trace);
    trace_rise_base = probe_rises;
    trace_received_base = traces_received;
    release_adc_reset();
    if (release_segment >= 0) run_segment(release_segment);
    if (!keep_running) begin
      wait_rises(trace_rise_base + 1, 20_000.0);
      if (probe_rises == trace_rise_base) fail("no probe_trigger after the trace start");
      write_reg(CTRL, {30'd0, trace_field(trace, 9) != 0, 1'b0});
    end
  endtask

  task automatic wait_trace_done(real limit_ns = 600_000.0);
    wait_traces(trace_received_base + 1, limit_ns);
    if (traces_received == trace_received_base) fail("trace not streamed");
  endtask

  function automatic bit words_match(int first_received, int trace, bit report);
    int offset;
    int count;
    int mismatches;
    offset = trace_field(trace, 8);
    count = 6 * bins_of(trace);
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      if (received[first_received + i] !== expected_words[offset + i]) begin
        if (report && mismatches < 6) begin
          fail($sformatf("trace %0d word %0d (tone %0d bin pair %0d): 0x%08h, expected 0x%08h", trace, i,
                         i / (3 * bins_of(trace) / 2), (i % (3 * bins_of(trace) / 2)) / 3, received[first_received + i],
                         expected_words[offset + i]));
        end
        mismatches++;
      end
    end
    if (report && mismatches > 0) fail($sformatf("trace %0d: %0d of %0d words differ", trace, mismatches, count));
    return mismatches == 0;
  endfunction

  task automatic read_corrections(output logic [31:0] corr [4]);
    for (int t = 0; t < 4; t++) begin
      read_reg(DRIFT_CORR0 + 16'(t), corr[t]);
    end
  endtask

  function automatic bit corr_match(logic [31:0] corr [4], int trace, bit report);
    bit same;
    same = 1'b1;
    for (int t = 0; t < 4; t++) begin
      if (corr[t] !== expected_corr[4 * trace + t]) begin
        same = 1'b0;
        if (report) fail($sformatf("DRIFT_CORR%0d after trace %0d: 0x%08h, expected 0x%08h", t, trace, corr[t],
                                   expected_corr[4 * trace + t]));
      end
    end
    return same;
  endfunction

  // probe rises, steps, pulse lengths and shot spacing
  task automatic check_probes(int trace, int first_rise, bit timing);
    real latency;
    int shots;
    real spacing;
    real pulse;
    shots = shots_of(trace);
    latency = rise_time[first_rise % 1024] - sample0_time;
    if (timing && (latency < 2.0 * ADC_PERIOD || latency > 16.0 * core_period + 4.0 * ADC_PERIOD)) begin
      fail($sformatf("first probe_trigger rise %0.1f ns after sample 0 reached the pins", latency));
    end
    if (probe_rises - first_rise < shots) begin
      fail($sformatf("%0d probe_trigger rises for %0d shots", probe_rises - first_rise, shots));
      return;
    end
    for (int j = 0; j < shots; j++) begin
      int k;
      k = (first_rise + j) % 1024;
      if (rise_index[k] != step_of(trace, j)) begin
        fail($sformatf("shot %0d: probe_tone_index %0d, expected %0d", j, rise_index[k], step_of(trace, j)));
      end
      if (timing) begin
        pulse = pulse_len_of(trace) * ADC_PERIOD;
        if (high_time[k] < pulse - 2.5 * core_period || high_time[k] > pulse + 2.5 * core_period) begin
          fail($sformatf("shot %0d: probe_trigger high for %0.1f ns, expected %0.1f ns", j, high_time[k], pulse));
        end
        if (j > 0) begin
          spacing = rise_time[k] - rise_time[(k + 1023) % 1024];
          if (spacing < shot_len_of(trace) * ADC_PERIOD - 2.5 * core_period ||
              spacing > shot_len_of(trace) * ADC_PERIOD + 2.5 * core_period) begin
            fail($sformatf("shot %0d starts %0.1f ns after the previous one, expected %0.1f ns", j, spacing,
                           shot_len_of(trace) * ADC_PERIOD));
          end
        end
      end
    end
  endtask

  function automatic bit tone_match(int first_received, int trace, int tone, logic [31:0] corr [4]);
    int per_tone;
    int offset;
    per_tone = 3 * bins_of(trace) / 2;
    offset = trace_field(trace, 8) + tone * per_tone;
    if (corr[tone] !== expected_corr[4 * trace + tone]) return 1'b0;
    for (int i = 0; i < per_tone; i++) begin
      if (received[first_received + tone * per_tone + i] !== expected_words[offset + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  int clear_split = -1;

  // DRIFT_CLEAR against a measurement in flight: the tracker serves the lowest tone first, so the
  // tones whose correction was computed before the clear (cleared) lie below those computed after it
  task automatic check_split(int first, int computed_after, int computed_before, logic [31:0] corr [4]);
    bit after_clear [4];
    bit before_clear [4];
    int highest_cleared;
    int lowest_kept;
    highest_cleared = -1;
    lowest_kept = 4;
    for (int t = 0; t < 4; t++) begin
      after_clear[t] = tone_match(first, computed_after, t, corr);
      before_clear[t] = tone_match(first, computed_before, t, corr);
      if (!after_clear[t] && !before_clear[t]) begin
        fail($sformatf("trace %0d tone %0d matches neither outcome of the clear", computed_after, t));
      end
      if (before_clear[t] && !after_clear[t]) highest_cleared = t;
      if (after_clear[t] && !before_clear[t] && lowest_kept == 4) lowest_kept = t;
    end
    if (highest_cleared > lowest_kept) fail("DRIFT_CLEAR cleared a higher tone but not a lower one");
    clear_split = highest_cleared;
    $display("trace %0d: clear landed after tone %0d and before tone %0d", computed_after, highest_cleared,
             lowest_kept);
    if (errors > 0) begin
      void'(words_match(first, computed_after, 1'b1));
      void'(corr_match(corr, computed_after, 1'b1));
    end
  endtask

  // trace against the model
  task automatic check_trace(int trace, bit timing = 1'b1, int first_rise = -1);
    logic [31:0] corr [4];
    int first;
    int alternative;
    first = trace_start_index[(traces_received - 1) % 64];
    if (trace_end_index[(traces_received - 1) % 64] - first != 6 * bins_of(trace)) begin
      fail($sformatf("trace %0d has %0d words", trace, trace_end_index[(traces_received - 1) % 64] - first));
    end
    read_corrections(corr);
    expect_reg(ADC_STATUS, 32'h0, 32'h4);
    alternative = trace_field(trace, 12);
    if (alternative >= 0 && alternative < int'(info[1])) begin
      check_split(first, trace, alternative, corr);
    end else begin
      if (words_match(first, trace, 1'b1) && corr_match(corr, trace, 1'b1)) begin
        $display("trace %0d matches, %0d words", trace, 6 * bins_of(trace));
      end
    end
    check_probes(trace, first_rise < 0 ? trace_rise_base : first_rise, timing);
  endtask

  task automatic check_latency(output int latency);
    logic [31:0] value;
    read_reg(DRIFT_LATENCY, value);
    latency = int'(value[7:0]);
    if (value[31:8] != 0) fail($sformatf("DRIFT_LATENCY upper bits 0x%08h", value));
    if (latency == 0 || latency > 23) fail($sformatf("DRIFT_LATENCY %0d", latency));
  endtask

  // settings transfer into the adc domain
  task automatic wait_settings(real limit_ns = 10_000.0);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      read_reg(ADC_STATUS, status);
      if ($realtime - started > limit_ns) begin
        fail($sformatf("SETTINGS_PENDING stays set, ADC_STATUS 0x%0h", status));
        break;
      end
    end while (status[0] != 1'b0);
  endtask

  task automatic refresh_adc_status();
    logic [31:0] gain;
    read_reg(ADC_GAIN_X, gain);
    write_reg(ADC_GAIN_X, gain);
    wait_settings();
  endtask


  // register map
  task automatic check_reg_defaults();
    expect_reg(ID, 32'hC07D0100);
    expect_reg(IRQ_ENABLE, 32'h0);
    expect_reg(ADC_GAIN_X, 32'h4000);
    expect_reg(ADC_GAIN_Y, 32'h4000);
    expect_reg(ADC_DC_CTRL, 32'd10);
  endtask

  task automatic check_core_defaults();
    logic [31:0] corr [4];
    expect_reg(CTRL, 32'h0);
    expect_reg(STATUS, 32'h0);
    expect_reg(SHOT_LEN, 32'd67584);
    expect_reg(PULSE_LEN, 32'd64);
    expect_reg(LEAK_START, 32'd128);
    expect_reg(LEAK_HALF, 32'd256);
    expect_reg(ACQ_BIN, 32'd16);
    expect_reg(BINS, 32'd1024);
    expect_reg(SHOTS, 32'd16);
    expect_reg(STEP_FIRST, 32'd0);
    expect_reg(STEP_COUNT, 32'd256);
    expect_reg(DRIFT_CFG, 32'h4208);
    read_corrections(corr);
    for (int t = 0; t < 4; t++) begin
      if (corr[t] != 0) fail($sformatf("DRIFT_CORR%0d 0x%08h after reset", t, corr[t]));
    end
    expect_reg(DRIFT_LATENCY, 32'd0);
    expect_reg(TRACE_COUNT, 32'd0);
    expect_reg(VOID_COUNT, 32'd0);
  endtask

  task automatic check_register_map();
    logic [15:0] writable [15] = '{IRQ_ENABLE, ADC_GAIN_X, ADC_GAIN_Y, ADC_DC_CTRL, SHOT_LEN, PULSE_LEN, LEAK_START,
                                  LEAK_HALF, ACQ_BIN, BINS, SHOTS, STEP_FIRST, STEP_COUNT, DRIFT_CFG, CTRL};
    logic [31:0] masks [15] = '{32'hF, 32'hFFFF, 32'hFFFF, 32'hF, 32'hFFFFFF, 32'hFFFF, 32'hFFFF, 32'hFFF, 32'hFFF,
                                32'h7FF, 32'h7FFF, 32'hFF, 32'h1FF, 32'hFF1F, 32'h2};
    logic [15:0] unmapped [8] = '{16'h0003, 16'h0017, 16'h00FF, 16'h0118, 16'h0200, 16'h0FFF, 16'h1400, 16'hFFFF};
    logic [15:0] read_only [6] = '{ID, ADC_DC_X, STATUS, DRIFT_CORR0 + 16'd2, PAIR_COUNT, TRACE_COUNT};
    logic [31:0] saved;
    logic [31:0] pattern;
    check_reg_defaults();
    check_core_defaults();
    for (int i = 0; i < 15; i++) begin
      read_reg(writable[i], saved);
      for (int k = 0; k < 2; k++) begin
        pattern = k == 0 ? 32'hFFFF_FFFF : $urandom;
        write_reg(writable[i], pattern & (writable[i] == CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF));
        expect_reg(writable[i], pattern & masks[i]);
      end
      write_reg(writable[i], saved);
      expect_reg(writable[i], saved);
    end
    for (int i = 0; i < 8; i++) begin
      write_reg(unmapped[i], $urandom);
      expect_reg(unmapped[i], 32'h0);
    end
    for (int i = 0; i < 6; i++) begin
      read_reg(read_only[i], saved);
      write_reg(read_only[i], ~saved);
      expect_reg(read_only[i], saved);
    end
    irq_enable_shadow = 4'h0;
  endtask

  function automatic logic [31:0] program_value(int segment, logic [15:0] address);
    logic [31:0] value;
    value = 'x;
    for (int i = segment_start[segment]; i < segment_start[segment + 1] - 1; i++) begin
      if (program_words[i][47:32] == address) value = program_words[i][31:0];
    end
    return value;
  endfunction

  // rewrites a word of a loaded segment, which must already write that address
  task automatic set_program_value(int segment, logic [15:0] address, logic [31:0] value);
    bit found;
    found = 1'b0;
    for (int i = segment_start[segment]; i < segment_start[segment + 1] - 1; i++) begin
      if (program_words[i][47:32] == address) begin
        program_words[i][31:0] = value;
        found = 1'b1;
      end
    end
    if (!found) fail($sformatf("segment %0d writes no 0x%04h", segment, address));
  endtask

  task automatic setup_case(string name);
    load_case(name);
    index_segments();
    power_on();
  endtask

  function automatic bit same_words(int first_a, int first_b, int count);
    for (int i = 0; i < count; i++) begin
      if (received[first_a + i] !== received[first_b + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_workload();
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [31:0] lost;
    realtime first_time;
    realtime second_time;
    int latency;
    real rate;
    setup_case("workload");
    begin_step("workload");
    ready_mode = 1;
    ready_percent = 70;
    start_trace(0);

    // pair rate over 400 us of the full-size trace
    #(100_000.0);
    read_reg(PAIR_COUNT, first_count);
    first_time = last_ack_time;
    #(400_000.0);
    read_reg(PAIR_COUNT, second_count);
    second_time = last_ack_time;
    rate = real'(second_count - first_count) / ((second_time - first_time) / 1000.0);
    wait_trace_done(2_000_000.0);
    check_trace(0);
    check_latency(latency);
    expect_reg(TRACE_COUNT, 32'd1);
    expect_reg(VOID_COUNT, 32'd0);
    refresh_adc_status();
    read_reg(PAIRS_LOST, lost);
    check_irq(4'b0001);
    $display("FIGURE pair_rate_msps %0.3f", rate);
    $display("FIGURE pairs_lost %0d", lost);
    $display("FIGURE drift_loop_cycles %0d", latency);
    if (rate < 99.5 || rate > 100.5) fail($sformatf("pair rate %0.3f MS/s", rate));
    if (lost != 0) fail($sformatf("PAIRS_LOST %0d", lost));
  endtask

  task automatic test_consistency();
    logic [31:0] corr [4];
    int first;
    int per_tone;
    setup_case("consistency");
    begin_step("consistency");
    ready_mode = 1;
    ready_percent = 50;
    start_trace(0);
    wait_trace_done();
    check_trace(0);
    first = trace_start_index[(traces_received - 1) % 64];
    per_tone = 3 * bins_of(0) / 2;
    for (int t = 1; t < 4; t++) begin
      if (!same_words(first, first + t * per_tone, per_tone)) fail($sformatf("tone %0d trace differs from tone 0", t));
    end
    read_corrections(corr);
    for (int t = 1; t < 4; t++) begin
      if (corr[t] !== corr[0]) fail($sformatf("DRIFT_CORR%0d 0x%08h differs from tone 0", t, corr[t]));
    end

    start_trace(1);
    wait_trace_done();
    check_trace(1);
    if (!same_words(first, trace_start_index[(traces_received - 1) % 64], 6 * bins_of(1))) begin
      fail("repeated input gave a different trace");
    end
  endtask

  task automatic test_drift();
    logic [31:0] corr [4];
    int latency;
    int offset;
    real delay;
    int previous_split;
    int used;
    int splits;
    int first;
    int core_met;
    int reg_met;
    logic [31:0] gain;
    setup_case("drift");
    ready_mode = 1;
    ready_percent = 80;
    begin_step("drift_loop");
    start_trace(0);
    wait_trace_done();
    check_trace(0);
    check_latency(latency);
    $display("drift loop %0d cycles", latency);

    // measurements discarded while DRIFT_EN is 0
    begin_step("drift_disabled");
    start_trace(1);
    wait_trace_done();
    check_trace(1);
    expect_reg(DRIFT_LATENCY, latency);

    // a clear that lands about when shot 1's correction leaves the filter
    begin_step("drift_clear");
    start_trace(2);
    wait_sample(shot_len_of(2) + leak_end_of(2) + 14);
    write_reg(DRIFT_CLEAR, 32'h1);
    wait_trace_done();
    check_trace(2);

    write_reg(DRIFT_CLEAR, 32'h1);
    read_corrections(corr);
    for (int t = 0; t < 4; t++) begin
      if (corr[t] != 0) fail($sformatf("DRIFT_CORR%0d 0x%08h after DRIFT_CLEAR", t, corr[t]));
    end
    expect_reg(DRIFT_LATENCY, 32'd0);

    // DRIFT_EN cleared one sample earlier each time, from after shot 1's measurements have entered the
    // loop filter, until the filter takes none. The four arrive at the tracker together and enter the
    // filter lowest tone first, so a clear between their entries lets the lower tones use shot 1 and
    // discards the higher ones, which were already in the tracker. Tones that discard it match the model.
    begin_step("drift_enable");
    offset = 24;
    used = 4;
    splits = 0;
    for (int attempt = 0; attempt < 16 && used > 0; attempt++) begin
      start_trace(4);
      wait_sample(shot_len_of(4) + leak_end_of(4) + offset);
      write_reg(CTRL, 32'h0);
      wait_trace_done();
      first = trace_start_index[(traces_received - 1) % 64];
      read_corrections(corr);
      used = 0;
      for (int t = 0; t < 4; t++) begin
        if (!tone_match(first, 4, t, corr)) begin
          if (used != t) fail($sformatf("tone %0d used shot 1 after a lower tone discarded it", t));
          used++;
        end
      end
      $display("DRIFT_EN cleared at sample offset %0d: shot 1 used by %0d tones", offset, used);
      if (used > 0 && used < 4) splits++;
      offset--;
    end
    if (used == 0) check_trace(4);
    else fail("DRIFT_EN never cleared before the loop filter took shot 1");
    if (splits == 0) fail("no DRIFT_EN clear fell between the tones' entries into the loop filter");

    // Clears moved towards shot 1's corrections until one clears tones 0 to 2 and spares tone 3. The
    // clear then meets tone 2 entering the loop filter, tone 1 inside it and tone 0 leaving it.
    // A write leaves on a reg_clk rise, 2.7 core cycles after the one before, so the write is moved in
    // 5 ns steps by stretching reg_clk, from the same phase of the three clocks in every attempt. Each
    // step then moves the clear by one core cycle at most and never back, and the search stops if the
    // landing jumps the slot.
    begin_step("drift_clear_aimed");
    delay = 40.0;
    clear_split = -1;
    previous_split = -1;
    for (int attempt = 0; attempt < 12 && clear_split != 2 && delay >= 0.0; attempt++) begin
      align_core_clock();
      start_trace(5);
      wait_sample(shot_len_of(5) + leak_end_of(5) + 10);
      stretch_reg_clock(delay);
      write_reg(DRIFT_CLEAR, 32'h1);

      // back to the usual phase of reg_clk against adc_clk
      stretch_reg_clock(REG_PERIOD * $ceil(delay / REG_PERIOD) - delay);
      wait_trace_done();
      check_trace(5);
      if (attempt > 0 && (clear_split < 2) != (previous_split < 2)) break;
      previous_split = clear_split;
      delay += clear_split < 2 ? 5.0 : -5.0;
    end
    if (clear_split != 2) fail("no DRIFT_CLEAR met tones 0 to 2 in the loop filter");

    // Status words read back to back as they change: a correction as each shot's measurements leave
    // the loop filter, STATUS at the end of the trace, and SETTINGS_PENDING as a written gain is sent.
    // DRIFT_LATENCY is left out, since the four tones can raise it in consecutive cycles.
    begin_step("status_read");
    core_met = 0;
    reg_met = 0;
    start_trace(0);
    for (int shot = 0; shot < shots_of(0); shot++) begin
      wait_sample(shot * shot_len_of(0) + leak_end_of(0));
      read_run(DRIFT_CORR0 + 16'(shot), 8, core_met);
    end
    while (traces_received == trace_received_base) read_run(STATUS, 6, core_met);
    check_trace(0);
    read_reg(ADC_GAIN_X, gain);
    for (int i = 0; i < 4; i++) begin
      write_reg(ADC_GAIN_X, gain);
      read_run(ADC_STATUS, 5, reg_met);
      wait_settings();
    end
    $display("status_read: %0d core and %0d reg domain reads lay between two different values", core_met, reg_met);
    if (core_met == 0 || reg_met == 0) fail("the status reads met no update in one of the domains");
  endtask

  // One pair lost while the sequencer is in the second half of shot 0's leak-through window, with
  // pairs still arriving as the void restarts the trace. An ADC reset early in the restarted shot
  // then realigns the stream, so the trace can be checked against the model from zero corrections.
  task automatic test_drift_void();
    logic [31:0] lost;
    logic [31:0] corr [4];
    real nominal;
    realtime restarted;
    int first_rise;
    setup_case("drift");
    ready_mode = 1;
    ready_percent = 80;
    begin_step("lost_in_window");
    start_trace(0);

    // A 130 ns low phase of core_clk, two samples into the second half, fills the FIFO and drops
    // exactly one pair (sample 158). The void reaches the sequencer at sample 146 of the same half.
    nominal = core_period;
    wait_sample(trace_field(0, 4) + trace_field(0, 5) + 2);
    @(posedge core_clk);
    #1.0;
    core_period = 260.0;
    @(negedge core_clk);
    #1.0;
    core_period = nominal;

    // restarted shot, one pair lost
    wait_rises(trace_rise_base + 2, 2_000.0);
    if (probe_rises != trace_rise_base + 2) begin
      fail($sformatf("%0d probe_trigger rises after the lost pair, expected 2", probe_rises - trace_rise_base));
    end
    restarted = $realtime;
    refresh_adc_status();
    read_reg(PAIRS_LOST, lost);
    if (lost !== 32'd1) fail($sformatf("PAIRS_LOST %0d, expected 1", lost));

    // ADC held in reset before the restarted shot reaches its window
    adc_rst_n = 1'b0;
    if ($realtime - restarted > (trace_field(0, 4) - 32) * ADC_PERIOD) begin
      fail($sformatf("ADC reset %0.1f ns after the restarted shot began", $realtime - restarted));
    end
    repeat (4) @(posedge adc_clk);

    // no measurement from the cut window
    expect_reg(DRIFT_LATENCY, 32'd0);
    read_corrections(corr);
    for (int t = 0; t < 4; t++) begin
      if (corr[t] !== 32'd0) fail($sformatf("DRIFT_CORR%0d 0x%08h after the void in the second half", t, corr[t]));
    end
    expect_reg(VOID_COUNT, 32'd2);

    // realigned trace against the model
    first_rise = probe_rises;
    release_adc_reset();
    wait_trace_done();
    check_trace(0, 1'b1, first_rise);
    expect_reg(VOID_COUNT, 32'd2);
    check_irq(4'b1011);
  endtask

  logic [31:0] held_value;
  realtime held_release;

  task automatic test_reset_core();
    setup_case("consistency");
    write_reg(IRQ_ENABLE, 32'h5);
    start_trace(0, 1'b1);

    // shortest core reset in mid-shot, then an access in the first reg_clk cycle after it
    begin_step("core_mid_shot");
    wait_sample(shot_len_of(0) + 300);
    pulse_core_reset(8);
    expect_reg(SHOT_LEN, 32'd67584);
    check_core_defaults();
    expect_reg(IRQ_ENABLE, 32'h5);
    expect_reg(ADC_GAIN_Y, program_value(0, ADC_GAIN_Y));
    for (int step = 0; step < 2; step++) begin
      for (int t = 0; t < 4; t++) begin
        expect_reg(PLAN + 16'(4 * step + t), program_value(0, PLAN + 16'(4 * step + t)));
      end
    end
    #(5_000.0);
    if (traces_received != 0) fail("a trace was streamed after the core reset");
    expect_reg(STATUS, 32'h0);

    // an access during the core reset waits for its end and sees the reset value
    begin_step("core_held_access");
    write_reg(SHOT_LEN, 32'd1234);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    fork
      read_reg(SHOT_LEN, held_value);
      begin
        repeat (40) @(posedge core_clk);
        held_release = $realtime;
        core_rst_n = 1'b1;
      end
    join
    if (held_value != 32'd67584) fail($sformatf("read during the core reset gave 0x%08h", held_value));
    if (last_ack_time < held_release) fail("register access acknowledged during the core reset");

    // writes raised during the core reset and in the first reg_clk cycle after it land after it
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    fork
      write_reg(LEAK_START, 32'd300);
      begin
        repeat (40) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    expect_reg(LEAK_START, 32'd300);
    pulse_core_reset(8);
    write_reg(PULSE_LEN, 32'd99);
    expect_reg(PULSE_LEN, 32'd99);
    expect_reg(LEAK_START, 32'd128);

    // readout cut by a core reset
    begin_step("core_readout_cut");
    ready_mode = 2;
    start_trace(0, 1'b1);
    wait_offered(200_000.0);
    pulse_core_reset(8);
    #(3_000.0);
    if (trace_valid !== 1'b0) fail("trace_valid high after the core reset");
    ready_mode = 0;

    // trace after a core reset
    start_trace(0);
    wait_trace_done();
    check_trace(0);
  endtask

  task automatic test_reset_adc();
    int rises;
    logic [31:0] value;
    logic [31:0] voids;
    logic [31:0] lost;
    int first_rise;
    setup_case("void");
    write_reg(IRQ_ENABLE, 32'hF);
    ready_mode = 1;
    ready_percent = 60;

    // shortest ADC reset in shot 1 restarts the trace from its first shot
    begin_step("adc_void_in_shot");
    start_trace(0);
    wait_sample(shot_len_of(0) + 400);
    pulse_adc_reset();
    read_reg(ADC_STATUS, value);
    wait_trace_done();
    check_trace(0, 1'b1, trace_rise_base + 2);
    expect_reg(VOID_COUNT, 32'd1);
    check_irq(4'b0011);
    write_reg(IRQ_STATUS, 32'h3);
    check_irq(4'b0000);

    // the same during the probe pulse of the first shot
    start_trace(0, 1'b1);
    wait_sample(12);
    pulse_adc_reset();
    write_reg(CTRL, 32'h0);
    wait_trace_done();
    check_trace(0, 1'b1, trace_rise_base + 1);
    expect_reg(VOID_COUNT, 32'd2);

    // pairs lost at a full FIFO, seen through the periodic status transfer
    begin_step("pairs_lost");
    start_trace(0);
    wait_sample(shot_len_of(0) + 200);
    core_period = 16.0;
    #(3_000.0);
    if ($value$plusargs("period_ns=%f", core_period) == 0) core_period = 7.352;
    #(12_000.0);
    read_reg(PAIRS_LOST, lost);
    if (lost == 0) fail("PAIRS_LOST stays 0 with a slow core clock");
    read_reg(VOID_COUNT, voids);
    if (voids < 3) fail($sformatf("VOID_COUNT %0d after lost pairs", voids));
    check_irq(4'b1011);

    // a realigning ADC reset restarts the trace once more
    wait_sample(300);
    pulse_adc_reset();
    first_rise = probe_rises;
    wait_trace_done();
    check_trace(0, 1'b1, first_rise);
    expect_reg(VOID_COUNT, voids + 1);
    #(12_000.0);
    expect_reg(PAIRS_LOST, 32'd0);
    write_reg(IRQ_STATUS, 32'hF);

    void_states(0);
    irq_clear_race();

    // gains written from the first reg_clk cycle after the ADC reset ends
    begin_step("adc_release_access");
    start_trace(1, 1'b0, trace_field(1, 11) + 1);
    wait_settings();
    wait_trace_done();
    check_trace(1);

    // A reg reset alone while pairs have been lost. The reg domain's copy restarts at 0, so the first
    // transfer after the reset restates the adc domain's count and flags it, once.
    begin_step("lost_reg_reset");
    wait_idle();
    core_period = 16.0;
    #(3_000.0);
    if ($value$plusargs("period_ns=%f", core_period) == 0) core_period = 7.352;
    #(12_000.0);
    read_reg(PAIRS_LOST, lost);
    if (lost == 0) fail("no pairs lost with a slow core clock");
    #(12_000.0);
    expect_reg(PAIRS_LOST, lost);
    write_reg(IRQ_STATUS, 32'hF);
    check_irq(4'b0000);
    pulse_reg_reset(4);
    rises = irq_rises;
    write_reg(IRQ_ENABLE, 32'h8);
    #(1_000.0);
    check_irq(4'b1000);
    expect_reg(PAIRS_LOST, lost);
    write_reg(IRQ_STATUS, 32'h8);
    #(12_000.0);
    check_irq(4'b0000);
    expect_reg(PAIRS_LOST, lost);
    if (irq_rises != rises + 1) fail($sformatf("reg_irq rose %0d times after the reg reset", irq_rises - rises));
    $display("lost_reg_reset: %0d pairs lost, reg_irq rose %0d times after the reg reset", lost, irq_rises - rises);
  endtask

  task automatic test_reset_reg();
    setup_case("settings");
    write_reg(IRQ_ENABLE, 32'hF);
    start_trace(2);

    // shortest reg reset early in shot 1, whose resent defaults land before the window
    begin_step("reg_mid_shot");
    wait_sample(shot_len_of(2) + 5);
    pulse_reg_reset(4);
    expect_reg(IRQ_ENABLE, 32'h0);
    check_reg_defaults();
    check_irq(4'b0000);
    expect_reg(CTRL, 32'h2);
    expect_reg(SHOT_LEN, program_value(5, SHOT_LEN));
    wait_trace_done();
    check_trace(2);
    check_irq(4'b0001);

    // writes in the first reg_clk cycle after the reset, to the reg and to the core domain
    begin_step("reg_first_write");
    pulse_reg_reset(4);
    write_reg(IRQ_ENABLE, 32'h5);
    expect_reg(IRQ_ENABLE, 32'h5);
    pulse_reg_reset(4);
    write_reg(STEP_FIRST, 32'd77);
    expect_reg(STEP_FIRST, 32'd77);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] partner;
    logic [31:0] value;
    logic [15:0] address;
    real offset;
    bit later;
    setup_case("consistency");

    // random start: register contents, plan words and traffic
    begin_step("random_start");
    for (int i = 0; i < 24; i++) begin
      write_reg(PLAN + 16'($urandom_range(1023)), $urandom);
    end
    write_reg(IRQ_ENABLE, $urandom);
    write_reg(ADC_GAIN_X, $urandom);
    write_reg(ADC_GAIN_Y, $urandom);
    write_reg(ADC_DC_CTRL, $urandom);
    run_segment(0);
    write_reg(SHOTS, $urandom_range(1, 2));
    write_reg(BINS, 2 * $urandom_range(1, 8));
    write_reg(STEP_FIRST, $urandom);
    write_reg(CTRL, 32'h3);
    release_adc_reset();
    ready_mode = 1;
    ready_percent = 60;
    #(4_000.0 + $urandom_range(8000));

    // reg reset at each point of a write that crosses into the core domain
    begin_step("reg_cut");
    for (int i = 0; i < 48; i++) begin
      offset = 0.5 + 4.1 * i;
      read_reg(SHOT_LEN, old_value);
      new_value = {8'd0, 24'($urandom)};
      cut_address = SHOT_LEN;
      cut_data = new_value;
      cut_offset = offset;
      cut_reset = 0;
      cut_access();
      read_reg(SHOT_LEN, value);
      if (value != old_value && value != new_value) begin
        fail($sformatf("write cut by the reg reset at %0.1f ns left 0x%08h (old 0x%08h, new 0x%08h)", offset, value,
                       old_value, new_value));
      end
    end

    // Core reset at each point of a plan write, a core register write and a core register read. An
    // access acknowledged after the core domain left reset was performed after it, so a write holds its
    // value and a read sees the reset value. One acknowledged earlier completed before the reset, which
    // then clears a written register, and a read returns the value from before.
    begin_step("core_cut");
    for (int i = 0; i < 32; i++) begin
      cut_offset = 0.5 + 5.3 * i;
      address = PLAN + 16'($urandom_range(1023));
      read_reg(address ^ 16'h1, partner);
      new_value = $urandom;
      cut_core_access(1'b1, address, new_value, later);
      expect_reg(address, new_value);
      expect_reg(address ^ 16'h1, partner);

      new_value = 32'($urandom_range(1, 255));
      cut_core_access(1'b1, STEP_FIRST, new_value, later);
      expect_reg(STEP_FIRST, later ? new_value : 32'd0);

      cut_core_access(1'b1, CTRL, 32'h2, later);
      expect_reg(CTRL, later ? 32'h2 : 32'h0);

      old_value = 32'($urandom_range(1, 67583));
      write_reg(SHOT_LEN, old_value);
      cut_core_access(1'b0, SHOT_LEN, '0, later);
      if (cut_value !== (later ? 32'd67584 : old_value)) begin
        fail($sformatf("SHOT_LEN read cut by the core reset at %0.1f ns gave 0x%08h, expected 0x%08h", cut_offset,
                       cut_value, later ? 32'd67584 : old_value));
      end
      expect_reg(SHOT_LEN, 32'd67584);
    end
    $display("core_cut: of %0d cut accesses, %0d performed after the reset, %0d acknowledged during it, %0d before it",
             cuts_after + cuts_captured + cuts_completed, cuts_after, cuts_captured, cuts_completed);
    if (cuts_after == 0 || cuts_captured == 0) fail("the core resets did not fall on both sides of the acknowledge");

    // ADC reset at each point of a settings transfer
    begin_step("adc_cut");
    for (int i = 0; i < 16; i++) begin
      cut_address = ADC_GAIN_Y;
      cut_data = $urandom;
      cut_offset = 0.5 + 11.3 * i;
      cut_reset = 2;
      cut_access();
      wait_settings();
      expect_reg(ADC_STATUS, 32'h0, 32'h7);
    end

    reg_cut_settings();
    event_cut();
    fifo_resets(2);

    // all three together at their shortest
    begin_step("all_together");
    fork
      pulse_core_reset(8);
      pulse_reg_reset(4);
      begin
        adc_rst_n = 1'b0;
        repeat (4) @(posedge adc_clk);
        release_adc_reset();
      end
    join
    check_reg_defaults();
    check_core_defaults();
    ready_mode = 0;
    start_trace(0);
    wait_trace_done();
    check_trace(0);

    void_last_bin();
  endtask

  task automatic dc_check(logic [15:0] gain_address, logic [31:0] gain);
    logic [31:0] value_x;
    logic [31:0] value_y;
    int first;
    int last;
    int low_x;
    int high_x;
    int low_y;
    int high_y;
    write_reg(gain_address, gain);
    first = adc_sample - 8;
    wait_settings();
    last = adc_sample + 2;
    read_reg(ADC_DC_X, value_x);
    read_reg(ADC_DC_Y, value_y);
    low_x = 32'h7FFF_FFFF;
    high_x = 32'h8000_0000;
    low_y = 32'h7FFF_FFFF;
    high_y = 32'h8000_0000;
    for (int b = first / DC_BLOCK; b <= last / DC_BLOCK; b++) begin
      low_x = int'(dc_bounds[4 * b]) < low_x ? int'(dc_bounds[4 * b]) : low_x;
      high_x = int'(dc_bounds[4 * b + 1]) > high_x ? int'(dc_bounds[4 * b + 1]) : high_x;
      low_y = int'(dc_bounds[4 * b + 2]) < low_y ? int'(dc_bounds[4 * b + 2]) : low_y;
      high_y = int'(dc_bounds[4 * b + 3]) > high_y ? int'(dc_bounds[4 * b + 3]) : high_y;
    end
    if (int'(value_x) < low_x || int'(value_x) > high_x) begin
      fail($sformatf("ADC_DC_X 0x%08h outside %0d..%0d (samples %0d..%0d)", value_x, low_x, high_x, first, last));
    end
    if (int'(value_y) < low_y || int'(value_y) > high_y) begin
      fail($sformatf("ADC_DC_Y 0x%08h outside %0d..%0d (samples %0d..%0d)", value_y, low_y, high_y, first, last));
    end
  endtask

  real adc_stop_delay;

  task automatic test_settings();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] count;
    logic [31:0] saved_x;
    logic [31:0] saved_y;
    bit caught;
    realtime started;
    int changes;
    setup_case("settings");
    write_reg(IRQ_ENABLE, 32'h4);
    ready_mode = 1;
    ready_percent = 90;
    begin_step("settings_in_traffic");
    start_trace(0);
    wait_sample(200);
    dc_check(ADC_GAIN_X, program_value(0, ADC_GAIN_X));

    // adc_clk stopped in shot 1, where a status refresh has been acknowledged and waits for the
    // acknowledge to fall. The stop is not aimed, so adc_clock_stopped_release aims at that phase.
    begin_step("adc_clock_stopped");
    wait_sample(shot_len_of(0) + 8);
    adc_clock_on = 1'b0;
    #(100.0);
    read_reg(PAIR_COUNT, count);
    run_segment(1);
    expect_reg(ADC_STATUS, 32'h1, 32'h3);
    repeat (70) @(posedge reg_clk);
    expect_reg(ADC_STATUS, 32'h3, 32'h3);
    check_irq(4'b0100);
    expect_reg(PAIR_COUNT, count);
    expect_reg(STATUS, 32'h1, 32'h1);
    adc_clock_on = 1'b1;
    wait_settings();
    expect_reg(ADC_STATUS, 32'h0, 32'h7);
    write_reg(IRQ_STATUS, 32'h4);
    check_irq(4'b0000);
    wait_sample(shot_len_of(0) + 300);
    dc_check(ADC_GAIN_Y, program_value(1, ADC_GAIN_Y));

    // new gains in mid-traffic, one of them saturating
    begin_step("gains_mid_trace");
    wait_sample(2 * shot_len_of(0) + 4);
    run_segment(2);
    wait_sample(2 * shot_len_of(0) + 400);
    dc_check(ADC_GAIN_X, program_value(2, ADC_GAIN_X));
    wait_trace_done();
    check_trace(0, 1'b0);

    // DC removal off clears the estimates
    write_reg(ADC_DC_CTRL, 32'h0);
    wait_settings();
    refresh_adc_status();
    expect_reg(ADC_DC_X, 32'h0);
    expect_reg(ADC_DC_Y, 32'h0);
    write_reg(ADC_DC_CTRL, 32'd10);
    refresh_adc_status();
    expect_reg(PAIRS_LOST, 32'h0);
    expect_reg(VOID_COUNT, 32'h0);

    // while nothing is pending, status transfers come every 256 reg_clk cycles
    begin_step("status_refresh");
    read_reg(ADC_DC_X, previous);
    started = $realtime;
    changes = 0;
    while ($realtime - started < 600 * REG_PERIOD) begin
      read_reg(ADC_DC_X, value);
      if (value != previous) changes++;
      previous = value;
    end
    if (changes < 2 || changes > 3) fail($sformatf("ADC_DC_X changed %0d times in 600 reg_clk cycles", changes));

    // settings written in mid-traffic are sent again after the next ADC reset
    begin_step("settings_resent");
    run_segment(3);
    wait_settings();
    start_trace(1);
    wait_trace_done();
    check_trace(1);

    // adc_clk stopped later and later after a gain write, until it stops in the transfer's release
    // phase: the transfer has been acknowledged, so SETTINGS_PENDING is clear, and the acknowledge
    // cannot fall, so ADC_CLK_MISSING is set. Earlier stops leave the request unanswered (0x3), later
    // ones find the transfer complete (0x0).
    begin_step("adc_clock_stopped_release");
    read_reg(ADC_GAIN_X, saved_x);
    read_reg(ADC_GAIN_Y, saved_y);
    caught = 1'b0;
    for (int delay = 0; delay < 24 && !caught; delay++) begin
      write_reg(IRQ_STATUS, 32'hF);
      adc_stop_delay = 20.0 + 8.0 * delay;
      fork
        write_reg(ADC_GAIN_X, saved_x);
        begin
          wait (reg_ack === 1'b1);
          #(adc_stop_delay);
          adc_clock_on = 1'b0;
        end
      join
      repeat (70) @(posedge reg_clk);
      read_reg(ADC_STATUS, value);
      $display("adc_clk stopped %0.1f ns after the write: ADC_STATUS 0x%0h", adc_stop_delay, value);
      if (value[2:0] == 3'h2) begin
        caught = 1'b1;
        check_irq(4'b0100);
        write_reg(ADC_GAIN_Y, saved_y ^ 32'h00AA);
        expect_reg(ADC_STATUS, 32'h3, 32'h7);
        repeat (70) @(posedge reg_clk);
        expect_reg(ADC_STATUS, 32'h3, 32'h7);
      end else if (value[2:0] != 3'h3 && value[2:0] != 3'h0) begin
        fail($sformatf("ADC_STATUS 0x%0h with adc_clk stopped", value));
      end
      adc_clock_on = 1'b1;
      wait_settings();
      expect_reg(ADC_STATUS, 32'h0, 32'h7);
    end
    if (!caught) fail("adc_clk never stopped in a transfer's release phase");
    check_irq(4'b0100);
    write_reg(IRQ_STATUS, 32'h4);
    check_irq(4'b0000);
    write_reg(ADC_GAIN_Y, saved_y);
    wait_settings();

    settings_race();
  endtask

  task automatic hammer_plan(int first, int last);
    logic [31:0] value;
    logic [15:0] address;
    wait_sample(first);
    while (adc_sample < last) begin
      address = PLAN + 16'(4 * 200 + $urandom_range(3));
      value = $urandom;
      write_reg(address, value);
      expect_reg(address, value);
    end
  endtask

  task automatic test_collisions();
    logic [31:0] count;
    logic [31:0] previous;
    realtime previous_time;
    int length;
    setup_case("collisions");
    ready_mode = 1;
    ready_percent = 75;
    length = shot_len_of(0);
    start_trace(0, 1'b1);

    // plan words written after the sequencer read them for the next shot
    begin_step("plan_in_shot");
    wait_sample(300);
    run_segment(1);
    hammer_plan(length - 60, length + 40);

    // timing registers in mid-trace take effect with the next trace
    begin_step("timing_in_trace");
    wait_sample(length + 300);
    run_segment(2);
    for (int i = segment_start[2]; i < segment_start[3] - 1; i++) begin
      expect_reg(program_words[i][47:32], program_words[i][31:0]);
    end
    hammer_plan(2 * length - 60, 2 * length + 40);

    // counter reads while it changes
    begin_step("counter_read");
    read_reg(PAIR_COUNT, previous);
    previous_time = last_ack_time;
    for (int i = 0; i < 8; i++) begin
      read_reg(PAIR_COUNT, count);
      if (count < previous || real'(count - previous) > (last_ack_time - previous_time) / ADC_PERIOD + 3.0) begin
        fail($sformatf("PAIR_COUNT went from %0d to %0d in %0.1f ns", previous, count, last_ack_time - previous_time));
      end
      previous = count;
      previous_time = last_ack_time;
    end
    wait_trace_done();
    check_trace(0);
    expect_reg(TRACE_COUNT, 32'd1);

    begin_step("timing_next_trace");
    start_trace(1);
    wait_trace_done();
    check_trace(1);
    expect_reg(TRACE_COUNT, 32'd2);

    plan_race(2);
    run_at_idle();
  endtask

  task automatic test_stall();
    logic [31:0] count;
    logic [31:0] pairs;
    int rises;
    realtime finished;
    setup_case("consistency");
    begin_step("register_map");
    check_register_map();
    write_reg(IRQ_ENABLE, 32'h1);

    // the readout waits on trace_ready, and the next trace waits on the readout
    begin_step("readout_stall");
    ready_mode = 2;
    start_trace(0, 1'b1);
    wait_offered(200_000.0);
    rises = probe_rises;
    expect_reg(STATUS, 32'h2, 32'h2);
    read_reg(PAIR_COUNT, count);
    #(3.0 * shot_len_of(0) * ADC_PERIOD);
    if (probe_rises != rises) fail("a shot started while the previous trace waited for trace_ready");
    expect_reg(STATUS, 32'h2, 32'h2);
    expect_reg(TRACE_COUNT, 32'd0);
    read_reg(PAIR_COUNT, pairs);
    if (pairs - count < 32'(3 * shot_len_of(0) - 20)) fail($sformatf("only %0d pairs read during the stall", pairs - count));
    ready_mode = 1;
    ready_percent = 30;
    wait_trace_done();
    finished = last_word_time;
    check_trace(0);
    check_irq(4'b0001);
    wait_rises(rises + 1, 20_000.0);
    if (probe_rises == rises) fail("no trace after the readout");
    else if (rise_time[rises % 1024] <= finished) fail("next trace started before the final word moved");
    write_reg(IRQ_STATUS, 32'h1);
    check_irq(4'b0000);
    write_reg(CTRL, 32'h2);
    trace_received_base = traces_received;
    wait_trace_done();
    wait_idle();
    expect_reg(TRACE_COUNT, 32'd2);
    probe_tail();
  endtask

  // Traces of one shot whose pulse outlasts the bins (PULSE_LEN between the bins' end and SHOT_LEN,
  // then at and above SHOT_LEN), each run twice. The trigger must fall PULSE_LEN samples after the
  // shot's first pair or at the shot's end, although the readout has begun by then, and the shot 0
  // of every trace that follows must see a rise.
  task automatic probe_tail();
    int pulses [3] = '{575, 588, 1000};
    int segment;
    int pulse;
    realtime due;
    real expected;
    begin_step("probe_tail");
    ready_mode = 0;
    segment = trace_field(2, 11);
    for (int i = 0; i < 3; i++) begin
      pulse = pulses[i];
      set_program_value(segment, PULSE_LEN, pulse);
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        offer_time = -1.0;
        start_trace(2);
        wait_trace_done();
        check_trace(2, 1'b0);
        if (probe_rises != trace_rise_base + 1) begin
          fail($sformatf("PULSE_LEN %0d: %0d trigger rises for one shot", pulse, probe_rises - trace_rise_base));
          continue;
        end

        expected = (pulse < shot_len_of(2) ? pulse : shot_len_of(2)) * ADC_PERIOD;
        due = rise_time[trace_rise_base % 1024] + expected;
        if (offer_time < rise_time[trace_rise_base % 1024] || offer_time > due) begin
          fail($sformatf("PULSE_LEN %0d: readout not begun before the trigger's fall", pulse));
        end
        if (due + 2.5 * core_period > $realtime) #(due + 2.5 * core_period - $realtime);
        if (probe_trigger !== 1'b0) begin
          fail($sformatf("PULSE_LEN %0d, SHOT_LEN %0d: probe_trigger still high %0.1f ns after the shot's first pair, expected to fall after %0.1f ns",
                         pulse, shot_len_of(2), $realtime - rise_time[trace_rise_base % 1024], expected));
        end else if (high_time[trace_rise_base % 1024] < expected - 2.5 * core_period ||
                     high_time[trace_rise_base % 1024] > expected + 2.5 * core_period) begin
          fail($sformatf("PULSE_LEN %0d: probe_trigger high for %0.1f ns, expected %0.1f ns", pulse,
                         high_time[trace_rise_base % 1024], expected));
        end
      end
    end
    set_program_value(segment, PULSE_LEN, info[4 + 16 * 2 + 3]);

    // two shots with the usual pulse after the longest one
    start_trace(0);
    wait_trace_done();
    check_trace(0);
  endtask

  // Shortest ADC reset at points around the final sample of the last bin of a one-shot trace, counted
  // from the trigger's rise, with trace_ready high and then held low for 6 us from the offer. The stream
  // restarts at sample 0 after each reset, so the voided attempt and a whole restarted shot give the
  // model's bins. Before each point a trace started in mid-stream refills the SRAMs with other bins, so
  // a bin that neither wrote shows.
  localparam int VOID_POINTS = 15;
  localparam int VOID_HELD_FROM = 10;
  int void_held_offsets [VOID_POINTS - VOID_HELD_FROM] = '{-2, 10, 22, 28, 34};

  task automatic void_last_bin();
    logic [31:0] voids_before;
    logic [31:0] voids_after;
    logic [31:0] status;
    realtime aim;
    realtime shot_start_time;
    string note;
    int last_sample;
    int offset;
    int rises;
    int traces;
    int restarts;
    int streamed;
    bit held;
    begin_step("void_last_bin");
    ready_mode = 0;
    last_sample = 64 * (trace_field(2, 10) + bins_of(2)) - 1;
    restarts = 0;
    streamed = 0;
    for (int point = 0; point < VOID_POINTS; point++) begin
      held = point >= VOID_HELD_FROM;
      offset = held ? void_held_offsets[point - VOID_HELD_FROM] : 6 * point - 14;

      // refill from wherever the stream stands
      wait_idle();
      rises = probe_rises;
      traces = traces_received;
      write_reg(CTRL, 32'h1);
      wait_rises(rises + 1, 20_000.0);
      write_reg(CTRL, 32'h0);
      wait_traces(traces + 1, 50_000.0);
      if (traces_received != traces + 1) fail("refill trace not streamed");
      else if (words_match(trace_start_index[traces % 64], 2, 1'b0)) fail("the refill trace gave the bins of the model");

      start_trace(2);
      read_reg(VOID_COUNT, voids_before);
      write_reg(IRQ_STATUS, 32'hF);
      if (held) ready_mode = 2;
      offer_time = -1.0;
      aim = rise_time[trace_rise_base % 1024] + (last_sample + offset) * ADC_PERIOD;
      if (aim < $realtime) begin
        fail($sformatf("offset %0d: too late to aim the ADC reset", offset));
        continue;
      end
      #(aim - $realtime);
      adc_rst_n = 1'b0;
      repeat (4) @(posedge adc_clk);
      release_adc_reset();
      if (held) begin
        wait_offered(50_000.0);
        #(6_000.0);
        ready_mode = 0;
      end
      wait_trace_done();
      #(2_000.0);

      rises = probe_rises - trace_rise_base;
      traces = traces_received - trace_received_base;
      read_reg(VOID_COUNT, voids_after);
      read_reg(IRQ_STATUS, status);
      note = held ? ", trace_ready held" : "";
      $display("void_last_bin: reset %0d samples from the last bin's final sample%s: %0d trigger rises, VOID_COUNT +%0d, %0d traces",
               offset, note, rises, voids_after - voids_before, traces);
      if (rises < 1 || rises > 2) begin
        fail($sformatf("offset %0d: %0d trigger rises for one shot and one void", offset, rises));
        continue;
      end
      if (voids_after - voids_before != 32'(rises - 1)) begin
        fail($sformatf("offset %0d: VOID_COUNT +%0d with %0d restarts", offset, voids_after - voids_before, rises - 1));
      end
      if (!status[1]) fail($sformatf("offset %0d: SHOT_VOID not set", offset));
      if (traces != 1) fail($sformatf("offset %0d: %0d traces streamed", offset, traces));
      if (probe_trigger !== 1'b0) fail($sformatf("offset %0d: probe_trigger high after the trace", offset));

      // the stream follows the final bin sample of the shot that it carries
      shot_start_time = rise_time[(trace_rise_base + rises - 1) % 1024];
      if (offer_time < shot_start_time + (last_sample + 1) * ADC_PERIOD) begin
        fail($sformatf("offset %0d: trace offered %0.1f ns after the %s first pair, before its bins end at %0.1f ns",
                       offset, offer_time - shot_start_time, rises == 2 ? "restarted shot's" : "shot's",
                       (last_sample + 1) * ADC_PERIOD));
      end
      if (rises == 2) begin
        restarts++;
        check_trace(2, 1'b1, trace_rise_base + 1);
      end else begin
        streamed++;
        check_trace(2, 1'b0);
      end
      write_reg(IRQ_STATUS, 32'hF);
    end
    $display("void_last_bin: %0d voids restarted the trace, %0d left the attempt to be streamed", restarts, streamed);
    if (restarts == 0 || streamed == 0) fail("the ADC resets did not straddle the end of the bins");
  endtask

  // the status of a transfer shows zero DC estimates once DC shift 0 has reached the adc domain
  task automatic expect_dc_cleared();
    wait_settings();
    refresh_adc_status();
    expect_reg(ADC_DC_X, 32'h0);
    expect_reg(ADC_DC_Y, 32'h0);
  endtask

  // pairs read since a core reset against the samples since it ended: none stale, none lost
  task automatic check_pair_flow(int released_rises);
    logic [31:0] first;
    logic [31:0] second;
    int first_rises;
    int second_rises;
    read_reg(PAIR_COUNT, first);
    first_rises = adc_rises - released_rises;
    #(2_000.0);
    read_reg(PAIR_COUNT, second);
    second_rises = adc_rises - released_rises;
    if (int'(first) > first_rises - 2) begin
      fail($sformatf("PAIR_COUNT %0d only %0d adc_clk rises after the reset", first, first_rises));
    end
    if (second_rises - int'(second) > first_rises - int'(first) + 3 ||
        second_rises - int'(second) < first_rises - int'(first) - 3) begin
      fail($sformatf("PAIR_COUNT went from %0d to %0d over %0d samples", first, second, second_rises - first_rises));
    end
  endtask

  // The sequencer reads the plan at the core_clk rise at which probe_trigger rises. A plan access raised
  // after reg_clk rise R reaches the SRAM about four core_clk cycles after R + 2 reg_clk periods, so each
  // access is raised from the reg_clk rise that brings it nearest the next shot's read. By turns it writes
  // the word being read with its own value, reads that word, or writes a word of step 200 and reads it
  // back, so that the trace and the access's own words show what each side got. Whether an access met
  // the read follows from the crossing timing of the register port, which the rise of its reg_ack must
  // match. The cycle that a met access waits does not move reg_ack at these clock periods, since its
  // acknowledge stays between the same two reg_clk rises.
  int plan_met = 0;
  int plan_unjudged = 0;

  task automatic plan_check(realtime raised, realtime acked, realtime read_at);
    realtime first_try;
    realtime performed;
    realtime expected;
    bit met;
    edge_near = 1'b0;
    first_try = rise_after(1'b1, core_performs(raised), 1);
    met = first_try > 0.0 && (first_try - read_at < 0.001 && read_at - first_try < 0.001);
    performed = met ? rise_after(1'b1, first_try, 1) : first_try;
    expected = ack_at(rise_after(1'b1, performed, 3));
    if (first_try < 0.0 || expected < 0.0) begin
      fail("clock history too short to judge a plan access");
    end else if (edge_near) begin
      plan_unjudged++;
    end else if (acked - expected > 0.001 || expected - acked > 0.001) begin
      fail($sformatf("plan access raised at %0.3f ns acknowledged at %0.3f ns, the crossing timing gives %0.3f ns (read at %0.3f ns)",
                     raised, acked, expected, read_at));
    end else if (met) begin
      plan_met++;
    end
  endtask

  task automatic plan_race(int trace);
    realtime predicted;
    realtime aim;
    realtime launch;
    realtime raised;
    realtime acked;
    logic [15:0] address;
    logic [31:0] word;
    logic [31:0] value;
    int segment;
    int step;
    int tone;
    int kind;
    int aimed;
    begin_step("plan_race");
    segment = trace_field(trace, 11);
    aimed = 0;
    for (int round = 0; round < 3; round++) begin
      start_trace(trace);
      for (int shot = 1; shot < shots_of(trace); shot++) begin
        wait_rises(trace_rise_base + shot, 20_000.0);
        predicted = rise_time[(trace_rise_base + shot - 1) % 1024] + shot_len_of(trace) * ADC_PERIOD;
        aim = predicted - 4.25 * core_period - 2.0 * REG_PERIOD;
        launch = reg_rise_time + REG_PERIOD * $floor((aim - reg_rise_time) / REG_PERIOD + 0.5);
        if (launch < $realtime + 2.0) begin
          fail($sformatf("shot %0d: too late to aim at its plan read", shot));
          continue;
        end
        step = step_of(trace, shot + 1);
        tone = (shot + round) % 4;
        address = PLAN + 16'(4 * step + tone);
        word = program_value(segment, address);
        kind = (shot + round) % 3;
        #(launch - 2.0 - $realtime);
        case (kind)
          0: write_reg(address, word);
          1: begin
            read_reg(address, value);
            if (value !== word) fail($sformatf("shot %0d: plan read of 0x%04h gave 0x%08h, expected 0x%08h", shot, address, value, word));
          end
          default: write_reg(PLAN + 16'(4 * 200 + tone), word ^ 32'h0001_0000);
        endcase
        raised = port_started;
        acked = ack_rise_time;
        aimed++;
        if (kind == 2) expect_reg(PLAN + 16'(4 * 200 + tone), word ^ 32'h0001_0000);
        wait_rises(trace_rise_base + shot + 1, 20_000.0);
        plan_check(raised, acked, probe_rise_at);
      end
      wait_trace_done();
      check_trace(trace);
    end
    $display("plan_race: %0d of %0d aimed accesses met the sequencer's read, %0d not judged", plan_met, aimed,
             plan_unjudged);
    if (plan_met == 0) fail("no plan access met the sequencer's read");
  endtask

  // RUN cleared as the final word of a trace is accepted. The sequencer is idle from the next core_clk
  // rise and starts another trace only if RUN is still 1 after that rise. The write's own rise comes
  // from the crossing timing of the register port, which its reg_ack confirms.
  int traces_base;
  real release_delay;

  task automatic run_at_idle();
    logic [31:0] bin_count;
    realtime raised;
    realtime acked;
    realtime effect;
    realtime idle_from;
    realtime expected;
    int traces;
    int rises;
    bit started;
    bit predicted;
    bit judged;
    int starts;
    int stops;
    int unjudged;
    begin_step("run_at_idle");
    wait_idle();
    write_reg(SHOTS, 32'd1);
    read_reg(BINS, bin_count);
    starts = 0;
    stops = 0;
    unjudged = 0;
    ready_mode = 3;
    for (int i = 0; i < 24; i++) begin
      hold_final = 1'b1;
      expect_words = 6 * int'(bin_count[10:0]);
      traces = traces_received;
      write_reg(CTRL, 32'h1);
      fork
        wait (trace_valid === 1'b1 && words_in_trace == expect_words - 1);
        #(50_000.0);
      join_any
      disable fork;
      if (trace_valid !== 1'b1) begin
        fail("no final word offered");
        break;
      end
      release_delay = 8.0 * i;
      fork
        write_reg(CTRL, 32'h0);
        begin
          #(release_delay);
          hold_final = 1'b0;
        end
      join
      raised = port_started;
      acked = ack_rise_time;
      traces_base = traces;
      fork
        wait (traces_received > traces_base);
        #(5_000.0);
      join_any
      disable fork;
      if (traces_received == traces) fail("final word not accepted");
      rises = last_word_rises;
      #(20.0);
      edge_near = 1'b0;
      effect = core_performs(raised);
      idle_from = rise_after(1'b1, last_word_time, 1);
      expected = ack_at(rise_after(1'b1, effect, 1));
      judged = !(effect < 0.0 || idle_from < 0.0 || expected < 0.0 || edge_near);
      predicted = effect - idle_from > 0.001;
      if (effect < 0.0 || idle_from < 0.0 || expected < 0.0) fail("clock history too short to judge the RUN write");
      else if (edge_near) unjudged++;
      else if (acked - expected > 0.001 || expected - acked > 0.001) begin
        fail($sformatf("CTRL write acknowledged at %0.3f ns, the crossing timing gives %0.3f ns", acked, expected));
      end

      #(1_500.0);
      started = probe_rises > rises;
      if (judged && started != predicted) begin
        fail($sformatf("RUN cleared at %0.3f ns, sequencer idle from %0.3f ns, trace started %b", effect, idle_from,
                       started));
      end
      if (started) begin
        starts++;
        wait_traces(traces + 2, 50_000.0);
        if (traces_received != traces + 2) fail("the trace started at the return to idle was not streamed");
        #(2_000.0);
        if (probe_rises != rises + 1) fail("more than one trace after RUN was cleared");
      end else begin
        stops++;
      end
      expect_reg(STATUS, 32'h0);
    end
    ready_mode = 0;
    $display("run_at_idle: %0d returns to idle started another trace, %0d did not, %0d not judged", starts, stops, unjudged);
    if (starts == 0 || stops == 0) fail("the RUN writes did not straddle the return to idle");
  endtask

  // SETTINGS_PENDING clears only once the adc domain holds every word written before
  task automatic settings_race();
    logic [31:0] gain;
    int target;
    begin_step("settings_race");

    // written while a transfer waits for the acknowledge of a stopped adc_clk
    write_reg(IRQ_STATUS, 32'hF);
    write_reg(ADC_DC_CTRL, 32'd10);
    wait_settings();
    read_reg(ADC_GAIN_X, gain);
    #(300.0);
    adc_clock_on = 1'b0;
    #(50.0);
    write_reg(ADC_GAIN_X, gain);
    write_reg(ADC_DC_CTRL, 32'h0);
    expect_reg(ADC_STATUS, 32'h1, 32'h3);
    repeat (70) @(posedge reg_clk);
    expect_reg(ADC_STATUS, 32'h3, 32'h3);
    check_irq(4'b0100);
    adc_clock_on = 1'b1;
    expect_dc_cleared();
    expect_reg(ADC_STATUS, 32'h0, 32'h3);
    write_reg(IRQ_STATUS, 32'h4);

    // Written in the cycle in which a status refresh starts. The refresh starts after reg_clk edge
    // 258 + 256 n counted from the reg reset, and a write raised after edge R acts after edge R + 2.
    for (int delta = -3; delta <= 3; delta++) begin
      write_reg(ADC_DC_CTRL, 32'd10);
      wait_settings();
      target = 256 * ((reg_edges + 38) / 256 + 1) + 2;
      wait (reg_edges == target - 2 + delta);
      #1.0;
      write_reg(ADC_DC_CTRL, 32'h0);
      expect_dc_cleared();
    end
    write_reg(ADC_DC_CTRL, 32'd10);
    wait_settings();
  endtask

  // clears of SHOT_VOID raised across the arrival of a void between traces: a void is never lost
  task automatic irq_clear_race();
    logic [31:0] status;
    logic [31:0] voids;
    int rises;
    int flagged;
    begin_step("irq_clear_race");
    read_reg(VOID_COUNT, voids);
    write_reg(IRQ_ENABLE, 32'h2);
    flagged = 0;
    for (int i = 0; i < 40; i++) begin
      write_reg(IRQ_STATUS, 32'hF);
      check_irq(4'b0000);
      rises = irq_rises;
      @(posedge adc_clk);
      #1.0;
      fork
        begin
          adc_rst_n = 1'b0;
          repeat (4) @(posedge adc_clk);
          release_adc_reset();
        end
        begin
          #(2.5 * i);
          write_reg(IRQ_STATUS, 32'h2);
        end
      join
      #(300.0);
      read_reg(IRQ_STATUS, status);
      if (status[1]) begin
        flagged++;
      end else if (irq_rises == rises) begin
        fail($sformatf("SHOT_VOID lost to a clear raised %0.1f ns after the ADC reset", 2.5 * i));
      end
    end
    $display("%0d of 40 voids flagged after their clear", flagged);
    if (flagged == 0 || flagged == 40) fail("the clears did not straddle the voids");
    expect_reg(VOID_COUNT, voids);
    write_reg(IRQ_STATUS, 32'hF);
    write_reg(IRQ_ENABLE, 32'hF);
  endtask

  // voids that only set SHOT_VOID: during the readout, and while a started trace waits for its first pair
  task automatic void_states(int trace);
    logic [31:0] voids;
    int rises;
    begin_step("void_states");
    ready_mode = 2;
    start_trace(trace);
    wait_offered(200_000.0);
    read_reg(VOID_COUNT, voids);
    write_reg(IRQ_STATUS, 32'hF);
    pulse_adc_reset();
    #(1_000.0);
    expect_reg(STATUS, 32'h2);
    ready_mode = 1;
    wait_trace_done();
    check_trace(trace, 1'b0);
    expect_reg(VOID_COUNT, voids);
    check_irq(4'b0011);
    write_reg(IRQ_STATUS, 32'hF);

    wait_idle();
    run_segment(trace_field(trace, 11));
    adc_clock_on = 1'b0;
    #(100.0);
    rises = probe_rises;
    write_reg(CTRL, {30'd0, trace_field(trace, 9) != 0, 1'b1});
    expect_reg(STATUS, 32'h1);
    adc_rst_n = 1'b0;
    #(300.0);
    expect_reg(STATUS, 32'h1);
    check_irq(4'b0010);
    if (probe_rises != rises) fail("a shot started without pairs");
    write_reg(IRQ_STATUS, 32'hF);
    adc_clock_on = 1'b1;
    repeat (4) @(posedge adc_clk);
    expect_words = 6 * bins_of(trace);
    trace_rise_base = probe_rises;
    trace_received_base = traces_received;
    release_adc_reset();
    wait_rises(trace_rise_base + 1, 20_000.0);
    write_reg(CTRL, {30'd0, trace_field(trace, 9) != 0, 1'b0});
    wait_trace_done();
    check_trace(trace);
    expect_reg(VOID_COUNT, voids);
    check_irq(4'b0001);
    write_reg(IRQ_STATUS, 32'hF);
  endtask

  // reg reset at each point of a settings transfer: the adc domain returns to the reg domain's defaults
  task automatic reg_cut_settings();
    logic [31:0] value;
    begin_step("reg_cut_settings");
    for (int i = 0; i < 16; i++) begin
      write_reg(ADC_DC_CTRL, 32'h0);
      expect_dc_cleared();
      cut_address = ADC_DC_CTRL;
      cut_data = 32'h0;
      cut_offset = 0.5 + 11.3 * i;
      cut_reset = 0;
      cut_access();
      expect_reg(ADC_DC_CTRL, 32'd10);
      wait_settings();
      refresh_adc_status();
      read_reg(ADC_DC_X, value);
      if (value == 0) fail($sformatf("DC shift 0 kept in the adc domain after a reg reset at %0.1f ns", cut_offset));
      expect_reg(ADC_STATUS, 32'h0, 32'h7);
    end
  endtask

  // reg reset at each point of a void's way to IRQ_STATUS
  task automatic event_cut();
    logic [31:0] status;
    begin_step("event_cut");
    for (int i = 0; i < 16; i++) begin
      // a reg reset alone raises no event, whatever state the event toggles hold
      pulse_reg_reset(4);
      #(300.0);
      check_irq(4'b0000);

      @(posedge adc_clk);
      #1.0;
      fork
        begin
          adc_rst_n = 1'b0;
          repeat (4) @(posedge adc_clk);
          release_adc_reset();
        end
        begin
          #(10.0 * i);
          pulse_reg_reset(4);
        end
      join
      #(300.0);

      // a void reaches IRQ_STATUS about 100 ns after the ADC reset, so from 130 ns on the reg reset follows it
      read_reg(IRQ_STATUS, status);
      if (i >= 13 && status[1]) fail($sformatf("SHOT_VOID kept through a reg reset %0.1f ns after the void", 10.0 * i));
      pulse_reg_reset(4);
      #(300.0);
      check_irq(4'b0000);
      pulse_adc_reset();
      #(300.0);
      check_irq(4'b0010);
      write_reg(IRQ_STATUS, 32'hF);
    end
  endtask

  // resets at each phase of the FIFO crossing: the ADC reset alone restarts the trace, which
  // must match, and after a core reset the pairs flow again with none stale and none lost
  task automatic fifo_resets(int trace);
    logic [31:0] voids;
    logic [31:0] status;
    int released;
    begin_step("fifo_resets");
    write_reg(CTRL, 32'h0);
    start_trace(trace, 1'b1);
    wait_rises(trace_rise_base + 1, 20_000.0);
    for (int i = 0; i < 8; i++) begin
      #(1_000.0);
      read_reg(VOID_COUNT, voids);
      @(posedge adc_clk);
      #(0.6 + 1.2 * i);
      adc_rst_n = 1'b0;
      repeat (4) @(posedge adc_clk);
      trace_rise_base = probe_rises;
      trace_received_base = traces_received;
      release_adc_reset();
      wait_trace_done();
      wait_rises(probe_rises + 1, 20_000.0);
      check_trace(trace);
      expect_reg(VOID_COUNT, voids + 1);
      read_reg(IRQ_STATUS, status);
      if (!status[1]) fail("SHOT_VOID not set by the ADC reset");
      write_reg(IRQ_STATUS, 32'h2);
    end

    for (int i = 0; i < 8; i++) begin
      @(posedge adc_clk);
      #(0.6 + 1.2 * i);
      pulse_core_reset(8);
      check_pair_flow(adc_rises);
    end

    for (int i = 0; i < 4; i++) begin
      @(posedge adc_clk);
      #(0.6 + 2.4 * i);
      fork
        pulse_reg_reset(4);
        begin
          fork
            pulse_core_reset(8);
            begin
              adc_rst_n = 1'b0;
              repeat (4) @(posedge adc_clk);
              release_adc_reset();
            end
          join
          released = adc_rises;
        end
      join
      check_pair_flow(released);
    end
  endtask

  // Plan accesses against the sequencer's preparation of a trace. A held final word is released at a chosen
  // core_clk rise, so the sequencer is idle from the next rise (idle below), reads the plan for the first step
  // and reads it again with the first pair, where probe_trigger rises. Each access is aimed so that its first
  // try at the SRAM (C + 2) falls 1 to 9 rises after idle, with the first pair as early as it can come or one
  // cycle later, a read and a write at each point. Its reg_ack is held to the bound and to the crossing
  // timing of the Register port section, which puts the SRAM access at C + 2 or C + 3.
  localparam int PREP_OFFSETS = 9;
  localparam int PREP_PHASES = 4;
  localparam int PREP_CALIBRATION = 10;

  // delay from P to the next core_clk rise; at 7.1 ns a core_clk rise lies just before P, so C comes latest
  real prep_phases [PREP_PHASES] = '{0.6, 2.7, 4.8, 7.1};
  real prep_bound;
  real prep_early_phase;
  real prep_late_phase;
  int prep_shot_first = 0;
  int prep_trials = 0;
  int prep_over = 0;
  int prep_late = 0;
  int prep_unjudged = 0;
  real prep_worst = 0.0;
  string prep_worst_at = "none";

  realtime adc_rise_time = 0;

  always @(posedge adc_clk) adc_rise_time = $realtime;

  function automatic real modulo(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  // centre of the longest circular run of one outcome over the calibration phases
  function automatic real run_centre(bit late [PREP_CALIBRATION], bit value);
    int best_start;
    int best_length;
    int length;
    best_start = 0;
    best_length = 0;
    for (int start = 0; start < PREP_CALIBRATION; start++) begin
      length = 0;
      while (length < PREP_CALIBRATION && late[(start + length) % PREP_CALIBRATION] == value) length++;
      if (length > best_length) begin
        best_length = length;
        best_start = start;
      end
    end
    if (best_length == 0) return -1.0;
    return modulo((best_start + (best_length - 1) / 2.0 + 0.5) * ADC_PERIOD / PREP_CALIBRATION, ADC_PERIOD);
  endfunction

  task automatic wait_final_word(output bit offered);
    fork
      wait (trace_valid === 1'b1 && words_in_trace == expect_words - 1);
      #(50_000.0);
    join_any
    disable fork;
    offered = trace_valid === 1'b1 && words_in_trace == expect_words - 1;
    if (!offered) fail("no final word offered");
  endtask

  // trace_ready is set half a nanosecond after each rise, so the word moves at rise moved
  task automatic release_final_word(realtime moved);
    #(moved - core_period + 0.25 - $realtime);
    hold_final = 1'b0;
    #(core_period);
    hold_final = 1'b1;
  endtask

  // rises from idle to the first shot's plan read
  task automatic first_shot_read(realtime moved, int rises, output int shot_read);
    realtime idle;
    shot_read = -1;
    wait_rises(rises + 1, 20_000.0);
    if (probe_rises == rises) begin
      fail("no probe_trigger after the release");
      return;
    end
    if (last_word_time - moved > 0.001 || moved - last_word_time > 0.001) begin
      fail($sformatf("final word moved at %0.3f ns, aimed at %0.3f ns", last_word_time, moved));
    end
    if (rise_index[rises % 1024] != step_of(2, 0)) fail($sformatf("probe_tone_index %0d", rise_index[rises % 1024]));
    idle = moved + core_period;
    shot_read = int'((probe_rise_at - idle) / core_period);
  endtask

  // a trace without an access, released at a chosen adc_clk phase
  task automatic prep_calibrate(real adc_phase, output int shot_read);
    realtime core_ref;
    realtime moved;
    realtime candidate;
    real error;
    real best_error;
    int rises;
    bit offered;
    shot_read = -1;
    wait_final_word(offered);
    if (!offered) return;
    #1.0;
    core_ref = core_edges[(core_edge_count - 1) % EDGES];
    best_error = ADC_PERIOD;
    for (int k = 3; k < 40; k++) begin
      candidate = core_ref + k * core_period;
      error = modulo(candidate - adc_rise_time - adc_phase + ADC_PERIOD / 2.0, ADC_PERIOD) - ADC_PERIOD / 2.0;
      if (error < 0.0) error = -error;
      if (error < best_error) begin
        best_error = error;
        moved = candidate;
      end
    end
    rises = probe_rises;
    release_final_word(moved);
    first_shot_read(moved, rises, shot_read);
  endtask

  task automatic prep_trial(int offset, int phase_index, bit late_pair, bit write);
    realtime core_ref;
    realtime first_rise;
    realtime launch;
    realtime passed;
    realtime next_core;
    realtime moved;
    realtime raised;
    realtime taken;
    realtime acked;
    realtime first_try;
    realtime performed;
    realtime expected;
    real phase;
    real stretch;
    real error;
    real best_error;
    real latency;
    logic [15:0] address;
    logic [31:0] word;
    logic [31:0] value;
    int tone;
    int rises;
    int shot_read;
    int first_offset;
    int wait_low;
    int wait_high;
    bit offered;
    string kind;
    string at;
    wait_final_word(offered);
    if (!offered) return;
    #1.0;
    phase = prep_phases[phase_index];

    // The first pair's cycle follows from the adc_clk phase at the release. That phase is fixed by the reg_clk
    // rise and the chosen delay, because a reg_clk period is two adc_clk periods, so reg_clk is stretched once
    // to move it.
    stretch = modulo((late_pair ? prep_late_phase : prep_early_phase) - (reg_rise_time + phase +
                     (2 - offset) * core_period - adc_rise_time), ADC_PERIOD);
    stretch_reg_clock(stretch);
    first_rise = $realtime + REG_PERIOD / 2.0 + stretch;

    // launch rise whose delay from P comes nearest the chosen one
    core_ref = core_edges[(core_edge_count - 1) % EDGES];
    best_error = core_period;
    for (int j = 1; j < 80; j++) begin
      passed = first_rise + (j + 2) * REG_PERIOD;
      next_core = core_ref + core_period * $ceil((passed - core_ref) / core_period);
      error = next_core - passed - phase;
      if (error < 0.0) error = -error;
      if (error < best_error) begin
        best_error = error;
        launch = first_rise + j * REG_PERIOD;
        moved = next_core + (2 - offset) * core_period;
      end
    end

    tone = (offset + phase_index) % 4;
    if (write) begin
      address = PLAN + 16'(4 * 200 + tone);
      word = $urandom;
    end else begin
      address = PLAN + 16'(4 * step_of(2, 0) + tone);
      word = program_value(trace_field(2, 11), address);
    end
    rises = probe_rises;
    fork
      begin
        #(launch - 2.0 - $realtime);
        if (write) write_reg(address, word);
        else read_reg(address, value);
      end
      release_final_word(moved);
    join
    raised = port_started;
    taken = port_taken;
    acked = ack_rise_time;
    if (raised - launch > 1.001 || raised - launch < 0.999) fail($sformatf("access raised at %0.3f ns", raised));
    if (!write && value !== word) fail($sformatf("plan read of 0x%04h gave 0x%08h, expected 0x%08h", address, value, word));
    first_shot_read(moved, rises, shot_read);
    if (write) expect_reg(address, word);
    #(200.0);

    // the SRAM access that the acknowledge implies under the crossing timing
    edge_near = 1'b0;
    first_try = rise_after(1'b1, core_performs(raised), 1);
    first_offset = int'((first_try - moved) / core_period) - 1;
    wait_low = -1;
    wait_high = -1;
    for (int w = 0; w <= 8; w++) begin
      performed = rise_after(1'b1, first_try, w);
      expected = ack_at(rise_after(1'b1, performed, 3));
      if (performed > 0.0 && expected > 0.0 && expected - acked < 0.001 && acked - expected < 0.001) begin
        if (wait_low < 0) wait_low = w;
        wait_high = w;
      end
    end
    latency = acked - taken;
    kind = write ? "write" : "read";
    passed = rise_after(1'b0, raised, 2);
    at = $sformatf("%s of 0x%04h, core_clk at P + %0.2f ns, first try idle + %0d, first shot read idle + %0d", kind,
                   address, rise_after(1'b1, passed, 1) - passed, first_offset, shot_read);
    $display("prep_sweep: %s: ack %0.3f ns (%0.2f reg_clk, %0.2f core_clk), SRAM access C + %0d to C + %0d%s", at,
             latency, latency / REG_PERIOD, latency / core_period, wait_low + 2, wait_high + 2,
             latency > prep_bound + 0.001 ? ", past the bound" : "");
    prep_trials++;

    if (first_offset != offset) fail($sformatf("first try at idle + %0d, aimed at idle + %0d", first_offset, offset));
    if (shot_read != prep_shot_first + int'(late_pair)) begin
      fail($sformatf("first shot read at idle + %0d, aimed at idle + %0d", shot_read, prep_shot_first + int'(late_pair)));
    end
    if (latency > prep_worst) begin
      prep_worst = latency;
      prep_worst_at = at;
    end
    if (latency > prep_bound + 0.001) prep_over++;
    if (edge_near) prep_unjudged++;
    else if (wait_low < 0) fail($sformatf("%s: ack at %0.3f ns fits no SRAM access from C + 2 to C + 10", at, acked));
    else if (wait_low > 1) prep_late++;
  endtask

  task automatic test_plan_prep();
    bit late [PREP_CALIBRATION];
    int shot_read [PREP_CALIBRATION];
    setup_case("collisions");
    begin_step("prep_sweep");
    run_segment(trace_field(2, 11));
    write_reg(SHOTS, 32'd1);
    expect_words = 6 * bins_of(2);
    ready_mode = 3;
    hold_final = 1'b1;
    write_reg(CTRL, 32'h1);
    release_adc_reset();
    prep_bound = 6 * REG_PERIOD + 6 * core_period;

    // adc_clk phases at the release that give each case of the first pair, from traces without an access
    prep_shot_first = 1000;
    for (int i = 0; i < PREP_CALIBRATION; i++) begin
      prep_calibrate((i + 0.5) * ADC_PERIOD / PREP_CALIBRATION, shot_read[i]);
      if (shot_read[i] >= 0 && shot_read[i] < prep_shot_first) prep_shot_first = shot_read[i];
    end
    for (int i = 0; i < PREP_CALIBRATION; i++) begin
      $display("prep_sweep: release at adc_clk phase %0.2f ns, first shot read idle + %0d",
               (i + 0.5) * ADC_PERIOD / PREP_CALIBRATION, shot_read[i]);
      late[i] = shot_read[i] != prep_shot_first;
      if (shot_read[i] != prep_shot_first && shot_read[i] != prep_shot_first + 1) begin
        fail($sformatf("first shot read at idle + %0d", shot_read[i]));
      end
    end
    prep_early_phase = run_centre(late, 1'b0);
    prep_late_phase = run_centre(late, 1'b1);
    $display("prep_sweep: first shot read at idle + %0d from adc_clk phase %0.2f ns, at idle + %0d from %0.2f ns",
             prep_shot_first, prep_early_phase, prep_shot_first + 1, prep_late_phase);
    if (prep_early_phase < 0.0 || prep_late_phase < 0.0) begin
      fail("the release phases did not give both cases of the first pair");
      return;
    end

    for (int p = 0; p < PREP_PHASES; p++) begin
      for (int offset = 1; offset <= PREP_OFFSETS; offset++) begin
        for (int late_pair = 0; late_pair < 2; late_pair++) begin
          prep_trial(offset, p, late_pair[0], 1'b0);
          prep_trial(offset, p, late_pair[0], 1'b1);
        end
      end
    end

    $display("prep_sweep: %0d accesses, worst ack %0.3f ns after the port took the request (%0.2f reg_clk, %0.2f core_clk), bound %0.3f ns",
             prep_trials, prep_worst, prep_worst / REG_PERIOD, prep_worst / core_period, prep_bound);
    $display("prep_sweep: worst at the %s", prep_worst_at);
    $display("FIGURE plan_prep_ack_ns %0.3f", prep_worst);
    if (prep_trials != 4 * PREP_PHASES * PREP_OFFSETS) fail($sformatf("%0d of %0d accesses made", prep_trials,
                                                                      4 * PREP_PHASES * PREP_OFFSETS));
    if (prep_over > 0) fail($sformatf("%0d plan accesses acknowledged past the bound of %0.3f ns", prep_over, prep_bound));
    if (prep_late > 0) fail($sformatf("%0d plan accesses performed after C + 3", prep_late));
    if (prep_unjudged > 0) fail($sformatf("%0d crossings not judged, clock edges within 2 ps", prep_unjudged));
    ready_mode = 0;
    write_reg(CTRL, 32'h0);
  endtask

  // watchdog
  initial begin
    #(4_000_000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core_clk %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": test_workload();
      "consistency": test_consistency();
      "drift": test_drift();
      "drift_void": test_drift_void();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "reset_reg": test_reset_reg();
      "reset_sweep": test_reset_sweep();
      "settings": test_settings();
      "collisions": test_collisions();
      "stall": test_stall();
      "plan_prep": test_plan_prep();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge reg_clk);
    $display("%0d register accesses, %0d traces streamed, %0d errors", access_count, traces_received, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
