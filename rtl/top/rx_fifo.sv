module rx_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic        write_start,
  input  logic        write_abort,
  output logic        full,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        word_take,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_start,
  output logic        word_abort,
  output logic        read_idle
);

  logic [6:0]  write_pointer;
  logic [6:0]  write_gray;
  logic [6:0]  write_pointer_next;
  logic [6:0]  read_gray_synced;
  logic [1:0]  tags [64];

  logic [6:0]  read_pointer;
  logic [6:0]  read_gray;
  logic [6:0]  read_pointer_next;
  logic [6:0]  write_gray_synced;
  logic        empty;
  logic        read_issue;
  logic        read_pending;
  logic [1:0]  read_tags;
  logic [63:0] ram_data;

  // write side
  assign write_pointer_next = write_pointer + 7'd1;
  assign full = (write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]});

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      tags[write_pointer[5:0]] <= {write_abort, write_start};
    end
  end

  sync_bit #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  rx_fifo_ram u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_data)
  );

  // read side
  sync_bit #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign read_pointer_next = read_pointer + 7'd1;
  assign read_issue = !empty && !read_pending && (!word_valid || word_take);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_pending <= read_issue;
      if (read_pending) begin
        word_valid <= 1'b1;
      end else if (word_take) begin
        word_valid <= 1'b0;
      end
    end
  end

  // tags are read beside the registered RAM read
  always_ff @(posedge read_clk) begin
    if (read_issue) begin
      read_tags <= tags[read_pointer[5:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      word_data <= ram_data;
      word_start <= read_tags[0];
      word_abort <= read_tags[1];
    end
  end

  assign read_idle = empty && !read_pending && !word_valid;

endmodule
