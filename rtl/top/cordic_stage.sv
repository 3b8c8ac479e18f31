module cordic_stage #(
  parameter int ITERATION = 0,
  parameter int TAG_WIDTH = 7
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [25:0]   in_x,
  input  logic signed [25:0]   in_y,
  input  logic signed [15:0]   in_z,
  input  logic [4:0]           in_sign,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [25:0]   out_x,
  output logic signed [25:0]   out_y,
  output logic signed [15:0]   out_z,
  output logic [4:0]           out_sign
);

  // round(atan(2^-i) * 32768 / pi)
  function automatic logic signed [15:0] angle(input int index);
    case (index)
      0:       return 16'sd8192;
      1:       return 16'sd4836;
      2:       return 16'sd2555;
      3:       return 16'sd1297;
      4:       return 16'sd651;
      5:       return 16'sd326;
      6:       return 16'sd163;
      7:       return 16'sd81;
      8:       return 16'sd41;
      9:       return 16'sd20;
      10:      return 16'sd10;
      11:      return 16'sd5;
      12:      return 16'sd3;
      13:      return 16'sd1;
      default: return 16'sd0;
    endcase
  endfunction

  localparam int SECOND = ITERATION + 1;

  // carry-save step: a + b + c + carry_in equals sum + carry, modulo 2^26
  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b,
                                           input logic [25:0] c, input logic carry_in);
    logic [25:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[24:0], carry_in};
  endfunction

  // a + b + carry_in as one two-input adder, the carry entering below bit 0
  function automatic logic [25:0] add(input logic [25:0] a, input logic [25:0] b, input logic carry_in);
    logic [26:0] total;
    total = {a, 1'b1} + {b, carry_in};
    return total[26:1];
  endfunction

  // Two vectoring iterations, each driving y towards zero. The first one's
  // result is kept as operands: mid_x = in_x + mid_x_term + in_y[25], and
  // alike for y. Its values shifted right by SECOND are the operands shifted,
  // plus the carry out of their low SECOND bits, which is exact while the
  // first iteration does not overflow (magnitudes stay below 2^25 for every
  // conjugate product). The second iteration is then summed for both of its
  // directions at once, in carry-save form with one carry chain at the end,
  // and the sign of mid_y only selects the result, so that no carry chain
  // waits for another.
  logic                      first_up;
  logic                      first_up_x;
  logic                      first_up_y;
  logic                      first_up_sum;
  logic signed [25:0]        y_data;
  logic signed [25:0]        y_sum;
  logic [25:0]               mid_x_term;
  logic [25:0]               mid_y_term;
  logic [25:0]               mid_y_up;
  logic [25:0]               mid_y_down;
  logic [SECOND+1:0]         low_x;
  logic [SECOND+1:0]         low_y;
  logic                      carry_x;
  logic                      carry_y;
  logic [25:0]               shifted_in_x;
  logic [25:0]               shifted_in_y;
  logic [25:0]               shifted_term_x;
  logic [25:0]               shifted_term_y;
  logic [51:0]               up_x_first;
  logic [51:0]               up_x_second;
  logic [51:0]               down_x_first;
  logic [51:0]               down_x_second;
  logic [51:0]               up_y_first;
  logic [51:0]               up_y_second;
  logic [51:0]               down_y_first;
  logic [51:0]               down_y_second;
  logic [25:0]               up_x;
  logic [25:0]               up_y;
  logic [25:0]               down_x;
  logic [25:0]               down_y;
  logic signed [15:0]        mid_z;
  logic                      second_up;
  logic signed [25:0]        next_x;
  logic signed [25:0]        next_y;
  logic signed [15:0]        next_z;
  logic                      stage_clk;
  logic                      sign_fill;
  logic                      sign_sum;
  logic                      sign_x;
  logic                      sign_select_x;
  logic                      sign_select_y;

  // The sign of y steers the whole first iteration. The stage before registers it
  // five more times, so that its loads are shared: in_y[25] selects the angle,
  // in_sign[3] and in_sign[4] select x's and y's operands, in_sign[0] fills in_y's
  // shifted copies, in_sign[1] serves y's sums and in_sign[2] is x's carry.
  assign first_up     = !in_y[25];
  assign first_up_x   = !in_sign[3];
  assign first_up_y   = !in_sign[4];
  assign first_up_sum = !in_sign[1];
  assign y_data       = {in_sign[0], in_y[24:0]};
  assign y_sum        = {in_sign[1], in_y[24:0]};

  // first iteration as operands, -v written as ~v + 1
  always_comb begin
    if (first_up_x) begin
      mid_x_term  = y_data >>> ITERATION;
    end else begin
      mid_x_term  = ~(y_data >>> ITERATION);
    end
    if (first_up_y) begin
      mid_y_term  = ~(in_x >>> ITERATION);
    end else begin
      mid_y_term  = in_x >>> ITERATION;
    end
    if (first_up) begin
      mid_z       = in_z + angle(ITERATION);
    end else begin
      mid_z       = in_z - angle(ITERATION);
    end
  end

  // Only the sign of mid_y is used, and it is summed for both directions of the
  // first iteration at once, so that the 26-bit carry chain starts from the
  // registers instead of after the select, whose 68 loads cost a buffer tree.
  assign mid_y_up   = add(y_sum, ~(in_x >>> ITERATION), 1'b1);
  assign mid_y_down = add(y_sum, in_x >>> ITERATION, 1'b0);

  // carries out of the first iteration's low SECOND bits
  assign low_x   = {1'b0, in_x[SECOND-1:0], 1'b1} + {1'b0, mid_x_term[SECOND-1:0], in_sign[2]};
  assign low_y   = {1'b0, y_sum[SECOND-1:0], 1'b1} + {1'b0, mid_y_term[SECOND-1:0], first_up_sum};
  assign carry_x = low_x[SECOND+1];
  assign carry_y = low_y[SECOND+1];

  // The second iteration, both directions. mid_x - (mid_y >>> SECOND) is written as
  // mid_x + ~(in_y >>> SECOND) + ~(mid_y_term >>> SECOND) + 2 - carry_y, and alike.
  assign shifted_in_x   = in_x >>> SECOND;
  assign shifted_in_y   = y_data >>> SECOND;
  assign shifted_term_x = $signed(mid_x_term) >>> SECOND;
  assign shifted_term_y = $signed(mid_y_term) >>> SECOND;

  assign up_x_first    = compress(in_x, mid_x_term, shifted_in_y, in_sign[2]);
  assign up_x_second   = compress(up_x_first[51:26], up_x_first[25:0], shifted_term_y, 1'b0);
  assign up_x          = add(up_x_second[51:26], up_x_second[25:0], carry_y);
  assign down_x_first  = compress(in_x, mid_x_term, ~shifted_in_y, in_sign[2]);
  assign down_x_second = compress(down_x_first[51:26], down_x_first[25:0], ~shifted_term_y, 1'b1);
  assign down_x        = add(down_x_second[51:26], down_x_second[25:0], !carry_y);
  assign up_y_first    = compress(y_sum, mid_y_term, ~shifted_in_x, first_up_sum);
  assign up_y_second   = compress(up_y_first[51:26], up_y_first[25:0], ~shifted_term_x, 1'b1);
  assign up_y          = add(up_y_second[51:26], up_y_second[25:0], !carry_x);
  assign down_y_first  = compress(y_sum, mid_y_term, shifted_in_x, first_up_sum);
  assign down_y_second = compress(down_y_first[51:26], down_y_first[25:0], shifted_term_x, 1'b0);
  assign down_y        = add(down_y_second[51:26], down_y_second[25:0], carry_x);

  // The selection is written as gates, because a multiplexer between two sums
  // would be folded back into one sum with a multiplexed operand.
  assign second_up = (first_up_sum & !mid_y_up[25]) | (!first_up_sum & !mid_y_down[25]);
  assign next_x    = (up_x & {26{second_up}}) | (down_x & {26{!second_up}});
  assign next_y    = (up_y & {26{second_up}}) | (down_y & {26{!second_up}});
  assign next_z    = ((mid_z + angle(SECOND)) & {16{second_up}}) | ((mid_z - angle(SECOND)) & {16{!second_up}});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_gate (
    .clk     (core_clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // The tag is loaded on every edge of the free-running clock. It passes through the
  // stage without logic, so placement leaves it far from the stage's other registers,
  // and a branch of the stage's gated tree reached it over a long last wire (run top-5).
  always_ff @(posedge core_clk) begin
    out_tag <= in_tag;
  end

  always_ff @(posedge stage_clk) begin
    out_x    <= next_x;
    out_y    <= next_y;
    out_z    <= next_z;
    sign_fill <= next_y[25];
    sign_sum  <= next_y[25];
    sign_x    <= next_y[25];
    sign_select_x <= next_y[25];
    sign_select_y <= next_y[25];
  end

  assign out_sign = {sign_select_y, sign_select_x, sign_x, sign_sum, sign_fill};

endmodule
