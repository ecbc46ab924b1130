module iacc_rmw (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][9:0]  head_index,
  input  logic [3:0][31:0] head_data,
  input  logic [3:0]       head_buffer,
  output logic [3:0]       pop,

  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [7:0]       read_address,
  input  logic [3:0][63:0] bank_data,

  output logic             write_valid,
  output logic [1:0]       write_bank,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data
);

  logic [3:0]  turn;
  logic [3:0]  grant;
  logic        found;
  logic [3:0]  eligible;

  logic        select_valid;
  logic        select_buffer;
  logic [9:0]  select_index;
  logic [31:0] select_data;
  logic [42:0] select_next;

  logic        transit_valid;
  logic        transit_buffer;
  logic [9:0]  transit_index;
  logic [31:0] transit_data;
  logic [3:0]  transit_bank;
  logic [3:0]  return_bank;

  logic        return_valid;
  logic        return_buffer;
  logic [9:0]  return_index;
  logic [31:0] return_data;

  logic        add_valid;
  logic        add_buffer;
  logic [9:0]  add_index;
  logic [31:0] add_data;
  logic [63:0] add_word;
  logic        from_write;
  logic        from_written;

  logic        write_buffer;
  logic [8:0]  write_word;
  logic [63:0] written_data;

  logic [63:0] base;
  logic [31:0] base_half;
  logic [15:0] sum_re;
  logic [15:0] sum_im;

  // A result reads its bank two cycles after it is chosen, when the result now in the return stage writes. It may not
  // read that bank. Any other head may go, so a run in one bank still moves one result every two cycles. The return
  // stage's bank is decoded from the select stage and delayed twice (transit_bank, return_bank) beside the arbiter,
  // rather than taken from the transit registers at the banks.
  for (genvar p = 0; p < 4; p++) begin : g_eligible
    assign eligible[p] = head_valid[p] && !return_bank[{head_buffer[p], head_index[p][5]}];
  end

  // Round robin from the partition after the last one served. The turn and the grant are one-hot, and the data is
  // taken through an AND-OR tree, so that no encoded choice sits between the bank compare and the 43-bit select.
  always_comb begin
    grant = '0;
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 4; p++) begin
        logic ahead;
        ahead = 1'b0;
        for (int d = 0; d < 4; d++) begin
          if (d < ((p - t + 4) % 4)) begin
            ahead = ahead | eligible[(t + d) % 4];
          end
        end
        grant[p] = grant[p] | (turn[t] & eligible[p] & !ahead);
      end
    end
  end

  assign found = |eligible;
  assign pop = grant;

  // select, read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'b0001;
      select_valid <= 1'b0;
    end else begin
      select_valid <= found;
      if (found) begin
        turn <= {grant[2:0], grant[3]};
      end
    end
  end

  always_comb begin
    select_next = '0;
    for (int p = 0; p < 4; p++) begin
      select_next = select_next | ({43{grant[p]}} & {head_buffer[p], head_index[p], head_data[p]});
    end
  end

  always_ff @(posedge clk) begin
    {select_buffer, select_index, select_data} <= select_next;
  end

  // The choice is made beside the result FIFOs at the centre of the array and the banks stand in the west column, so
  // the chosen result takes a cycle on the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_valid <= 1'b0;
      transit_bank <= '0;
      return_bank <= '0;
    end else begin
      transit_valid <= select_valid;
      transit_bank <= '0;
      transit_bank[{select_buffer, select_index[5]}] <= select_valid;
      return_bank <= transit_bank;
    end
  end

  always_ff @(posedge clk) begin
    transit_buffer <= select_buffer;
    transit_index <= select_index;
    transit_data <= select_data;
  end

  assign read_valid = transit_valid;
  assign read_bank = {transit_buffer, transit_index[5]};
  assign read_address = {transit_index[9:6], transit_index[4:1]};

  // return of the read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= transit_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_buffer <= transit_buffer;
    return_index <= transit_index;
    return_data <= transit_data;
  end

  // A word that one of the two results ahead is still writing was read before that write, so the add takes that
  // result's word instead, the nearer one first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_buffer <= return_buffer;
    add_index <= return_index;
    add_data <= return_data;
    add_word <= bank_data[{return_buffer, return_index[5]}];
    from_write <= add_valid && ({add_buffer, add_index[9:1]} == {return_buffer, return_index[9:1]});
    from_written <= write_valid && ({write_buffer, write_word} == {return_buffer, return_index[9:1]});
  end

  // add modulo 2^16 into the half of the word that holds f
  assign base = from_write ? write_data : (from_written ? written_data : add_word);
  assign base_half = add_index[0] ? base[63:32] : base[31:0];
  assign sum_re = base_half[15:0] + add_data[15:0];
  assign sum_im = base_half[31:16] + add_data[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= add_buffer;
    write_word <= add_index[9:1];
    write_data <= add_index[0] ? {sum_im, sum_re, base[31:0]} : {base[63:32], sum_im, sum_re};
  end

  assign write_bank = {write_buffer, write_word[4]};
  assign write_address = {write_word[8:5], write_word[3:0]};

  always_ff @(posedge clk) begin
    written_data <= write_data;
  end

endmodule
