module fuling_tcc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        rx_rst_n,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic        pix_last,
  input  logic        pix_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic             rx_clk;
  logic [63:0]      rx_data;
  logic             rx_valid;
  logic             pclk_tree;
  logic             rx_clk_tree;

  logic             core_rst_n;
  logic             apb_rst_n;
  logic             pclk_core_up;
  logic             bridge_apb_rst_n;
  logic             link_rst_n;
  logic             receive_arst_n;
  logic             rx_domain_rst_n;
  logic             receive_rst_n;
  logic             frame_rst_n;

  logic             rx_enable;
  logic [3:0]       phy_eq;
  logic [1:0]       phy_cdr_bw;
  logic             phy_term_en;

  logic             fifo_full;
  logic             fifo_write;
  logic [63:0]      fifo_data;
  logic             fifo_start;
  logic             fifo_abort;
  logic             word_take;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_start;
  logic             word_abort;
  logic             fifo_idle;

  logic             fill_slot;
  logic             fill_slot_free;
  logic             tile_claim;
  logic             tile_good;
  logic             tile_discard;
  logic             tile_active;
  logic             frame_skipped;
  logic             beat_valid;
  logic             beat_slot;
  logic [8:0]       beat_address;
  logic [47:0]      beat_data;
  logic [15:0]      rx_good;
  logic [15:0]      rx_aborted;
  logic [15:0]      rx_rejected;

  logic             bc_valid;
  logic             bc_slot;
  logic [8:0]       bc_addr;
  logic [47:0]      bc_data;

  logic             bridge_start;
  logic             bridge_busy;
  logic             bridge_ok;
  logic [31:0]      bridge_rdata;
  logic [4:0]       shift;
  logic [10:0]      term_words;
  logic [4:0]       band;
  logic [2:0]       pix_shift;
  logic             term_pending;
  logic [3:0]       tl_valid;
  logic [11:0]      tl_addr;
  logic [31:0]      tl_data;

  logic             ctl_start;
  logic             ctl_slot;
  logic [10:0]      ctl_term_words;
  logic [4:0]       ctl_shift;
  logic [3:0]       ctl_done;
  logic             tile_buffer;
  logic [4:0]       tile_band;
  logic [2:0]       tile_pix_shift;
  logic             tile_compute_done;
  logic [1:0]       buffer_free;
  logic             clear_done;
  logic             tile_pixels_done;
  logic             accumulator_busy;
  logic             computing;
  logic [7:0]       released;
  logic [15:0]      tiles_out;
  logic             idle;
  logic             partition_clock_enable;
  logic             partition_clk;

  logic [3:0]       res_valid;
  logic [3:0][9:0]  res_index;
  logic [3:0][31:0] res_data;
  logic [3:0]       res_ready;

  // Scan: chain k runs from scan_in[k] through chain k of each partition in turn; the level's own flops are stitched
  // after the last partition at layout. The output is held low outside test mode.
  logic [3:0]       part_scan_out [4];

  assign scan_out = part_scan_out[3] & {4{test_mode}};

  // receive PHY
  rx_phy u_phy (
    .rx_clk      (rx_clk),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .cfg_eq      (phy_eq),
    .cfg_cdr_bw  (phy_cdr_bw),
    .cfg_term_en (phy_term_en)
  );

  // test clock muxes
  clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (pclk_tree)
  );

  clock_mux u_rx_clk_mux (
    .clk_func    (rx_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (rx_clk_tree)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk_tree),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // The core reset reaches the bridge's pclk end at once, like its clk end, so that the pclk end stops before the
  // reset of the acknowledge toggle can pass its synchronizer.
  reset_sync u_apb_core_up (
    .clk       (pclk_tree),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (pclk_core_up)
  );

  reset_sync u_bridge_reset (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (bridge_apb_rst_n)
  );

  assign link_rst_n = core_rst_n && bridge_apb_rst_n;
  assign receive_arst_n = rx_rst_n && rx_enable && rst_n;

  reset_sync u_rx_reset (
    .clk       (rx_clk_tree),
    .arst_n    (receive_arst_n),
    .test_mode (test_mode),
    .rst_n     (rx_domain_rst_n)
  );

  reset_sync u_receive_reset (
    .clk       (clk),
    .arst_n    (receive_arst_n),
    .test_mode (test_mode),
    .rst_n     (receive_rst_n)
  );

  assign frame_rst_n = core_rst_n && receive_rst_n;

  // receive path
  rx_capture u_rx_capture (
    .clk        (rx_clk_tree),
    .rst_n      (rx_domain_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_start (fifo_start),
    .fifo_abort (fifo_abort)
  );

  rx_fifo u_rx_fifo (
    .write_clk    (rx_clk_tree),
    .write_rst_n  (rx_domain_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_data),
    .write_start  (fifo_start),
    .write_abort  (fifo_abort),
    .full         (fifo_full),
    .read_clk     (clk),
    .read_rst_n   (frame_rst_n),
    .word_take    (word_take),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_start   (word_start),
    .word_abort   (word_abort),
    .read_idle    (fifo_idle)
  );

  rx_unpack u_rx_unpack (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_rst_n    (frame_rst_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_start     (word_start),
    .word_abort     (word_abort),
    .word_take      (word_take),
    .fill_slot      (fill_slot),
    .fill_slot_free (fill_slot_free),
    .tile_claim     (tile_claim),
    .tile_good      (tile_good),
    .tile_discard   (tile_discard),
    .tile_active    (tile_active),
    .frame_skipped  (frame_skipped),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_address   (beat_address),
    .beat_data      (beat_data),
    .rx_good        (rx_good),
    .rx_aborted     (rx_aborted),
    .rx_rejected    (rx_rejected)
  );

  // A receive reset must not cut a beat that rx_unpack has already counted into a full slot, so the broadcast
  // register takes the core reset alone.
  broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .beat_address (beat_address),
    .beat_data    (beat_data),
    .bc_valid     (bc_valid),
    .bc_slot      (bc_slot),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data)
  );

  // APB
  apb_regs u_apb_regs (
    .clk          (pclk_tree),
    .rst_n        (apb_rst_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .rx_enable    (rx_enable),
    .phy_eq       (phy_eq),
    .phy_cdr_bw   (phy_cdr_bw),
    .phy_term_en  (phy_term_en),
    .core_up      (pclk_core_up),
    .bridge_start (bridge_start),
    .bridge_busy  (bridge_busy),
    .bridge_ok    (bridge_ok),
    .bridge_rdata (bridge_rdata)
  );

  apb_bridge u_apb_bridge (
    .pclk         (pclk_tree),
    .pclk_rst_n   (apb_rst_n),
    .pclk_core_up (pclk_core_up),
    .start        (bridge_start),
    .write        (apb_pwrite),
    .address      (apb_paddr[7:2]),
    .wdata        (apb_pwdata),
    .busy         (bridge_busy),
    .ok           (bridge_ok),
    .rdata        (bridge_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_rst_n   (link_rst_n),
    .shift        (shift),
    .term_words   (term_words),
    .band         (band),
    .pix_shift    (pix_shift),
    .ready        (clear_done),
    .idle         (idle),
    .released     (released),
    .tiles_out    (tiles_out),
    .rx_good      (rx_good),
    .rx_aborted   (rx_aborted),
    .rx_rejected  (rx_rejected),
    .computing    (computing),
    .term_pending (term_pending),
    .tl_valid     (tl_valid),
    .tl_addr      (tl_addr),
    .tl_data      (tl_data)
  );

  // tile scheduling
  tile_sched u_tile_sched (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .receive_rst_n          (receive_rst_n),
    .shift                  (shift),
    .term_words             (term_words),
    .band                   (band),
    .pix_shift              (pix_shift),
    .tile_claim             (tile_claim),
    .tile_good              (tile_good),
    .tile_discard           (tile_discard),
    .frame_skipped          (frame_skipped),
    .fill_slot              (fill_slot),
    .fill_slot_free         (fill_slot_free),
    .receive_busy           (word_valid || beat_valid || bc_valid),
    .receive_idle           (fifo_idle && !tile_active),
    .ctl_start              (ctl_start),
    .ctl_slot               (ctl_slot),
    .ctl_term_words         (ctl_term_words),
    .ctl_shift              (ctl_shift),
    .ctl_done               (ctl_done),
    .tile_buffer            (tile_buffer),
    .tile_band              (tile_band),
    .tile_pix_shift         (tile_pix_shift),
    .tile_compute_done      (tile_compute_done),
    .buffer_free            (buffer_free),
    .tile_pixels_done       (tile_pixels_done),
    .accumulator_busy       (accumulator_busy),
    .term_pending           (term_pending),
    .computing              (computing),
    .released               (released),
    .tiles_out              (tiles_out),
    .idle                   (idle),
    .partition_clock_enable (partition_clock_enable)
  );

  // partitions behind one clock gate
  clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (partition_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  tcc_part u_part0 (
    .clk            (partition_clk),
    .rst_n          (core_rst_n),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .tl_valid       (tl_valid[0]),
    .tl_addr        (tl_addr),
    .tl_data        (tl_data),
    .ctl_start      (ctl_start),
    .ctl_slot       (ctl_slot),
    .ctl_term_words (ctl_term_words),
    .ctl_shift      (ctl_shift),
    .ctl_done       (ctl_done[0]),
    .res_valid      (res_valid[0]),
    .res_index      (res_index[0]),
    .res_data       (res_data[0]),
    .res_ready      (res_ready[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (part_scan_out[0])
  );

  tcc_part u_part1 (
    .clk            (partition_clk),
    .rst_n          (core_rst_n),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .tl_valid       (tl_valid[1]),
    .tl_addr        (tl_addr),
    .tl_data        (tl_data),
    .ctl_start      (ctl_start),
    .ctl_slot       (ctl_slot),
    .ctl_term_words (ctl_term_words),
    .ctl_shift      (ctl_shift),
    .ctl_done       (ctl_done[1]),
    .res_valid      (res_valid[1]),
    .res_index      (res_index[1]),
    .res_data       (res_data[1]),
    .res_ready      (res_ready[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_out[0]),
    .scan_out       (part_scan_out[1])
  );

  tcc_part u_part2 (
    .clk            (partition_clk),
    .rst_n          (core_rst_n),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .tl_valid       (tl_valid[2]),
    .tl_addr        (tl_addr),
    .tl_data        (tl_data),
    .ctl_start      (ctl_start),
    .ctl_slot       (ctl_slot),
    .ctl_term_words (ctl_term_words),
    .ctl_shift      (ctl_shift),
    .ctl_done       (ctl_done[2]),
    .res_valid      (res_valid[2]),
    .res_index      (res_index[2]),
    .res_data       (res_data[2]),
    .res_ready      (res_ready[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_out[1]),
    .scan_out       (part_scan_out[2])
  );

  tcc_part u_part3 (
    .clk            (partition_clk),
    .rst_n          (core_rst_n),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .tl_valid       (tl_valid[3]),
    .tl_addr        (tl_addr),
    .tl_data        (tl_data),
    .ctl_start      (ctl_start),
    .ctl_slot       (ctl_slot),
    .ctl_term_words (ctl_term_words),
    .ctl_shift      (ctl_shift),
    .ctl_done       (ctl_done[3]),
    .res_valid      (res_valid[3]),
    .res_index      (res_index[3]),
    .res_data       (res_data[3]),
    .res_ready      (res_ready[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (part_scan_out[2]),
    .scan_out       (part_scan_out[3])
  );

  // intensity accumulation, inverse transform and pixel port
  intensity_acc u_intensity_acc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_index         (res_index),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .tile_start        (ctl_start),
    .tile_buffer       (tile_buffer),
    .tile_band         (tile_band),
    .tile_pix_shift    (tile_pix_shift),
    .tile_compute_done (tile_compute_done),
    .buffer_free       (buffer_free),
    .clear_done        (clear_done),
    .tile_pixels_done  (tile_pixels_done),
    .busy              (accumulator_busy),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_last          (pix_last),
    .pix_ready         (pix_ready)
  );

endmodule
