module ifft_butterfly #(
  parameter int WIDTH  = 17,
  parameter int DELAY  = 1,
  parameter bit SCALED = 1'b1,
  parameter bit ROTATE = 1'b0,
  parameter bit IMAG   = 1'b1
) (
  input  logic                    clk,
  input  logic                    q_phase,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  logic signed [WIDTH-1:0] held_re;
  logic signed [WIDTH-1:0] held_im;
  logic signed [WIDTH-1:0] add_re;
  logic signed [WIDTH-1:0] add_im;
  logic                    swap;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;
  logic signed [WIDTH-1:0] top_re;
  logic signed [WIDTH-1:0] top_im;
  logic signed [WIDTH-1:0] bottom_re;
  logic signed [WIDTH-1:0] bottom_im;
  logic signed [WIDTH-1:0] push_re;
  logic signed [WIDTH-1:0] push_im;

  // y = i x when rotated: the real part takes -x_im and the imaginary part x_re
  assign swap = ROTATE && rotate;
  assign add_re = swap ? x_im : x_re;
  assign add_im = swap ? x_re : x_im;

  assign sum_re = swap ? (held_re - add_re) : (held_re + add_re);
  assign difference_re = swap ? (held_re + add_re) : (held_re - add_re);
  assign sum_im = held_im + add_im;
  assign difference_im = held_im - add_im;

  assign top_re = SCALED ? sum_re[WIDTH:1] : sum_re[WIDTH-1:0];
  assign top_im = SCALED ? sum_im[WIDTH:1] : sum_im[WIDTH-1:0];
  assign bottom_re = SCALED ? difference_re[WIDTH:1] : difference_re[WIDTH-1:0];
  assign bottom_im = SCALED ? difference_im[WIDTH:1] : difference_im[WIDTH-1:0];

  // p waits in the line for its q, and p - y waits there for its output slot
  assign push_re = q_phase ? bottom_re : x_re;
  assign push_im = q_phase ? bottom_im : x_im;

  ifft_delay #(.WIDTH(WIDTH), .DEPTH(DELAY)) u_line_re (
    .clk (clk),
    .d   (push_re),
    .q   (held_re)
  );

  always_ff @(posedge clk) begin
    out_re <= q_phase ? top_re : held_re;
  end

  if (IMAG) begin : g_imag
    ifft_delay #(.WIDTH(WIDTH), .DEPTH(DELAY)) u_line_im (
      .clk (clk),
      .d   (push_im),
      .q   (held_im)
    );

    always_ff @(posedge clk) begin
      out_im <= q_phase ? top_im : held_im;
    end
  end else begin : g_real
    assign held_im = '0;
    assign out_im = '0;
  end

endmodule
