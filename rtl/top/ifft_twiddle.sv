module ifft_twiddle #(
  parameter int WIDTH = 17,
  parameter bit IMAG  = 1'b1
) (
  input  logic                    clk,
  input  logic [3:0]              index_ahead,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH:0]   y_re,
  output logic signed [WIDTH:0]   y_im
);

  localparam int SPAN = WIDTH + 1;
  localparam int PW = WIDTH + 17;
  localparam int ROWS = 19;

  logic [7:0]    re_neg;
  logic [7:0]    re_one;
  logic [7:0]    re_two;
  logic [7:0]    im_neg;
  logic [7:0]    im_one;
  logic [7:0]    im_two;
  logic [15:0]   w_re;
  logic [15:0]   w_im;
  logic [PW-1:0] rows_re [ROWS];
  logic [PW-1:0] rows_im [ROWS];
  logic [PW-1:0] tree_re_sum;
  logic [PW-1:0] tree_re_carry;
  logic [PW-1:0] tree_im_sum;
  logic [PW-1:0] tree_im_carry;
  logic [PW-1:0] re_sum;
  logic [PW-1:0] re_carry;
  logic [PW-1:0] im_sum;
  logic [PW-1:0] im_carry;
  logic [PW-1:0] re_total;
  logic [PW-1:0] im_total;

  // nearest integers of 16384 cos and sin of 2 pi t / 32
  function automatic logic [31:0] twiddle(input logic [3:0] t);
    case (t)
      4'd0:    return {16'sd0, 16'sd16384};
      4'd1:    return {16'sd3196, 16'sd16069};
      4'd2:    return {16'sd6270, 16'sd15137};
      4'd3:    return {16'sd9102, 16'sd13623};
      4'd4:    return {16'sd11585, 16'sd11585};
      4'd5:    return {16'sd13623, 16'sd9102};
      4'd6:    return {16'sd15137, 16'sd6270};
      4'd7:    return {16'sd16069, 16'sd3196};
      4'd8:    return {16'sd16384, 16'sd0};
      4'd9:    return {16'sd16069, -16'sd3196};
      4'd10:   return {16'sd15137, -16'sd6270};
      4'd11:   return {16'sd13623, -16'sd9102};
      4'd12:   return {16'sd11585, -16'sd11585};
      4'd13:   return {16'sd9102, -16'sd13623};
      4'd14:   return {16'sd6270, -16'sd15137};
      default: return {16'sd3196, -16'sd16069};
    endcase
  endfunction

  // radix-4 booth digit from bits 2k+1, 2k, 2k-1 as {negative, two, one}
  function automatic logic [2:0] booth(input logic [2:0] bits);
    case (bits)
      3'b001:  return 3'b001;
      3'b010:  return 3'b001;
      3'b011:  return 3'b010;
      3'b100:  return 3'b110;
      3'b101:  return 3'b101;
      3'b110:  return 3'b101;
      default: return 3'b000;
    endcase
  endfunction

  // partial product d x << 2k with its sign bit inverted, so that one constant row carries every sign extension
  function automatic logic [PW-1:0] partial(input logic [WIDTH-1:0] x, input logic negative, input logic one,
                                            input logic two, input int k);
    logic [SPAN-1:0] magnitude;
    logic [SPAN-1:0] row;
    magnitude = two ? {x, 1'b0} : (one ? {x[WIDTH-1], x} : '0);
    row = negative ? ~magnitude : magnitude;
    return PW'({~row[SPAN-1], row[SPAN-2:0]}) << (2 * k);
  endfunction

  function automatic logic [PW-1:0] negation_row(input logic [7:0] negative);
    logic [PW-1:0] row;
    row = '0;
    for (int k = 0; k < 8; k++) begin
      row[2*k] = negative[k];
    end
    return row;
  endfunction

  // rounding constant and the sign extensions of sixteen rows
  function automatic logic [PW-1:0] constant_row();
    logic [PW-1:0] row;
    row = PW'(8192);
    for (int k = 0; k < 8; k++) begin
      row = row - (PW'(2) << (SPAN - 1 + 2 * k));
    end
    return row;
  endfunction

  assign {w_im, w_re} = twiddle(index_ahead);

  // booth digits, one cycle ahead of the data
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      {re_neg[k], re_two[k], re_one[k]} <= booth({w_re[2*k+1], w_re[2*k], (k == 0) ? 1'b0 : w_re[2*k-1]});
      {im_neg[k], im_two[k], im_one[k]} <= booth({w_im[2*k+1], w_im[2*k], (k == 0) ? 1'b0 : w_im[2*k-1]});
    end
  end

  // real part: xr wr - xi wi
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows_re[k] = partial(x_re, re_neg[k], re_one[k], re_two[k], k);
      rows_re[k+8] = partial(x_im, ~im_neg[k], im_one[k], im_two[k], k);
    end
    rows_re[16] = negation_row(re_neg);
    rows_re[17] = negation_row(~im_neg);
    rows_re[18] = constant_row();
  end

  ifft_tree #(.ROWS(ROWS), .WIDTH(PW)) u_tree_re (
    .rows  (rows_re),
    .sum   (tree_re_sum),
    .carry (tree_re_carry)
  );

  always_ff @(posedge clk) begin
    re_sum <= tree_re_sum;
    re_carry <= tree_re_carry;
  end

  assign re_total = re_sum + re_carry;

  always_ff @(posedge clk) begin
    y_re <= re_total[WIDTH+14:14];
  end

  // imaginary part: xr wi + xi wr
  if (IMAG) begin : g_imag
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        rows_im[k] = partial(x_re, im_neg[k], im_one[k], im_two[k], k);
        rows_im[k+8] = partial(x_im, re_neg[k], re_one[k], re_two[k], k);
      end
      rows_im[16] = negation_row(im_neg);
      rows_im[17] = negation_row(re_neg);
      rows_im[18] = constant_row();
    end

    ifft_tree #(.ROWS(ROWS), .WIDTH(PW)) u_tree_im (
      .rows  (rows_im),
      .sum   (tree_im_sum),
      .carry (tree_im_carry)
    );

    always_ff @(posedge clk) begin
      im_sum <= tree_im_sum;
      im_carry <= tree_im_carry;
    end

    assign im_total = im_sum + im_carry;

    always_ff @(posedge clk) begin
      y_im <= im_total[WIDTH+14:14];
    end
  end else begin : g_real
    assign y_im = '0;
  end

endmodule
