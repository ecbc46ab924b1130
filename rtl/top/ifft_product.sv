module ifft_product #(
  parameter int WIDTH = 17,
  parameter bit ROUND = 1'b0
) (
  input  logic [WIDTH-1:0]  x,
  input  logic [7:0]        negative,
  input  logic [7:0]        one,
  input  logic [7:0]        two,
  output logic [WIDTH+15:0] sum,
  output logic [WIDTH+15:0] carry
);

  localparam int SPAN = WIDTH + 1;
  localparam int PW = WIDTH + 16;

  logic [PW-1:0] rows [9];

  // Booth row d x << 2k with its sign bit inverted and a one above it. Over eight rows these ones and the one at
  // bit SPAN - 1 of the last row add up to 2^PW, which replaces every sign extension.
  function automatic logic [PW-1:0] booth_row(input logic [WIDTH-1:0] value, input logic row_negative,
                                              input logic row_one, input logic row_two, input int digit);
    logic [SPAN-1:0] magnitude;
    logic [SPAN-1:0] row;
    magnitude = row_two ? {value, 1'b0} : (row_one ? {value[WIDTH-1], value} : '0);
    row = row_negative ? ~magnitude : magnitude;
    return PW'({1'b1, ~row[SPAN-1], row[SPAN-2:0]}) << (2 * digit);
  endfunction

  // the +1 of each negative row, the last sign constant and the rounding half
  function automatic logic [PW-1:0] correction_row(input logic [7:0] row_negative);
    logic [PW-1:0] row;
    row = '0;
    for (int n = 0; n < 8; n++) begin
      row[2*n] = row_negative[n];
    end
    row[SPAN-1] = 1'b1;
    row[13] = ROUND;
    return row;
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows[k] = booth_row(x, negative[k], one[k], two[k], k);
    end
    rows[8] = correction_row(negative);
  end

  ifft_tree #(.ROWS(9), .WIDTH(PW)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
