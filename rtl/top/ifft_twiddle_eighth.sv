module ifft_twiddle_eighth #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic [1:0]              eighth_ahead,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH:0]   y_re,
  output logic signed [WIDTH:0]   y_im
);

  localparam int PW = WIDTH + 16;
  localparam logic [PW-1:0] HALF = PW'(8192);

  logic [1:0]            eighth;
  logic signed [WIDTH+1:0] re_first;
  logic signed [WIDTH+1:0] re_second;
  logic signed [WIDTH+1:0] im_first;
  logic signed [WIDTH+1:0] im_second;
  logic [WIDTH+1:0]      re_carry_in;
  logic [WIDTH+1:0]      im_carry_in;
  logic signed [WIDTH+1:0] a_re;
  logic signed [WIDTH+1:0] a_im;
  logic                  diagonal;
  logic [PW-1:0]         rows_re [7];
  logic [PW-1:0]         rows_im [7];
  logic [PW-1:0]         tree_re_sum;
  logic [PW-1:0]         tree_re_carry;
  logic [PW-1:0]         tree_im_sum;
  logic [PW-1:0]         tree_im_carry;
  logic [PW-1:0]         re_sum;
  logic [PW-1:0]         re_carry;
  logic [PW-1:0]         im_sum;
  logic [PW-1:0]         im_carry;
  logic [PW-1:0]         re_total;
  logic [PW-1:0]         im_total;

  // x a, with 16384 a = 11585 (1 + i) x at t = 4, i x at t = 8 and 11585 (-1 + i) x at t = 12
  function automatic logic [6*PW-1:0] scaled_rows(input logic [WIDTH+1:0] a, input logic diagonal_step);
    logic [PW-1:0] wide;
    wide = PW'($signed(a));
    if (diagonal_step) begin
      return {wide << 13, wide << 11, wide << 10, wide << 8, wide << 6, wide};
    end
    return {wide << 14, {(5 * PW){1'b0}}};
  endfunction

  always_ff @(posedge clk) begin
    eighth <= eighth_ahead;
  end

  // operands, with negation as inversion plus a carry in
  always_comb begin
    case (eighth)
      2'd0: begin
        re_first = (WIDTH+2)'(x_re);
        re_second = '0;
        re_carry_in = '0;
        im_first = '0;
        im_second = (WIDTH+2)'(x_im);
        im_carry_in = '0;
      end
      2'd1: begin
        re_first = (WIDTH+2)'(x_re);
        re_second = ~(WIDTH+2)'(x_im);
        re_carry_in = (WIDTH+2)'(1);
        im_first = (WIDTH+2)'(x_re);
        im_second = (WIDTH+2)'(x_im);
        im_carry_in = '0;
      end
      2'd2: begin
        re_first = '0;
        re_second = ~(WIDTH+2)'(x_im);
        re_carry_in = (WIDTH+2)'(1);
        im_first = (WIDTH+2)'(x_re);
        im_second = '0;
        im_carry_in = '0;
      end
      default: begin
        re_first = ~(WIDTH+2)'(x_re);
        re_second = ~(WIDTH+2)'(x_im);
        re_carry_in = (WIDTH+2)'(2);
        im_first = (WIDTH+2)'(x_re);
        im_second = ~(WIDTH+2)'(x_im);
        im_carry_in = (WIDTH+2)'(1);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    a_re <= re_first + re_second + re_carry_in;
    a_im <= im_first + im_second + im_carry_in;
    diagonal <= eighth[0];
  end

  always_comb begin
    {rows_re[5], rows_re[4], rows_re[3], rows_re[2], rows_re[1], rows_re[0]} = scaled_rows(a_re, diagonal);
    {rows_im[5], rows_im[4], rows_im[3], rows_im[2], rows_im[1], rows_im[0]} = scaled_rows(a_im, diagonal);
    rows_re[6] = HALF;
    rows_im[6] = HALF;
  end

  ifft_tree #(.ROWS(7), .WIDTH(PW)) u_tree_re (
    .rows  (rows_re),
    .sum   (tree_re_sum),
    .carry (tree_re_carry)
  );

  ifft_tree #(.ROWS(7), .WIDTH(PW)) u_tree_im (
    .rows  (rows_im),
    .sum   (tree_im_sum),
    .carry (tree_im_carry)
  );

  always_ff @(posedge clk) begin
    re_sum <= tree_re_sum;
    re_carry <= tree_re_carry;
    im_sum <= tree_im_sum;
    im_carry <= tree_im_carry;
  end

  assign re_total = re_sum + re_carry;
  assign im_total = im_sum + im_carry;

  always_ff @(posedge clk) begin
    y_re <= re_total[WIDTH+14:14];
    y_im <= im_total[WIDTH+14:14];
  end

endmodule
