// latch-based gate in place of the kit's cell, for the stage test alone
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) open_q = enable | scan_en;
  end

  assign gclk = clk & open_q;

endmodule
