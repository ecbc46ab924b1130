module ifft_butterfly #(
  parameter int WIDTH  = 17,
  parameter int DELAY  = 1,
  parameter int PARTS  = 2,
  parameter bit SCALED = 1'b1
) (
  input  logic                   clk,
  input  logic                   q_phase,
  input  logic [PARTS-1:0]       negate,
  input  logic [PARTS*WIDTH-1:0] x,
  output logic [PARTS*WIDTH-1:0] out
);

  logic [PARTS*WIDTH-1:0] held;
  logic [PARTS*WIDTH-1:0] top;
  logic [PARTS*WIDTH-1:0] bottom;

  // top = p + y and bottom = p - y, or the reverse for a part whose y is negated
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic signed [WIDTH-1:0] held_part;
    logic signed [WIDTH-1:0] x_part;

    assign held_part = held[p*WIDTH +: WIDTH];
    assign x_part = x[p*WIDTH +: WIDTH];

    if (SCALED) begin : g_scaled
      logic signed [WIDTH:0] sum;
      logic signed [WIDTH:0] difference;

      assign sum = negate[p] ? (held_part - x_part) : (held_part + x_part);
      assign difference = negate[p] ? (held_part + x_part) : (held_part - x_part);
      assign top[p*WIDTH +: WIDTH] = WIDTH'(sum >>> 1);
      assign bottom[p*WIDTH +: WIDTH] = WIDTH'(difference >>> 1);
    end else begin : g_full
      assign top[p*WIDTH +: WIDTH] = negate[p] ? (held_part - x_part) : (held_part + x_part);
      assign bottom[p*WIDTH +: WIDTH] = negate[p] ? (held_part + x_part) : (held_part - x_part);
    end
  end

  // p waits in the line for its q, and p - y waits there for its output slot
  ifft_delay #(.WIDTH(PARTS*WIDTH), .DEPTH(DELAY)) u_line (
    .clk (clk),
    .d   (q_phase ? bottom : x),
    .q   (held)
  );

  always_ff @(posedge clk) begin
    out <= q_phase ? top : held;
  end

endmodule
