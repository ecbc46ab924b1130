module ifft_twiddle_eighth #(
  parameter int WIDTH     = 17,
  parameter int OUT_WIDTH = WIDTH + 1
) (
  input  logic                   clk,
  input  logic [1:0]             eighth_ahead,
  input  logic [WIDTH-1:0]       x_re,
  input  logic [WIDTH-1:0]       x_im,
  output logic [2*OUT_WIDTH-1:0] y
);

  localparam int AW = WIDTH + 1;
  localparam int PW = WIDTH + 16;

  logic [1:0]    eighth;
  logic [AW-1:0] difference;
  logic [AW-1:0] total;
  logic [AW-1:0] operand [2];
  logic          negative;
  logic          diagonal;

  // multiplier operands and signs: y = (16384 a) at t = 0 and 8, (11585 a) at t = 4 and 12, with
  // re = xr, xr - xi, -xi, -(xr + xi) and im = xi, xr + xi, xr, xr - xi for t = 0, 4, 8, 12
  assign difference = AW'($signed(x_re)) - AW'($signed(x_im));
  assign total = AW'($signed(x_re)) + AW'($signed(x_im));

  always_ff @(posedge clk) begin
    eighth <= eighth_ahead;
  end

  always_ff @(posedge clk) begin
    case (eighth)
      2'd0: begin
        operand[0] <= AW'($signed(x_re));
        operand[1] <= AW'($signed(x_im));
      end
      2'd1: begin
        operand[0] <= difference;
        operand[1] <= total;
      end
      2'd2: begin
        operand[0] <= AW'($signed(x_im));
        operand[1] <= AW'($signed(x_re));
      end
      default: begin
        operand[0] <= total;
        operand[1] <= difference;
      end
    endcase
    negative <= eighth[1];
    diagonal <= eighth[0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [PW-1:0] wide;
    logic [PW-1:0] flip;
    logic [PW-1:0] rows [7];
    logic [PW-1:0] tree_sum;
    logic [PW-1:0] tree_carry;
    logic [PW-1:0] sum;
    logic [PW-1:0] carry;

    assign wide = PW'($signed(operand[p]));

    // only the real part at t = 8 and 12 is negated
    if (p == 0) begin : g_negated
      assign flip = {PW{negative}};
    end else begin : g_positive
      assign flip = '0;
    end

    // 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1; a negated row adds its +1 to the rounding row
    always_comb begin
      if (diagonal) begin
        rows[0] = (wide << 13) ^ flip;
        rows[1] = (wide << 11) ^ flip;
        rows[2] = (wide << 10) ^ flip;
        rows[3] = (wide << 8) ^ flip;
        rows[4] = (wide << 6) ^ flip;
        rows[5] = wide ^ flip;
        rows[6] = PW'(8192) + (flip & PW'(6));
      end else begin
        rows[0] = (wide << 14) ^ flip;
        rows[1] = '0;
        rows[2] = '0;
        rows[3] = '0;
        rows[4] = '0;
        rows[5] = '0;
        rows[6] = PW'(8192) + (flip & PW'(1));
      end
    end

    ifft_tree #(.ROWS(7), .WIDTH(PW)) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge clk) begin
      sum <= tree_sum;
      carry <= tree_carry;
    end

    always_ff @(posedge clk) begin
      y[p*OUT_WIDTH +: OUT_WIDTH] <= OUT_WIDTH'((sum + carry) >> 14);
    end
  end

endmodule
