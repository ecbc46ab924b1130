module ifft_column (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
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

  // Timing in cycles of count, which stops while the pixel port holds: column x = 2 j + e reads word j of row
  // v = bitrev5(i) at count 64 j + 32 e + i, so every word is read once for each of its two columns. A word is
  // cleared 16 cycles after its second read, when its bank is idle. Pixel n = 32 x + y leaves stage 5 at count n + 46.
  localparam int INPUT = 3;
  localparam int STAGE3 = INPUT + 5;
  localparam int STAGE4 = STAGE3 + 8;
  localparam int STAGE5 = STAGE4 + 11;
  localparam int OUTPUT = STAGE5 + 19;
  localparam int LAST = OUTPUT + 1023;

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

  logic signed [17:0] s1_re;
  logic signed [17:0] s1_im;
  logic signed [18:0] s2_re;
  logic signed [18:0] s2_im;
  logic signed [19:0] s3y_re;
  logic signed [19:0] s3y_im;
  logic signed [19:0] s3_re;
  logic signed [19:0] s3_im;
  logic signed [20:0] s4y_re;
  logic signed [20:0] s4y_im;
  logic signed [20:0] s4_re;
  logic signed [20:0] s4_im;
  logic signed [21:0] s5y_re;
  logic signed [21:0] s5y_unused;
  logic signed [21:0] s5_re;
  logic signed [21:0] s5_unused;
  logic signed [25:0] gained;
  logic signed [25:0] shifted;

  logic [4:0] s1_position;
  logic [4:0] s2_position;
  logic [4:0] s3_ahead;
  logic [4:0] s3_position;
  logic [4:0] s4_ahead;
  logic [4:0] s4_position;
  logic [4:0] s5_ahead;
  logic [4:0] s5_position;
  logic [1:0] s3_eighth;
  logic [3:0] s4_index;
  logic [3:0] s5_index;

  function automatic logic [4:0] reverse(input logic [4:0] i);
    return {i[0], i[1], i[2], i[3], i[4]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (done) begin
      count <= '0;
    end else if (run) begin
      count <= count + 11'd1;
    end
  end

  assign done = run && (count == 11'(LAST));
  assign release_buffer = run && (count == 11'd1040);

  // reads, skipped for rows outside the band
  assign read_row = reverse(count[4:0]);
  assign row_in_band = (read_row <= band) || ((6'd32 - {1'b0, read_row}) <= {1'b0, band});
  assign read_on = run && !count[10] && row_in_band;

  // clears, sixteen cycles behind the second read of a word
  assign clear_slot = count - 11'd16;
  assign clear_row = reverse(clear_slot[4:0]);
  assign clear_on = run && (count >= 11'd16) && (clear_slot < 11'd1024) && clear_slot[5];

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
  assign sample_word = return_half ? read_data[return_select][63:32] : read_data[return_select][31:0];

  always_ff @(posedge clk) begin
    sample <= return_in_band ? sample_word : '0;
  end

  assign s1_position = 5'(count - 11'(INPUT));
  assign s2_position = 5'(count - 11'(INPUT + 2));
  assign s3_ahead = 5'(count + 11'd1 - 11'(STAGE3));
  assign s3_position = 5'(count - 11'(STAGE3 + 3));
  assign s4_ahead = 5'(count + 11'd1 - 11'(STAGE4));
  assign s4_position = 5'(count - 11'(STAGE4 + 2));
  assign s5_ahead = 5'(count + 11'd1 - 11'(STAGE5));
  assign s5_position = 5'(count - 11'(STAGE5 + 2));

  assign s3_eighth = s3_ahead[2] ? s3_ahead[1:0] : 2'd0;
  assign s4_index = s4_ahead[3] ? {s4_ahead[2:0], 1'b0} : 4'd0;
  assign s5_index = s5_ahead[4] ? s5_ahead[3:0] : 4'd0;

  // stage 1
  ifft_butterfly #(.WIDTH(18), .DELAY(1), .SCALED(1'b0)) u_stage1 (
    .clk     (clk),
    .q_phase (s1_position[0]),
    .rotate  (1'b0),
    .x_re    (18'($signed(sample[15:0]))),
    .x_im    (18'($signed(sample[31:16]))),
    .out_re  (s1_re),
    .out_im  (s1_im)
  );

  // stage 2, twiddles 1 and i
  ifft_butterfly #(.WIDTH(19), .DELAY(2), .SCALED(1'b0), .ROTATE(1'b1)) u_stage2 (
    .clk     (clk),
    .q_phase (s2_position[1]),
    .rotate  (s2_position[0]),
    .x_re    (19'(s1_re)),
    .x_im    (19'(s1_im)),
    .out_re  (s2_re),
    .out_im  (s2_im)
  );

  // stage 3
  ifft_twiddle_eighth #(.WIDTH(19)) u_stage3_twiddle (
    .clk          (clk),
    .eighth_ahead (s3_eighth),
    .x_re         (s2_re),
    .x_im         (s2_im),
    .y_re         (s3y_re),
    .y_im         (s3y_im)
  );

  ifft_butterfly #(.WIDTH(20), .DELAY(4), .SCALED(1'b0)) u_stage3 (
    .clk     (clk),
    .q_phase (s3_position[2]),
    .rotate  (1'b0),
    .x_re    (s3y_re),
    .x_im    (s3y_im),
    .out_re  (s3_re),
    .out_im  (s3_im)
  );

  // stage 4
  ifft_twiddle #(.WIDTH(20)) u_stage4_twiddle (
    .clk         (clk),
    .index_ahead (s4_index),
    .x_re        (s3_re),
    .x_im        (s3_im),
    .y_re        (s4y_re),
    .y_im        (s4y_im)
  );

  ifft_butterfly #(.WIDTH(21), .DELAY(8), .SCALED(1'b0)) u_stage4 (
    .clk     (clk),
    .q_phase (s4_position[3]),
    .rotate  (1'b0),
    .x_re    (s4y_re),
    .x_im    (s4y_im),
    .out_re  (s4_re),
    .out_im  (s4_im)
  );

  // stage 5, real part only since only the real part becomes a pixel
  ifft_twiddle #(.WIDTH(21), .IMAG(1'b0)) u_stage5_twiddle (
    .clk         (clk),
    .index_ahead (s5_index),
    .x_re        (s4_re),
    .x_im        (s4_im),
    .y_re        (s5y_re),
    .y_im        (s5y_unused)
  );

  ifft_butterfly #(.WIDTH(22), .DELAY(16), .SCALED(1'b0), .IMAG(1'b0)) u_stage5 (
    .clk     (clk),
    .q_phase (s5_position[4]),
    .rotate  (1'b0),
    .x_re    (s5y_re),
    .x_im    (22'd0),
    .out_re  (s5_re),
    .out_im  (s5_unused)
  );

  // pixel = clamp((re << 4) >>> PIX_SHIFT, 0, 65535)
  assign gained = {s5_re, 4'd0};
  assign shifted = gained >>> pix_shift;
  assign pixel = shifted[25] ? 16'd0 : ((shifted[24:16] != 9'd0) ? 16'hFFFF : shifted[15:0]);
  assign pixel_valid = run && (count >= 11'(OUTPUT)) && (count <= 11'(LAST));
  assign pixel_last = (count == 11'(LAST));

endmodule
