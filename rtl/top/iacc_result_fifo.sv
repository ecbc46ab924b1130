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

  // six places: five entries behind a head register, which the arbiter reads without a multiplexer
  localparam int DEPTH = 5;

  logic [9:0]              arrival_index;
  logic [31:0]             arrival_data;
  logic [DEPTH-1:0][42:0]  entry;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              stored;
  logic                    head_open;
  logic                    from_entry;
  logic                    to_entry;
  logic                    head_clk;
  logic [2:0]              filled_next;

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

  // the head takes the oldest entry, or the arrival when no entry waits
  assign head_open = !head_valid || pop;
  assign from_entry = head_open && (stored != 3'd0);
  assign to_entry = arrival && !(head_open && (stored == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      stored <= stored + {2'd0, to_entry} - {2'd0, from_entry};
      if (to_entry) begin
        write_pointer <= next(write_pointer);
      end
      if (from_entry) begin
        read_pointer <= next(read_pointer);
      end
      if (head_open) begin
        head_valid <= from_entry || arrival;
      end
    end
  end

  // each register has its own clock gate rather than a hold multiplexer on every bit
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [42:0] kept;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (to_entry && (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kept <= {arrival_buffer, arrival_index, arrival_data};
    end

    assign entry[e] = kept;
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open && (from_entry || arrival)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (from_entry) begin
      {head_buffer, head_index, head_data} <= entry[read_pointer];
    end else begin
      {head_buffer, head_index, head_data} <= {arrival_buffer, arrival_index, arrival_data};
    end
  end

  // The partition may send three more results after res_ready falls, and one more may already be on the wires, so
  // permission is withdrawn while fewer than five places would be free.
  assign filled_next = stored + {2'd0, head_valid} + {2'd0, arrival} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= (filled_next == 3'd0) || (filled_next == 3'd1);
    end
  end

endmodule
