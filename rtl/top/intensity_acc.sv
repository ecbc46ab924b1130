module intensity_acc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic [3:0]       res_valid,
  input  logic [3:0][9:0]  res_index,
  input  logic [3:0][31:0] res_data,
  output logic [3:0]       res_ready,

  input  logic             tile_start,
  input  logic             tile_buffer,
  input  logic [4:0]       tile_band,
  input  logic [2:0]       tile_pix_shift,
  input  logic             tile_compute_done,
  output logic [1:0]       buffer_free,
  output logic             clear_done,
  output logic             tile_pixels_done,
  output logic             busy,

  output logic             pix_valid,
  output logic [15:0]      pix_data,
  output logic             pix_last,
  input  logic             pix_ready
);

  logic             datapath_clk;
  logic [1:0]       buffer_clk;
  logic             sequencer_busy;
  logic             pixels_busy;

  logic [3:0]       arrival;
  logic [3:0]       arrival_buffer;
  logic [3:0]       head_valid;
  logic [3:0][9:0]  head_index;
  logic [3:0][31:0] head_data;
  logic [3:0]       head_buffer;
  logic [3:0]       pop;
  logic             accumulate_buffer;

  logic             rmw_read_valid;
  logic [1:0]       rmw_read_bank;
  logic [7:0]       rmw_read_address;
  logic             rmw_write_valid;
  logic [1:0]       rmw_write_bank;
  logic [7:0]       rmw_write_address;
  logic [63:0]      rmw_write_data;

  logic             clearing;
  logic [7:0]       clear_address;
  logic [1:0]       owned_by_rmw;
  logic [1:0]       owned_by_row;
  logic [1:0]       owned_by_column;

  logic             row_start;
  logic             row_buffer;
  logic [4:0]       row_band;
  logic             row_done;
  logic             row_busy;
  logic             row_read_valid;
  logic             row_read_bank;
  logic [7:0]       row_read_address;
  logic             row_write_valid;
  logic             row_write_bank;
  logic [7:0]       row_write_address;
  logic [63:0]      row_write_data;

  logic             column_start;
  logic             column_buffer;
  logic [4:0]       column_band;
  logic [2:0]       column_pix_shift;
  logic             column_release;
  logic             column_busy;
  logic             column_enable;
  logic             column_read_valid;
  logic             column_read_bank;
  logic [7:0]       column_read_address;
  logic             column_clear_valid;
  logic             column_clear_bank;
  logic [7:0]       column_clear_address;

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_data;

  logic             pixel_valid;
  logic [15:0]      pixel_data;
  logic             pixel_last;
  logic             pixel_hold;

  // clocks: the result path runs while a buffer accumulates or drains, each buffer's banks while an owner uses them
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (owned_by_rmw[0] || owned_by_rmw[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (clearing || owned_by_rmw[b] || owned_by_row[b] || (owned_by_column[b] && column_enable) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[b])
    );
  end

  // result fifos, one a partition
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    iacc_result_fifo u_fifo (
      .clk            (datapath_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .res_valid      (res_valid[p]),
      .res_index      (res_index[p]),
      .res_data       (res_data[p]),
      .res_ready      (res_ready[p]),
      .buffer         (accumulate_buffer),
      .arrival        (arrival[p]),
      .arrival_buffer (arrival_buffer[p]),
      .head_valid     (head_valid[p]),
      .head_index     (head_index[p]),
      .head_data      (head_data[p]),
      .head_buffer    (head_buffer[p]),
      .pop            (pop[p])
    );
  end

  iacc_rmw u_rmw (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_data     (head_data),
    .head_buffer   (head_buffer),
    .pop           (pop),
    .read_valid    (rmw_read_valid),
    .read_bank     (rmw_read_bank),
    .read_address  (rmw_read_address),
    .bank_data     (bank_data),
    .write_valid   (rmw_write_valid),
    .write_bank    (rmw_write_bank),
    .write_address (rmw_write_address),
    .write_data    (rmw_write_data)
  );

  iacc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_start        (tile_start),
    .tile_buffer       (tile_buffer),
    .tile_band         (tile_band),
    .tile_pix_shift    (tile_pix_shift),
    .tile_compute_done (tile_compute_done),
    .arrival           (arrival),
    .arrival_buffer    (arrival_buffer),
    .written           (rmw_write_valid),
    .written_buffer    (rmw_write_bank[1]),
    .accumulate_buffer (accumulate_buffer),
    .row_start         (row_start),
    .row_buffer        (row_buffer),
    .row_band          (row_band),
    .row_done          (row_done),
    .row_busy          (row_busy),
    .column_start      (column_start),
    .column_buffer     (column_buffer),
    .column_band       (column_band),
    .column_pix_shift  (column_pix_shift),
    .column_release    (column_release),
    .column_busy       (column_busy),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .owned_by_rmw      (owned_by_rmw),
    .owned_by_row      (owned_by_row),
    .owned_by_column   (owned_by_column),
    .buffer_free       (buffer_free),
    .clear_done        (clear_done),
    .busy              (sequencer_busy)
  );

  // bank ports, driven by the owner of the bank's buffer
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      bank_enable[n] = 1'b0;
      bank_write[n] = 1'b0;
      bank_address[n] = rmw_read_address;
      bank_write_data[n] = '0;
      if (clearing) begin
        bank_enable[n] = 1'b1;
        bank_write[n] = 1'b1;
        bank_address[n] = clear_address;
      end else if (owned_by_rmw[n/2]) begin
        bank_enable[n] = (rmw_read_valid && (rmw_read_bank == 2'(n)))
                         || (rmw_write_valid && (rmw_write_bank == 2'(n)));
        bank_write[n] = rmw_write_valid && (rmw_write_bank == 2'(n));
        bank_address[n] = bank_write[n] ? rmw_write_address : rmw_read_address;
        bank_write_data[n] = rmw_write_data;
      end else if (owned_by_row[n/2]) begin
        bank_enable[n] = (row_read_valid && (row_read_bank == 1'(n)))
                         || (row_write_valid && (row_write_bank == 1'(n)));
        bank_write[n] = row_write_valid && (row_write_bank == 1'(n));
        bank_address[n] = bank_write[n] ? row_write_address : row_read_address;
        bank_write_data[n] = row_write_data;
      end else if (owned_by_column[n/2]) begin
        bank_enable[n] = (column_read_valid && (column_read_bank == 1'(n)))
                         || (column_clear_valid && (column_clear_bank == 1'(n)));
        bank_write[n] = column_clear_valid && (column_clear_bank == 1'(n));
        bank_address[n] = bank_write[n] ? column_clear_address : column_read_address;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_bank
    intensity_bank u_bank (
      .clk     (buffer_clk[n/2]),
      .ce_in   (bank_enable[n]),
      .we_in   (bank_write[n]),
      .addr_in (bank_address[n]),
      .wd_in   (bank_write_data[n]),
      .rd_out  (bank_data[n])
    );
  end

  ifft u_ifft (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .row_start            (row_start),
    .row_buffer           (row_buffer),
    .row_band             (row_band),
    .row_done             (row_done),
    .row_busy             (row_busy),
    .row_read_valid       (row_read_valid),
    .row_read_bank        (row_read_bank),
    .row_read_address     (row_read_address),
    .row_write_valid      (row_write_valid),
    .row_write_bank       (row_write_bank),
    .row_write_address    (row_write_address),
    .row_write_data       (row_write_data),
    .column_start         (column_start),
    .column_buffer        (column_buffer),
    .column_band          (column_band),
    .column_pix_shift     (column_pix_shift),
    .column_release       (column_release),
    .column_busy          (column_busy),
    .column_enable        (column_enable),
    .column_read_valid    (column_read_valid),
    .column_read_bank     (column_read_bank),
    .column_read_address  (column_read_address),
    .column_clear_valid   (column_clear_valid),
    .column_clear_bank    (column_clear_bank),
    .column_clear_address (column_clear_address),
    .bank_data            (bank_data),
    .out_valid            (pixel_valid),
    .out_data             (pixel_data),
    .out_last             (pixel_last),
    .hold                 (pixel_hold)
  );

  pix_out u_pix_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (pixel_valid),
    .in_data          (pixel_data),
    .in_last          (pixel_last),
    .hold             (pixel_hold),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_last         (pix_last),
    .pix_ready        (pix_ready),
    .tile_pixels_done (tile_pixels_done),
    .busy             (pixels_busy)
  );

  assign busy = sequencer_busy || pixels_busy;

endmodule
