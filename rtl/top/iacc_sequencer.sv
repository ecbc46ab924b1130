module iacc_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tile_start,
  input  logic       tile_buffer,
  input  logic [4:0] tile_band,
  input  logic [2:0] tile_pix_shift,
  input  logic       tile_compute_done,

  input  logic [3:0] arrival,
  input  logic [3:0] arrival_buffer,
  input  logic       written,
  input  logic       written_buffer,
  output logic       accumulate_buffer,

  output logic       row_start,
  output logic       row_buffer,
  output logic [4:0] row_band,
  input  logic       row_done,
  input  logic       row_busy,

  output logic       column_start,
  output logic       column_buffer,
  output logic [4:0] column_band,
  output logic [2:0] column_pix_shift,
  input  logic       column_release,
  input  logic       column_busy,

  output logic       clearing,
  output logic [7:0] clear_address,
  output logic [1:0] owned_by_rmw,
  output logic [1:0] owned_by_row,
  output logic [1:0] owned_by_column,

  output logic [1:0] buffer_free,
  output logic       clear_done,
  output logic       busy
);

  typedef enum logic [2:0] {
    FREE,
    ACCUMULATE,
    DRAIN,
    ROW_WAIT,
    ROW,
    COLUMN_WAIT,
    COLUMN
  } buffer_state_t;

  buffer_state_t state [2];
  logic [4:0]    band [2];
  logic [2:0]    pix_shift [2];
  logic [5:0]    pending [2];
  logic [3:0]    counted [2];
  logic [3:0]    arriving [2];
  logic [2:0]    arrived [2];
  logic [1:0]    drained;
  logic          row_choice;
  logic          column_choice;
  logic          row_turn;
  logic          column_turn;

  // post-reset clear of all four banks, one row of each per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      clear_done <= (clear_address == 8'd255);
    end
  end

  assign clearing = !clear_done;

  // Results not yet written, counted from the cycle after the boundary register to the write. The arrival flags
  // are registered here (counted) before the adder, so a result still in the boundary register is seen only by
  // the drain test, through arriving.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        arriving[b][p] = arrival[p] && (arrival_buffer[p] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        counted[b] <= '0;
      end else begin
        counted[b] <= arriving[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      arrived[b] = '0;
      for (int p = 0; p < 4; p++) begin
        arrived[b] = arrived[b] + {2'd0, counted[b][p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        pending[b] <= '0;
      end else begin
        pending[b] <= pending[b] + {3'd0, arrived[b]} - {5'd0, written && (written_buffer == 1'(b))};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drained[b] = (pending[b] == 6'd0) && (counted[b] == 4'd0) && (arriving[b] == 4'd0);
    end
  end

  // Each engine takes the buffer that waits for it. Tiles use the buffers in turn, so when both wait, the one whose
  // turn it is (the other buffer from the engine's last pass) holds the older tile and goes first.
  assign row_choice = ((state[0] == ROW_WAIT) && (state[1] == ROW_WAIT)) ? row_turn : (state[1] == ROW_WAIT);
  assign column_choice = ((state[0] == COLUMN_WAIT) && (state[1] == COLUMN_WAIT)) ? column_turn :
                         (state[1] == COLUMN_WAIT);
  assign row_start = (state[row_choice] == ROW_WAIT) && !row_busy;
  assign column_start = (state[column_choice] == COLUMN_WAIT) && !column_busy;
  assign row_buffer = row_choice;
  assign column_buffer = column_choice;
  assign row_band = band[row_choice];
  assign column_band = band[column_choice];
  assign column_pix_shift = pix_shift[column_choice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_turn <= 1'b0;
      column_turn <= 1'b0;
    end else begin
      if (row_start) begin
        row_turn <= !row_choice;
      end
      if (column_start) begin
        column_turn <= !column_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_buffer <= 1'b0;
    end else if (tile_start) begin
      accumulate_buffer <= tile_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      band[tile_buffer] <= tile_band;
      pix_shift[tile_buffer] <= tile_pix_shift;
    end
  end

  // buffer life: accumulate, drain the results in flight, row pass, column pass with clear, free; a buffer waiting
  // for an engine moves on only when the engine takes it
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        state[b] <= FREE;
      end else begin
        case (state[b])
          FREE: begin
            if (tile_start && (tile_buffer == 1'(b))) begin
              state[b] <= ACCUMULATE;
            end
          end
          ACCUMULATE: begin
            if (tile_compute_done && (accumulate_buffer == 1'(b))) begin
              state[b] <= DRAIN;
            end
          end
          DRAIN: begin
            if (drained[b]) begin
              state[b] <= ROW_WAIT;
            end
          end
          ROW_WAIT: begin
            if (row_start && (row_buffer == 1'(b))) begin
              state[b] <= ROW;
            end
          end
          ROW: begin
            if (row_done) begin
              state[b] <= COLUMN_WAIT;
            end
          end
          COLUMN_WAIT: begin
            if (column_start && (column_buffer == 1'(b))) begin
              state[b] <= COLUMN;
            end
          end
          default: begin
            if (column_release) begin
              state[b] <= FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      owned_by_rmw[b] = (state[b] == ACCUMULATE) || (state[b] == DRAIN);
      owned_by_row[b] = (state[b] == ROW);
      owned_by_column[b] = (state[b] == COLUMN);
      buffer_free[b] = (state[b] == FREE) && clear_done;
    end
  end

  assign busy = (state[0] != FREE) || (state[1] != FREE) || row_busy || column_busy;

endmodule
