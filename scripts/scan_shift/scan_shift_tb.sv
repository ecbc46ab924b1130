module scan_shift_tb;

  localparam int CYCLES = `SCAN_CYCLES;
  localparam int WINDOW = 256;

  logic       clk = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;
  logic [3:0] sent [CYCLES];
  logic [3:0] seen [CYCLES];

  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // scan_out is sampled and scan_in changed at each falling edge
  initial begin
    logic [31:0] state;
    if (!$value$plusargs("pattern=%d", state)) begin
      state = 32'd1;
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      sent[t] = state[3:0];
      scan_in = sent[t];
    end

    // a chain of length d gives seen[t] = sent[t - d], inverted when d is odd
    for (int chain = 0; chain < 4; chain++) begin
      int found;
      found = 0;
      for (int d = 1; d + WINDOW <= CYCLES; d++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match;
          match = 1'b1;
          for (int t = d; t < CYCLES; t++) begin
            if (seen[t][chain] !== (sent[t - d][chain] ^ polarity[0])) begin
              match = 1'b0;
              break;
            end
          end
          if (match) begin
            $display("chain %0d delay %0d polarity %0d", chain, d, polarity);
            found++;
          end
        end
      end
      if (found == 0) begin
        $display("chain %0d no match", chain);
      end
    end
    $finish;
  end

endmodule
