module pix_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_last,
  output logic        hold,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic        pix_last,
  input  logic        pix_ready,
  output logic        tile_pixels_done,
  output logic        busy
);

  logic        stage_valid;
  logic [16:0] stage;
  logic [16:0] queue [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  filled;
  logic [2:0]  filled_next;
  logic        output_free;
  logic        take_queue;
  logic        push;
  logic        pop;

  // the stream arrives over one full-cycle register stage from the column engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage <= {in_last, in_data};
  end

  // skid queue behind the output registers
  assign output_free = !pix_valid || pix_ready;
  assign take_queue = output_free && (filled != 3'd0);
  assign push = stage_valid && !(output_free && (filled == 3'd0));
  assign pop = take_queue;
  assign filled_next = filled + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
    end else begin
      filled <= filled_next;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= stage;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (output_free) begin
      pix_valid <= take_queue || stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_last <= 1'b0;
    end else if (take_queue) begin
      pix_last <= queue[head][16];
    end else if (output_free) begin
      pix_last <= stage[16];
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      pix_data <= queue[head][15:0];
    end else if (output_free) begin
      pix_data <= stage[15:0];
    end
  end

  // Hold the engine as soon as one pixel waits in the queue. The hold reaches the engine two cycles later, and up to
  // three more pixels are then in flight, which the four entries absorb.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      tile_pixels_done <= 1'b0;
    end else begin
      hold <= (filled_next != 3'd0);
      tile_pixels_done <= pix_valid && pix_ready && pix_last;
    end
  end

  assign busy = stage_valid || (filled != 3'd0) || pix_valid;

endmodule
