module sweep_plan (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             sram_hold,

  input  logic             sequencer_read,
  input  logic [7:0]       sequencer_step,
  output logic [3:0][31:0] plan_words,

  input  logic             access_request,
  input  logic [9:0]       access_addr,
  input  logic             access_write,
  input  logic [31:0]      access_wdata,
  output logic             access_grant,
  output logic [31:0]      access_rdata
);

  logic [1:0]       enable;
  logic             write;
  logic [7:0]       addr;
  logic [63:0]      wmask;
  logic [1:0][63:0] rdata;
  logic [1:0]       select_q;

  // the sequencer's read wins, a register access takes the next free cycle
  assign access_grant = access_request & !sequencer_read;

  always_comb begin
    if (sequencer_read) begin
      enable = 2'b11;
      write  = 1'b0;
      addr   = sequencer_step;
    end else begin
      enable = {access_request & access_addr[1], access_request & !access_addr[1]};
      write  = access_write;
      addr   = access_addr[9:2];
    end
  end

  assign wmask = access_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar index = 0; index < 2; index++) begin : g_sram
    sram_256x64 u_sram (
      .clk    (core_clk),
      .hold   (sram_hold),
      .enable (enable[index]),
      .write  (write),
      .addr   (addr),
      .wdata  ({access_wdata, access_wdata}),
      .wmask  (wmask),
      .rdata  (rdata[index])
    );
  end

  always_ff @(posedge core_clk) begin
    if (access_grant) begin
      select_q <= access_addr[1:0];
    end
  end

  assign plan_words   = {rdata[1][63:32], rdata[1][31:0], rdata[0][63:32], rdata[0][31:0]};

  // A register access's word is taken beside each SRAM in the cycle after its
  // read and chosen between the two in the next, because the SRAMs' clock-to-output
  // leaves too little of the cycle for the way across the band. The word registers
  // load only at the edge after a granted read, and hold their word until the next.
  logic [1:0][31:0] word_q;
  logic             read_q;
  logic             word_clk;

  always_ff @(posedge core_clk) begin
    read_q <= access_grant & !access_write;
  end

  clock_gate u_word_gate (
    .clk     (core_clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q[0] <= select_q[0] ? rdata[0][63:32] : rdata[0][31:0];
    word_q[1] <= select_q[0] ? rdata[1][63:32] : rdata[1][31:0];
  end

  assign access_rdata = word_q[select_q[1]];

endmodule
