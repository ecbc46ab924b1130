module tcc_part #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic        bc_slot,
  input  logic [8:0]  bc_addr,
  input  logic [47:0] bc_data,
  input  logic        tl_valid,
  input  logic [11:0] tl_addr,
  input  logic [31:0] tl_data,
  input  logic        ctl_start,
  input  logic        ctl_slot,
  input  logic [10:0] ctl_term_words,
  input  logic [4:0]  ctl_shift,
  output logic        ctl_done,
  output logic        res_valid,
  output logic [9:0]  res_index,
  output logic [31:0] res_data,
  input  logic        res_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        reset_n;
  logic        bc_valid_q;
  logic        bc_slot_q;
  logic [8:0]  bc_addr_q;
  logic [47:0] bc_data_q;
  logic        tl_valid_q;
  logic [11:0] tl_addr_q;
  logic [31:0] tl_data_q;
  logic        start_q;
  logic        slot_q;
  logic [10:0] term_words_q;
  logic [4:0]  shift_q;
  logic        ready_q;
  logic [4:0]  tile_shift;

  logic                   term_read;
  logic [9:0]             term_address;
  logic [127:0]           term_data;
  logic [7:0]             spec_read;
  logic [7:0][6:0]        spec_row;
  logic [7:0][47:0]       spec_data;

  logic                   operand_valid;
  logic                   operand_first;
  logic [LANES-1:0][23:0] operand_a;
  logic [LANES-1:0][35:0] operand_b;
  logic [LANES-1:0][15:0] tcc_re;
  logic [LANES-1:0][15:0] tcc_im;
  logic [LANES-1:0]       term_last;
  logic [LANES-1:0][9:0]  term_index;
  logic                   gather_busy;
  logic [LANES-1:0]       reserve;
  logic [LANES-1:0]       room;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       result_ready;
  logic [LANES-1:0][41:0] result;
  logic [LANES-1:0]       result_read;

  // boundary registers, reset included; test ports pass unregistered
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid_q <= 1'b0;
      tl_valid_q <= 1'b0;
      start_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      tl_valid_q <= tl_valid;
      start_q <= ctl_start;
      ready_q <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    bc_slot_q <= bc_slot;
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
    tl_addr_q <= tl_addr;
    tl_data_q <= tl_data;
    slot_q <= ctl_slot;
    term_words_q <= ctl_term_words;
    shift_q <= ctl_shift;
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      tile_shift <= shift_q;
    end
  end

  assign scan_out = 4'b0000;

  spec_store u_spec_store (
    .clk        (clk),
    .write      (bc_valid_q),
    .write_slot (bc_slot_q),
    .write_word (bc_addr_q),
    .write_data (bc_data_q),
    .read       (spec_read),
    .read_row   (spec_row),
    .read_data  (spec_data)
  );

  term_store u_term_store (
    .clk          (clk),
    .load         (tl_valid_q),
    .load_address (tl_addr_q),
    .load_data    (tl_data_q),
    .read         (term_read),
    .read_address (term_address),
    .read_data    (term_data)
  );

  gather #(
    .LANES (LANES)
  ) u_gather (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (start_q),
    .slot          (slot_q),
    .term_words    (term_words_q),
    .term_read     (term_read),
    .term_address  (term_address),
    .term_data     (term_data[64*LANES-1:0]),
    .spec_read     (spec_read),
    .spec_row      (spec_row),
    .spec_data     (spec_data),
    .room          (room),
    .reserve       (reserve),
    .operand_valid (operand_valid),
    .operand_first (operand_first),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .tcc_re        (tcc_re),
    .tcc_im        (tcc_im),
    .term_last     (term_last),
    .term_index    (term_index),
    .busy          (gather_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .operand_a     (operand_a[l]),
      .operand_b     (operand_b[l]),
      .tcc_re        (tcc_re[l]),
      .tcc_im        (tcc_im[l]),
      .term_last     (term_last[l]),
      .term_index    (term_index[l]),
      .shift         (tile_shift),
      .reserve       (reserve[l]),
      .room          (room[l]),
      .result_read   (result_read[l]),
      .result_ready  (result_ready[l]),
      .result        (result[l]),
      .busy          (lane_busy[l])
    );
  end

  result_port #(
    .LANES (LANES)
  ) u_result_port (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (start_q),
    .compute_busy (gather_busy || (|lane_busy)),
    .ready        (ready_q),
    .lane_ready   (result_ready),
    .lane_result  (result),
    .lane_read    (result_read),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_data     (res_data),
    .done         (ctl_done)
  );

endmodule
