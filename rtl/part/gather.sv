module gather #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   slot,
  input  logic [10:0]            term_words,
  output logic                   term_read,
  output logic [9:0]             term_address,
  input  logic [64*LANES-1:0]    term_data,
  output logic [7:0]             spec_read,
  output logic [7:0][6:0]        spec_row,
  input  logic [7:0][47:0]       spec_data,
  input  logic [LANES-1:0]       room,
  output logic [LANES-1:0]       reserve,
  output logic                   operand_valid,
  output logic                   operand_first,
  output logic [LANES-1:0][23:0] operand_a,
  output logic [LANES-1:0][35:0] operand_b,
  output logic [LANES-1:0][15:0] tcc_re,
  output logic [LANES-1:0][15:0] tcc_im,
  output logic [LANES-1:0]       term_last,
  output logic [LANES-1:0][9:0]  term_index,
  output logic                   busy
);

  // requests in priority order: lane 0 a, lane 0 b, lane 1 a, ...
  localparam int REQUESTS = 2 * LANES;

  logic gated_clk;

  logic        tile_slot;
  logic [10:0] words_left;
  logic [9:0]  fetch_address;
  logic [9:0]  fetched_address;
  logic        first_pending;
  logic        issue;
  logic        reread;

  logic                                fetched_valid;
  logic                                fetched_first;
  logic [REQUESTS-1:0][9:0]            fetched_request;
  logic [REQUESTS-1:0][2:0]            fetched_bank_number;
  logic [REQUESTS-1:0][7:0]            fetched_bank;
  logic [REQUESTS-1:0][REQUESTS-1:0]   fetched_same_bank;
  logic [REQUESTS-1:0][REQUESTS-1:0]   fetched_same_word;
  logic [REQUESTS-1:0][5:0]            fetched_row;
  logic [REQUESTS-1:0]                 fetched_half;
  logic [LANES-1:0][9:0]               fetched_index;
  logic [LANES-1:0][15:0]              fetched_tcc_re;
  logic [LANES-1:0][15:0]              fetched_tcc_im;
  logic [LANES-1:0]                    fetched_last;

  logic                                term_valid;
  logic                                term_first;
  logic                                term_free;
  logic [REQUESTS-1:0][7:0]            request_bank;
  logic [REQUESTS-1:0][5:0]            request_row;
  logic [REQUESTS-1:0]                 request_half;
  logic [REQUESTS-1:0][REQUESTS-1:0]   same_bank;
  logic [REQUESTS-1:0][REQUESTS-1:0]   same_word;
  logic [REQUESTS-1:0]                 request_done;
  logic [LANES-1:0][15:0]              held_tcc_re;
  logic [LANES-1:0][15:0]              held_tcc_im;
  logic [LANES-1:0]                    held_last;
  logic [LANES-1:0][9:0]               held_index;

  logic                                go;
  logic [REQUESTS-1:0]                 pending;
  logic [REQUESTS-1:0]                 winner;
  logic [REQUESTS-1:0]                 served;
  logic                                advance;
  logic [7:0][REQUESTS-1:0]            bank_winner;
  logic [7:0][REQUESTS-1:0][6:0]       bank_row;
  logic [REQUESTS-1:0][15:0]           next_select;

  logic                                read_valid;
  logic                                read_first;
  logic [REQUESTS-1:0]                 read_load;
  logic [REQUESTS-1:0][15:0]           read_select;
  logic [LANES-1:0][15:0]              read_tcc_re;
  logic [LANES-1:0][15:0]              read_tcc_im;
  logic [LANES-1:0]                    read_last;
  logic [LANES-1:0][9:0]               read_index;
  logic [REQUESTS-1:0][23:0]           selected;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || start || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = (words_left != 11'd0) || fetched_valid || term_valid || read_valid || operand_valid;

  // term fetch
  // The term bank output is not held between reads, so a word that cannot move
  // on is read again from its own address.
  assign term_free = !term_valid || advance;
  assign issue = (words_left != 11'd0) && (!fetched_valid || term_free);
  assign reread = fetched_valid && !term_free;
  assign term_read = issue || reread;
  assign term_address = reread ? fetched_address : fetch_address;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      words_left <= '0;
      fetched_valid <= 1'b0;
    end else begin
      if (start) begin
        words_left <= term_words;
      end else if (issue) begin
        words_left <= words_left - 1'b1;
      end
      fetched_valid <= issue || reread;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      tile_slot <= slot;
      fetch_address <= '0;
      first_pending <= 1'b1;
    end else if (issue) begin
      fetch_address <= fetch_address + 1'b1;
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      fetched_address <= fetch_address;
      fetched_first <= first_pending;
    end
  end

  // request decode
  // index k = 32 v + u reads word {v, u[4:1]} in bank u[3:1] ^ v[2:0] at row
  // {slot, v, u[4]}, half u[0]
  for (genvar i = 0; i < REQUESTS; i++) begin : g_request
    assign fetched_request[i] = term_data[64 * (i / 2) + 10 * (i % 2) +: 10];
    assign fetched_bank_number[i] = fetched_request[i][3:1] ^ fetched_request[i][7:5];
    assign fetched_bank[i] = 8'b1 << fetched_bank_number[i];
    assign fetched_row[i] = fetched_request[i][9:4];
    assign fetched_half[i] = fetched_request[i][0];

    for (genvar j = 0; j < REQUESTS; j++) begin : g_earlier
      if (j < i) begin : g_compare
        assign fetched_same_bank[i][j] = (fetched_bank_number[i] == fetched_bank_number[j]);
        assign fetched_same_word[i][j] = (fetched_request[i][9:1] == fetched_request[j][9:1]);
      end else begin : g_none
        assign fetched_same_bank[i][j] = 1'b0;
        assign fetched_same_word[i][j] = 1'b0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_term
    assign fetched_index[l] = {term_data[64 * l + 9 -: 5] - term_data[64 * l + 19 -: 5], term_data[64 * l + 4 -: 5] - term_data[64 * l + 14 -: 5]};
    assign fetched_tcc_re[l] = term_data[64 * l + 20 +: 16];
    assign fetched_tcc_im[l] = term_data[64 * l + 36 +: 16];
    assign fetched_last[l] = term_data[64 * l + 52];
  end

  // held term
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (term_free) begin
      term_valid <= fetched_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (term_free) begin
      term_first <= fetched_first;
      request_done <= '0;
      same_bank <= fetched_same_bank;
      same_word <= fetched_same_word;
      request_bank <= fetched_bank;
      request_row <= fetched_row;
      request_half <= fetched_half;
      held_index <= fetched_index;
      held_tcc_re <= fetched_tcc_re;
      held_tcc_im <= fetched_tcc_im;
      held_last <= fetched_last;
    end else begin
      request_done <= request_done | served;
    end
  end

  // arbitration
  // The lowest pending request of a bank wins it, and every pending request for
  // the winner's word is served by the same read. A term whose group closes
  // waits until its lane's result queue has room.
  assign go = term_valid && (&(room | ~held_last));

  for (genvar i = 0; i < REQUESTS; i++) begin : g_arbiter
    assign pending[i] = go && !request_done[i];
    assign winner[i] = pending[i] && !(|(pending & same_bank[i]));
    assign served[i] = winner[i] || (|(winner & same_word[i]));

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bank_winner[b][i] = winner[i] && request_bank[i][b];
      assign bank_row[b][i] = {7{bank_winner[b][i]}} & {tile_slot, request_row[i]};
    end

    assign next_select[i] = {request_bank[i] & {8{request_half[i]}}, request_bank[i] & {8{!request_half[i]}}};
  end

  assign advance = go && (&(request_done | served));
  assign reserve = {LANES{advance}} & held_last;

  for (genvar b = 0; b < 8; b++) begin : g_read
    assign spec_read[b] = |bank_winner[b];
    assign spec_row[b] = or_rows(bank_row[b]);
  end

  // spectrum read and bank mux
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_load <= served;
    read_select <= next_select;
    if (advance) begin
      read_first <= term_first;
      read_tcc_re <= held_tcc_re;
      read_tcc_im <= held_tcc_im;
      read_last <= held_last;
      read_index <= held_index;
    end
  end

  for (genvar i = 0; i < REQUESTS; i++) begin : g_select
    assign selected[i] = bank_mux(read_select[i], spec_data);
  end

  // operand registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  // operand b leaves booth recoded for the lane's first multiply
  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic [17:0] re_recoded;
    logic [17:0] im_recoded;

    booth_encode #(
      .WIDTH (12)
    ) u_re_encode (
      .value   (selected[2 * l + 1][11:0]),
      .recoded (re_recoded)
    );

    booth_encode #(
      .WIDTH (12)
    ) u_im_encode (
      .value   (selected[2 * l + 1][23:12]),
      .recoded (im_recoded)
    );

    always_ff @(posedge gated_clk) begin
      if (read_load[2 * l]) begin
        operand_a[l] <= selected[2 * l];
      end
      if (read_load[2 * l + 1]) begin
        operand_b[l] <= {im_recoded, re_recoded};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      operand_first <= read_first;
      tcc_re <= read_tcc_re;
      tcc_im <= read_tcc_im;
      term_last <= read_last;
      term_index <= read_index;
    end
  end

  function automatic logic [23:0] bank_mux(input logic [15:0] select, input logic [7:0][47:0] data);
    logic [47:0] word;
    logic [23:0] merged;
    merged = '0;
    for (int b = 0; b < 8; b++) begin
      word = data[b];
      merged |= {24{select[b]}} & word[23:0];
      merged |= {24{select[8 + b]}} & word[47:24];
    end
    return merged;
  endfunction

  function automatic logic [6:0] or_rows(input logic [REQUESTS-1:0][6:0] rows);
    logic [6:0] merged;
    merged = '0;
    for (int i = 0; i < REQUESTS; i++) begin
      merged |= rows[i];
    end
    return merged;
  endfunction

endmodule
