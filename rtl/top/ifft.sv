module ifft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             row_start,
  input  logic             row_buffer,
  input  logic [4:0]       row_band,
  output logic             row_done,
  output logic             row_busy,
  output logic             row_read_valid,
  output logic             row_read_bank,
  output logic [7:0]       row_read_address,
  output logic             row_write_valid,
  output logic             row_write_bank,
  output logic [7:0]       row_write_address,
  output logic [63:0]      row_write_data,

  input  logic             column_start,
  input  logic             column_buffer,
  input  logic [4:0]       column_band,
  input  logic [2:0]       column_pix_shift,
  output logic             column_release,
  output logic             column_busy,
  output logic             column_enable,
  output logic             column_read_valid,
  output logic             column_read_bank,
  output logic [7:0]       column_read_address,
  output logic             column_clear_valid,
  output logic             column_clear_bank,
  output logic [7:0]       column_clear_address,

  input  logic [3:0][63:0] bank_data,

  output logic             out_valid,
  output logic [15:0]      out_data,
  output logic             out_last,
  input  logic             hold
);

  logic        row_clk;
  logic        row_buffer_in_use;
  logic        column_buffer_in_use;
  logic        column_clk;
  logic        row_run;
  logic [4:0]  row_band_copy;
  logic        column_run;
  logic [4:0]  column_band_copy;
  logic [2:0]  column_shift_copy;
  logic        held;
  logic        column_finished;
  logic        column_freed;
  logic [15:0] pixel;
  logic        pixel_valid;
  logic        pixel_last;

  // Each engine takes a copy of its tile's settings, because the column engine still streams pixels after its
  // buffer is free and may already belong to the next tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_run <= 1'b0;
      column_run <= 1'b0;
      held <= 1'b0;
    end else begin
      if (row_start) begin
        row_run <= 1'b1;
      end else if (row_done) begin
        row_run <= 1'b0;
      end
      if (column_start) begin
        column_run <= 1'b1;
      end else if (column_finished && column_enable) begin
        column_run <= 1'b0;
      end
      held <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_buffer_in_use <= row_buffer;
      row_band_copy <= row_band;
    end
    if (column_start) begin
      column_buffer_in_use <= column_buffer;
      column_band_copy <= column_band;
      column_shift_copy <= column_pix_shift;
    end
  end

  assign row_busy = row_run;
  assign column_busy = column_run;
  assign column_enable = column_run && !held;
  assign column_release = column_freed && column_enable;

  // engine clocks, open in reset so that the synchronous resets act
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  ifft_row u_row (
    .clk           (row_clk),
    .rst_n         (rst_n),
    .band          (row_band_copy),
    .done          (row_done),
    .read_valid    (row_read_valid),
    .read_bank     (row_read_bank),
    .read_address  (row_read_address),
    .read_data     (row_buffer_in_use ? bank_data[3:2] : bank_data[1:0]),
    .write_valid   (row_write_valid),
    .write_bank    (row_write_bank),
    .write_address (row_write_address),
    .write_data    (row_write_data)
  );

  ifft_column u_column (
    .clk            (column_clk),
    .rst_n          (rst_n),
    .band           (column_band_copy),
    .pix_shift      (column_shift_copy),
    .done           (column_finished),
    .release_buffer (column_freed),
    .read_valid     (column_read_valid),
    .read_bank      (column_read_bank),
    .read_address   (column_read_address),
    .read_data      (column_buffer_in_use ? bank_data[3:2] : bank_data[1:0]),
    .clear_valid    (column_clear_valid),
    .clear_bank     (column_clear_bank),
    .clear_address  (column_clear_address),
    .pixel          (pixel),
    .pixel_valid    (pixel_valid),
    .pixel_last     (pixel_last)
  );

  // launch register of the pixel stream; pix_out captures it a full cycle later at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pixel_valid && column_enable;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= pixel;
    out_last <= pixel_last;
  end

endmodule
