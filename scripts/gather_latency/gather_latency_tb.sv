module gather_latency_tb;

  localparam int WORDS = 64;
  localparam int LIMIT = `GATHER_LIMIT;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic        bc_slot = 1'b0;
  logic [8:0]  bc_addr = '0;
  logic [47:0] bc_data = '0;
  logic        tl_valid = 1'b0;
  logic [11:0] tl_addr = '0;
  logic [31:0] tl_data = '0;
  logic        ctl_start = 1'b0;
  logic        ctl_slot = 1'b0;
  logic [10:0] ctl_term_words = '0;
  logic [4:0]  ctl_shift = '0;
  logic        ctl_done;
  logic        res_valid;
  logic [9:0]  res_index;
  logic [31:0] res_data;
  logic [3:0]  scan_out;

  logic [127:0] terms [WORDS];
  logic [31:0]  state = 32'd1;
  int           cycle = 0;
  int           issued [$];
  int           measured = 0;
  int           worst = 0;
  int           errors = 0;

  tcc_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .tl_valid       (tl_valid),
    .tl_addr        (tl_addr),
    .tl_data        (tl_data),
    .ctl_start      (ctl_start),
    .ctl_slot       (ctl_slot),
    .ctl_term_words (ctl_term_words),
    .ctl_shift      (ctl_shift),
    .ctl_done       (ctl_done),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_data       (res_data),
    .res_ready      (1'b1),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #500 clk = ~clk;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // spectrum coefficient k as {im, re}
  function automatic logic [23:0] coefficient(input logic [9:0] k);
    logic [11:0] re;
    logic [11:0] im;
    re = 12'(k * 37 + 5);
    im = 12'(k * 91 + 1003);
    return {im, re};
  endfunction

  // index k = 32 v + u sits in bank u[3:1] ^ v[2:0], word {v, u[4:1]}
  function automatic logic [2:0] bank(input logic [9:0] k);
    return k[3:1] ^ k[7:5];
  endfunction

  function automatic logic [23:0] booth_value(input logic [35:0] recoded);
    logic signed [11:0] part [2];
    for (int p = 0; p < 2; p++) begin
      int sum;
      sum = 0;
      for (int i = 0; i < 6; i++) begin
        int digit;
        digit = recoded[18 * p + 6 + i] ? 2 : (recoded[18 * p + i] ? 1 : 0);
        if (recoded[18 * p + 12 + i]) begin
          digit = -digit;
        end
        sum += digit * (1 << (2 * i));
      end
      part[p] = 12'(sum);
    end
    return {part[1], part[0]};
  endfunction

  // term words whose four requests meet no bank conflict: each bank serves one word
  function automatic logic [127:0] conflict_free_word(input bit last);
    logic [3:0][9:0] request;
    bit               clean;
    logic [127:0]     word;
    do begin
      for (int i = 0; i < 4; i++) begin
        request[i] = 10'(next_random());
      end
      if (next_random() % 4 == 0) begin
        request[3] = request[0];
      end
      clean = 1'b1;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < i; j++) begin
          if (bank(request[i]) == bank(request[j]) && request[i][9:1] != request[j][9:1]) begin
            clean = 1'b0;
          end
        end
      end
    end while (!clean);
    word = '0;
    for (int l = 0; l < 2; l++) begin
      word[64 * l +: 10] = request[2 * l];
      word[64 * l + 10 +: 10] = request[2 * l + 1];
      word[64 * l + 20 +: 32] = next_random();
      word[64 * l + 52] = last;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the term read is stamped in its cycle, the operands in the first cycle they stand registered
  always @(negedge clk) begin
    if (rst_n && dut.u_gather.issue) begin
      issued.push_back(cycle);
    end
    if (rst_n && dut.u_gather.operand_valid) begin
      int word;
      int latency;
      word = measured;
      latency = cycle - issued.pop_front();
      for (int l = 0; l < 2; l++) begin
        logic [23:0] expected_a;
        logic [23:0] expected_b;
        expected_a = coefficient(terms[word][64 * l +: 10]);
        expected_b = coefficient(terms[word][64 * l + 10 +: 10]);
        if (dut.u_gather.operand_a[l] !== expected_a || booth_value(dut.u_gather.operand_b[l]) !== expected_b) begin
          $display("word %0d lane %0d operands %h %h, expected %h %h", word, l, dut.u_gather.operand_a[l],
                   booth_value(dut.u_gather.operand_b[l]), expected_a, expected_b);
          errors++;
        end
      end
      if (latency > worst) begin
        worst = latency;
      end
      measured++;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // spectrum into slot 0
    for (int m = 0; m < 512; m++) begin
      bc_valid <= 1'b1;
      bc_slot <= 1'b0;
      bc_addr <= 9'(m);
      bc_data <= {coefficient(10'(32 * (m / 16) + 2 * (m % 16) + 1)), coefficient(10'(32 * (m / 16) + 2 * (m % 16)))};
      @(posedge clk);
    end
    bc_valid <= 1'b0;

    // terms, quarters 0 to 3 of each word
    for (int w = 0; w < WORDS; w++) begin
      terms[w] = conflict_free_word(w == WORDS - 1);
      for (int q = 0; q < 4; q++) begin
        tl_valid <= 1'b1;
        tl_addr <= {10'(w), 2'(q)};
        tl_data <= terms[w][32 * q +: 32];
        @(posedge clk);
      end
    end
    tl_valid <= 1'b0;
    repeat (4) @(posedge clk);

    ctl_start <= 1'b1;
    ctl_slot <= 1'b0;
    ctl_term_words <= 11'(WORDS);
    @(posedge clk);
    ctl_start <= 1'b0;

    fork
      begin
        wait (ctl_done);
      end
      begin
        repeat (2000) @(posedge clk);
        $display("no ctl_done");
        errors++;
      end
    join_any

    $display("words %0d measured %0d, operand errors %0d", WORDS, measured, errors);
    $display("FIGURE gather_latency_cycles %0d", worst);
    if (errors != 0 || measured != WORDS || worst == 0 || worst > LIMIT) begin
      $display("GATHER LATENCY FAIL (limit %0d)", LIMIT);
      $fatal(1);
    end
    $display("GATHER LATENCY PASS (limit %0d)", LIMIT);
    $finish;
  end

endmodule
