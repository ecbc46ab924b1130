module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic [23:0] operand_a,
  input  logic [35:0] operand_b,
  input  logic [15:0] tcc_re,
  input  logic [15:0] tcc_im,
  input  logic        term_last,
  input  logic [9:0]  term_index,
  input  logic [4:0]  shift,
  input  logic        reserve,
  output logic        room,
  input  logic        result_read,
  output logic        result_ready,
  output logic [41:0] result,
  output logic        busy
);

  logic gated_clk;

  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [9:0]  a_index;
  logic [15:0] a_tcc_re;
  logic [15:0] a_tcc_im;
  logic [1:0][24:0] a_re;
  logic [1:0][24:0] a_im;
  logic [1:0][24:0] pair_re;
  logic [1:0][24:0] pair_im;

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [9:0]  b_index;
  logic [23:0] tcc_re_recoded;
  logic [23:0] tcc_im_recoded;
  logic [23:0] b_tcc_re;
  logic [23:0] b_tcc_im;
  logic [24:0] b_pair_re;
  logic [24:0] b_pair_im;

  logic             c_valid;
  logic             c_first;
  logic             c_last;
  logic [9:0]       c_index;
  logic [2:0][51:0] c_re;
  logic [2:0][51:0] c_im;
  logic [2:0][51:0] weighted_re;
  logic [2:0][51:0] weighted_im;

  logic             d_valid;
  logic             d_last;
  logic [9:0]       d_index;
  logic             group_closed;
  logic             restart;
  logic [1:0][51:0] sum_re;
  logic [1:0][51:0] sum_im;
  logic [1:0][51:0] next_re;
  logic [1:0][51:0] next_im;

  logic        e_valid;
  logic [9:0]  e_index;
  logic [51:0] total_re;
  logic [51:0] total_im;

  logic [15:0] scaled_re;
  logic [15:0] scaled_im;

  // datapath clock runs while a term is in flight and during reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || operand_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = a_valid || b_valid || c_valid || d_valid || e_valid;

  // stage a: M(a) conj(M(b)) as carry-save pairs, M(b) arrives booth recoded
  product_tree #(
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (25),
    .SUBTRACT           (1'b0)
  ) u_pair_re (
    .multiplicand_0 (operand_a[11:0]),
    .recoded_0      (operand_b[17:0]),
    .multiplicand_1 (operand_a[23:12]),
    .recoded_1      (operand_b[35:18]),
    .rows_out       (pair_re)
  );

  product_tree #(
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (25),
    .SUBTRACT           (1'b1)
  ) u_pair_im (
    .multiplicand_0 (operand_a[23:12]),
    .recoded_0      (operand_b[17:0]),
    .multiplicand_1 (operand_a[11:0]),
    .recoded_1      (operand_b[35:18]),
    .rows_out       (pair_im)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= operand_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    a_first <= operand_first;
    a_last <= term_last;
    a_index <= term_index;
    a_tcc_re <= tcc_re;
    a_tcc_im <= tcc_im;
    a_re <= pair_re;
    a_im <= pair_im;
  end

  // stage b: resolve the pair product and recode the TCC
  booth_encode #(
    .WIDTH (16)
  ) u_tcc_re_encode (
    .value   (a_tcc_re),
    .recoded (tcc_re_recoded)
  );

  booth_encode #(
    .WIDTH (16)
  ) u_tcc_im_encode (
    .value   (a_tcc_im),
    .recoded (tcc_im_recoded)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_index <= a_index;
    b_tcc_re <= tcc_re_recoded;
    b_tcc_im <= tcc_im_recoded;
    b_pair_re <= a_re[0] + a_re[1];
    b_pair_im <= a_im[0] + a_im[1];
  end

  // stage c: TCC times the pair product, three rows at accumulator width
  product_tree #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (52),
    .SUBTRACT           (1'b1),
    .OUTPUT_ROWS        (3)
  ) u_weighted_re (
    .multiplicand_0 (b_pair_re),
    .recoded_0      (b_tcc_re),
    .multiplicand_1 (b_pair_im),
    .recoded_1      (b_tcc_im),
    .rows_out       (weighted_re)
  );

  product_tree #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (52),
    .SUBTRACT           (1'b0),
    .OUTPUT_ROWS        (3)
  ) u_weighted_im (
    .multiplicand_0 (b_pair_im),
    .recoded_0      (b_tcc_re),
    .multiplicand_1 (b_pair_re),
    .recoded_1      (b_tcc_im),
    .rows_out       (weighted_im)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_first <= b_first;
    c_last <= b_last;
    c_index <= b_index;
    c_re <= weighted_re;
    c_im <= weighted_im;
  end

  // stage d: group accumulation, kept as sum and carry
  assign restart = c_first || group_closed;
  assign next_re = accumulate(restart ? '0 : sum_re, c_re);
  assign next_im = accumulate(restart ? '0 : sum_im, c_im);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (c_valid) begin
      group_closed <= c_last;
      d_last <= c_last;
      d_index <= c_index;
      sum_re <= next_re;
      sum_im <= next_im;
    end
  end

  // stage e: resolve the group's sum
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid && d_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (d_valid && d_last) begin
      e_index <= d_index;
      total_re <= sum_re[0] + sum_re[1];
      total_im <= sum_im[0] + sum_im[1];
    end
  end

  // stage f: shift, saturate and queue the result
  assign scaled_re = scale(total_re, shift);
  assign scaled_im = scale(total_im, shift);

  result_fifo #(
    .DEPTH (4),
    .WIDTH (42)
  ) u_result_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .reserve    (reserve),
    .room       (room),
    .write      (e_valid),
    .write_data ({e_index, scaled_im, scaled_re}),
    .read       (result_read),
    .not_empty  (result_ready),
    .read_data  (result)
  );

  function automatic logic [1:0][51:0] accumulate(input logic [1:0][51:0] sum, input logic [2:0][51:0] term);
    logic [51:0] first_sum;
    logic [51:0] first_carry;
    logic [51:0] second_sum;
    logic [51:0] second_carry;
    first_sum = sum[0] ^ sum[1] ^ term[0];
    first_carry = ((sum[0] & sum[1]) | (sum[0] & term[0]) | (sum[1] & term[0])) << 1;
    second_sum = first_sum ^ first_carry ^ term[1];
    second_carry = ((first_sum & first_carry) | (first_sum & term[1]) | (first_carry & term[1])) << 1;
    accumulate[0] = second_sum ^ second_carry ^ term[2];
    accumulate[1] = ((second_sum & second_carry) | (second_sum & term[2]) | (second_carry & term[2])) << 1;
  endfunction

  // saturation looks at the bits that the shift keeps above bit 15
  function automatic logic [15:0] scale(input logic [51:0] value, input logic [4:0] amount);
    logic [15:0] shifted;
    logic [36:0] differs;
    logic [36:0] kept;
    shifted = 16'($signed(value) >>> amount);
    differs = value[51:15] ^ {37{value[51]}};
    kept = {37{1'b1}} << amount;
    if (|(differs & kept)) begin
      return value[51] ? 16'h8000 : 16'h7fff;
    end
    return shifted;
  endfunction

endmodule
