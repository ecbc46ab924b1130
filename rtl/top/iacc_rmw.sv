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

  logic [1:0]  turn;
  logic [1:0]  choice;
  logic        found;
  logic [3:0]  eligible;

  logic        select_valid;
  logic        select_buffer;
  logic [9:0]  select_index;
  logic [31:0] select_data;

  logic        return_valid;
  logic        return_buffer;
  logic [9:0]  return_index;
  logic [31:0] return_data;

  logic        add_valid;
  logic        add_buffer;
  logic [9:0]  add_index;
  logic [31:0] add_data;
  logic [63:0] add_word;
  logic [3:0]  add_bank;
  logic        from_write;
  logic        from_written;

  logic        write_buffer;
  logic [8:0]  write_word;
  logic [63:0] written_data;

  logic [63:0] base;
  logic [31:0] base_half;
  logic [15:0] sum_re;
  logic [15:0] sum_im;

  // A result may not read the bank that the result in the add stage will write in the same cycle. Any other head
  // may go, so a run in one bank still moves one result every two cycles. The add stage's bank is decoded one stage
  // early (add_bank) to keep the compare off the arbiter's path.
  for (genvar p = 0; p < 4; p++) begin : g_eligible
    assign eligible[p] = head_valid[p] && !add_bank[{head_buffer[p], head_index[p][5]}];
  end

  // round robin from the partition after the last one served
  always_comb begin
    found = 1'b0;
    choice = turn;
    for (int n = 3; n >= 0; n--) begin
      if (eligible[2'(turn + 2'(n))]) begin
        found = 1'b1;
        choice = 2'(turn + 2'(n));
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[choice] = found;
  end

  // select, read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= found;
      if (found) begin
        turn <= choice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_buffer <= head_buffer[choice];
    select_index <= head_index[choice];
    select_data <= head_data[choice];
  end

  assign read_valid = select_valid;
  assign read_bank = {select_buffer, select_index[5]};
  assign read_address = {select_index[9:6], select_index[4:1]};

  // return of the read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_buffer <= select_buffer;
    return_index <= select_index;
    return_data <= select_data;
  end

  // A word that one of the two results ahead is still writing was read before that write, so the add takes that
  // result's word instead, the nearer one first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_bank <= '0;
    end else begin
      add_valid <= return_valid;
      add_bank <= '0;
      add_bank[{return_buffer, return_index[5]}] <= return_valid;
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
