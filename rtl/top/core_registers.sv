module core_registers (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             event_rst_n,
  input  logic             scan_en,

  input  logic             request,
  output logic             ack,
  input  logic [15:0]      access_addr,
  input  logic             access_write,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      rdata,

  output logic             plan_request,
  output logic [9:0]       plan_addr,
  output logic             plan_write,
  output logic [31:0]      plan_wdata,
  input  logic             plan_grant,
  input  logic [31:0]      plan_rdata,

  output logic             run,
  output logic             drift_en,
  output logic [23:0]      shot_len,
  output logic [15:0]      pulse_len,
  output logic [15:0]      leak_start,
  output logic [11:0]      leak_half,
  output logic [11:0]      acq_bin,
  output logic [10:0]      bin_count,
  output logic [14:0]      shots,
  output logic [7:0]       step_first,
  output logic [8:0]       step_count,
  output logic [3:0]       drift_shift,
  output logic             drift_pol,
  output logic [3:0]       kp_shift,
  output logic [3:0]       ki_shift,
  output logic             drift_clear,

  input  logic             busy,
  input  logic             readout,
  input  logic [3:0][31:0] drift_corr,
  input  logic [7:0]       drift_latency,
  input  logic             pair_read,
  input  logic             trace_done,
  input  logic             void_seen,
  input  logic             void_restart,

  output logic             trace_done_toggle,
  output logic             void_toggle
);

  logic request_sync;

  sync_cell u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // access sequence
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_PLAN,
    ACCESS_PLAN_DATA,
    ACCESS_PLAN_HOLD,
    ACCESS_ACK
  } access_state_t;

  access_state_t state;
  logic          plan_space;
  logic          register_access;
  logic          register_write;
  logic [31:0]   register_rdata;
  logic          rdata_load;
  logic          rdata_clk;

  assign plan_space      = access_addr[15:10] == 6'b000100;
  assign register_access = state == ACCESS_IDLE && request_sync && !plan_space;
  assign register_write  = register_access && access_write;
  assign rdata_load      = (register_access || state == ACCESS_PLAN_HOLD) && !access_write;

  assign plan_addr  = access_addr[9:0];
  assign plan_write = access_write;
  assign plan_wdata = access_wdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= ACCESS_IDLE;
      ack          <= 1'b0;
      plan_request <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            if (plan_space) begin
              plan_request <= 1'b1;
              state        <= ACCESS_PLAN;
            end else begin
              state <= ACCESS_ACK;
            end
          end
        end
        ACCESS_PLAN: begin
          if (plan_grant) begin
            plan_request <= 1'b0;
            state        <= ACCESS_PLAN_DATA;
          end
        end
        ACCESS_PLAN_DATA: begin
          state <= ACCESS_PLAN_HOLD;
        end
        ACCESS_PLAN_HOLD: begin
          state <= ACCESS_ACK;
        end
        ACCESS_ACK: begin
          // a request withdrawn by a reg reset gets no acknowledge
          if (request_sync) begin
            ack <= 1'b1;
          end else begin
            ack   <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // read data held for the reg domain, no reset
  clock_gate u_rdata_gate (
    .clk     (core_clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= register_access ? register_rdata : plan_rdata;
  end

  // registers
  logic [31:0] pair_count;
  logic [31:0] trace_count;
  logic [31:0] void_count;

  always_comb begin
    case (access_addr)
      16'h0100: register_rdata = {30'd0, drift_en, run};
      16'h0101: register_rdata = {30'd0, readout, busy};
      16'h0102: register_rdata = {8'd0, shot_len};
      16'h0103: register_rdata = {16'd0, pulse_len};
      16'h0104: register_rdata = {16'd0, leak_start};
      16'h0105: register_rdata = {20'd0, leak_half};
      16'h0106: register_rdata = {20'd0, acq_bin};
      16'h0107: register_rdata = {21'd0, bin_count};
      16'h0108: register_rdata = {17'd0, shots};
      16'h0109: register_rdata = {24'd0, step_first};
      16'h010a: register_rdata = {23'd0, step_count};
      16'h010b: register_rdata = {16'd0, ki_shift, kp_shift, 3'd0, drift_pol, drift_shift};
      16'h0110: register_rdata = drift_corr[0];
      16'h0111: register_rdata = drift_corr[1];
      16'h0112: register_rdata = drift_corr[2];
      16'h0113: register_rdata = drift_corr[3];
      16'h0114: register_rdata = {24'd0, drift_latency};
      16'h0115: register_rdata = pair_count;
      16'h0116: register_rdata = trace_count;
      16'h0117: register_rdata = void_count;
      default:  register_rdata = '0;
    endcase
  end

  logic [10:0] write_select;
  logic [9:0]  write_clk;

  for (genvar index = 0; index < 11; index++) begin : g_select
    assign write_select[index] = register_write && access_addr == 16'h0102 + 16'(index);
  end

  // the gate also opens during reset, so the reset value loads on a clock
  // edge even where the reset pin never toggles in simulation
  for (genvar index = 0; index < 10; index++) begin : g_write
    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (write_select[index] | !core_rst_n),
      .scan_en (scan_en),
      .gclk    (write_clk[index])
    );
  end

  always_ff @(posedge write_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_len <= 24'd67584;
    end else begin
      shot_len <= access_wdata[23:0];
    end
  end

  always_ff @(posedge write_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_len <= 16'd64;
    end else begin
      pulse_len <= access_wdata[15:0];
    end
  end

  always_ff @(posedge write_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      leak_start <= 16'd128;
    end else begin
      leak_start <= access_wdata[15:0];
    end
  end

  always_ff @(posedge write_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      leak_half <= 12'd256;
    end else begin
      leak_half <= access_wdata[11:0];
    end
  end

  always_ff @(posedge write_clk[4] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acq_bin <= 12'd16;
    end else begin
      acq_bin <= access_wdata[11:0];
    end
  end

  always_ff @(posedge write_clk[5] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_count <= 11'd1024;
    end else begin
      bin_count <= access_wdata[10:0];
    end
  end

  always_ff @(posedge write_clk[6] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shots <= 15'd16;
    end else begin
      shots <= access_wdata[14:0];
    end
  end

  always_ff @(posedge write_clk[7] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_first <= 8'd0;
    end else begin
      step_first <= access_wdata[7:0];
    end
  end

  always_ff @(posedge write_clk[8] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_count <= 9'd256;
    end else begin
      step_count <= access_wdata[8:0];
    end
  end

  always_ff @(posedge write_clk[9] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drift_shift <= 4'd8;
      drift_pol   <= 1'b0;
      kp_shift    <= 4'd2;
      ki_shift    <= 4'd4;
    end else begin
      drift_shift <= access_wdata[3:0];
      drift_pol   <= access_wdata[4];
      kp_shift    <= access_wdata[11:8];
      ki_shift    <= access_wdata[15:12];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run         <= 1'b0;
      drift_en    <= 1'b0;
      drift_clear <= 1'b0;
    end else begin
      if (register_write && access_addr == 16'h0100) begin
        run      <= access_wdata[0];
        drift_en <= access_wdata[1];
      end
      drift_clear <= write_select[10] & access_wdata[0];
    end
  end

  // event counts
  event_counter u_pair_count (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .count      (pair_read),
    .value      (pair_count)
  );

  event_counter u_trace_count (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .count      (trace_done),
    .value      (trace_count)
  );

  event_counter u_void_count (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .count      (void_restart),
    .value      (void_count)
  );

  // event toggles for the reg domain, kept through a core reset so that it
  // never shows as an event there
  always_ff @(posedge core_clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      trace_done_toggle <= 1'b0;
      void_toggle       <= 1'b0;
    end else begin
      if (trace_done) begin
        trace_done_toggle <= !trace_done_toggle;
      end
      if (void_seen) begin
        void_toggle <= !void_toggle;
      end
    end
  end

endmodule
