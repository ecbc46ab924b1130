module ifft_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_at(input int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int n;
    int l;
    n = ROWS;
    l = 0;
    while (n > 2) begin
      n = 2 * (n / 3) + n % 3;
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = level_count();

  // wallace reduction, three rows into two at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_at(l);
    localparam int GROUPS = IN / 3;
    localparam int REST = IN % 3;

    logic [WIDTH-1:0] in [IN];
    logic [WIDTH-1:0] out [rows_at(l + 1)];

    for (genvar r = 0; r < IN; r++) begin : g_in
      if (l == 0) begin : g_first
        assign in[r] = rows[r];
      end else begin : g_next
        assign in[r] = g_level[l-1].out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      ifft_csa #(.WIDTH(WIDTH)) u_csa (
        .a     (in[3*g]),
        .b     (in[3*g+1]),
        .c     (in[3*g+2]),
        .sum   (out[2*g]),
        .carry (out[2*g+1])
      );
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign out[2*GROUPS+r] = in[3*GROUPS+r];
    end
  end

  assign sum = g_level[LEVELS-1].out[0];
  assign carry = g_level[LEVELS-1].out[1];

endmodule
