module result_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reserve,
  output logic             room,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] reserved;

  // a term that closes a group reserves its entry before it enters the lanes,
  // so a write always finds room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserve && !read) begin
      reserved <= reserved + 1'b1;
    end else if (read && !reserve) begin
      reserved <= reserved - 1'b1;
    end
  end

  assign room = (reserved != (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer[POINTER_BITS-1:0]] <= write_data;
    end
  end

  assign not_empty = (write_pointer != read_pointer);
  assign read_data = entries[read_pointer[POINTER_BITS-1:0]];

endmodule
