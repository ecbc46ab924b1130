module ifft_tree #(
  parameter int ROWS  = 19,
  parameter int WIDTH = 36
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

  logic [WIDTH-1:0] level [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level[0][r] = rows[r];
  end

  // wallace reduction, three rows into two at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = rows_at(l) / 3;
    localparam int REST = rows_at(l) % 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      ifft_csa #(.WIDTH(WIDTH)) u_csa (
        .a     (level[l][3*g]),
        .b     (level[l][3*g+1]),
        .c     (level[l][3*g+2]),
        .sum   (level[l+1][2*g]),
        .carry (level[l+1][2*g+1])
      );
    end
    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign level[l+1][2*GROUPS+r] = level[l][3*GROUPS+r];
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
