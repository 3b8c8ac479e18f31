module drift_tracker (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             clear,
  input  logic [3:0]       kp_shift,
  input  logic [3:0]       ki_shift,
  input  logic [3:0]       drift_valid,
  input  logic [3:0][63:0] drift_meas,
  output logic [3:0][31:0] drift_corr,
  output logic [7:0]       latency
);

  // cycle stamps for the latency figure
  logic [4:0] now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 5'd1;
    end
  end

  // input register per partition
  logic [3:0]       pending;
  logic [3:0][63:0] meas_q;
  logic [3:0][4:0]  stamp_q;
  logic [3:0]       grant;

  for (genvar tone = 0; tone < 4; tone++) begin : g_input
    logic        input_clk;
    logic [63:0] meas_hold;
    logic [4:0]  stamp_hold;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (drift_valid[tone]),
      .scan_en (scan_en),
      .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
      meas_hold  <= drift_meas[tone];
      stamp_hold <= now;
    end

    assign meas_q[tone]  = meas_hold;
    assign stamp_q[tone] = stamp_hold;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pending[tone] <= 1'b0;
      end else if (drift_valid[tone]) begin
        pending[tone] <= enable;
      end else if (grant[tone]) begin
        pending[tone] <= 1'b0;
      end
    end
  end

  // arbitration, lowest tone first
  logic [1:0]  select;
  logic [63:0] selected;
  logic        pick_valid;
  logic [6:0]  pick_tag;
  logic        pick_clk;

  always_comb begin
    select = 2'd0;
    grant  = '0;
    if (pending[0]) begin
      select   = 2'd0;
      grant[0] = 1'b1;
    end else if (pending[1]) begin
      select   = 2'd1;
      grant[1] = 1'b1;
    end else if (pending[2]) begin
      select   = 2'd2;
      grant[2] = 1'b1;
    end else if (pending[3]) begin
      select   = 2'd3;
      grant[3] = 1'b1;
    end
  end

  assign selected = meas_q[select];

  // three multiplies instead of four, with Pr = Ai*(Bi+Bq) - Bq*(Ai-Aq)
  // and Pi = Ai*(Bi+Bq) - Bi*(Ai+Aq)
  logic signed [15:0] pick_a_i;
  logic signed [15:0] pick_a_q;
  logic signed [15:0] pick_b_i;
  logic signed [15:0] pick_b_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |pending;
    end
  end

  clock_gate u_pick_gate (
    .clk     (core_clk),
    .enable  (|pending),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_tag <= {select, stamp_q[select]};
    pick_a_i <= selected[15:0];
    pick_a_q <= selected[31:16];
    pick_b_i <= selected[47:32];
    pick_b_q <= selected[63:48];
  end

  // multiplier operands
  logic               operand_valid;
  logic [6:0]         operand_tag;
  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_b_i;
  logic signed [15:0] operand_b_q;
  logic signed [16:0] operand_b_sum;
  logic signed [16:0] operand_a_sum;
  logic signed [16:0] operand_a_diff;
  logic               operand_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pick_valid;
    end
  end

  clock_gate u_operand_gate (
    .clk     (core_clk),
    .enable  (pick_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_tag    <= pick_tag;
    operand_a_i    <= pick_a_i;
    operand_b_i    <= pick_b_i;
    operand_b_q    <= pick_b_q;
    operand_b_sum  <= 17'(pick_b_i) + 17'(pick_b_q);
    operand_a_sum  <= 17'(pick_a_i) + 17'(pick_a_q);
    operand_a_diff <= 17'(pick_a_i) - 17'(pick_a_q);
  end

  // products in carry-save form
  logic        partial_valid;
  logic [6:0]  partial_tag;
  logic [32:0] partial_shared_sum;
  logic [32:0] partial_shared_carry;
  logic [32:0] partial_real_sum;
  logic [32:0] partial_real_carry;
  logic [32:0] partial_imag_sum;
  logic [32:0] partial_imag_carry;
  logic [32:0] shared_row_sum;
  logic [32:0] shared_row_carry;
  logic [32:0] real_row_sum;
  logic [32:0] real_row_carry;
  logic [32:0] imag_row_sum;
  logic [32:0] imag_row_carry;
  logic        partial_clk;

  carry_save_multiplier u_shared_multiplier (
    .a     (operand_a_i),
    .b     (operand_b_sum),
    .sum   (shared_row_sum),
    .carry (shared_row_carry)
  );

  carry_save_multiplier u_real_multiplier (
    .a     (operand_b_q),
    .b     (operand_a_diff),
    .sum   (real_row_sum),
    .carry (real_row_carry)
  );

  carry_save_multiplier u_imag_multiplier (
    .a     (operand_b_i),
    .b     (operand_a_sum),
    .sum   (imag_row_sum),
    .carry (imag_row_carry)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  clock_gate u_partial_gate (
    .clk     (core_clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_tag          <= operand_tag;
    partial_shared_sum   <= shared_row_sum;
    partial_shared_carry <= shared_row_carry;
    partial_real_sum     <= real_row_sum;
    partial_real_carry   <= real_row_carry;
    partial_imag_sum     <= imag_row_sum;
    partial_imag_carry   <= imag_row_carry;
  end

  // products
  logic               product_valid;
  logic [6:0]         product_tag;
  logic signed [32:0] product_shared;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;
  logic               product_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  clock_gate u_product_gate (
    .clk     (core_clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_tag    <= partial_tag;
    product_shared <= partial_shared_sum + partial_shared_carry;
    product_real   <= partial_real_sum + partial_real_carry;
    product_imag   <= partial_imag_sum + partial_imag_carry;
  end

  // sums, scaling and the half-turn pre-rotation of the vectoring; the
  // negated words come from their own sums, as -(a >>> 8) = (255 - a) >>> 8,
  // to keep an incrementer out of this stage
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic signed [32:0] real_negated;
  logic signed [32:0] imag_negated;
  logic               vector_valid;
  logic [6:0]         vector_tag;
  logic signed [25:0] vector_x;
  logic signed [25:0] vector_y;
  logic signed [15:0] vector_z;
  logic               sign_fill;
  logic               sign_sum;
  logic               sign_x;
  logic               sign_select_x;
  logic               sign_select_y;
  logic               vector_clk;

  assign real_sum     = product_shared - product_real;
  assign imag_sum     = product_shared - product_imag;
  assign real_negated = product_real - product_shared + 33'sd255;
  assign imag_negated = product_imag - product_shared + 33'sd255;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= product_valid;
    end
  end

  clock_gate u_vector_gate (
    .clk     (core_clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_tag <= product_tag;
    if (real_sum[32]) begin
      vector_x    <= 26'(real_negated >>> 8);
      vector_y    <= 26'(imag_negated >>> 8);
      vector_z    <= 16'sh8000;
      sign_fill   <= imag_negated[32];
      sign_sum    <= imag_negated[32];
      sign_x      <= imag_negated[32];
      sign_select_x <= imag_negated[32];
      sign_select_y <= imag_negated[32];
    end else begin
      vector_x    <= 26'(real_sum >>> 8);
      vector_y    <= 26'(imag_sum >>> 8);
      vector_z    <= 16'sh0000;
      sign_fill   <= imag_sum[32];
      sign_sum    <= imag_sum[32];
      sign_x      <= imag_sum[32];
      sign_select_x <= imag_sum[32];
      sign_select_y <= imag_sum[32];
    end
  end

  // cordic, two iterations per stage
  logic               stage_valid [8];
  logic [6:0]         stage_tag [8];
  logic signed [25:0] stage_x [8];
  logic signed [25:0] stage_y [8];
  logic signed [15:0] stage_z [8];
  logic [4:0]         stage_sign [8];

  assign stage_valid[0] = vector_valid;
  assign stage_tag[0]   = vector_tag;
  assign stage_x[0]     = vector_x;
  assign stage_y[0]     = vector_y;
  assign stage_z[0]     = vector_z;
  assign stage_sign[0]  = {sign_select_y, sign_select_x, sign_x, sign_sum, sign_fill};

  for (genvar index = 0; index < 7; index++) begin : g_cordic
    cordic_stage #(
      .ITERATION (2 * index),
      .TAG_WIDTH (7)
    ) u_stage (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (stage_valid[index]),
      .in_tag     (stage_tag[index]),
      .in_x       (stage_x[index]),
      .in_y       (stage_y[index]),
      .in_z       (stage_z[index]),
      .in_sign    (stage_sign[index]),
      .out_valid  (stage_valid[index+1]),
      .out_tag    (stage_tag[index+1]),
      .out_x      (stage_x[index+1]),
      .out_y      (stage_y[index+1]),
      .out_z      (stage_z[index+1]),
      .out_sign   (stage_sign[index+1])
    );
  end

  // loop filter
  logic        filter_valid;
  logic [1:0]  filter_tone;
  logic [4:0]  filter_stamp;
  logic [31:0] filter_corr;

  loop_filter #(
    .TAG_WIDTH (5)
  ) u_loop_filter (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .clear      (clear),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .in_valid   (stage_valid[7]),
    .in_tone    (stage_tag[7][6:5]),
    .in_tag     (stage_tag[7][4:0]),
    .in_angle   (stage_z[7]),
    .out_valid  (filter_valid),
    .out_tone   (filter_tone),
    .out_tag    (filter_stamp),
    .out_corr   (filter_corr)
  );

  // output register per partition, its gate also open during reset so that
  // the reset value loads on a clock edge even where the reset pin never
  // toggles in simulation
  for (genvar tone = 0; tone < 4; tone++) begin : g_output
    logic        output_clk;
    logic [31:0] corr_q;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (clear | (filter_valid && filter_tone == 2'(tone)) | !core_rst_n),
      .scan_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        corr_q <= '0;
      end else if (clear) begin
        corr_q <= '0;
      end else begin
        corr_q <= filter_corr;
      end
    end

    assign drift_corr[tone] = corr_q;
  end

  // loop length: own cycles from input to output register, plus three in the partition
  logic [7:0] loop_cycles;

  assign loop_cycles = 8'(5'(now - filter_stamp)) + 8'd3;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latency <= '0;
    end else if (clear) begin
      latency <= '0;
    end else if (filter_valid && loop_cycles > latency) begin
      latency <= loop_cycles;
    end
  end

  loop_within_limit : assert property (@(posedge core_clk) disable iff (!core_rst_n) !filter_valid || loop_cycles <= 8'd21);

endmodule
