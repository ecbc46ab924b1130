module iacc_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [9:0]  res_index,
  input  logic [31:0] res_data,
  output logic        res_ready,
  input  logic        buffer,
  output logic        arrival,
  output logic        arrival_buffer,
  output logic        head_valid,
  output logic [9:0]  head_index,
  output logic [31:0] head_data,
  output logic        head_buffer,
  input  logic        pop
);

  localparam int DEPTH = 6;

  logic [9:0]  arrival_index;
  logic [31:0] arrival_data;
  logic [DEPTH-1:0][42:0] entry;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  filled;
  logic [2:0]  filled_next;

  function automatic logic [2:0] next(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // boundary register: every cycle with res_valid high is a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_index <= res_index;
    arrival_data <= res_data;
    arrival_buffer <= buffer;
  end

  assign filled_next = filled + {2'd0, arrival} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      filled <= filled_next;
      if (arrival) begin
        write_pointer <= next(write_pointer);
      end
      if (pop) begin
        read_pointer <= next(read_pointer);
      end
    end
  end

  // each entry has its own clock gate rather than a hold multiplexer on every bit
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [42:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival && (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {arrival_buffer, arrival_index, arrival_data};
    end

    assign entry[e] = stored;
  end

  assign head_valid = (filled != 3'd0);
  assign {head_buffer, head_index, head_data} = entry[read_pointer];

  // The partition may send three more results after res_ready falls, and one more may already be on the wires, so
  // permission is withdrawn while fewer than five entries would be free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= (filled_next == 3'd0) || (filled_next == 3'd1);
    end
  end

endmodule
