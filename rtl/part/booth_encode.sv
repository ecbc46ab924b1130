module booth_encode #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]       value,
  output logic [3*(WIDTH/2)-1:0] recoded
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  // radix-4 digits as {negative, double, single}, one bit of each per digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] triple;

    assign triple = extended[2*i +: 3];
    assign recoded[i] = triple[1] ^ triple[0];
    assign recoded[DIGITS + i] = triple[2] ? !(triple[1] || triple[0]) : (triple[1] && triple[0]);
    assign recoded[2 * DIGITS + i] = triple[2];
  end

endmodule
