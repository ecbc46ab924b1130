module ifft_column (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       band,
  input  logic [2:0]       pix_shift,
  output logic             done,
  output logic             release_buffer,
  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic [1:0][63:0] read_data,
  output logic             clear_valid,
  output logic             clear_bank,
  output logic [7:0]       clear_address,
  output logic [15:0]      pixel,
  output logic             pixel_valid,
  output logic             pixel_last
);

  // Column x = 2 j + e reads word j of row v = bitrev5(i) at count 64 j + 32 e + i, so every word is read once for
  // each of its two columns. A word is cleared 16 cycles after its second read, when its bank is idle. Pixel
  // n = 32 x + y leaves stage 5 at count n + 46. The clock runs only while the engine has a tile and the pixel port
  // does not hold, so the count needs no enable.
  localparam logic [10:0] INPUT = 11'd3;
  localparam logic [10:0] STAGE2 = INPUT + 11'd2;
  localparam logic [10:0] STAGE3 = STAGE2 + 11'd3;
  localparam logic [10:0] STAGE4 = STAGE3 + 11'd8;
  localparam logic [10:0] STAGE5 = STAGE4 + 11'd11;
  localparam logic [10:0] OUTPUT = STAGE5 + 11'd19;
  localparam logic [10:0] LAST = OUTPUT + 11'd1023;

  logic [10:0] count;
  logic [10:0] clear_slot;
  logic [4:0]  read_row;
  logic [4:0]  clear_row;
  logic        read_on;
  logic        clear_on;
  logic        row_in_band;
  logic        return_select;
  logic        return_half;
  logic        return_in_band;
  logic        word_half;
  logic        word_in_band;
  logic [31:0] sample;
  logic [31:0] sample_word;
  logic [63:0] returned;

  logic [35:0] s1;
  logic        rotate;
  logic        q1;
  logic        q2;
  logic        q3;
  logic        q4;
  logic        q5;
  logic [37:0] s2_in;
  logic [37:0] s2;
  logic [39:0] s3_y;
  logic [39:0] s3;
  logic [41:0] s4_y;
  logic [41:0] s4;
  logic [21:0] s5_y;
  logic [21:0] s5;
  logic signed [25:0] gained;
  logic signed [25:0] shifted;
  logic        high;

  function automatic logic [4:0] reverse(input logic [4:0] i);
    return {i[0], i[1], i[2], i[3], i[4]};
  endfunction

  // position, and bit k of the position, of the sample that entered a stage at count - offset
  function automatic logic [4:0] position(input logic [10:0] offset);
    return 5'(count - offset);
  endfunction

  function automatic logic phase(input logic [10:0] offset, input int k);
    return 1'((count - offset) >> k);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (done) begin
      count <= '0;
    end else begin
      count <= count + 11'd1;
    end
  end

  assign done = (count == LAST);
  assign release_buffer = (count == 11'd1040);

  // reads, skipped for rows outside the band
  assign read_row = reverse(count[4:0]);
  assign row_in_band = (read_row <= band) || ((6'd32 - {1'b0, read_row}) <= {1'b0, band});
  assign read_on = !count[10] && row_in_band;

  // clears, sixteen cycles behind the second read of a word
  assign clear_slot = count - 11'd16;
  assign clear_row = reverse(clear_slot[4:0]);
  assign clear_on = (count >= 11'd16) && (clear_slot < 11'd1024) && clear_slot[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      read_valid <= read_on;
      clear_valid <= clear_on;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_row[0];
    read_address <= {read_row[4:1], count[9:6]};
    word_half <= count[5];
    word_in_band <= read_on;
    clear_bank <= clear_row[0];
    clear_address <= {clear_row[4:1], clear_slot[9:6]};
    return_select <= read_bank;
    return_half <= word_half;
    return_in_band <= word_in_band;
  end

  // the column's coefficient of the word, zero outside the band
  assign returned = read_data[return_select];
  assign sample_word = return_half ? returned[63:32] : returned[31:0];

  always_ff @(posedge clk) begin
    sample <= return_in_band ? sample_word : '0;
  end

  // stage controls, registered a cycle ahead from the count
  always_ff @(posedge clk) begin
    q1 <= phase(INPUT - 11'd1, 0);
    q2 <= phase(STAGE2 - 11'd1, 1);
    rotate <= phase(STAGE2 - 11'd1, 1) && phase(STAGE2 - 11'd1, 0);
    q3 <= phase(STAGE3 + 11'd2, 2);
    q4 <= phase(STAGE4 + 11'd1, 3);
    q5 <= phase(STAGE5 + 11'd1, 4);
  end

  // stage 1
  ifft_butterfly #(.WIDTH(18), .DELAY(1), .SCALED(1'b0)) u_stage1 (
    .clk     (clk),
    .q_phase (q1),
    .negate  (2'b00),
    .x       ({18'($signed(sample[31:16])), 18'($signed(sample[15:0]))}),
    .out     (s1)
  );

  // stage 2, twiddles 1 and i, with i x = (-x_im, x_re)
  assign s2_in = rotate ? {19'($signed(s1[17:0])), 19'($signed(s1[35:18]))}
                        : {19'($signed(s1[35:18])), 19'($signed(s1[17:0]))};

  ifft_butterfly #(.WIDTH(19), .DELAY(2), .SCALED(1'b0)) u_stage2 (
    .clk     (clk),
    .q_phase (q2),
    .negate  ({1'b0, rotate}),
    .x       (s2_in),
    .out     (s2)
  );

  // stage 3, the p half passes with twiddle 1
  ifft_twiddle_eighth #(.WIDTH(19)) u_twiddle3 (
    .clk          (clk),
    .eighth_ahead (phase(STAGE3 - 11'd1, 2) ? 2'(position(STAGE3 - 11'd1)) : 2'd0),
    .x_re         (s2[18:0]),
    .x_im         (s2[37:19]),
    .y            (s3_y)
  );

  ifft_butterfly #(.WIDTH(20), .DELAY(4), .SCALED(1'b0)) u_stage3 (
    .clk     (clk),
    .q_phase (q3),
    .negate  (2'b00),
    .x       (s3_y),
    .out     (s3)
  );

  // stage 4
  ifft_twiddle #(.WIDTH(20)) u_twiddle4 (
    .clk         (clk),
    .index_ahead (phase(STAGE4 - 11'd1, 3) ? {3'(position(STAGE4 - 11'd1)), 1'b0} : 4'd0),
    .x_re        (s3[19:0]),
    .x_im        (s3[39:20]),
    .y           (s4_y)
  );

  ifft_butterfly #(.WIDTH(21), .DELAY(8), .SCALED(1'b0)) u_stage4 (
    .clk     (clk),
    .q_phase (q4),
    .negate  (2'b00),
    .x       (s4_y),
    .out     (s4)
  );

  // stage 5, the real part alone, since only it becomes a pixel
  ifft_twiddle #(.WIDTH(21), .PARTS(1)) u_twiddle5 (
    .clk         (clk),
    .index_ahead (phase(STAGE5 - 11'd1, 4) ? 4'(position(STAGE5 - 11'd1)) : 4'd0),
    .x_re        (s4[20:0]),
    .x_im        (s4[41:21]),
    .y           (s5_y)
  );

  ifft_butterfly #(.WIDTH(22), .DELAY(16), .PARTS(1), .SCALED(1'b0)) u_stage5 (
    .clk     (clk),
    .q_phase (q5),
    .negate  (1'b0),
    .x       (s5_y),
    .out     (s5)
  );

  // pixel = clamp((re << 4) >>> PIX_SHIFT, 0, 65535)
  assign gained = {s5, 4'd0};
  assign shifted = gained >>> pix_shift;
  assign high = (shifted[24:16] != 9'd0);
  assign pixel = {16{!shifted[25]}} & ({16{high}} | shifted[15:0]);
  assign pixel_valid = (count >= OUTPUT);
  assign pixel_last = (count == LAST);

endmodule
