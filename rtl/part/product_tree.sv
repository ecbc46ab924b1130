module product_tree #(
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int MULTIPLIER_WIDTH = 12,
  parameter int WIDTH = 25,
  parameter bit SUBTRACT = 1'b0,
  parameter int OUTPUT_ROWS = 2
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]       multiplicand_0,
  input  logic [3*(MULTIPLIER_WIDTH/2)-1:0]   recoded_0,
  input  logic [MULTIPLICAND_WIDTH-1:0]       multiplicand_1,
  input  logic [3*(MULTIPLIER_WIDTH/2)-1:0]   recoded_1,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0]   rows_out
);

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int levels_for(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > OUTPUT_ROWS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [WIDTH-1:0] sign_bias(input int digits, input int row_width);
    logic [WIDTH-1:0] bias;
    bias = '0;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < digits; i++) begin
        bias = bias - (WIDTH'(1) << (row_width - 1 + 2 * i));
      end
    end
    return bias;
  endfunction

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 2;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LEVELS = levels_for(ROWS);
  localparam logic [WIDTH-1:0] BIAS = sign_bias(DIGITS, ROW_WIDTH);

  logic [1:0][MULTIPLICAND_WIDTH-1:0] multiplicand;
  logic [1:0][3*DIGITS-1:0]           recoded;
  logic [1:0][DIGITS-1:0]             negative;
  logic [WIDTH-1:0]                   booth_rows [ROWS];

  assign multiplicand[0] = multiplicand_0;
  assign multiplicand[1] = multiplicand_1;
  assign recoded[0] = recoded_0;
  assign recoded[1] = recoded_1;

  // radix-4 booth rows from recoded multipliers, both products side by side
  // A negative digit inverts its row, and the one that completes the negation
  // sits at the row's LSB in the free low bits of the next row. A zero digit with
  // the sign set gives all ones plus one, which is zero modulo 2^WIDTH, so the sign
  // needs no zero check. Each row carries its sign bit inverted instead of
  // extended, and BIAS takes back the 2^(ROW_WIDTH-1) this adds to every row.
  for (genvar t = 0; t < 2; t++) begin : g_product
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic                        single;
      logic                        double;
      logic [MULTIPLICAND_WIDTH:0] magnitude;
      logic [ROW_WIDTH-1:0]        signed_row;
      logic [WIDTH-1:0]            row;

      assign single = recoded[t][i];
      assign double = recoded[t][DIGITS + i];
      assign negative[t][i] = recoded[t][2 * DIGITS + i] ^ (SUBTRACT && (t == 1));
      assign magnitude = single ? {multiplicand[t][MULTIPLICAND_WIDTH-1], multiplicand[t]} : (double ? {multiplicand[t], 1'b0} : '0);
      assign signed_row = {magnitude[MULTIPLICAND_WIDTH], magnitude} ^ {ROW_WIDTH{negative[t][i]}};
      assign row = WIDTH'({!signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * i);

      if (i == 0) begin : g_lowest
        assign booth_rows[t * DIGITS] = row;
      end else begin : g_above
        assign booth_rows[t * DIGITS + i] = row | (WIDTH'(negative[t][i-1]) << (2 * i - 2));
      end
    end
  end

  // the two top digits' ones share a position, so they enter as their sum
  assign booth_rows[2 * DIGITS] = BIAS | (WIDTH'(negative[0][DIGITS-1] ^ negative[1][DIGITS-1]) << (2 * DIGITS - 2)) | (WIDTH'(negative[0][DIGITS-1] && negative[1][DIGITS-1]) << (2 * DIGITS - 1));

  // carry-save reduction, three rows into two per group at every level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(ROWS, l);

    logic [WIDTH-1:0] rows [COUNT];

    if (l == 0) begin : g_first
      assign rows = booth_rows;
    end else begin : g_reduce
      localparam int GROUPS = rows_at(ROWS, l - 1) / 3;
      localparam int PASSED = rows_at(ROWS, l - 1) % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[l-1].rows[3*g];
        assign b = g_level[l-1].rows[3*g+1];
        assign c = g_level[l-1].rows[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < PASSED; r++) begin : g_pass
        assign rows[2*GROUPS+r] = g_level[l-1].rows[3*GROUPS+r];
      end
    end
  end

  for (genvar r = 0; r < OUTPUT_ROWS; r++) begin : g_output
    assign rows_out[r] = g_level[LEVELS].rows[r];
  end

endmodule
