module ifft_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [4:0]  band,
  output logic        done,
  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  input  logic [1:0][63:0] read_data,
  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  // Timing of one row, in cycles of count: its words are read from count 16 i, enter the datapath at 16 i + 3 and
  // are written from count 16 i + 49. The write lands 48 cycles after the read, while the other bank reads row i + 3,
  // because every cycle reads one bank and writes the other.
  localparam int INPUT = 3;
  localparam int PAD = 9;
  localparam int LAG = 8;
  localparam int A_STAGE1 = INPUT + PAD;
  localparam int B_STAGE1 = A_STAGE1 + LAG;
  localparam int B_STAGE5 = B_STAGE1 + 24;
  localparam int WRITE = B_STAGE5 + 4;
  localparam int W = 17;

  logic [9:0]  count;
  logic [5:0]  rows;
  logic [9:0]  last_count;
  logic [9:0]  read_slot;
  logic [4:0]  read_row;
  logic [9:0]  write_slot;
  logic [4:0]  write_row;
  logic [3:0]  write_word;
  logic        read_on;
  logic        write_on;
  logic        read_select;

  logic [63:0]         word_in;
  logic [31:0]         a_padded;
  logic [31:0]         b_padded;
  logic signed [W-1:0] a1_re;
  logic signed [W-1:0] a1_im;
  logic signed [W-1:0] b1_re;
  logic signed [W-1:0] b1_im;
  logic signed [W-1:0] a2_re;
  logic signed [W-1:0] a2_im;
  logic signed [W-1:0] b2_re;
  logic signed [W-1:0] b2_im;
  logic signed [W:0]   a3y_re;
  logic signed [W:0]   a3y_im;
  logic signed [W:0]   b3y_re;
  logic signed [W:0]   b3y_im;
  logic signed [W-1:0] a3_re;
  logic signed [W-1:0] a3_im;
  logic signed [W-1:0] b3_re;
  logic signed [W-1:0] b3_im;
  logic signed [W-1:0] shared_re;
  logic signed [W-1:0] shared_im;
  logic signed [W:0]   shared_y_re;
  logic signed [W:0]   shared_y_im;
  logic [2*W-1:0]      bypass;
  logic signed [W-1:0] bypass_re;
  logic signed [W-1:0] bypass_im;
  logic signed [W-1:0] a4x_re;
  logic signed [W-1:0] a4x_im;
  logic signed [W-1:0] b4x_re;
  logic signed [W-1:0] b4x_im;
  logic signed [W-1:0] a4_re;
  logic signed [W-1:0] a4_im;
  logic signed [W-1:0] b4_re;
  logic signed [W-1:0] b4_im;
  logic [2*W-1:0]      a5;
  logic signed [W-1:0] a5_re;
  logic signed [W-1:0] a5_im;
  logic signed [W:0]   b5y_re;
  logic signed [W:0]   b5y_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   difference_re;
  logic signed [W:0]   difference_im;
  logic [15:0]         x_low_re;
  logic [15:0]         x_low_im;
  logic [15:0]         x_high_re;
  logic [15:0]         x_high_im;
  logic [31:0]         low_before;
  logic [31:0]         high_pair_low;
  logic [63:0]         high_word;

  logic [3:0] a1_position;
  logic [3:0] b1_position;
  logic [3:0] a2_position;
  logic [3:0] b2_position;
  logic [3:0] a3_ahead;
  logic [3:0] b3_ahead;
  logic [3:0] a3_position;
  logic [3:0] b3_position;
  logic [3:0] shared_ahead;
  logic [3:0] a4_unit_position;
  logic [3:0] a4_position;
  logic [3:0] b5_ahead;
  logic [3:0] write_position;
  logic [1:0] a3_eighth;
  logic [1:0] b3_eighth;
  logic [3:0] shared_index;

  function automatic logic signed [15:0] saturate(input logic signed [W:0] value);
    logic signed [W-1:0] half;
    half = value[W:1];
    if (half > 17'sd32767) begin
      return 16'sd32767;
    end
    if (half < -17'sd32768) begin
      return -16'sd32768;
    end
    return half[15:0];
  endfunction

  // rows B, B - 1, ... down to 0, then 31, 30, ... so that consecutive rows alternate between the two banks
  assign rows = (band >= 5'd16) ? 6'd32 : {band, 1'b1};
  assign last_count = {rows, 4'd0} + 10'(WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (done) begin
      count <= '0;
    end else if (run) begin
      count <= count + 10'd1;
    end
  end

  assign done = run && (count == last_count);

  // read requests
  assign read_slot = count;
  assign read_on = run && (read_slot < {rows, 4'd0});
  assign read_row = band - read_slot[8:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_on;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_row[0];
    read_address <= {read_row[4:1], read_slot[0], read_slot[1], read_slot[2], read_slot[3]};
    read_select <= read_bank;
  end

  // input words: u even to stream a (x'[m]), u odd to stream b (x'[m + 16])
  always_ff @(posedge clk) begin
    word_in <= read_data[read_select];
  end

  ifft_delay #(.WIDTH(32), .DEPTH(PAD)) u_pad_a (
    .clk (clk),
    .d   (word_in[31:0]),
    .q   (a_padded)
  );

  ifft_delay #(.WIDTH(32), .DEPTH(PAD + LAG)) u_pad_b (
    .clk (clk),
    .d   (word_in[63:32]),
    .q   (b_padded)
  );

  // positions of each stream at each stage input
  assign a1_position = 4'(count - 10'(A_STAGE1));
  assign b1_position = 4'(count - 10'(B_STAGE1));
  assign a2_position = 4'(count - 10'(A_STAGE1 + 2));
  assign b2_position = 4'(count - 10'(B_STAGE1 + 2));
  assign a3_ahead = 4'(count + 10'd1 - 10'(A_STAGE1 + 5));
  assign b3_ahead = 4'(count + 10'd1 - 10'(B_STAGE1 + 5));
  assign a3_position = 4'(count - 10'(A_STAGE1 + 8));
  assign b3_position = 4'(count - 10'(B_STAGE1 + 8));
  assign shared_ahead = 4'(count + 10'd1 - 10'(A_STAGE1 + 13));
  assign a4_unit_position = 4'(count - 10'(A_STAGE1 + 13));
  assign a4_position = 4'(count - 10'(A_STAGE1 + 15));
  assign b5_ahead = 4'(count + 10'd1 - 10'(B_STAGE5));
  assign write_position = 4'(count - 10'(B_STAGE5 + 3));

  assign a3_eighth = a3_ahead[2] ? a3_ahead[1:0] : 2'd0;
  assign b3_eighth = b3_ahead[2] ? b3_ahead[1:0] : 2'd0;

  // stage 1
  ifft_butterfly #(.WIDTH(W), .DELAY(1)) u_a1 (
    .clk     (clk),
    .q_phase (a1_position[0]),
    .rotate  (1'b0),
    .x_re    (W'($signed(a_padded[15:0]))),
    .x_im    (W'($signed(a_padded[31:16]))),
    .out_re  (a1_re),
    .out_im  (a1_im)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(1)) u_b1 (
    .clk     (clk),
    .q_phase (b1_position[0]),
    .rotate  (1'b0),
    .x_re    (W'($signed(b_padded[15:0]))),
    .x_im    (W'($signed(b_padded[31:16]))),
    .out_re  (b1_re),
    .out_im  (b1_im)
  );

  // stage 2, twiddles 1 and i
  ifft_butterfly #(.WIDTH(W), .DELAY(2), .ROTATE(1'b1)) u_a2 (
    .clk     (clk),
    .q_phase (a2_position[1]),
    .rotate  (a2_position[0]),
    .x_re    (a1_re),
    .x_im    (a1_im),
    .out_re  (a2_re),
    .out_im  (a2_im)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(2), .ROTATE(1'b1)) u_b2 (
    .clk     (clk),
    .q_phase (b2_position[1]),
    .rotate  (b2_position[0]),
    .x_re    (b1_re),
    .x_im    (b1_im),
    .out_re  (b2_re),
    .out_im  (b2_im)
  );

  // stage 3, twiddles at multiples of an eighth turn
  ifft_twiddle_eighth #(.WIDTH(W)) u_a3_twiddle (
    .clk          (clk),
    .eighth_ahead (a3_eighth),
    .x_re         (a2_re),
    .x_im         (a2_im),
    .y_re         (a3y_re),
    .y_im         (a3y_im)
  );

  ifft_twiddle_eighth #(.WIDTH(W)) u_b3_twiddle (
    .clk          (clk),
    .eighth_ahead (b3_eighth),
    .x_re         (b2_re),
    .x_im         (b2_im),
    .y_re         (b3y_re),
    .y_im         (b3y_im)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(4)) u_a3 (
    .clk     (clk),
    .q_phase (a3_position[2]),
    .rotate  (1'b0),
    .x_re    (a3y_re[W-1:0]),
    .x_im    (a3y_im[W-1:0]),
    .out_re  (a3_re),
    .out_im  (a3_im)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(4)) u_b3 (
    .clk     (clk),
    .q_phase (b3_position[2]),
    .rotate  (1'b0),
    .x_re    (b3y_re[W-1:0]),
    .x_im    (b3y_im[W-1:0]),
    .out_re  (b3_re),
    .out_im  (b3_im)
  );

  // stage 4: stream b runs eight cycles behind a, so one multiplier serves the q half of both streams while the
  // other stream's p waits in the bypass
  assign shared_index = {shared_ahead[2:0], 1'b0};
  assign shared_re = a4_unit_position[3] ? a3_re : b3_re;
  assign shared_im = a4_unit_position[3] ? a3_im : b3_im;

  ifft_twiddle #(.WIDTH(W)) u_shared_twiddle (
    .clk         (clk),
    .index_ahead (shared_index),
    .x_re        (shared_re),
    .x_im        (shared_im),
    .y_re        (shared_y_re),
    .y_im        (shared_y_im)
  );

  ifft_delay #(.WIDTH(2*W), .DEPTH(2)) u_bypass (
    .clk (clk),
    .d   (a4_unit_position[3] ? {b3_im, b3_re} : {a3_im, a3_re}),
    .q   (bypass)
  );

  assign bypass_re = bypass[W-1:0];
  assign bypass_im = bypass[2*W-1:W];
  assign a4x_re = a4_position[3] ? shared_y_re[W-1:0] : bypass_re;
  assign a4x_im = a4_position[3] ? shared_y_im[W-1:0] : bypass_im;
  assign b4x_re = a4_position[3] ? bypass_re : shared_y_re[W-1:0];
  assign b4x_im = a4_position[3] ? bypass_im : shared_y_im[W-1:0];

  ifft_butterfly #(.WIDTH(W), .DELAY(8)) u_a4 (
    .clk     (clk),
    .q_phase (a4_position[3]),
    .rotate  (1'b0),
    .x_re    (a4x_re),
    .x_im    (a4x_im),
    .out_re  (a4_re),
    .out_im  (a4_im)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(8)) u_b4 (
    .clk     (clk),
    .q_phase (~a4_position[3]),
    .rotate  (1'b0),
    .x_re    (b4x_re),
    .x_im    (b4x_im),
    .out_re  (b4_re),
    .out_im  (b4_im)
  );

  // stage 5: a realigned with b, x'[m] and x'[m + 16] meet
  ifft_delay #(.WIDTH(2*W), .DEPTH(LAG + 2)) u_realign (
    .clk (clk),
    .d   ({a4_im, a4_re}),
    .q   (a5)
  );

  assign a5_re = a5[W-1:0];
  assign a5_im = a5[2*W-1:W];

  ifft_twiddle #(.WIDTH(W)) u_b5_twiddle (
    .clk         (clk),
    .index_ahead (b5_ahead),
    .x_re        (b4_re),
    .x_im        (b4_im),
    .y_re        (b5y_re),
    .y_im        (b5y_im)
  );

  assign sum_re = a5_re + $signed(b5y_re[W-1:0]);
  assign sum_im = a5_im + $signed(b5y_im[W-1:0]);
  assign difference_re = a5_re - $signed(b5y_re[W-1:0]);
  assign difference_im = a5_im - $signed(b5y_im[W-1:0]);

  always_ff @(posedge clk) begin
    x_low_re <= saturate(sum_re);
    x_low_im <= saturate(sum_im);
    x_high_re <= saturate(difference_re);
    x_high_im <= saturate(difference_im);
  end

  // words of X[2j], X[2j + 1]: the low half's words at odd positions, the high half's a cycle later
  assign write_slot = count - 10'(WRITE);
  assign write_on = run && (write_slot < {rows, 4'd0});
  assign write_row = band - write_slot[8:4];
  assign write_word = {write_slot[0], write_slot[3:1]};

  always_ff @(posedge clk) begin
    if (!write_position[0]) begin
      low_before <= {x_low_im, x_low_re};
      high_pair_low <= {x_high_im, x_high_re};
    end else begin
      high_word <= {x_high_im, x_high_re, high_pair_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_on;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= write_row[0];
    write_address <= {write_row[4:1], write_word};
    write_data <= write_position[0] ? {x_low_im, x_low_re, low_before} : high_word;
  end

endmodule
