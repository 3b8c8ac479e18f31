module carry_save_multiplier (
  input  logic signed [15:0] a,
  input  logic signed [16:0] b,
  output logic [32:0]        sum,
  output logic [32:0]        carry
);

  // a * b equals sum + carry modulo 2^33, and the 33-bit product never wraps

  // carry-save step on whole words, modulo 2^33
  function automatic logic [65:0] compress(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [31:0] majority;
    majority = (x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]);
    return {x ^ y ^ z, majority, 1'b0};
  endfunction

  // radix-4 Booth rows on b, each -v written as ~v with its +1 in a row of its own
  logic [18:0]      b_bits;
  logic [32:0]      single;
  logic [32:0]      double;
  logic [9:0][32:0] rows;
  logic             negative;
  logic             one;
  logic             two;
  logic [32:0]      magnitude;

  assign b_bits = {b[16], b, 1'b0};
  assign single = 33'(a);
  assign double = 33'(a) << 1;

  always_comb begin
    rows[9] = '0;
    for (int digit = 0; digit < 9; digit++) begin
      negative  = b_bits[2 * digit + 2];
      one       = b_bits[2 * digit + 1] ^ b_bits[2 * digit];
      two       = (b_bits[2 * digit + 2] & !b_bits[2 * digit + 1] & !b_bits[2 * digit])
                | (!b_bits[2 * digit + 2] & b_bits[2 * digit + 1] & b_bits[2 * digit]);
      magnitude = (single & {33{one}}) | (double & {33{two}});
      rows[digit]        = (magnitude ^ {33{negative}}) << (2 * digit);
      rows[9][2 * digit] = negative;
    end
  end

  // ten rows to two in five steps
  logic [65:0] step_a;
  logic [65:0] step_b;
  logic [65:0] step_c;
  logic [65:0] step_d;
  logic [65:0] step_e;
  logic [65:0] step_f;
  logic [65:0] step_g;
  logic [65:0] step_h;

  assign step_a = compress(rows[0], rows[1], rows[2]);
  assign step_b = compress(rows[3], rows[4], rows[5]);
  assign step_c = compress(rows[6], rows[7], rows[8]);

  assign step_d = compress(step_a[65:33], step_a[32:0], step_b[65:33]);
  assign step_e = compress(step_b[32:0], step_c[65:33], step_c[32:0]);

  assign step_f = compress(step_d[65:33], step_d[32:0], step_e[65:33]);

  assign step_g = compress(step_f[65:33], step_f[32:0], step_e[32:0]);

  assign step_h = compress(step_g[65:33], step_g[32:0], rows[9]);

  assign sum   = step_h[65:33];
  assign carry = step_h[32:0];

endmodule
