module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic [23:0] operand_a,
  input  logic [23:0] operand_b,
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
  logic [24:0] a_re_sum;
  logic [24:0] a_re_carry;
  logic [24:0] a_im_sum;
  logic [24:0] a_im_carry;
  logic [24:0] pair_re_sum;
  logic [24:0] pair_re_carry;
  logic [24:0] pair_im_sum;
  logic [24:0] pair_im_carry;

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [9:0]  b_index;
  logic [15:0] b_tcc_re;
  logic [15:0] b_tcc_im;
  logic [24:0] b_pair_re;
  logic [24:0] b_pair_im;

  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic [9:0]  c_index;
  logic [51:0] c_re_sum;
  logic [51:0] c_re_carry;
  logic [51:0] c_im_sum;
  logic [51:0] c_im_carry;
  logic [51:0] weighted_re_sum;
  logic [51:0] weighted_re_carry;
  logic [51:0] weighted_im_sum;
  logic [51:0] weighted_im_carry;

  logic        d_valid;
  logic        d_last;
  logic [9:0]  d_index;
  logic        group_closed;
  logic        restart;
  logic [51:0] sum_re;
  logic [51:0] sum_im;

  logic [15:0] scaled_re;
  logic [15:0] scaled_im;

  // datapath clock runs while a term is in flight and during reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || operand_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = a_valid || b_valid || c_valid || d_valid;

  // stage a: M(a) conj(M(b)) as carry-save pairs
  product_tree #(
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (25),
    .SUBTRACT           (1'b0)
  ) u_pair_re (
    .multiplicand_0 (operand_a[11:0]),
    .multiplier_0   (operand_b[11:0]),
    .multiplicand_1 (operand_a[23:12]),
    .multiplier_1   (operand_b[23:12]),
    .sum            (pair_re_sum),
    .carry          (pair_re_carry)
  );

  product_tree #(
    .MULTIPLICAND_WIDTH (12),
    .MULTIPLIER_WIDTH   (12),
    .WIDTH              (25),
    .SUBTRACT           (1'b1)
  ) u_pair_im (
    .multiplicand_0 (operand_a[23:12]),
    .multiplier_0   (operand_b[11:0]),
    .multiplicand_1 (operand_a[11:0]),
    .multiplier_1   (operand_b[23:12]),
    .sum            (pair_im_sum),
    .carry          (pair_im_carry)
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
    a_re_sum <= pair_re_sum;
    a_re_carry <= pair_re_carry;
    a_im_sum <= pair_im_sum;
    a_im_carry <= pair_im_carry;
  end

  // stage b: resolve the pair product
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
    b_tcc_re <= a_tcc_re;
    b_tcc_im <= a_tcc_im;
    b_pair_re <= a_re_sum + a_re_carry;
    b_pair_im <= a_im_sum + a_im_carry;
  end

  // stage c: TCC times the pair product, carry-save at accumulator width
  product_tree #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (52),
    .SUBTRACT           (1'b1)
  ) u_weighted_re (
    .multiplicand_0 (b_pair_re),
    .multiplier_0   (b_tcc_re),
    .multiplicand_1 (b_pair_im),
    .multiplier_1   (b_tcc_im),
    .sum            (weighted_re_sum),
    .carry          (weighted_re_carry)
  );

  product_tree #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (52),
    .SUBTRACT           (1'b0)
  ) u_weighted_im (
    .multiplicand_0 (b_pair_im),
    .multiplier_0   (b_tcc_re),
    .multiplicand_1 (b_pair_re),
    .multiplier_1   (b_tcc_im),
    .sum            (weighted_im_sum),
    .carry          (weighted_im_carry)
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
    c_re_sum <= weighted_re_sum;
    c_re_carry <= weighted_re_carry;
    c_im_sum <= weighted_im_sum;
    c_im_carry <= weighted_im_carry;
  end

  // stage d: group accumulation
  assign restart = c_first || group_closed;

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
      sum_re <= (restart ? 52'd0 : sum_re) + c_re_sum + c_re_carry;
      sum_im <= (restart ? 52'd0 : sum_im) + c_im_sum + c_im_carry;
    end
  end

  // stage e: shift, saturate and queue the group's result
  assign scaled_re = scale(sum_re, shift);
  assign scaled_im = scale(sum_im, shift);

  result_fifo #(
    .DEPTH (4),
    .WIDTH (42)
  ) u_result_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .reserve    (reserve),
    .room       (room),
    .write      (d_valid && d_last),
    .write_data ({d_index, scaled_im, scaled_re}),
    .read       (result_read),
    .not_empty  (result_ready),
    .read_data  (result)
  );

  function automatic logic [15:0] scale(input logic [51:0] value, input logic [4:0] amount);
    logic [51:0] shifted;
    shifted = $signed(value) >>> amount;
    if ((&shifted[51:15]) || !(|shifted[51:15])) begin
      return shifted[15:0];
    end
    return shifted[51] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
