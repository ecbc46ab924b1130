module ifft_twiddle #(
  parameter int WIDTH     = 17,
  parameter int PARTS     = 2,
  parameter int OUT_WIDTH = WIDTH + 1
) (
  input  logic                       clk,
  input  logic [3:0]                 index_ahead,
  input  logic [WIDTH-1:0]           x_re,
  input  logic [WIDTH-1:0]           x_im,
  output logic [PARTS*OUT_WIDTH-1:0] y
);

  localparam int PW = WIDTH + 16;

  logic [15:0] w_re;
  logic [15:0] w_im;
  logic [7:0]  re_negative;
  logic [7:0]  re_one;
  logic [7:0]  re_two;
  logic [7:0]  im_negative;
  logic [7:0]  im_one;
  logic [7:0]  im_two;

  // nearest integers of 16384 cos and sin of 2 pi t / 32
  always_comb begin
    case (index_ahead)
      4'd0:    {w_im, w_re} = {16'sd0, 16'sd16384};
      4'd1:    {w_im, w_re} = {16'sd3196, 16'sd16069};
      4'd2:    {w_im, w_re} = {16'sd6270, 16'sd15137};
      4'd3:    {w_im, w_re} = {16'sd9102, 16'sd13623};
      4'd4:    {w_im, w_re} = {16'sd11585, 16'sd11585};
      4'd5:    {w_im, w_re} = {16'sd13623, 16'sd9102};
      4'd6:    {w_im, w_re} = {16'sd15137, 16'sd6270};
      4'd7:    {w_im, w_re} = {16'sd16069, 16'sd3196};
      4'd8:    {w_im, w_re} = {16'sd16384, 16'sd0};
      4'd9:    {w_im, w_re} = {16'sd16069, -16'sd3196};
      4'd10:   {w_im, w_re} = {16'sd15137, -16'sd6270};
      4'd11:   {w_im, w_re} = {16'sd13623, -16'sd9102};
      4'd12:   {w_im, w_re} = {16'sd11585, -16'sd11585};
      4'd13:   {w_im, w_re} = {16'sd9102, -16'sd13623};
      4'd14:   {w_im, w_re} = {16'sd6270, -16'sd15137};
      default: {w_im, w_re} = {16'sd3196, -16'sd16069};
    endcase
  end

  // radix-4 booth digit -2 b2 + b1 + b0 of bits 2k+1, 2k, 2k-1, as {negative, two, one}
  function automatic logic [2:0] booth(input logic [2:0] bits);
    return {bits[2] && !(bits[1] && bits[0]), (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]),
            bits[1] ^ bits[0]};
  endfunction

  // digits, one cycle ahead of the data
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      {re_negative[k], re_two[k], re_one[k]} <= booth({w_re[2*k+1], w_re[2*k], (k == 0) ? 1'b0 : w_re[2*k-1]});
      {im_negative[k], im_two[k], im_one[k]} <= booth({w_im[2*k+1], w_im[2*k], (k == 0) ? 1'b0 : w_im[2*k-1]});
    end
  end

  // Part 0 is xr wr - xi wi, part 1 is xr wi + xi wr. Each product is reduced to two rows, registered, and the
  // four rows are added in the next cycle.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic [PW-1:0] first_sum;
    logic [PW-1:0] first_carry;
    logic [PW-1:0] second_sum;
    logic [PW-1:0] second_carry;
    logic [PW-1:0] rows [4];
    logic [PW-1:0] three_sum;
    logic [PW-1:0] three_carry;
    logic [PW-1:0] two_sum;
    logic [PW-1:0] two_carry;

    ifft_product #(.WIDTH(WIDTH), .ROUND(1'b1)) u_first (
      .x        (x_re),
      .negative ((p == 0) ? re_negative : im_negative),
      .one      ((p == 0) ? re_one : im_one),
      .two      ((p == 0) ? re_two : im_two),
      .sum      (first_sum),
      .carry    (first_carry)
    );

    // -xi wi takes the digits of wi with their signs flipped
    ifft_product #(.WIDTH(WIDTH), .ROUND(1'b0)) u_second (
      .x        (x_im),
      .negative ((p == 0) ? ~im_negative : re_negative),
      .one      ((p == 0) ? im_one : re_one),
      .two      ((p == 0) ? im_two : re_two),
      .sum      (second_sum),
      .carry    (second_carry)
    );

    always_ff @(posedge clk) begin
      rows[0] <= first_sum;
      rows[1] <= first_carry;
      rows[2] <= second_sum;
      rows[3] <= second_carry;
    end

    ifft_csa #(.WIDTH(PW)) u_three (
      .a     (rows[0]),
      .b     (rows[1]),
      .c     (rows[2]),
      .sum   (three_sum),
      .carry (three_carry)
    );

    ifft_csa #(.WIDTH(PW)) u_two (
      .a     (three_sum),
      .b     (three_carry),
      .c     (rows[3]),
      .sum   (two_sum),
      .carry (two_carry)
    );

    always_ff @(posedge clk) begin
      y[p*OUT_WIDTH +: OUT_WIDTH] <= OUT_WIDTH'((two_sum + two_carry) >> 14);
    end
  end

endmodule
