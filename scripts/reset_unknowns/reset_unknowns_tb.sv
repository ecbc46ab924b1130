`timescale 1ns / 1ps

module reset_unknowns_tb;

  localparam real RESET_NS = 50.0;
  localparam real SETTLE_NS = 1500.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        presetn = 1'bx;
  logic        rx_rst_n = 1'bx;
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_last;
  logic [3:0]  scan_out;

  bit          checking = 1'b0;
  int          unknown_controls = 0;
  string       seen [$];

  fuling_tcc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .rx_rst_n    (rx_rst_n),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .pix_ready   (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // each control is named once, at the first time it is unknown
  task automatic check(input string name, input logic [63:0] value);
    bit known_before;
    if ($isunknown(value)) begin
      known_before = 1'b0;
      foreach (seen[i]) begin
        if (seen[i] == name) begin
          known_before = 1'b1;
        end
      end
      if (!known_before) begin
        seen.push_back(name);
        unknown_controls++;
        $display("%0.1f ns: %s unknown", $realtime, name);
      end
    end
  endtask

  task automatic check_partition(input string name, input logic done, input logic valid, input logic ready,
                                 input logic boundary_reset, input logic term_read, input logic [7:0] spec_read,
                                 input logic gather_busy, input logic operand_valid, input logic [1:0] lane_busy);
    check({name, ".ctl_done"}, done);
    check({name, ".res_valid"}, valid);
    check({name, ".res_ready"}, ready);
    check({name, ".reset_n"}, boundary_reset);
    check({name, ".u_gather.term_read"}, term_read);
    check({name, ".u_gather.spec_read"}, spec_read);
    check({name, ".u_gather.busy"}, gather_busy);
    check({name, ".u_gather.operand_valid"}, operand_valid);
    check({name, ".lane_busy"}, lane_busy);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("pix_valid", pix_valid);
      check("pix_last", pix_last);
      check("scan_out", scan_out);

      check("core_rst_n", dut.core_rst_n);
      check("apb_rst_n", dut.apb_rst_n);
      check("rx_domain_rst_n", dut.rx_domain_rst_n);
      check("receive_rst_n", dut.receive_rst_n);
      check("rx_enable", dut.rx_enable);
      check("fifo_full", dut.fifo_full);
      check("fifo_write", dut.fifo_write);
      check("word_valid", dut.word_valid);
      check("word_take", dut.word_take);
      check("fifo_idle", dut.fifo_idle);
      check("fill_slot_free", dut.fill_slot_free);
      check("tile_claim", dut.tile_claim);
      check("tile_good", dut.tile_good);
      check("tile_discard", dut.tile_discard);
      check("tile_active", dut.tile_active);
      check("frame_skipped", dut.frame_skipped);
      check("beat_valid", dut.beat_valid);
      check("bc_valid", dut.bc_valid);
      check("bridge_start", dut.bridge_start);
      check("bridge_busy", dut.bridge_busy);
      check("bridge_ok", dut.bridge_ok);
      check("term_pending", dut.term_pending);
      check("tl_valid", dut.tl_valid);
      check("ctl_start", dut.ctl_start);
      check("ctl_done", dut.ctl_done);
      check("tile_compute_done", dut.tile_compute_done);
      check("buffer_free", dut.buffer_free);
      check("clear_done", dut.clear_done);
      check("tile_pixels_done", dut.tile_pixels_done);
      check("accumulator_busy", dut.accumulator_busy);
      check("computing", dut.computing);
      check("idle", dut.idle);
      check("released", dut.released);
      check("tiles_out", dut.tiles_out);
      check("rx_good", dut.rx_good);
      check("rx_aborted", dut.rx_aborted);
      check("rx_rejected", dut.rx_rejected);
      check("partition_clock_enable", dut.partition_clock_enable);
      check("res_valid", dut.res_valid);
      check("res_ready", dut.res_ready);

      check("u_intensity_acc.pop", dut.u_intensity_acc.pop);
      check("u_intensity_acc.head_valid", dut.u_intensity_acc.head_valid);
      check("u_intensity_acc.arrival", dut.u_intensity_acc.arrival);
      check("u_intensity_acc.bank_enable", dut.u_intensity_acc.bank_enable);
      check("u_intensity_acc.bank_write", dut.u_intensity_acc.bank_write);
      check("u_intensity_acc.rmw_read_valid", dut.u_intensity_acc.rmw_read_valid);
      check("u_intensity_acc.rmw_write_valid", dut.u_intensity_acc.rmw_write_valid);
      check("u_intensity_acc.clearing", dut.u_intensity_acc.clearing);
      check("u_intensity_acc.owned_by_rmw", dut.u_intensity_acc.owned_by_rmw);
      check("u_intensity_acc.owned_by_row", dut.u_intensity_acc.owned_by_row);
      check("u_intensity_acc.owned_by_column", dut.u_intensity_acc.owned_by_column);
      check("u_intensity_acc.row_start", dut.u_intensity_acc.row_start);
      check("u_intensity_acc.row_busy", dut.u_intensity_acc.row_busy);
      check("u_intensity_acc.row_read_valid", dut.u_intensity_acc.row_read_valid);
      check("u_intensity_acc.row_write_valid", dut.u_intensity_acc.row_write_valid);
      check("u_intensity_acc.column_start", dut.u_intensity_acc.column_start);
      check("u_intensity_acc.column_busy", dut.u_intensity_acc.column_busy);
      check("u_intensity_acc.column_read_valid", dut.u_intensity_acc.column_read_valid);
      check("u_intensity_acc.column_clear_valid", dut.u_intensity_acc.column_clear_valid);
      check("u_intensity_acc.pixel_valid", dut.u_intensity_acc.pixel_valid);

      check_partition("u_part0", dut.u_part0.ctl_done, dut.u_part0.res_valid, dut.u_part0.res_ready,
                      dut.u_part0.reset_n, dut.u_part0.u_gather.term_read, dut.u_part0.u_gather.spec_read,
                      dut.u_part0.u_gather.busy, dut.u_part0.u_gather.operand_valid, dut.u_part0.lane_busy);
      check_partition("u_part1", dut.u_part1.ctl_done, dut.u_part1.res_valid, dut.u_part1.res_ready,
                      dut.u_part1.reset_n, dut.u_part1.u_gather.term_read, dut.u_part1.u_gather.spec_read,
                      dut.u_part1.u_gather.busy, dut.u_part1.u_gather.operand_valid, dut.u_part1.lane_busy);
      check_partition("u_part2", dut.u_part2.ctl_done, dut.u_part2.res_valid, dut.u_part2.res_ready,
                      dut.u_part2.reset_n, dut.u_part2.u_gather.term_read, dut.u_part2.u_gather.spec_read,
                      dut.u_part2.u_gather.busy, dut.u_part2.u_gather.operand_valid, dut.u_part2.lane_busy);
      check_partition("u_part3", dut.u_part3.ctl_done, dut.u_part3.res_valid, dut.u_part3.res_ready,
                      dut.u_part3.reset_n, dut.u_part3.u_gather.term_read, dut.u_part3.u_gather.spec_read,
                      dut.u_part3.u_gather.busy, dut.u_part3.u_gather.operand_valid, dut.u_part3.lane_busy);
    end
  end

  // CTRL write in the access phase, no wait state
  task automatic enable_receive();
    @(posedge pclk);
    apb_paddr <= 12'h004;
    apb_pwrite <= 1'b1;
    apb_pwdata <= 32'd1;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  initial begin
    // every register and memory starts unknown, the resets too
    #7.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    rx_rst_n = 1'b1;
    checking = 1'b1;
    $display("%0.1f ns: all resets released", $realtime);
    enable_receive();
    #(SETTLE_NS);

    // each reset alone at its minimum
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("%0.1f ns: rst_n released", $realtime);
    #(SETTLE_NS);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    $display("%0.1f ns: presetn released", $realtime);
    enable_receive();
    #(SETTLE_NS);
    rx_rst_n = 1'b0;
    #(RESET_NS);
    rx_rst_n = 1'b1;
    $display("%0.1f ns: rx_rst_n released", $realtime);
    #(SETTLE_NS);

    if (dut.clear_done !== 1'b1 || dut.idle !== 1'b1) begin
      $display("not ready and idle at the end: clear_done %b idle %b", dut.clear_done, dut.idle);
      unknown_controls++;
    end
    $display("FIGURE reset_unknown_controls %0d", unknown_controls);
    if (unknown_controls != 0) begin
      $display("RESET UNKNOWNS FAIL");
      $fatal(1);
    end
    $display("RESET UNKNOWNS PASS");
    $finish;
  end

endmodule
