module ifft_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [DEPTH];

  // Every stage stores the complement of the one before it. The scan flops of the kit have an inverting output
  // only, so a line of plain copies would need an inverter behind every flop.
  always_ff @(posedge clk) begin
    stage[0] <= ~d;
    for (int n = 1; n < DEPTH; n++) begin
      stage[n] <= ~stage[n-1];
    end
  end

  if (DEPTH % 2 == 1) begin : g_odd
    assign q = ~stage[DEPTH-1];
  end else begin : g_even
    assign q = stage[DEPTH-1];
  end

endmodule
