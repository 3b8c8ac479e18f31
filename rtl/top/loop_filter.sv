module loop_filter #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 clear,
  input  logic [3:0]           kp_shift,
  input  logic [3:0]           ki_shift,
  input  logic                 in_valid,
  input  logic [1:0]           in_tone,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [15:0]   in_angle,
  output logic                 out_valid,
  output logic [1:0]           out_tone,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_corr
);

  logic [31:0]          integral [4];
  logic [31:0]          angle_wide;
  logic [31:0]          integral_sum;
  logic                 accept;
  logic                 sum_valid;
  logic [1:0]           sum_tone;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic [31:0]          sum_q;
  logic [31:0]          sum_angle;
  logic                 sum_clk;
  logic                 corr_clk;

  // KI_SHIFT is a copy taken as a trace starts, static during the trace, and no
  // measurement reaches the filter in the cycle after a start. A register of its
  // own on the free-running clock starts the shift's paths there, and not at the
  // later clock of the copy's gated branch.
  logic [3:0] ki_shift_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ki_shift_q <= '0;
    end else begin
      ki_shift_q <= ki_shift;
    end
  end

  // a clear drops every measurement inside the filter
  assign accept       = in_valid & enable & !clear;
  assign angle_wide   = 32'(in_angle);
  assign integral_sum = integral[in_tone] + (angle_wide << ki_shift_q);

  // the gate also opens during reset, so the reset value loads on a clock
  // edge even where the reset pin never toggles in simulation
  for (genvar tone = 0; tone < 4; tone++) begin : g_integral
    logic        integral_clk;
    logic [31:0] integral_q;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (clear | (accept && in_tone == 2'(tone)) | !core_rst_n),
      .scan_en (scan_en),
      .gclk    (integral_clk)
    );

    always_ff @(posedge integral_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        integral_q <= '0;
      end else if (clear) begin
        integral_q <= '0;
      end else begin
        integral_q <= integral_sum;
      end
    end

    assign integral[tone] = integral_q;
  end

  // integral stage
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sum_valid <= accept;
      out_valid <= sum_valid & !clear;
    end
  end

  clock_gate u_sum_gate (
    .clk     (core_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_tone  <= in_tone;
    sum_tag   <= in_tag;
    sum_q     <= integral_sum;
    sum_angle <= angle_wide << kp_shift;
  end

  // proportional stage
  clock_gate u_corr_gate (
    .clk     (core_clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    out_tone <= sum_tone;
    out_tag  <= sum_tag;
    out_corr <= sum_q + sum_angle;
  end

endmodule
