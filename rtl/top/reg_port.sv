module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        core_request,
  input  logic        core_ack,
  output logic [15:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] core_rdata,

  output logic        adc_request,
  input  logic        adc_ack,
  output logic [35:0] adc_settings,
  input  logic [63:0] adc_status,
  input  logic        adc_running,

  input  logic        trace_done_toggle,
  input  logic        void_toggle
);

  localparam logic [31:0] BLOCK_ID = 32'hc07d0100;

  // crossing controls
  logic core_ack_sync;
  logic adc_ack_sync;
  logic adc_running_sync;
  logic trace_done_sync;
  logic void_sync;

  // a cut access may still be acknowledged, so both acknowledges count as high until seen low
  sync_cell #(.RESET_VALUE(1'b1)) u_core_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_adc_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (adc_ack),
    .q     (adc_ack_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_adc_running_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (adc_running),
    .q     (adc_running_sync)
  );

  sync_cell u_trace_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (trace_done_toggle),
    .q     (trace_done_sync)
  );

  sync_cell u_void_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (void_toggle),
    .q     (void_sync)
  );

  // port handshake
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        accept;
  logic        core_space;
  logic        local_access;
  logic        local_write;
  logic        core_done;
  logic        rdata_load;
  logic [31:0] local_rdata;
  logic        hold_clk;
  logic        rdata_clk;

  assign accept       = port_state == PORT_IDLE && reg_req && !core_ack_sync;
  assign core_space   = access_addr[15:8] == 8'h01 || access_addr[15:10] == 6'b000100;
  assign local_access = port_state == PORT_DECODE && !core_space;
  assign local_write  = local_access && access_write;
  assign core_done    = port_state == PORT_CORE && core_ack_sync;
  assign rdata_load   = (local_access || core_done) && !access_write;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state   <= PORT_IDLE;
      reg_ack      <= 1'b0;
      core_request <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (core_space) begin
            core_request <= 1'b1;
            port_state   <= PORT_CORE;
          end else begin
            reg_ack    <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        PORT_CORE: begin
          if (core_ack_sync) begin
            core_request <= 1'b0;
            reg_ack      <= 1'b1;
            port_state   <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // held access words, no reset, so a cut access lands whole or not at all
  clock_gate u_hold_gate (
    .clk     (reg_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_addr  <= reg_addr;
    access_write <= reg_write;
    access_wdata <= reg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= local_access ? local_rdata : core_rdata;
  end

  // reg-domain registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [15:0] gain_x;
  logic [15:0] gain_y;
  logic [3:0]  dc_ctrl;
  logic [23:0] dc_x;
  logic [23:0] dc_y;
  logic [15:0] pairs_lost;
  logic        settings_pending;
  logic        clock_missing;
  logic        adc_in_reset;
  logic        settings_write;
  logic [3:0]  irq_set;
  logic        gain_x_clk;
  logic        gain_y_clk;

  assign adc_in_reset   = !adc_running_sync;
  assign settings_write = local_write && (access_addr == 16'h0010 || access_addr == 16'h0011 || access_addr == 16'h0012);

  always_comb begin
    case (access_addr)
      16'h0000: local_rdata = BLOCK_ID;
      16'h0001: local_rdata = {28'd0, irq_status};
      16'h0002: local_rdata = {28'd0, irq_enable};
      16'h0010: local_rdata = {16'd0, gain_x};
      16'h0011: local_rdata = {16'd0, gain_y};
      16'h0012: local_rdata = {28'd0, dc_ctrl};
      16'h0013: local_rdata = {29'd0, adc_in_reset, clock_missing, settings_pending};
      16'h0014: local_rdata = {{8{dc_x[23]}}, dc_x};
      16'h0015: local_rdata = {{8{dc_y[23]}}, dc_y};
      16'h0016: local_rdata = {16'd0, pairs_lost};
      default:  local_rdata = '0;
    endcase
  end

  // the gate also opens during reset, so the reset value loads on a clock
  // edge even where the reset pin never toggles in simulation
  clock_gate u_gain_x_gate (
    .clk     (reg_clk),
    .enable  ((local_write && access_addr == 16'h0010) | !reg_rst_n),
    .scan_en (scan_en),
    .gclk    (gain_x_clk)
  );

  clock_gate u_gain_y_gate (
    .clk     (reg_clk),
    .enable  ((local_write && access_addr == 16'h0011) | !reg_rst_n),
    .scan_en (scan_en),
    .gclk    (gain_y_clk)
  );

  always_ff @(posedge gain_x_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      gain_x <= 16'h4000;
    end else begin
      gain_x <= access_wdata[15:0];
    end
  end

  always_ff @(posedge gain_y_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      gain_y <= 16'h4000;
    end else begin
      gain_y <= access_wdata[15:0];
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq_enable <= '0;
      dc_ctrl    <= 4'd10;
      irq_status <= '0;
    end else begin
      if (local_write && access_addr == 16'h0002) begin
        irq_enable <= access_wdata[3:0];
      end
      if (local_write && access_addr == 16'h0012) begin
        dc_ctrl <= access_wdata[3:0];
      end
      if (local_write && access_addr == 16'h0001) begin
        irq_status <= (irq_status & ~access_wdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
    end
  end

  assign reg_irq = |(irq_status & irq_enable);

  // events from the core
  logic trace_done_seen;
  logic void_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      trace_done_seen <= 1'b0;
      void_seen       <= 1'b0;
    end else begin
      trace_done_seen <= trace_done_sync;
      void_seen       <= void_sync;
    end
  end

  // adc settings and status transfer
  typedef enum logic [1:0] {
    ADC_IDLE,
    ADC_REQUEST,
    ADC_RELEASE
  } adc_state_t;

  adc_state_t  adc_state;
  logic        resend;
  logic        written_since;
  logic [7:0]  refresh_count;
  logic        refresh_due;
  logic [5:0]  wait_count;
  logic        adc_start;
  logic        adc_done;
  logic        running_seen;
  logic        lost_grew;
  logic        status_clk;
  logic        settings_clk;

  assign adc_start = adc_state == ADC_IDLE && !adc_ack_sync && !adc_in_reset && (settings_pending || resend || refresh_due);
  assign adc_done  = adc_state == ADC_REQUEST && adc_ack_sync;
  assign lost_grew = adc_done && adc_status[63:48] != pairs_lost && adc_status[63:48] != 16'd0;

  assign irq_set = {lost_grew,
                    (adc_state == ADC_REQUEST ? !adc_ack_sync : adc_state == ADC_RELEASE && adc_ack_sync) &&
                      !adc_in_reset && wait_count == 6'd63 && !clock_missing,
                    void_sync ^ void_seen,
                    trace_done_sync ^ trace_done_seen};

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      adc_state        <= ADC_IDLE;
      adc_request      <= 1'b0;
      settings_pending <= 1'b0;
      written_since    <= 1'b0;
      resend           <= 1'b1;
      refresh_count    <= '0;
      refresh_due      <= 1'b0;
      wait_count       <= '0;
      clock_missing    <= 1'b0;
      running_seen     <= 1'b1;
    end else begin
      refresh_count <= refresh_count + 8'd1;
      if (refresh_count == 8'hff) begin
        refresh_due <= 1'b1;
      end

      // an adc reset leaves the defaults behind, so send the settings again
      running_seen <= adc_running_sync;
      if (adc_running_sync && !running_seen) begin
        resend <= 1'b1;
      end

      if (settings_write) begin
        settings_pending <= 1'b1;
        written_since    <= 1'b1;
      end

      case (adc_state)
        ADC_IDLE: begin
          if (adc_start) begin
            adc_request <= 1'b1;
            adc_state   <= ADC_REQUEST;
            refresh_due <= 1'b0;
            wait_count  <= '0;
            if (!settings_write) begin
              written_since <= 1'b0;
            end
            if (adc_running_sync && running_seen) begin
              resend <= 1'b0;
            end
          end
        end
        ADC_REQUEST: begin
          if (adc_ack_sync) begin
            adc_request   <= 1'b0;
            adc_state     <= ADC_RELEASE;
            wait_count    <= '0;
            clock_missing <= 1'b0;
            if (!written_since && !settings_write) begin
              settings_pending <= 1'b0;
            end
          end else if (!adc_in_reset) begin
            if (wait_count == 6'd63) begin
              clock_missing <= 1'b1;
            end else begin
              wait_count <= wait_count + 6'd1;
            end
          end
        end
        // a clock that stops before the acknowledge falls is missed as well
        ADC_RELEASE: begin
          if (!adc_ack_sync) begin
            adc_state     <= ADC_IDLE;
            clock_missing <= 1'b0;
          end else if (!adc_in_reset) begin
            if (wait_count == 6'd63) begin
              clock_missing <= 1'b1;
            end else begin
              wait_count <= wait_count + 6'd1;
            end
          end
        end
        default: begin
          adc_state <= ADC_IDLE;
        end
      endcase
    end
  end

  // settings words held for the transfer, no reset
  clock_gate u_settings_gate (
    .clk     (reg_clk),
    .enable  (adc_start),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    adc_settings <= {dc_ctrl, gain_y, gain_x};
  end

  clock_gate u_status_gate (
    .clk     (reg_clk),
    .enable  (adc_done | !reg_rst_n),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      dc_x       <= '0;
      dc_y       <= '0;
      pairs_lost <= '0;
    end else begin
      dc_x       <= adc_status[23:0];
      dc_y       <= adc_status[47:24];
      pairs_lost <= adc_status[63:48];
    end
  end

endmodule
