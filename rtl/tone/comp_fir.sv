module comp_fir
  import comp_fir_coef_pkg::*;
#(
  parameter int FIR_TAPS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [3:0][19:0] in_data,
  input  logic             in_tick,
  input  logic             in_first,
  input  logic             in_trace_first,
  output logic             out_valid,
  output logic [3:0][19:0] out_data,
  output logic             out_first,
  output logic             out_trace_first
);

  localparam int PAIRS = (FIR_TAPS + 1) / 2;

  // radix-4 Booth digits of a tap, as {negative, two, one}
  function automatic logic [17:0] booth_digits(input int index);
    logic [12:0] extended;
    logic [2:0]  bits;
    logic [5:0]  negative;
    logic [5:0]  two;
    logic [5:0]  one;
    extended = {fir_coef(FIR_TAPS, index), 1'b0};
    for (int d = 0; d < 6; d++) begin
      bits        = extended[2*d+:3];
      negative[d] = bits[2] & ~(bits[1] & bits[0]);
      two[d]      = bits == 3'b100 || bits == 3'b011;
      one[d]      = bits[1] ^ bits[0];
    end
    return {negative, two, one};
  endfunction

  // Each row holds its digit's product with the sign bit inverted, which
  // adds 2^21 at its weight. The offset row takes all of that back, so no row
  // needs sign extension and the two rows add up to the product mod 2^36.
  function automatic logic [35:0] row_offset();
    logic [35:0] offset;
    offset = '0;
    for (int d = 0; d < 6; d++) begin
      offset = offset - (36'd1 << (21 + 2 * d));
    end
    return offset;
  endfunction

  localparam logic [35:0] ROW_OFFSET = row_offset();

  function automatic logic [35:0] majority(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // tap sequence, one folded pair per cycle, one-hot
  logic [PAIRS-1:0] step;
  logic             selecting;
  logic             fold_valid;
  logic             fold_first;
  logic             fold_last;
  logic             product_valid;
  logic             product_first;
  logic             product_last;
  logic             sum_done;

  assign selecting = |step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= '0;
      fold_valid    <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      step          <= {step[PAIRS-2:0], in_valid & in_tick};
      fold_valid    <= selecting;
      product_valid <= fold_valid;
      sum_done      <= product_valid & product_last;
      out_valid     <= sum_done;
    end
  end

  logic line_clk;
  logic fold_clk;
  logic product_clk;
  logic sum_clk;
  logic out_clk;

  clock_gate u_cg_line (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  clock_gate u_cg_fold (
    .clk     (clk),
    .enable  (selecting),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  clock_gate u_cg_product (
    .clk     (clk),
    .enable  (fold_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_cg_sum (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_cg_out (
    .clk     (clk),
    .enable  (sum_done),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // delay lines and tag
  logic [3:0][FIR_TAPS-1:0][19:0] line;
  logic [1:0]                     tag;

  for (genvar lane = 0; lane < 4; lane++) begin : g_line
    always_ff @(posedge line_clk) begin
      line[lane] <= {line[lane][FIR_TAPS-2:0], in_data[lane]};
    end
  end

  always_ff @(posedge line_clk) begin
    tag <= {in_first, in_trace_first};
  end

  // tap digits, pair selection and folding
  logic [17:0]        digits;
  logic [5:0]         negative;
  logic [5:0]         two;
  logic [5:0]         one;
  logic [17:0]        digits_next;
  logic signed [20:0] folded [4];

  always_comb begin
    digits_next = '0;
    for (int s = 0; s < PAIRS; s++) begin
      digits_next = digits_next | ({18{step[s]}} & booth_digits(s));
    end
  end

  always_ff @(posedge fold_clk) begin
    digits     <= digits_next;
    fold_first <= step[0];
    fold_last  <= step[PAIRS-1];
  end

  assign {negative, two, one} = digits;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fold
    logic [19:0] near;
    logic [19:0] far;

    // the centre tap of an odd filter has no mirror
    always_comb begin
      near = '0;
      far  = '0;
      for (int k = 0; k < PAIRS; k++) begin
        near = near | ({20{step[k]}} & line[lane][k]);
        if (2 * k != FIR_TAPS - 1) begin
          far = far | ({20{step[k]}} & line[lane][FIR_TAPS-1-k]);
        end
      end
    end

    always_ff @(posedge fold_clk) begin
      folded[lane] <= 21'(signed'(near)) + 21'(signed'(far));
    end
  end

  // Booth multiply, left in carry-save form for the accumulator to add, so
  // this stage has no carry chain. Whatever the digits and the folded sample,
  // level_4[0][35:32] is 4'hf and level_4[1][35:33] is zero (proved for every
  // value of both by tests/fir_product), so only the bits below are registered
  // and the accumulator adds the ones back as a constant.
  localparam logic [3:0] PRODUCT_SUM_TOP = 4'hf;

  logic [31:0] product_sum [4];
  logic [32:0] product_carry [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_multiply
    logic [6:0][35:0] row;
    logic [4:0][35:0] level_1;
    logic [3:0][35:0] level_2;
    logic [2:0][35:0] level_3;
    logic [1:0][35:0] level_4;

    // one row per digit, its sign bit inverted against the offset row
    always_comb begin
      row[6] = ROW_OFFSET;
      for (int d = 0; d < 6; d++) begin
        logic [21:0] magnitude;
        logic [21:0] signed_magnitude;
        magnitude        = ({22{one[d]}} & 22'(folded[lane])) | ({22{two[d]}} & {folded[lane], 1'b0});
        signed_magnitude = magnitude ^ {22{negative[d]}};
        row[d]           = 36'({~signed_magnitude[21], signed_magnitude[20:0]}) << (2 * d);
        row[6][2*d]      = negative[d];
      end
    end

    assign level_1[0] = row[0] ^ row[1] ^ row[2];
    assign level_1[1] = majority(row[0], row[1], row[2]) << 1;
    assign level_1[2] = row[3] ^ row[4] ^ row[5];
    assign level_1[3] = majority(row[3], row[4], row[5]) << 1;
    assign level_1[4] = row[6];

    assign level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
    assign level_2[1] = majority(level_1[0], level_1[1], level_1[2]) << 1;
    assign level_2[2] = level_1[3];
    assign level_2[3] = level_1[4];

    assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    assign level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;
    assign level_3[2] = level_2[3];

    assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    assign level_4[1] = majority(level_3[0], level_3[1], level_3[2]) << 1;

    always_ff @(posedge product_clk) begin
      product_sum[lane]   <= level_4[0][31:0];
      product_carry[lane] <= level_4[1][32:0];
    end
  end

  always_ff @(posedge product_clk) begin
    product_first <= fold_first;
    product_last  <= fold_last;
  end

  // accumulate
  logic [35:0] sum [4];

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane] <= (product_first ? 36'd0 : sum[lane]) + {PRODUCT_SUM_TOP, product_sum[lane]}
                   + 36'(product_carry[lane]);
    end
  end

  // scale by 2^-11 and saturate to 20 bits
  always_ff @(posedge out_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sum[lane][35:30] != {6{sum[lane][35]}}) begin
        out_data[lane] <= sum[lane][35] ? 20'h80000 : 20'h7ffff;
      end else begin
        out_data[lane] <= sum[lane][30:11];
      end
    end
    {out_first, out_trace_first} <= tag;
  end

  // The delay lines and the tag are read in place, without a snapshot. A
  // sequence reads them up to PAIRS (at most 8) cycles after its tick and
  // loads the output PAIRS + 3 cycles after it, while the next CIC output comes
  // 16 cycles after the tick at the earliest.
  /* verilator lint_off SYNCASYNCNET */
  busy_on_input : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid & (selecting | fold_valid | product_valid | sum_done)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
