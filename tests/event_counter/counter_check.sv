module counter_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic count
);

  logic [31:0] value;
  logic [31:0] reference;
  logic        started = 1'b0;

  event_counter u_counter (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .count      (count),
    .value      (value)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reference <= '0;
    end else if (count) begin
      reference <= reference + 32'd1;
    end
  end

  // from a reset in the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!core_rst_n);
    if (started) assert (value == reference);
  end

endmodule
