module ifft_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int n = 1; n < DEPTH; n++) begin
      stage[n] <= stage[n-1];
    end
  end

  assign q = stage[DEPTH-1];

endmodule
