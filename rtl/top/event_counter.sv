module event_counter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        count,
  output logic [31:0] value
);

  // A byte steps when every byte below it reads all ones. Each lower byte keeps that
  // state in a flag of its own, so that no carry runs through more than one byte in a
  // cycle.
  logic [2:0] full;
  logic [3:0] step;

  assign step[0] = count;
  assign step[1] = count & full[0];
  assign step[2] = count & full[0] & full[1];
  assign step[3] = count & full[0] & full[1] & full[2];

  for (genvar index = 0; index < 4; index++) begin : g_byte
    logic [7:0] current;
    logic [7:0] next;

    assign next = current + 8'(step[index]);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        current <= '0;
      end else begin
        current <= next;
      end
    end

    if (index < 3) begin : g_flag
      logic all_ones;

      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          all_ones <= 1'b0;
        end else begin
          all_ones <= &next;
        end
      end

      assign full[index] = all_ones;
    end

    assign value[8 * index +: 8] = current;
  end

endmodule
