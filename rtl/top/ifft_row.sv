module ifft_row (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       band,
  output logic             done,
  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic [1:0][63:0] read_data,
  output logic             write_valid,
  output logic             write_bank,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data
);

  // Row i is read from count 16 i, and its words enter the datapath at 16 i + 3. They are written back from count
  // 16 i + 49, 48 cycles after the read, while the other bank reads row i + 3: every cycle reads one bank and writes
  // the other. Stream a carries x'[m] and stream b x'[m + 16]. Stream b runs four cycles behind a at stage 3 and
  // eight at stage 4, so that one twiddle unit serves the q half of both streams in each of these stages. The clock
  // runs only while the engine has a buffer, so the count needs no enable.
  localparam int W = 17;
  localparam int PAD = 9;
  localparam logic [9:0] A1 = 10'(3 + PAD);
  localparam logic [9:0] A2 = A1 + 10'd2;
  localparam logic [9:0] B1 = A1 + 10'd4;
  localparam logic [9:0] B2 = B1 + 10'd2;
  localparam logic [9:0] STAGE3 = A1 + 10'd5;
  localparam logic [9:0] BUTTERFLY3 = STAGE3 + 10'd3;
  localparam logic [9:0] STAGE4 = BUTTERFLY3 + 10'd5;
  localparam logic [9:0] BUTTERFLY4 = STAGE4 + 10'd2;
  localparam logic [9:0] STAGE5 = BUTTERFLY4 + 10'd17;
  localparam logic [9:0] OUTPUT = STAGE5 + 10'd3;
  localparam logic [9:0] WRITE = OUTPUT + 10'd1;

  logic [9:0]     count;
  logic [5:0]     rows;
  logic [4:0]     read_row;
  logic [9:0]     write_slot;
  logic [4:0]     write_row;
  logic           read_select;
  logic [63:0]    word_in;
  logic [31:0]    a_padded;
  logic [31:0]    b_padded;

  logic           a1_q;
  logic           b1_q;
  logic           a2_q;
  logic           b2_q;
  logic [2*W-1:0] a1;
  logic [2*W-1:0] b1;
  logic           a_rotate;
  logic           b_rotate;
  logic [2*W-1:0] a2;
  logic [2*W-1:0] b2;
  logic           a_q3;
  logic           a_q3_out;
  logic [2*W-1:0] shared3_y;
  logic [2*W-1:0] bypass3;
  logic [2*W-1:0] a3;
  logic [2*W-1:0] b3;
  logic [2*W-1:0] b3_late;
  logic           a_q4;
  logic           a_q4_out;
  logic [2*W-1:0] shared4;
  logic [2*W-1:0] shared4_y;
  logic [2*W-1:0] bypass4;
  logic [2*W-1:0] a4;
  logic [2*W-1:0] b4;
  logic [2*W-1:0] a5;
  logic [2*W-1:0] b5_y;
  logic [63:0]    x_pair;
  logic           output_odd;
  logic [63:0]    x_before;
  logic [31:0]    high_two_before;

  // position, and bit k of the position, of the sample that entered a stage at count - offset
  function automatic logic [3:0] position(input logic [9:0] offset);
    return 4'(count - offset);
  endfunction

  function automatic logic phase(input logic [9:0] offset, input int k);
    return 1'((count - offset) >> k);
  endfunction

  function automatic logic [2*W-1:0] widen(input logic [31:0] pair);
    return {W'($signed(pair[31:16])), W'($signed(pair[15:0]))};
  endfunction

  // the stage 2 twiddle i: y = (-x_im, x_re)
  function automatic logic [2*W-1:0] swap(input logic [2*W-1:0] value, input logic turn);
    return turn ? {value[W-1:0], value[2*W-1:W]} : value;
  endfunction

  // (value >>> 1) saturated to 16 bits: bits W and W - 1 of value differ on overflow
  function automatic logic [15:0] saturate(input logic [W:0] value);
    logic overflow;
    overflow = value[W] ^ value[W-1];
    return ({16{overflow}} & {value[W], {15{!value[W]}}}) | ({16{!overflow}} & value[16:1]);
  endfunction

  // rows B, B - 1, ... 0, 31, 30, ... alternate between the two banks
  assign rows = (band >= 5'd16) ? 6'd32 : {band, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (done) begin
      count <= '0;
    end else begin
      count <= count + 10'd1;
    end
  end

  assign done = (count == {rows, 4'd0} + WRITE);

  // reads of word bitrev4(m), which holds x'[m] and x'[m + 16]
  assign read_row = band - count[8:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (count < {rows, 4'd0});
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_row[0];
    read_address <= {read_row[4:1], count[0], count[1], count[2], count[3]};
    read_select <= read_bank;
    word_in <= read_data[read_select];
  end

  // stage controls, registered a cycle ahead from the count
  always_ff @(posedge clk) begin
    a1_q <= phase(A1 - 10'd1, 0);
    b1_q <= phase(B1 - 10'd1, 0);
    a2_q <= phase(A2 - 10'd1, 1);
    b2_q <= phase(B2 - 10'd1, 1);
    a_rotate <= phase(A2 - 10'd1, 1) && phase(A2 - 10'd1, 0);
    b_rotate <= phase(B2 - 10'd1, 1) && phase(B2 - 10'd1, 0);
    a_q3 <= phase(STAGE3 - 10'd1, 2);
    a_q3_out <= phase(BUTTERFLY3 - 10'd1, 2);
    a_q4 <= phase(STAGE4 - 10'd1, 3);
    a_q4_out <= phase(BUTTERFLY4 - 10'd1, 3);
    output_odd <= phase(OUTPUT - 10'd1, 0);
  end

  ifft_delay #(.WIDTH(32), .DEPTH(PAD)) u_pad_a (
    .clk (clk),
    .d   (word_in[31:0]),
    .q   (a_padded)
  );

  ifft_delay #(.WIDTH(32), .DEPTH(PAD + 4)) u_pad_b (
    .clk (clk),
    .d   (word_in[63:32]),
    .q   (b_padded)
  );

  // stage 1
  ifft_butterfly #(.WIDTH(W), .DELAY(1)) u_a1 (
    .clk     (clk),
    .q_phase (a1_q),
    .negate  (2'b00),
    .x       (widen(a_padded)),
    .out     (a1)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(1)) u_b1 (
    .clk     (clk),
    .q_phase (b1_q),
    .negate  (2'b00),
    .x       (widen(b_padded)),
    .out     (b1)
  );

  // stage 2, twiddles 1 and i

  ifft_butterfly #(.WIDTH(W), .DELAY(2)) u_a2 (
    .clk     (clk),
    .q_phase (a2_q),
    .negate  ({1'b0, a_rotate}),
    .x       (swap(a1, a_rotate)),
    .out     (a2)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(2)) u_b2 (
    .clk     (clk),
    .q_phase (b2_q),
    .negate  ({1'b0, b_rotate}),
    .x       (swap(b1, b_rotate)),
    .out     (b2)
  );

  // Stage 3: one unit takes the q half of both streams while the p half waits in the bypass. The twiddle units
  // return 17 bits, since no product of the row pass exceeds 46,341 in magnitude.
  ifft_twiddle_eighth #(.WIDTH(W), .OUT_WIDTH(W)) u_twiddle3 (
    .clk          (clk),
    .eighth_ahead (2'(position(STAGE3 - 10'd1))),
    .x_re         (a_q3 ? a2[W-1:0] : b2[W-1:0]),
    .x_im         (a_q3 ? a2[2*W-1:W] : b2[2*W-1:W]),
    .y            (shared3_y)
  );

  ifft_delay #(.WIDTH(2*W), .DEPTH(3)) u_bypass3 (
    .clk (clk),
    .d   (a_q3 ? b2 : a2),
    .q   (bypass3)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(4)) u_a3 (
    .clk     (clk),
    .q_phase (a_q3_out),
    .negate  (2'b00),
    .x       (a_q3_out ? shared3_y : bypass3),
    .out     (a3)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(4)) u_b3 (
    .clk     (clk),
    .q_phase (!a_q3_out),
    .negate  (2'b00),
    .x       (a_q3_out ? bypass3 : shared3_y),
    .out     (b3)
  );

  ifft_delay #(.WIDTH(2*W), .DEPTH(4)) u_lag (
    .clk (clk),
    .d   (b3),
    .q   (b3_late)
  );

  // stage 4, shared the same way with b eight cycles behind
  assign shared4 = a_q4 ? a3 : b3_late;

  ifft_twiddle #(.WIDTH(W), .OUT_WIDTH(W)) u_twiddle4 (
    .clk         (clk),
    .index_ahead ({3'(position(STAGE4 - 10'd1)), 1'b0}),
    .x_re        (shared4[W-1:0]),
    .x_im        (shared4[2*W-1:W]),
    .y           (shared4_y)
  );

  ifft_delay #(.WIDTH(2*W), .DEPTH(2)) u_bypass4 (
    .clk (clk),
    .d   (a_q4 ? b3_late : a3),
    .q   (bypass4)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(8)) u_a4 (
    .clk     (clk),
    .q_phase (a_q4_out),
    .negate  (2'b00),
    .x       (a_q4_out ? shared4_y : bypass4),
    .out     (a4)
  );

  ifft_butterfly #(.WIDTH(W), .DELAY(8)) u_b4 (
    .clk     (clk),
    .q_phase (!a_q4_out),
    .negate  (2'b00),
    .x       (a_q4_out ? bypass4 : shared4_y),
    .out     (b4)
  );

  // stage 5: a waits for b, then x'[m] and x'[m + 16] meet
  ifft_delay #(.WIDTH(2*W), .DEPTH(10)) u_realign (
    .clk (clk),
    .d   (a4),
    .q   (a5)
  );

  ifft_twiddle #(.WIDTH(W), .OUT_WIDTH(W)) u_twiddle5 (
    .clk         (clk),
    .index_ahead (position(STAGE5 - 10'd1)),
    .x_re        (b4[W-1:0]),
    .x_im        (b4[2*W-1:W]),
    .y           (b5_y)
  );

  // X[m] and X[m + 16], each {im, re}, saturated to 16 bits
  always_ff @(posedge clk) begin
    x_pair[15:0] <= saturate($signed(a5[W-1:0]) + $signed(b5_y[W-1:0]));
    x_pair[31:16] <= saturate($signed(a5[2*W-1:W]) + $signed(b5_y[2*W-1:W]));
    x_pair[47:32] <= saturate($signed(a5[W-1:0]) - $signed(b5_y[W-1:0]));
    x_pair[63:48] <= saturate($signed(a5[2*W-1:W]) - $signed(b5_y[2*W-1:W]));
  end

  // words X[2j], X[2j + 1]: a word of the low half at odd m, a word of the high half at the next even m
  always_ff @(posedge clk) begin
    x_before <= x_pair;
    high_two_before <= x_before[63:32];
  end

  assign write_slot = count - WRITE;
  assign write_row = band - write_slot[8:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (write_slot < {rows, 4'd0});
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= write_row[0];
    write_address <= {write_row[4:1], write_slot[0], write_slot[3:1]};
    write_data <= output_odd ? {x_pair[31:0], x_before[31:0]} : {x_before[63:32], high_two_before};
  end

endmodule
