module term_store (
  input  logic         clk,
  input  logic         load,
  input  logic [11:0]  load_address,
  input  logic [31:0]  load_data,
  input  logic         read,
  input  logic [9:0]   read_address,
  output logic [127:0] read_data
);

  logic [2:0][31:0]  quarters;
  logic              write;
  logic [9:0]        write_word;
  logic [127:0]      write_data;
  logic [1:0]        read_bank;
  logic [3:0][127:0] bank_data;

  // quarters 0 to 2 wait here, quarter 3 writes the whole word
  always_ff @(posedge clk) begin
    if (load && (load_address[1:0] != 2'd3)) begin
      quarters[load_address[1:0]] <= load_data;
    end
  end

  assign write = load && (load_address[1:0] == 2'd3);
  assign write_word = load_address[11:2];
  assign write_data = {load_data, quarters[2], quarters[1], quarters[0]};

  // output mux follows the bank of the last read
  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_address[9:8];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write && (write_word[9:8] == 2'(b));
    assign read_here = read && (read_address[9:8] == 2'(b));

    term_bank u_bank (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .row        (write_here ? write_word[7:0] : read_address[7:0]),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  assign read_data = bank_data[read_bank];

endmodule
