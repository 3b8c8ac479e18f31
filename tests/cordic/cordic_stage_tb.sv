// Each CORDIC stage of the drift tracker against two plain vectoring
// iterations, on random vectors inside the conjugate product's range and on
// vectors whose first iteration ends near y = 0.
module cordic_stage_tb;

  localparam int VECTORS = 60000;
  localparam int STAGES = 7;

  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b0;
  logic signed [25:0]       in_x;
  logic signed [25:0]       in_y;
  logic signed [15:0]       in_z;
  logic signed [25:0]       out_x [STAGES];
  logic signed [25:0]       out_y [STAGES];
  logic signed [15:0]       out_z [STAGES];
  logic                     out_valid [STAGES];
  logic [6:0]               out_tag [STAGES];
  logic [4:0]               out_sign [STAGES];
  int                       errors = 0;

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

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    cordic_stage #(
      .ITERATION (2 * stage),
      .TAG_WIDTH (7)
    ) u_stage (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (1'b0),
      .in_valid   (1'b1),
      .in_tag     (7'd0),
      .in_x       (in_x),
      .in_y       (in_y),
      .in_z       (in_z),
      .in_sign    ({5{in_y[25]}}),
      .out_valid  (out_valid[stage]),
      .out_tag    (out_tag[stage]),
      .out_x      (out_x[stage]),
      .out_y      (out_y[stage]),
      .out_z      (out_z[stage]),
      .out_sign   (out_sign[stage])
    );
  end

  // two plain iterations, with the 26-bit wrap of the specification
  task automatic reference(input int first, input logic signed [25:0] x, input logic signed [25:0] y,
                           input logic signed [15:0] z, output logic signed [25:0] rx,
                           output logic signed [25:0] ry, output logic signed [15:0] rz);
    logic signed [25:0] next_x;
    logic signed [25:0] next_y;
    for (int index = first; index < first + 2; index++) begin
      if (y >= 0) begin
        next_x = x + (y >>> index);
        next_y = y - (x >>> index);
        z = z + angle(index);
      end else begin
        next_x = x - (y >>> index);
        next_y = y + (x >>> index);
        z = z - angle(index);
      end
      x = next_x;
      y = next_y;
    end
    rx = x;
    ry = y;
    rz = z;
  endtask

  function automatic logic signed [25:0] magnitude_below(input int bits);
    logic signed [25:0] value;
    value = 26'($urandom);
    value = value >>> (25 - bits);
    return value;
  endfunction

  always #5 core_clk = !core_clk;

  initial begin
    logic signed [25:0] expect_x;
    logic signed [25:0] expect_y;
    logic signed [15:0] expect_z;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    in_x = '0;
    in_y = '0;
    in_z = '0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int vector = 0; vector < VECTORS; vector++) begin
      in_x = magnitude_below(1 + vector % 24);
      in_z = 16'($urandom);
      // every fourth vector puts y close to x >>> i, so that the first
      // iteration of some stage ends near y = 0 on either side
      if (vector % 4 == 3) begin
        in_y = (in_x >>> (2 * ($urandom % STAGES))) + 26'($signed(5'($urandom)));
        if ($urandom % 2) in_y = -in_y;
      end else begin
        in_y = magnitude_below(1 + (vector / 24) % 24);
      end
      @(negedge core_clk);
      for (int stage = 0; stage < STAGES; stage++) begin
        reference(2 * stage, in_x, in_y, in_z, expect_x, expect_y, expect_z);
        if (out_x[stage] !== expect_x || out_y[stage] !== expect_y || out_z[stage] !== expect_z ||
            out_sign[stage] !== {5{expect_y[25]}}) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH stage %0d x %0d y %0d z %0d: got %0d %0d %0d, expected %0d %0d %0d",
                     stage, in_x, in_y, in_z, out_x[stage], out_y[stage], out_z[stage],
                     expect_x, expect_y, expect_z);
          end
        end
      end
    end
    if (errors == 0) begin
      $display("CORDIC STAGES PASS: %0d vectors, %0d stages", VECTORS, STAGES);
    end else begin
      $display("CORDIC STAGES FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
