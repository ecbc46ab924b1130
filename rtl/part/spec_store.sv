module spec_store (
  input  logic            clk,
  input  logic            write,
  input  logic            write_slot,
  input  logic [8:0]      write_word,
  input  logic [47:0]     write_data,
  input  logic [7:0]      read,
  input  logic [7:0][6:0] read_row,
  output logic [7:0][47:0] read_data
);

  logic [2:0]  write_bank;
  logic [6:0]  write_row;
  logic [63:0] write_padded;

  // word m = 16 v + j goes to bank j[2:0] ^ v[2:0], row {slot, v, j[3]}
  assign write_bank = write_word[2:0] ^ write_word[6:4];
  assign write_row = {write_slot, write_word[8:4], write_word[3]};
  assign write_padded = {16'h0000, write_data};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] bank_data;

    spec_bank u_bank (
      .clk        (clk),
      .read       (read[b]),
      .read_row   (read_row[b]),
      .read_data  (bank_data),
      .write      (write && (write_bank == 3'(b))),
      .write_row  (write_row),
      .write_data (write_padded),
      .write_mask ({64{1'b1}})
    );

    assign read_data[b] = bank_data[47:0];
  end

endmodule
