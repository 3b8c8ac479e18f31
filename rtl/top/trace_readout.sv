module trace_readout (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [10:0]      bin_count,
  output logic             done,

  output logic [3:0]       bins_rd_en,
  output logic [9:0]       bins_rd_addr,
  input  logic [3:0]       bins_rd_valid,
  input  logic [3:0][47:0] bins_rd_data,

  output logic             trace_valid,
  input  logic             trace_ready,
  output logic [31:0]      trace_data,
  output logic             trace_last
);

  // bin reads, no more in flight than the buffer can take
  logic       reading;
  logic [1:0] read_tone;
  logic [9:0] read_bin;
  logic [2:0] reserved;
  logic       issue;
  logic       pop;

  assign issue = reading && reserved != 3'd4;

  // BINS is a copy taken as a trace starts, static during the trace, and the
  // readout starts after the trace's last shot. The index of the last bin has a
  // register of its own on the free-running clock, so that the compare does not
  // start at the later clock of the copy's gated branch.
  logic [10:0] last_bin;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_bin <= '0;
    end else begin
      last_bin <= bin_count - 11'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading      <= 1'b0;
      read_tone    <= '0;
      read_bin     <= '0;
      reserved     <= '0;
      bins_rd_en   <= '0;
      bins_rd_addr <= '0;
    end else begin
      bins_rd_en <= '0;
      reserved   <= reserved + 3'(issue) - 3'(pop);
      if (start) begin
        reading   <= 1'b1;
        read_tone <= '0;
        read_bin  <= '0;
      end else if (issue) begin
        bins_rd_en[read_tone] <= 1'b1;
        bins_rd_addr          <= read_bin;
        if (11'(read_bin) == last_bin) begin
          read_bin  <= '0;
          read_tone <= read_tone + 2'd1;
          if (read_tone == 2'd3) begin
            reading <= 1'b0;
          end
        end else begin
          read_bin <= read_bin + 10'd1;
        end
      end
    end
  end

  // returned bins, one partition at a time
  logic        return_valid;
  logic [47:0] return_data;
  logic [47:0] return_merge;

  always_comb begin
    return_merge = '0;
    for (int tone = 0; tone < 4; tone++) begin
      return_merge = return_merge | (bins_rd_data[tone] & {48{bins_rd_valid[tone]}});
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |bins_rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_data <= return_merge;
  end

  // four-bin buffer
  logic [47:0] buffer [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
    logic        entry_clk;
    logic [47:0] entry_q;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (return_valid && write_ptr == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= return_data;
    end

    assign buffer[entry] = entry_q;
  end

  // packing, three words per pair of bins
  logic [1:0]  phase;
  logic [11:0] pairs_left;
  logic        available;
  logic        load;
  logic [47:0] head;
  logic [15:0] next;
  logic [31:0] word;

  assign head = buffer[read_ptr];
  assign next = buffer[read_ptr + 2'd1][15:0];

  always_comb begin
    case (phase)
      2'd0:    word = head[31:0];
      2'd1:    word = {next, head[47:32]};
      default: word = {head[47:32], head[31:16]};
    endcase
  end

  assign available = phase == 2'd1 ? count >= 3'd2 : count != 3'd0;
  assign load      = available && (!trace_valid || trace_ready);
  assign pop       = load && phase != 2'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      phase       <= '0;
      pairs_left  <= '0;
      trace_valid <= 1'b0;
      trace_last  <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= trace_valid & trace_ready & trace_last;
      if (return_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      count <= count + 3'(return_valid) - 3'(pop);
      if (start) begin
        pairs_left <= {bin_count, 1'b0};
        phase      <= '0;
      end
      if (load) begin
        trace_valid <= 1'b1;
        trace_last  <= phase == 2'd2 && pairs_left == 12'd1;
        if (phase == 2'd2) begin
          phase      <= '0;
          pairs_left <= pairs_left - 12'd1;
        end else begin
          phase <= phase + 2'd1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 2'd1;
        end
      end else if (trace_ready) begin
        trace_valid <= 1'b0;
        trace_last  <= 1'b0;
      end
    end
  end

  logic data_clk;

  // the gate also opens during reset, so the reset value loads on a clock
  // edge even where the reset pin never toggles in simulation
  clock_gate u_data_gate (
    .clk     (core_clk),
    .enable  (load | !core_rst_n),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trace_data <= '0;
    end else begin
      trace_data <= word;
    end
  end

endmodule
