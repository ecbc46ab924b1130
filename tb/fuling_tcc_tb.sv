`timescale 1ns/1ps

module fuling_tcc_tb;

  import phy_feed_pkg::*;

  localparam int FRAME_WORDS = 385;
  localparam int TILE_PIXELS = 1024;
  localparam int FRAME_MEMORY = 16384;
  localparam int PIXEL_MEMORY = 32768;
  localparam int TERM_MEMORY = 32768;
  localparam int MAX_ERRORS = 20;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] PHY_CFG = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] SHIFT = 12'h014;
  localparam logic [11:0] TERM_WORDS = 12'h018;
  localparam logic [11:0] BAND = 12'h01C;
  localparam logic [11:0] PIX_SHIFT = 12'h020;
  localparam logic [11:0] TERM_ADDR = 12'h030;
  localparam logic [11:0] TERM_DATA = 12'h034;
  localparam logic [11:0] RX_GOOD = 12'h040;
  localparam logic [11:0] RX_ERRORS = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h7CC0_0100;
  localparam logic [31:0] PHY_CFG_RESET = 32'h0000_0058;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint unsigned cycle = 0;

  // design
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;

  // values the input pins take at pins_changed
  logic        rst_n_next = 1'b0;
  logic        presetn_next = 1'b0;
  logic        rx_rst_n_next = 1'b0;
  logic [11:0] apb_paddr_next = 12'd0;
  logic        apb_psel_next = 1'b0;
  logic        apb_penable_next = 1'b0;
  logic        apb_pwrite_next = 1'b0;
  logic [31:0] apb_pwdata_next = 32'd0;
  event        pins_changed;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_last;
  logic        pix_ready = 1'b1;
  logic [3:0]  scan_out;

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
    .pix_ready   (pix_ready),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // errors
  int errors = 0;
  string test_name;
  string test_list;

  // watchdog, counted from the start of the running test
  real time_limit_us = 100.0;
  realtime test_start = 0.0;

  // case files
  typedef struct {
    string name;
    int tiles;
    int words;
    int shift;
    int band;
    int pix_shift;
    int frame_base;
    int pixel_base;
    int term_base;
  } case_t;

  logic [63:0] frame_memory [FRAME_MEMORY];
  logic [15:0] pixel_memory [PIXEL_MEMORY];
  logic [31:0] term_memory [TERM_MEMORY];
  int frame_next = 0;
  int pixel_next = 0;
  int term_next = 0;

  // apb master
  // The master drives 1 ns after a pclk edge and samples at the falling edge before the next one, so that the
  // order of events inside one time step never matters.
  logic apb_busy = 0;
  realtime apb_last_end = -1.0;
  logic sampled_pready = 0;
  logic sampled_pslverr = 0;
  logic [31:0] sampled_prdata = 0;
  logic sampled_core_reset = 0;
  logic core_reset_at_pclk = 0;
  realtime pclk_rise = 0.0;
  int apb_wait_limit = 4000;
  int apb_presetn_low = 0;

  // result of the last transfer
  logic [31:0] apb_rdata = 0;
  logic apb_error = 0;
  logic apb_aborted = 0;
  int apb_waits = 0;
  logic apb_core_reset = 0;

  // status
  logic [31:0] status = 0;

  // pixel port
  typedef struct {
    int pixels;
    int extra_shift;
    bit optional;
    int wire_frame;
    string label;
  } expect_t;

  expect_t expected[$];
  logic [15:0] collected [TILE_PIXELS];
  int collected_count = 0;
  int tiles_matched = 0;
  longint unsigned first_pixel_cycle[$];
  realtime first_pixel_time[$];
  int core_reset_cycles = 0;
  logic stall_pending = 0;
  logic [15:0] stall_data = 0;
  logic stall_last = 0;

  // pix_ready: 0 high, 1 low, 2 random with ready_percent, 3 random bursts
  int ready_mode = 0;
  int ready_percent = 50;
  int burst_left = 0;

  // phy cfg pins follow PHY_CFG
  logic [31:0] phy_cfg_model = PHY_CFG_RESET;
  logic rx_enable_model = 0;

  // sender
  logic [7:0] frames_started = 0;
  int frames_taken_back = 0;
  int wire_frames = 0;
  int gap_cycles = 1;
  int sender_stop = 0;
  int sender_busy = 0;

  // background traffic through tiles next_tile, next_tile + 1, ... until stopped
  int next_tile = 0;

  // counters
  logic [15:0] base_good = 0;
  logic [15:0] base_aborted = 0;
  logic [15:0] base_rejected = 0;
  logic [7:0] base_released = 0;
  logic [15:0] base_tiles_out = 0;
  logic [7:0] base_started = 0;
  int base_taken_back = 0;
  int base_matched = 0;
  int count_good = 0;
  int count_aborted = 0;
  int count_rejected = 0;
  int count_taken_back = 0;

  // configuration
  logic [31:0] shift_model = 0;
  logic [31:0] term_words_model = 0;
  logic [31:0] band_model = 0;
  logic [31:0] pix_shift_model = 0;
  logic [31:0] term_addr_model = 0;

  class bench;

    static task automatic finish_bench();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in %s", errors, test_list);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static function automatic string now();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    static task automatic error(input string text);
      errors++;
      $display("ERROR at %s: %s", now(), text);
      if (errors >= MAX_ERRORS)
        finish_bench();
    endtask

    static task automatic fatal(input string text);
      errors++;
      $display("ERROR at %s: %s", now(), text);
      finish_bench();
    endtask

    static task automatic note(input string text);
      $display("%s: %s", now(), text);
    endtask

    static task automatic need_file(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0)
        fatal({"cannot read ", path});
      $fclose(fd);
    endtask

    static task automatic load_case(input string name, output case_t c);
      string folder;
      string line;
      string key;
      int value;
      int fd;

      folder = {"tests/cases/", name, "/"};
      c.name = name;
      c.tiles = -1;
      c.words = -1;
      c.shift = -1;
      c.band = -1;
      c.pix_shift = -1;
      need_file({folder, "params.txt"});
      fd = $fopen({folder, "params.txt"}, "r");
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%s %d", key, value) == 2) begin
          case (key)
            "SHIFT": c.shift = value;
            "TERM_WORDS": c.words = value;
            "BAND": c.band = value;
            "PIX_SHIFT": c.pix_shift = value;
            "TILES": c.tiles = value;
            default: ;
          endcase
        end
      end
      $fclose(fd);
      if (c.tiles < 1 || c.words < 1 || c.words > 1024 || c.shift < 0 || c.band < 0 || c.pix_shift < 0)
        fatal({"incomplete ", folder, "params.txt"});
      if (frame_next + c.tiles * FRAME_WORDS > FRAME_MEMORY || pixel_next + c.tiles * TILE_PIXELS > PIXEL_MEMORY ||
          term_next + 16 * c.words > TERM_MEMORY)
        fatal({"bench memories too small for case ", name});

      need_file({folder, "frames.hex"});
      need_file({folder, "pixels.hex"});
      need_file({folder, "terms.hex"});
      c.frame_base = frame_next;
      c.pixel_base = pixel_next;
      c.term_base = term_next;
      $readmemh({folder, "frames.hex"}, frame_memory, frame_next, frame_next + c.tiles * FRAME_WORDS - 1);
      $readmemh({folder, "pixels.hex"}, pixel_memory, pixel_next, pixel_next + c.tiles * TILE_PIXELS - 1);
      $readmemh({folder, "terms.hex"}, term_memory, term_next, term_next + 16 * c.words - 1);
      frame_next += c.tiles * FRAME_WORDS;
      pixel_next += c.tiles * TILE_PIXELS;
      term_next += 16 * c.words;

      for (int t = 0; t < c.tiles; t++)
        if (frame_memory[c.frame_base + t * FRAME_WORDS][63:32] != 32'h7CC1_0180)
          fatal($sformatf("case %s tile %0d has no header", name, t));
      note($sformatf("case %s: %0d tiles, %0d words a lane, SHIFT %0d, BAND %0d, PIX_SHIFT %0d", name, c.tiles,
                     c.words, c.shift, c.band, c.pix_shift));
    endtask

    static task automatic apb_lock();
      while (apb_busy)
        @(posedge pclk);
      apb_busy = 1'b1;
    endtask

    static task automatic apb_unlock();
      apb_busy = 1'b0;
    endtask

    // one transfer, with its setup phase now or 1 ns after the next pclk edge
    static task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                       input bit now_phase = 0);
      apb_lock();
      if (!now_phase && $realtime != apb_last_end) begin
        @(posedge pclk);
        #1;
      end
      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = addr;
      apb_pwdata_next = write ? wdata : $urandom;
      -> pins_changed;
      apb_aborted = 1'b0;
      apb_error = 1'b0;
      apb_rdata = 32'd0;
      apb_waits = 0;

      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_aborted = 1'b1;
      end else begin
        #1;
        apb_penable_next = 1'b1;
        -> pins_changed;
        forever begin
          @(posedge pclk or negedge presetn);
          if (!presetn) begin
            apb_aborted = 1'b1;
            break;
          end
          if (sampled_pready)
            break;
          apb_waits++;
          if (apb_waits > apb_wait_limit)
            fatal($sformatf("apb access to %03h hangs (pready low for %0d cycles)", addr, apb_waits));
        end
      end

      if (!apb_aborted) begin
        apb_rdata = sampled_prdata;
        apb_error = sampled_pslverr;
        apb_core_reset = sampled_core_reset;
        #1;
      end
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      apb_pwrite_next = 1'b0;
      -> pins_changed;
      apb_last_end = $realtime;
      apb_unlock();
    endtask

    static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      apb_transfer(1'b1, addr, data);
      if (apb_aborted)
        error($sformatf("write %03h aborted", addr));
      else if (apb_error)
        error($sformatf("write %03h = %08h ended with pslverr", addr, data));
    endtask

    static task automatic reg_write_refused(input logic [11:0] addr, input logic [31:0] data);
      apb_transfer(1'b1, addr, data);
      if (apb_aborted)
        error($sformatf("write %03h aborted", addr));
      else if (!apb_error)
        error($sformatf("write %03h = %08h should end with pslverr", addr, data));
    endtask

    static task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      apb_transfer(1'b0, addr, 32'd0);
      data = apb_rdata;
      if (apb_aborted)
        error($sformatf("read %03h aborted", addr));
      else if (apb_error)
        error($sformatf("read %03h ended with pslverr", addr));
    endtask

    static task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
      logic [31:0] data;
      reg_read(addr, data);
      if (!apb_error && !apb_aborted && data !== expected)
        error($sformatf("read %03h%s: %08h, expected %08h", addr, what, data, expected));
    endtask

    static function automatic bit status_ready(input logic [31:0] value);
      return value[0];
    endfunction

    static function automatic bit status_idle(input logic [31:0] value);
      return value[1];
    endfunction

    static function automatic logic [7:0] status_released(input logic [31:0] value);
      return value[15:8];
    endfunction

    static function automatic logic [15:0] status_tiles_out(input logic [31:0] value);
      return value[31:16];
    endfunction

    static task automatic read_status();
      reg_read(STATUS, status);
      if (status[7:2] !== 6'd0)
        error($sformatf("STATUS %08h has bits set outside its fields", status));
    endtask

    static task automatic wait_ready_idle(input real limit_us = 40.0);
      realtime start;
      start = $realtime;
      forever begin
        read_status();
        if (status_ready(status) && status_idle(status))
          break;
        if ($realtime - start > limit_us * 1000.0)
          fatal($sformatf("STATUS %08h: READY and IDLE not reached within %0.1f us", status, limit_us));
      end
    endtask

    static function automatic logic [15:0] expected_pixel(input expect_t e, input int n);
      return pixel_memory[e.pixels + n] >> e.extra_shift;
    endfunction

    static task automatic match_tile();
      int first_bad;
      int bad;
      string skipped;
      expect_t e;
      skipped = "";
      while (expected.size() > 0) begin
        e = expected[0];
        first_bad = -1;
        bad = 0;
        for (int n = 0; n < TILE_PIXELS; n++) begin
          if (n >= collected_count || collected[n] !== expected_pixel(e, n)) begin
            bad++;
            if (first_bad < 0)
              first_bad = n;
          end
        end
        if (bad == 0) begin
          void'(expected.pop_front());
          tiles_matched++;
          return;
        end
        if (e.optional) begin
          skipped = {skipped, $sformatf(", %0d pixels off %s from x %0d y %0d (%04h, expected %04h)", bad, e.label,
                                        first_bad / 32, first_bad % 32, collected[first_bad], expected_pixel(e, first_bad))};
          void'(expected.pop_front());
          continue;
        end
        if (first_bad < collected_count)
          error($sformatf("tile %s: %0d of 1024 pixels wrong, first x %0d y %0d: %04h, expected %04h", e.label, bad,
                          first_bad / 32, first_bad % 32, collected[first_bad], expected_pixel(e, first_bad)));
        else
          error($sformatf("tile %s: only %0d pixels", e.label, collected_count));
        void'(expected.pop_front());
        return;
      end
      error({"a tile came out with none expected", skipped});
    endtask

    static task automatic take_pixel(input logic [15:0] data, input logic last);
      if (collected_count == 0) begin
        first_pixel_cycle.push_back(cycle);
        first_pixel_time.push_back($realtime);
        if (expected.size() == 0)
          error($sformatf("pixel %04h with no tile expected", data));
      end
      collected[collected_count] = data;
      collected_count++;
      if (last !== (collected_count == TILE_PIXELS))
        error($sformatf("pix_last %b at pixel %0d of a tile", last, collected_count - 1));
      if (collected_count == TILE_PIXELS || last === 1'b1) begin
        match_tile();
        collected_count = 0;
      end
    endtask

    static task automatic check_phy_pins();
      #1;
      if ({25'd0, cfg_seen} !== phy_cfg_model)
        error($sformatf("PHY cfg pins %02h, PHY_CFG %02h", cfg_seen, phy_cfg_model[6:0]));
    endtask

    // header bits [31:16] carry the frame number and its complement
    static function automatic logic [63:0] numbered_header(input case_t c, input int tile, input logic [7:0] number);
      logic [63:0] header;
      header = frame_memory[c.frame_base + tile * FRAME_WORDS];
      return {header[63:32], number, ~number, header[15:0]};
    endfunction

    // A header queued here is numbered with the frames started so far, so the caller counts the frame after it.
    static task automatic queue_words(input case_t c, input int tile, input int first, input int count);
      for (int i = first; i < first + count; i++)
        send_word(i == 0 ? numbered_header(c, tile, frames_started)
                         : frame_memory[c.frame_base + tile * FRAME_WORDS + i]);
    endtask

    static task automatic queue_frame(input case_t c, input int tile, input int gap);
      send_idle(gap);
      queue_words(c, tile, 0, FRAME_WORDS);
      wire_frames++;
    endtask

    static task automatic sender_resync();
      wait_ready_idle();
      frames_started = status_released(status);
    endtask

    // The sender rule: at most two frames unreleased, the new one included. With two unreleased, IDLE = 1 in a
    // read that begins 30 ns or more after the last word reached the pins means that both were lost, and the
    // sender takes RELEASED as its count.
    static task automatic wait_sender_room(output bit room, input real limit_us = 40.0, input bit give_up = 0);
      realtime start;
      bit wire_quiet;
      logic [7:0] unreleased;
      start = $realtime;
      room = 1'b0;
      forever begin
        if (sender_stop != 0)
          return;
        wire_quiet = pending() == 0 && !in_frame && $realtime - word_time >= 30.0;
        read_status();
        unreleased = frames_started - status_released(status);
        if ($signed(unreleased) < 0)
          error($sformatf("RELEASED %0d is ahead of %0d frames started", status_released(status), frames_started));
        if (status_ready(status) && status_idle(status) && unreleased == 8'd2 && wire_quiet) begin
          note($sformatf("IDLE with frames %0d and %0d unreleased, so the next frame is %0d", 8'(frames_started - 2),
                         8'(frames_started - 1), status_released(status)));
          frames_started = status_released(status);
          frames_taken_back += 2;
          unreleased = 8'd0;
        end
        if (status_ready(status) && $signed(unreleased) <= 1 && sender_stop == 0) begin
          room = 1'b1;
          return;
        end
        if ($realtime - start > limit_us * 1000.0 && give_up)
          return;
        if ($realtime - start > limit_us * 1000.0)
          fatal($sformatf("no slot released within %0.1f us (STATUS %08h, %0d frames started)", limit_us, status,
                          frames_started));
      end
    endtask

    // no frame unreleased, so that two can start back to back by the rule
    static task automatic wait_all_released(input real limit_us = 40.0);
      realtime start;
      bit room;
      start = $realtime;
      wait_sender_room(room, limit_us);
      while (frames_started != status_released(status)) begin
        if ($realtime - start > limit_us * 1000.0)
          fatal($sformatf("frames still unreleased after %0.1f us (STATUS %08h, %0d frames started)", limit_us, status,
                          frames_started));
        read_status();
      end
    endtask

    static task automatic expect_tile(input case_t c, input int tile, input int extra_shift = 0);
      expect_t e;
      e.pixels = c.pixel_base + tile * TILE_PIXELS;
      e.extra_shift = extra_shift;
      e.optional = 1'b0;
      e.wire_frame = wire_frames - 1;
      e.label = $sformatf("%s/%0d", c.name, tile);
      if (extra_shift != 0)
        e.label = $sformatf("%s>>%0d", e.label, extra_shift);
      expected.push_back(e);
    endtask

    static task automatic send_tile(input case_t c, input int tile, input int extra_shift = 0);
      bit room;
      wait_sender_room(room);
      if (room) begin
        queue_frame(c, tile, gap_cycles);
        frames_started++;
        expect_tile(c, tile, extra_shift);
      end
    endtask

    static task automatic send_stream(input case_t c, input int count);
      bit room;
      sender_busy++;
      repeat (count) begin
        wait_sender_room(room);
        if (!room)
          break;
        queue_frame(c, next_tile % c.tiles, gap_cycles);
        frames_started++;
        expect_tile(c, next_tile % c.tiles);
        count_good++;
        next_tile++;
      end
      sender_busy--;
    endtask

    static task automatic stop_sender();
      sender_stop = 1;
      while (sender_busy != 0)
        @(posedge pclk);
      sender_stop = 0;
    endtask

    static task automatic take_snapshot();
      logic [31:0] data;
      reg_read(RX_GOOD, data);
      base_good = data[15:0];
      reg_read(RX_ERRORS, data);
      base_aborted = data[15:0];
      base_rejected = data[31:16];
      read_status();
      base_released = status_released(status);
      base_tiles_out = status_tiles_out(status);
      base_started = frames_started;
      base_taken_back = frames_taken_back;
      base_matched = tiles_matched;
      count_good = 0;
      count_aborted = 0;
      count_rejected = 0;
      count_taken_back = 0;
    endtask

    // every expected tile out, nothing left behind, counters agree with what was sent
    // counts: 2 all counters, 1 only those that a receive-path reset leaves exact, 0 none
    static task automatic drain(input string where, input real limit_us = 60.0, input int counts = 2);
      realtime start;
      bit mandatory;
      logic [31:0] data;
      start = $realtime;

      // a frame with no tile expected must still reach the FIFO before IDLE can be judged
      while (pending() != 0 || in_frame || $realtime - word_time < 30.0)
        #10;
      forever begin
        mandatory = 0;
        foreach (expected[i])
          if (!expected[i].optional)
            mandatory = 1;
        if (!mandatory && collected_count == 0) begin
          read_status();
          if (status_idle(status) && collected_count == 0)
            break;
        end
        if ($realtime - start > limit_us * 1000.0) begin
          if (expected.size() > 0)
            fatal($sformatf("%s: tile %s missing after %0.1f us (%0d pixels of a tile seen)", where, expected[0].label,
                            limit_us, collected_count));
          fatal($sformatf("%s: STATUS %08h not idle after %0.1f us", where, status, limit_us));
        end
        #200;
      end
      expected.delete();
      if (counts == 0) begin
        note($sformatf("%s: %0d tiles out and matched", where, tiles_matched - base_matched));
        return;
      end
      if (counts == 1) begin
        reg_read(RX_GOOD, data);
        if (data[15:0] - base_good != 16'(tiles_matched - base_matched))
          error($sformatf("%s: RX_GOOD rose by %0d, %0d tiles came out", where, 16'(data[15:0] - base_good),
                          tiles_matched - base_matched));
        if (status_tiles_out(status) - base_tiles_out != 16'(tiles_matched - base_matched))
          error($sformatf("%s: TILES_OUT rose by %0d, %0d tiles came out", where,
                          16'(status_tiles_out(status) - base_tiles_out), tiles_matched - base_matched));
        reg_read(RX_ERRORS, data);
        if (data !== {base_rejected, base_aborted})
          error($sformatf("%s: RX_ERRORS %08h, a receive-path reset must leave it at %08h", where, data,
                          {base_rejected, base_aborted}));
        note($sformatf("%s: %0d tiles out and matched", where, tiles_matched - base_matched));
        return;
      end
      reg_read(RX_GOOD, data);
      if (data[31:16] !== 16'd0)
        error($sformatf("RX_GOOD %08h has bits set outside its field", data));
      if (data[15:0] - base_good != 16'(count_good))
        error($sformatf("%s: RX_GOOD rose by %0d, %0d good tiles sent", where, 16'(data[15:0] - base_good), count_good));
      reg_read(RX_ERRORS, data);
      if (data[15:0] - base_aborted != 16'(count_aborted))
        error($sformatf("%s: RX_ERRORS[15:0] rose by %0d, expected %0d", where, 16'(data[15:0] - base_aborted),
                        count_aborted));
      if (data[31:16] - base_rejected != 16'(count_rejected))
        error($sformatf("%s: RX_ERRORS[31:16] rose by %0d, expected %0d", where, 16'(data[31:16] - base_rejected),
                        count_rejected));
      if (frames_taken_back - base_taken_back != count_taken_back)
        error($sformatf("%s: the sender took back %0d frames at IDLE, expected %0d", where,
                        frames_taken_back - base_taken_back, count_taken_back));
      if (status_released(status) - base_released != 8'(frames_started - base_started))
        error($sformatf("%s: RELEASED rose by %0d, %0d frames started", where,
                        8'(status_released(status) - base_released), 8'(frames_started - base_started)));
      if (status_tiles_out(status) - base_tiles_out != 16'(tiles_matched - base_matched))
        error($sformatf("%s: TILES_OUT rose by %0d, %0d tiles came out", where,
                        16'(status_tiles_out(status) - base_tiles_out), tiles_matched - base_matched));
      if (status_released(status) != frames_started)
        error($sformatf("%s: RELEASED %0d, %0d frames started", where, status_released(status), frames_started));
      note($sformatf("%s: %0d tiles out and matched", where, tiles_matched - base_matched));
    endtask

    // count a good tile whose outcome is known
    static task automatic send_good(input case_t c, input int tile, input int extra_shift = 0);
      send_tile(c, tile, extra_shift);
      count_good++;
    endtask

    static task automatic send_goods(input case_t c, input int count, input int extra_shift = 0);
      repeat (count) begin
        send_good(c, next_tile % c.tiles, extra_shift);
        next_tile++;
      end
    endtask

    static task automatic clk_registers_reset();
      shift_model = 32'd0;
      term_words_model = 32'd1024;
      band_model = 32'd10;
      pix_shift_model = 32'd4;
      term_addr_model = 32'd0;
    endtask

    static task automatic check_clk_registers(input string what);
      reg_check(SHIFT, shift_model, what);
      reg_check(TERM_WORDS, term_words_model, what);
      reg_check(BAND, band_model, what);
      reg_check(PIX_SHIFT, pix_shift_model, what);
      reg_check(TERM_ADDR, term_addr_model, what);
    endtask

    static task automatic configure(input case_t c, input int extra_pix_shift = 0);
      reg_write(SHIFT, c.shift);
      reg_write(TERM_WORDS, c.words);
      reg_write(BAND, c.band);
      reg_write(PIX_SHIFT, c.pix_shift + extra_pix_shift);
      shift_model = c.shift;
      term_words_model = c.words;
      band_model = c.band;
      pix_shift_model = c.pix_shift + extra_pix_shift;
      reg_check(SHIFT, shift_model);
      reg_check(TERM_WORDS, term_words_model);
      reg_check(BAND, band_model);
      reg_check(PIX_SHIFT, pix_shift_model);
    endtask

    // Terms of partition p start at TERM_ADDR {p, 10'd0, 2'd0}. With swap_lanes each word's two terms change lanes
    // (quarters 0 and 1 trade with 2 and 3), which keeps every group in one lane and so gives the same pixels.
    static task automatic load_terms(input case_t c, input bit swap_lanes = 0);
      for (int p = 0; p < 4; p++) begin
        if (p == 0 || c.words != 1024)
          reg_write(TERM_ADDR, p << 12);
        for (int i = 0; i < 4 * c.words; i++)
          reg_write(TERM_DATA, term_memory[c.term_base + p * 4 * c.words + (swap_lanes ? i ^ 2 : i)]);
      end
      term_addr_model = ((3 << 12) + (c.words << 2)) & 32'h3FFF;
      reg_check(TERM_ADDR, term_addr_model, " after the term load");
    endtask

    static task automatic enable_receive();
      if (!clock_on) begin
        clock_on = 1'b1;
        #100;
      end
      reg_write(CTRL, 32'd1);
      rx_enable_model = 1'b1;
      reg_check(CTRL, 32'd1);
    endtask

    // resets
    static task automatic assert_core_reset();
      rst_n_next = 1'b0;
      -> pins_changed;
      expected.delete();
      clk_registers_reset();
    endtask

    // After a reset of the receive path, a tile whose frame ended long before survives, one still on the wire is
    // lost, and one in between may go either way.
    static task automatic receive_reset_bookkeeping(input realtime asserted);
      expect_t kept[$];
      realtime ended;
      #25;
      flush_after_frame();
      wire_frames = frames_ended + (in_frame ? 1 : 0);
      foreach (expected[i]) begin
        if (expected[i].wire_frame >= frames_ended)
          continue;
        ended = frame_end_time[expected[i].wire_frame];
        if (asserted - ended < 300.0)
          expected[i].optional = 1'b1;
        kept.push_back(expected[i]);
      end
      expected = kept;
    endtask

    static task automatic power_on();
      rst_n_next = 1'b0;
      presetn_next = 1'b0;
      rx_rst_n_next = 1'b0;
      -> pins_changed;
      clk_registers_reset();
      phy_cfg_model = PHY_CFG_RESET;
      rx_enable_model = 1'b0;
      #($urandom_range(100, 60));
      rx_rst_n_next = 1'b1;
      -> pins_changed;
      #($urandom_range(20, 1));
      rst_n_next = 1'b1;
      -> pins_changed;
      @(posedge pclk);
      #1;
      presetn_next = 1'b1;
      -> pins_changed;
    endtask

    static task automatic check_reset_values();
      logic [31:0] data;
      reg_check(ID, ID_VALUE);
      reg_check(CTRL, 32'd0);
      reg_check(PHY_CFG, PHY_CFG_RESET);
      check_phy_pins();
      check_clk_registers(" after reset");
      reg_check(RX_GOOD, 32'd0);
      reg_check(RX_ERRORS, 32'd0);
      read_status();
      if (status[7:2] !== 6'd0 || status_released(status) !== 8'd0 || status_tiles_out(status) !== 16'd0)
        error($sformatf("STATUS %08h after reset", status));
    endtask

    static task automatic check_unmapped();
      logic [11:0] unmapped[8] = '{12'h00C, 12'h024, 12'h02C, 12'h038, 12'h03C, 12'h048, 12'h400, 12'hFFC};
      foreach (unmapped[i]) begin
        apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF);
        if (apb_error)
          error($sformatf("write to unmapped %03h ended with pslverr", unmapped[i]));
        reg_check(unmapped[i], 32'd0, " (unmapped)");
      end
    endtask

    static task automatic bring_up(input case_t c);
      power_on();
      check_reset_values();
      wait_ready_idle();
      load_terms(c);
      configure(c);
      enable_receive();
      sender_resync();
      take_snapshot();
    endtask

    // runs
    static task automatic wait_mid_traffic(input real limit_us = 40.0);
      realtime start;
      start = $realtime;
      while (!(collected_count > 150 && collected_count < 700 && in_frame && frame_words > 40 && frame_words < 200)) begin
        #2;
        if ($realtime - start > limit_us * 1000.0)
          fatal("traffic never reached mid-frame with pixels in mid-tile");
      end
    endtask

    // asserted 1 ns after a pclk edge for exactly length ns, so that the release falls 1 ns after a pclk edge
    static task automatic reset_pulse(input bit core, input bit apb, input bit receive, input real length = 50.0,
                               input bit align = 1);
      realtime asserted;
      if (align) begin
        @(posedge pclk);
        #1;
      end
      asserted = $realtime;
      if (core)
        assert_core_reset();
      if (apb) begin
        presetn_next = 1'b0;
        -> pins_changed;
        phy_cfg_model = PHY_CFG_RESET;
        rx_enable_model = 1'b0;
      end
      if (receive)
        rx_rst_n_next = 1'b0;
        -> pins_changed;
      receive_reset_bookkeeping(asserted);
      #(length - 25.0);
      if (core)
        rst_n_next = 1'b1;
        -> pins_changed;
      if (apb)
        presetn_next = 1'b1;
        -> pins_changed;
      if (receive)
        rx_rst_n_next = 1'b1;
        -> pins_changed;
    endtask

    // after a core reset every counter restarts from zero
    static task automatic check_counters_zero(input string where);
      wait_ready_idle();
      reg_check(RX_GOOD, 32'd0, where);
      reg_check(RX_ERRORS, 32'd0, where);
      read_status();
      if (status_released(status) !== 8'd0 || status_tiles_out(status) !== 16'd0)
        error($sformatf("STATUS %08h%s", status, where));
    endtask

    static task automatic resume(input string where, input int counts);
      drain(where, 60.0, counts);
      sender_resync();
      take_snapshot();
    endtask

    static task automatic check_register_fields();
      reg_write(SHIFT, 32'hFFFF_FFFF);
      reg_check(SHIFT, 32'h1F);
      reg_write(PIX_SHIFT, 32'hFFFF_FFFF);
      reg_check(PIX_SHIFT, 32'h7);
      reg_write(TERM_ADDR, 32'hFFFF_FFFF);
      reg_check(TERM_ADDR, 32'h3FFF);
      reg_write(BAND, 32'd16);
      reg_check(BAND, 32'd16);
      reg_write_refused(BAND, 32'd17);
      reg_check(BAND, 32'd16, " after a refused write");
      reg_write(BAND, 32'd0);
      reg_check(BAND, 32'd0);
      reg_write_refused(BAND, 32'd31);
      reg_check(BAND, 32'd0, " after a refused write");
      reg_write(TERM_WORDS, 32'd1);
      reg_check(TERM_WORDS, 32'd1);
      reg_write_refused(TERM_WORDS, 32'd0);
      reg_check(TERM_WORDS, 32'd1, " after a refused write");
      reg_write(TERM_WORDS, 32'd1024);
      reg_check(TERM_WORDS, 32'd1024);
      reg_write_refused(TERM_WORDS, 32'd1025);
      reg_check(TERM_WORDS, 32'd1024, " after a refused write");
      reg_write_refused(TERM_WORDS, 32'd2047);
      reg_check(TERM_WORDS, 32'd1024, " after a refused write");
      reg_write_refused(TERM_WORDS, 32'h800);
      reg_check(TERM_WORDS, 32'd1024, " after a refused write");
      reg_write(TERM_WORDS, 32'hFFFF_F801);
      reg_check(TERM_WORDS, 32'd1);
      reg_write(BAND, 32'hFFFF_FFE5);
      reg_check(BAND, 32'd5);
      reg_write(ID, 32'h0);
      reg_check(ID, ID_VALUE, " after a write");
      reg_write(RX_GOOD, 32'hFFFF);
      reg_check(RX_GOOD, {16'd0, base_good}, " after a write");
      reg_write(RX_ERRORS, 32'hFFFF_FFFF);
      reg_check(RX_ERRORS, {base_rejected, base_aborted}, " after a write");
      reg_write(STATUS, 32'hFFFF_FFFF);
      read_status();
      if (status_released(status) != base_released || status_tiles_out(status) != base_tiles_out)
        error($sformatf("STATUS %08h changed by a write", status));
      reg_check(TERM_DATA, 32'd0, " (write only)");
      reg_write(SHIFT, shift_model);
      reg_write(PIX_SHIFT, pix_shift_model);
      reg_write(TERM_ADDR, term_addr_model);
      reg_write(BAND, band_model);
      reg_write(TERM_WORDS, term_words_model);
      check_clk_registers(" after the field checks");
      check_unmapped();
    endtask

    static task automatic print_interval(input string figure, input int first, input int last, input real limit = 0.0);
      real mean;
      if (last >= first_pixel_cycle.size() || last - first < 1) begin
        error($sformatf("%s: only %0d tiles came out", figure, first_pixel_cycle.size()));
        return;
      end
      mean = real'(first_pixel_cycle[last] - first_pixel_cycle[first]) / real'(last - first);
      $display("FIGURE %s %0d", figure, longint'(mean + 0.5));
      if (limit > 0.0 && mean > limit)
        error($sformatf("%s %0.1f is above the target of %0.0f cycles", figure, mean, limit));
      for (int n = first + 1; n <= last; n++)
        note($sformatf("tile %0d first pixel %0d cycles after tile %0d", n, first_pixel_cycle[n] - first_pixel_cycle[n - 1],
                       n - 1));
    endtask

    // full term list, tiles offered as fast as the sender rule allows, pix_ready high
    static task automatic run_workload();
      case_t c;
      realtime idle_from;
      time_limit_us = 4000.0;
      load_case("workload", c);
      bring_up(c);
      send_goods(c, c.tiles);
      drain("workload", 100.0);
      print_interval("tile_cycles", 1, c.tiles - 1, 1400.0);
      $display("FIGURE busy_from_ns %0d", longint'(first_pixel_time[1]));
      $display("FIGURE busy_to_ns %0d", longint'(first_pixel_time[c.tiles - 1]));

      // swath gap with the link idle and rx_clk running
      idle_from = $realtime;
      #3000;
      $display("FIGURE idle_from_ns %0d", longint'(idle_from));
      $display("FIGURE idle_to_ns %0d", longint'($realtime));
      send_goods(c, 2);
      drain("workload after the swath gap", 100.0);
    endtask

    static task automatic run_wideband();
      case_t c;
      time_limit_us = 4000.0;
      load_case("wideband", c);
      bring_up(c);
      send_goods(c, c.tiles + 2);
      drain("wideband", 100.0);
      print_interval("wideband_tile_cycles", 1, c.tiles + 1);
    endtask

    static task automatic run_short_groups();
      case_t c;
      time_limit_us = 1000.0;
      load_case("short_groups", c);
      bring_up(c);
      send_goods(c, 2 * c.tiles);
      drain("short groups", 100.0);
      print_interval("short_groups_tile_cycles", 1, 2 * c.tiles - 1);

      // lanes exchanged: lane 1 then closes more groups than lane 0 in partitions 0 and 1, and no lane may wait
      // for the other
      load_terms(c, 1);
      send_goods(c, c.tiles);
      drain("short groups with the lanes exchanged", 100.0);
    endtask

    static task automatic run_index();
      case_t c;
      time_limit_us = 300.0;
      load_case("index", c);
      bring_up(c);
      check_register_fields();
      send_goods(c, 2 * c.tiles);
      drain("index");
    endtask

    static task automatic run_stalls();
      case_t c;
      time_limit_us = 300.0;
      load_case("small", c);
      bring_up(c);

      ready_mode = 2;
      ready_percent = 50;
      send_goods(c, 3);
      drain("ready 50%");

      ready_mode = 3;
      send_goods(c, 3);
      drain("ready in bursts");

      ready_mode = 2;
      ready_percent = 90;
      send_goods(c, 2);
      drain("ready 90%");

      ready_mode = 2;
      ready_percent = 15;
      send_goods(c, 1);
      drain("ready 15%", 100.0);

      // long stalls on the first and on the last pixel
      ready_mode = 0;
      send_goods(c, 2);
      while (collected_count != 0 || tiles_matched == base_matched)
        @(negedge clk);
      ready_mode = 1;
      #700;
      ready_mode = 0;
      while (collected_count < 1023)
        @(negedge clk);
      ready_mode = 1;
      #500;
      ready_mode = 0;
      drain("long stalls");
    endtask

    static task automatic run_frames();
      case_t c;
      bit room;
      logic [63:0] header;
      time_limit_us = 300.0;
      load_case("small", c);
      idle_noise = 1'b1;
      bring_up(c);
      send_goods(c, 1);
      drain("good frame");

      // short frame
      wait_sender_room(room);
      send_idle(gap_cycles);
      queue_words(c, 1, 0, 201);
      wire_frames++;
      frames_started++;
      count_aborted++;
      send_goods(c, 2);
      drain("short frame");

      // one payload word short
      wait_sender_room(room);
      send_idle(gap_cycles);
      queue_words(c, 2, 0, FRAME_WORDS - 1);
      wire_frames++;
      frames_started++;
      count_aborted++;
      send_goods(c, 1);
      drain("frame one word short");

      // long frame
      wait_sender_room(room);
      queue_frame(c, 0, gap_cycles);
      queue_words(c, 1, 1, 7);
      frames_started++;
      count_aborted++;
      send_goods(c, 2);
      drain("long frame");

      // one word long
      wait_sender_room(room);
      queue_frame(c, 1, gap_cycles);
      queue_words(c, 2, 1, 1);
      frames_started++;
      count_aborted++;
      send_goods(c, 1);
      drain("frame one word long");

      // Wrong magic, with a good header as its first payload word. A rejected header releases nothing, and its
      // frame is released when the next header skips its number.
      wait_sender_room(room);
      header = numbered_header(c, 0, frames_started);
      send_idle(gap_cycles);
      send_word({16'h7CC0, header[47:0]});
      send_word(header);
      queue_words(c, 0, 2, FRAME_WORDS - 2);
      wire_frames++;
      frames_started++;
      count_rejected++;
      send_goods(c, 1);
      drain("bad magic");

      // wrong length
      wait_sender_room(room);
      header = numbered_header(c, 1, frames_started);
      send_idle(gap_cycles);
      send_word({header[63:48], 16'd383, header[31:0]});
      queue_words(c, 1, 1, FRAME_WORDS - 1);
      wire_frames++;
      frames_started++;
      count_rejected++;
      send_goods(c, 1);
      drain("bad length");

      // rx_valid low for one cycle inside a frame: a short frame, then a rejected header, and the frame is released
      // once
      if (frame_memory[c.frame_base + 2 * FRAME_WORDS + 101][63:32] == 32'h7CC1_0180)
        fatal("payload word 101 of tile 2 looks like a header");
      wait_sender_room(room);
      send_idle(gap_cycles);
      queue_words(c, 2, 0, 101);
      send_idle(1);
      queue_words(c, 2, 101, FRAME_WORDS - 101);
      wire_frames += 2;
      frames_started++;
      count_aborted++;
      count_rejected++;
      send_goods(c, 2);
      drain("gap inside a frame");

      // a header alone is a short frame, released once
      wait_sender_room(room);
      send_idle(gap_cycles);
      queue_words(c, 0, 0, 1);
      wire_frames++;
      frames_started++;
      count_aborted++;
      send_goods(c, 1);
      drain("header alone");

      // Two frames with no idle cycle between them make one long frame. The sender starts both by the rule, and the
      // second is released when the next header skips its number.
      wait_all_released();
      queue_frame(c, 1, gap_cycles);
      frames_started++;
      queue_words(c, 2, 0, FRAME_WORDS);
      frames_started++;
      count_aborted++;
      send_goods(c, 1);
      drain("two frames without a gap");

      // a well-formed header whose number the link changed, one behind and then two ahead
      for (int step = -1; step <= 2; step += 3) begin
        wait_sender_room(room);
        send_idle(gap_cycles);
        send_word(numbered_header(c, 0, frames_started + step));
        queue_words(c, 0, 1, FRAME_WORDS - 1);
        wire_frames++;
        frames_started++;
        count_rejected++;
        send_goods(c, 1);
        drain($sformatf("frame number off by %0d", step));
      end

      // back to back after all of them
      send_goods(c, 3);
      drain("good frames after the errors");
    endtask

    // pix_ready held low fills both buffers and both slots, so the fifth frame meets a full FIFO
    static task automatic run_overflow();
      case_t c;
      time_limit_us = 300.0;
      load_case("small", c);
      bring_up(c);
      ready_mode = 1;
      for (int n = 0; n < 5; n++) begin
        queue_frame(c, n % c.tiles, gap_cycles);
        frames_started++;
        if (n < 4) begin
          expect_tile(c, n % c.tiles);
          count_good++;
        end else begin
          count_aborted++;
        end
      end
      next_tile = 5;
      while (pending() != 0)
        #100;
      #3000;
      read_status();
      if (status_released(status) - base_released != 8'd2 || status_idle(status))
        error($sformatf("STATUS %08h with both buffers and both slots taken, expected 2 released", status));
      if (tiles_matched != base_matched || collected_count != 0)
        error("pixels moved with pix_ready low");
      ready_mode = 0;
      drain("overflow", 100.0);
      send_goods(c, 3);
      drain("good tiles after the overflow");
    endtask

    // the first access after rst_n waits for the core reset to be released in pclk and completes normally
    static task automatic write_term_addr_after_reset(input logic [31:0] value);
      apb_transfer(1'b1, TERM_ADDR, value, 1);
      if (apb_error || apb_aborted)
        error("TERM_ADDR write in the first cycle after rst_n failed");
      term_addr_model = value;
    endtask

    static task automatic run_terms();
      case_t index;
      case_t small_case;
      case_t groups;
      realtime write_start;
      bit room;
      int word;
      time_limit_us = 1200.0;
      load_case("index", index);
      load_case("small", small_case);
      load_case("short_groups", groups);

      // terms loaded while the intensity clear is still running
      power_on();
      rst_n_next = 1'b0;
      -> pins_changed;
      #60;
      @(posedge pclk);
      #1;
      rst_n_next = 1'b1;
      -> pins_changed;
      write_term_addr_after_reset(32'd0);
      read_status();
      if (status_ready(status))
        error("READY already high in the first accesses after rst_n");
      for (int p = 0; p < 4; p++) begin
        if (p != 0)
          reg_write(TERM_ADDR, p << 12);
        for (int i = 0; i < 4 * index.words; i++)
          reg_write(TERM_DATA, term_memory[index.term_base + p * 4 * index.words + i]);
      end
      term_addr_model = (3 << 12) + (index.words << 2);
      reg_check(TERM_ADDR, term_addr_model);
      configure(index);
      enable_receive();
      sender_resync();
      take_snapshot();
      send_goods(index, 2);
      drain("terms loaded right after reset");

      // another list between swaths
      load_terms(small_case);
      configure(small_case);
      send_goods(small_case, 3);
      drain("terms loaded between swaths");

      load_terms(groups);
      configure(groups);

      // TERM_ADDR while a tile computes takes effect at once, and TERM_DATA waits for the partitions; the word
      // written lies beyond the words in use, so results hold
      wait_sender_room(room);
      queue_frame(groups, 0, gap_cycles);
      frames_started++;
      expect_tile(groups, 0);
      count_good++;
      while (frames_ended < wire_frames)
        #1;
      #100;
      write_start = $realtime;
      reg_write(TERM_ADDR, 3 << 12 | 1023 << 2);
      term_addr_model = 3 << 12 | 1023 << 2;
      reg_check(TERM_ADDR, term_addr_model, " during compute");
      if ($realtime - write_start > 300.0)
        error($sformatf("TERM_ADDR write and read during compute took %0.1f ns", $realtime - write_start));
      write_start = $realtime;
      reg_write(TERM_DATA, 32'hFFFF_FFFF);
      read_status();
      if (status_released(status) != frames_started)
        error($sformatf("TERM_DATA ended after %0.1f ns while the tile was still computing (STATUS %08h)",
                        $realtime - write_start, status));
      note($sformatf("TERM_DATA during compute took %0.1f ns", $realtime - write_start));
      repeat (3)
        reg_write(TERM_DATA, 32'hFFFF_FFFF);
      term_addr_model = 32'd0;
      reg_check(TERM_ADDR, term_addr_model, " after wrapping");
      send_goods(groups, 3);
      drain("TERM_DATA during compute", 100.0);

      // Quarters 0 to 2 of a word in use wait in every partition while a tile computes, then quarter 3 writes the
      // word again with its own value. The index case is used since its random spectra make every term count. The
      // link runs 500 ppm slow here and each trial waits 1 us longer, so that the frame meets clk at another phase
      // and the partition clock runs an odd number of cycles in some trials and an even number in others.
      load_terms(index);
      configure(index);
      rx_period_ps = 2001;
      for (int trial = 0; trial < 6; trial++) begin
        word = trial % 2;
        for (int p = 0; p < 4; p++) begin
          reg_write(TERM_ADDR, p << 12 | word << 2);
          for (int q = 0; q < 3; q++)
            reg_write(TERM_DATA, term_memory[index.term_base + p * 4 * index.words + 4 * word + q]);
        end

        #(1000.0 * trial);
        wait_sender_room(room);
        queue_frame(index, trial % index.tiles, gap_cycles);
        frames_started++;
        expect_tile(index, trial % index.tiles);
        count_good++;
        while (frames_ended < wire_frames)
          #1;
        #20;
        for (int p = 0; p < 4; p++) begin
          reg_write(TERM_ADDR, p << 12 | word << 2 | 3);
          reg_write(TERM_DATA, term_memory[index.term_base + p * 4 * index.words + 4 * word + 3]);
        end
      end
      term_addr_model = 3 << 12 | 2 << 2;
      reg_check(TERM_ADDR, term_addr_model, " after the split words");
      send_goods(index, 2);
      drain("quarters held over a computing tile", 100.0);
    endtask

    static task automatic run_apb_reset();
      case_t c;
      logic [31:0] data;
      time_limit_us = 300.0;
      load_case("small", c);
      bring_up(c);
      check_register_fields();

      // PHY_CFG only while RX_EN is clear
      reg_write_refused(PHY_CFG, 32'h25);
      reg_check(PHY_CFG, PHY_CFG_RESET, " after a refused write");
      check_phy_pins();
      reg_write(CTRL, 32'd0);
      rx_enable_model = 1'b0;
      reg_write(PHY_CFG, 32'hFFFF_FF25);
      phy_cfg_model = 32'h25;
      reg_check(PHY_CFG, phy_cfg_model);
      check_phy_pins();
      reg_write(PHY_CFG, 32'h4A);
      phy_cfg_model = 32'h4A;
      check_phy_pins();
      reg_write(CTRL, 32'hFFFF_FFFF);
      rx_enable_model = 1'b1;
      reg_check(CTRL, 32'd1);
      reg_write_refused(PHY_CFG, 32'h13);
      reg_check(PHY_CFG, phy_cfg_model, " after a refused write");
      check_phy_pins();
      send_goods(c, 2);
      drain("PHY_CFG writes");

      // presetn alone in mid-tile
      fork
        send_stream(c, 1000);
      join_none
      wait_mid_traffic();
      stop_sender();
      reset_pulse(0, 1, 0);
      apb_transfer(1'b1, TERM_ADDR, 32'h0ABC, 1);
      if (apb_error || apb_aborted)
        error("TERM_ADDR write in the first cycle after presetn failed");
      term_addr_model = 32'h0ABC;
      reg_check(CTRL, 32'd0, " after presetn");
      reg_check(PHY_CFG, PHY_CFG_RESET, " after presetn");
      check_phy_pins();
      check_clk_registers(" after presetn");
      drain("tiles in flight over presetn", 60.0, 1);
      enable_receive();
      sender_resync();
      take_snapshot();
      send_goods(c, 2);
      drain("after presetn");

      // configuration written while tiles are in flight applies to later tiles only
      ready_mode = 1;
      send_goods(c, 2);
      while (frames_ended < wire_frames)
        #1;
      #150;
      reg_write(SHIFT, 32'd31);
      reg_write(TERM_WORDS, 32'd1);
      reg_write(BAND, 32'd0);
      reg_write(PIX_SHIFT, 32'd7);
      configure(c, 1);
      #2000;
      ready_mode = 0;
      send_goods(c, 2, 1);
      drain("PIX_SHIFT raised between tiles");
      configure(c);
      send_goods(c, 1);
      drain("PIX_SHIFT restored");
    endtask

    static task automatic run_resets();
      case_t c;
      time_limit_us = 400.0;
      load_case("small", c);
      bring_up(c);
      for (int kind = 0; kind < 4; kind++) begin
        fork
          send_stream(c, 1000);
        join_none
        wait_mid_traffic();
        stop_sender();
        case (kind)
          0: begin
            reset_pulse(1, 0, 0);
            apb_transfer(1'b1, TERM_ADDR, 32'h0ABC, 1);
            if (apb_error || apb_aborted)
              error("TERM_ADDR write in the first cycle after rst_n failed");
            term_addr_model = 32'h0ABC;
            check_counters_zero(" after rst_n");
            check_clk_registers(" after rst_n");
            reg_check(CTRL, 32'd1, " after rst_n");
            configure(c);
            resume("rst_n alone", 0);
          end
          1: begin
            reset_pulse(0, 1, 0);
            apb_transfer(1'b1, TERM_ADDR, 32'h0ABD, 1);
            if (apb_error || apb_aborted)
              error("TERM_ADDR write in the first cycle after presetn failed");
            term_addr_model = 32'h0ABD;
            reg_check(CTRL, 32'd0, " after presetn");
            reg_check(PHY_CFG, PHY_CFG_RESET, " after presetn");
            check_clk_registers(" after presetn");
            enable_receive();
            resume("presetn alone", 1);
          end
          2: begin
            reset_pulse(0, 0, 1);
            apb_transfer(1'b1, TERM_ADDR, 32'h0ABE, 1);
            if (apb_error || apb_aborted)
              error("TERM_ADDR write in the first cycle after rx_rst_n failed");
            term_addr_model = 32'h0ABE;
            check_clk_registers(" after rx_rst_n");
            reg_check(CTRL, 32'd1, " after rx_rst_n");
            resume("rx_rst_n alone", 1);
          end
          default: begin
            reset_pulse(1, 1, 1);
            apb_transfer(1'b1, CTRL, 32'd1, 1);
            if (apb_error || apb_aborted)
              error("CTRL write in the first cycle after all resets failed");
            rx_enable_model = 1'b1;
            check_counters_zero(" after all resets");
            check_clk_registers(" after all resets");
            reg_check(PHY_CFG, PHY_CFG_RESET, " after all resets");
            reg_check(CTRL, 32'd1);
            configure(c);
            resume("all resets together", 0);
          end
        endcase
        send_goods(c, 2);
        drain("good tiles after the reset");
      end
    endtask

    // duration of a clk-register write through the bridge
    static task automatic bridge_time(output real duration);
      realtime start;
      #2;
      start = $realtime;
      reg_write(TERM_WORDS, term_words_model);
      duration = $realtime - start;
      note($sformatf("a clk-register write takes %0.1f ns", duration));
    endtask

    // rst_n at each point of a clk-register access: it ends, with pslverr unless it finished first, and is never
    // carried out after the reset
    static task automatic sweep_core_reset_over_access(input int trials);
      real duration;
      real offset;
      realtime asserted;
      int refused;
      bit read;
      bridge_time(duration);
      refused = 0;
      for (int trial = 0; trial < trials; trial++) begin
        wait_ready_idle();
        read = (trial % 2) == 1;
        if (read) begin
          reg_write(TERM_WORDS, 32'd7);
          term_words_model = 32'd7;
        end
        #2;
        offset = (trial / 2) * (duration + 12.0) / (trials / 2) + $urandom_range(999, 0) / 1000.0;
        fork
          apb_transfer(!read, read ? TERM_WORDS : TERM_ADDR, trial + 1);
          begin
            @(posedge pclk);
            #1;
            #(offset);
            assert_core_reset();
            asserted = $realtime;
            #50;
            rst_n_next = 1'b1;
            -> pins_changed;
          end
        join
        if (apb_aborted)
          error("access aborted without presetn");
        if (!apb_error && apb_last_end - asserted > 45.0)
          error($sformatf("access ended %0.1f ns after rst_n fell, with no pslverr", apb_last_end - asserted));
        if (!apb_error && offset < 9.0)
          error($sformatf("rst_n fell %0.1f ns before the access phase, yet the access ended with no pslverr",
                          9.0 - offset));
        if (apb_error)
          refused++;
        if (read && !apb_error && apb_rdata !== 32'd7)
          error($sformatf("read over rst_n at %0.1f ns returned %08h with no pslverr", offset, apb_rdata));
        wait_ready_idle();
        reg_check(TERM_ADDR, 32'd0, $sformatf(" after rst_n %0.1f ns into a write", offset));
        reg_check(TERM_WORDS, 32'd1024, $sformatf(" after rst_n %0.1f ns into an access", offset));
      end
      note($sformatf("%0d of %0d accesses over rst_n ended with pslverr", refused, trials));
    endtask

    static task automatic run_core_reset_apb();
      case_t c;
      logic [31:0] data;
      bit room;
      time_limit_us = 400.0;
      load_case("small", c);
      bring_up(c);
      sweep_core_reset_over_access(40);

      // accesses while rst_n is low
      assert_core_reset();
      #20;
      reg_write_refused(SHIFT, 32'd9);
      reg_write_refused(TERM_DATA, 32'h1234_5678);
      reg_write_refused(TERM_ADDR, 32'h0123);
      apb_transfer(1'b0, STATUS, 32'd0);
      if (!apb_error)
        error("STATUS read during rst_n without pslverr");
      apb_transfer(1'b0, RX_GOOD, 32'd0);
      if (!apb_error)
        error("RX_GOOD read during rst_n without pslverr");
      reg_check(ID, ID_VALUE, " during rst_n");
      reg_check(CTRL, 32'd1, " during rst_n");
      reg_write_refused(PHY_CFG, 32'h11);
      reg_check(PHY_CFG, PHY_CFG_RESET, " during rst_n");
      rst_n_next = 1'b1;
      -> pins_changed;
      wait_ready_idle();
      check_clk_registers(" after accesses refused in rst_n");
      configure(c);
      sender_resync();
      take_snapshot();
      send_goods(c, 2);
      drain("after accesses in rst_n");

      // a TERM_DATA write held by a computing tile, cut by rst_n, must not land on word 0 afterwards
      for (int trial = 0; trial < 4; trial++) begin
        reg_write(TERM_ADDR, 1023 << 2);
        term_addr_model = 1023 << 2;
        wait_sender_room(room);
        queue_frame(c, trial % c.tiles, gap_cycles);
        frames_started++;
        while (frames_ended < wire_frames)
          #1;
        #(5 + 10 * trial);
        fork
          apb_transfer(1'b1, TERM_DATA, 32'hFFFF_FFFF);
          begin
            @(posedge pclk);
            #(15 + 7 * trial);
            assert_core_reset();
            #60;
            rst_n_next = 1'b1;
            -> pins_changed;
          end
        join
        wait_ready_idle();
        reg_check(TERM_ADDR, 32'd0, " after rst_n over a TERM_DATA write");
        configure(c);
        sender_resync();
        take_snapshot();
        send_goods(c, 1);
        drain("after rst_n over TERM_DATA");
      end
    endtask

    static task automatic power_on_random();
      rst_n_next = 1'b0;
      presetn_next = 1'b0;
      rx_rst_n_next = 1'b0;
      -> pins_changed;
      clk_registers_reset();
      phy_cfg_model = PHY_CFG_RESET;
      rx_enable_model = 1'b0;
      #($urandom_range(30000, 0) / 1000.0);
      fork
        begin
          #(50.0 + $urandom_range(80000, 0) / 1000.0);
          rst_n_next = 1'b1;
          -> pins_changed;
        end
        begin
          #(50.0 + $urandom_range(80000, 0) / 1000.0);
          presetn_next = 1'b1;
          -> pins_changed;
        end
        begin
          #(50.0 + $urandom_range(80000, 0) / 1000.0);
          rx_rst_n_next = 1'b1;
          -> pins_changed;
        end
      join
    endtask

    static task automatic run_reset_random();
      case_t c;
      real duration;
      real offset;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      bit room;
      bit completed;
      int marked;
      int unsigned last_word;
      time_limit_us = 600.0;
      load_case("index", c);
      phy_feed_pkg::rx_period_ps = 2001;
      power_on_random();
      check_reset_values();
      wait_ready_idle();
      load_terms(c);
      configure(c);
      enable_receive();
      sender_resync();
      take_snapshot();
      send_goods(c, 1);
      drain("after a random start");

      // presetn at each point of a clk-register write
      bridge_time(duration);
      for (int trial = 0; trial < 24; trial++) begin
        old_value = term_addr_model;
        new_value = $urandom_range(16383, 0);
        offset = trial * (duration + 12.0) / 24 + $urandom_range(999, 0) / 1000.0;
        #2;
        fork
          apb_transfer(1'b1, TERM_ADDR, new_value);
          begin
            @(posedge pclk);
            #1;
            #(offset);
            presetn_next = 1'b0;
            -> pins_changed;
            phy_cfg_model = PHY_CFG_RESET;
            rx_enable_model = 1'b0;
            #50;
            presetn_next = 1'b1;
            -> pins_changed;
          end
        join
        completed = !apb_aborted && !apb_error;
        #100;
        reg_read(TERM_ADDR, data);
        if (data !== old_value && data !== new_value)
          error($sformatf("TERM_ADDR %08h after presetn %0.1f ns into a write of %08h over %08h", data, offset, new_value,
                          old_value));
        if (completed && data !== new_value)
          error($sformatf("write completed before presetn at %0.1f ns but TERM_ADDR is %08h", offset, data));
        term_addr_model = data;
        #300;
        reg_check(TERM_ADDR, term_addr_model, " some time after presetn");
        reg_check(CTRL, 32'd0, " after presetn");
      end
      enable_receive();
      check_clk_registers(" after the presetn sweep");

      // rx_rst_n at each point of the last words' way through the FIFO, with a tile whose last beat is not zero so
      // that a lost beat shows in the pixels
      marked = -1;
      for (int t = 0; t < c.tiles; t++)
        if (frame_memory[c.frame_base + t * FRAME_WORDS + FRAME_WORDS - 1][63:16] != 48'd0)
          marked = t;
      if (marked < 0)
        fatal("no tile of the index case has a non-zero last beat");
      for (int trial = 0; trial < 56; trial++) begin
        sender_resync();
        take_snapshot();
        wait_sender_room(room);
        queue_frame(c, marked, gap_cycles);
        frames_started++;
        expect_tile(c, marked);
        last_word = words_sent;
        foreach (beats[i])
          if (beats[i][64])
            last_word++;
        while (words_sent < last_word - 6)
          #0.1;
        #(trial * 0.45 + $urandom_range(449, 0) / 1000.0);
        reset_pulse(0, 0, 1, 50.0, 0);
        drain("rx_rst_n over the FIFO", 60.0, 1);
      end

      // rst_n at each point of the same transfer
      for (int trial = 0; trial < 8; trial++) begin
        sender_resync();
        take_snapshot();
        wait_sender_room(room);
        queue_frame(c, next_tile % c.tiles, gap_cycles);
        next_tile++;
        frames_started++;
        last_word = words_sent;
        foreach (beats[i])
          if (beats[i][64])
            last_word++;
        while (words_sent < last_word - 3)
          #0.5;
        #(trial * 3.1 + $urandom_range(999, 0) / 1000.0);
        reset_pulse(1, 0, 0, 50.0, 0);
        wait_ready_idle();
        configure(c);
        check_counters_zero(" after rst_n over the FIFO");
      end
      sender_resync();
      take_snapshot();
      send_goods(c, 3);
      drain("good tiles after the random resets");
    endtask

    // bench state, cleared between the tests of one run
    static task automatic next_test();
      stop_sender();
      ready_mode = 0;
      while (pending() != 0 || in_frame)
        @(posedge pclk);
      expected.delete();
      first_pixel_cycle.delete();
      first_pixel_time.delete();
      idle_noise = 1'b0;
      rx_period_ps = 2000;
      gap_cycles = 1;
      next_tile = 0;
      frames_started = 0;
      wire_frames = frames_ended;
      frame_next = 0;
      pixel_next = 0;
      term_next = 0;
      count_good = 0;
      count_aborted = 0;
      count_rejected = 0;
      count_taken_back = 0;
      test_start = $realtime;
    endtask

    // Four tiles offered by the sender rule with pix_ready high, then pix_ready low for 1,000 cycles from pixel
    // 1,004 of the first. The next two tiles meanwhile wait in both buffers for the column pass, so they must
    // still leave in order, the older first.
    static task automatic stall_before_tile_end(input case_t c, input string where);
      int first;
      first = tiles_matched;
      fork
        send_goods(c, 4);
        begin
          while (tiles_matched == first && collected_count < TILE_PIXELS - 21)
            @(negedge clk);
          if (tiles_matched != first)
            fatal($sformatf("%s: the first tile left before the stall", where));
          ready_mode = 1;
          repeat (1000)
            @(posedge clk);
          ready_mode = 0;
        end
      join
      drain(where, 40.0);
    endtask

    static task automatic run_long_stall();
      case_t small_case;
      case_t index;
      time_limit_us = 400.0;
      load_case("small", small_case);
      load_case("index", index);
      bring_up(small_case);
      stall_before_tile_end(small_case, "pix_ready low 1,000 cycles with 20 pixels left");

      // one tile more, so that the oldest of the next four takes the other buffer
      send_goods(small_case, 1);
      drain("one tile between the stalls");
      stall_before_tile_end(small_case, "pix_ready low 1,000 cycles with the buffers exchanged");

      // 16 words a lane, so that each tile computes in a few dozen cycles
      load_terms(index);
      configure(index);
      stall_before_tile_end(index, "pix_ready low 1,000 cycles with 20 pixels left, 16 words a lane");

      ready_mode = 2;
      ready_percent = 5;
      send_goods(index, 4);
      drain("pix_ready high one cycle in twenty", 150.0);
      ready_mode = 0;
    endtask

    // The link corrupts one bit of some headers, which the sender does not know: it keeps the rule and counts every
    // frame that it starts. A lone corrupted frame is released when the next header skips its number, and after two
    // in a row the sender takes its count back at IDLE.
    static task automatic run_sender_headers();
      case_t c;
      bit room;
      logic [63:0] flip;
      time_limit_us = 150.0;
      load_case("small", c);
      bring_up(c);
      for (int n = 0; n < 14; n++) begin
        wait_sender_room(room, 20.0);
        case (n)
          1: flip = 64'h0004_0000_0000_0000;
          3: flip = 64'h0000_0100_0000_0000;
          5: flip = 64'h0000_0000_0200_0000;
          7: flip = 64'h0000_0000_0001_0000;
          10: flip = 64'h0000_0000_0100_0000;
          11: flip = 64'h0000_0000_0080_0000;
          default: flip = 64'd0;
        endcase
        if (flip != 64'd0) begin
          // magic, length, FRAME, ~FRAME, then FRAME and ~FRAME of two frames in a row
          send_idle(gap_cycles);
          send_word(numbered_header(c, n % c.tiles, frames_started) ^ flip);
          queue_words(c, n % c.tiles, 1, FRAME_WORDS - 1);
          wire_frames++;
          count_rejected++;
        end else begin
          queue_frame(c, n % c.tiles, gap_cycles);
          expect_tile(c, n % c.tiles);
          count_good++;
        end
        frames_started++;

        if (n == 1) begin
          while (pending() != 0 || in_frame)
            #10;
          #40;
          wait_ready_idle();
          if (status_released(status) - base_released != 8'd1)
            error($sformatf("RELEASED rose by %0d with frame 0 out and frame 1's header corrupted, expected 1",
                            8'(status_released(status) - base_released)));
        end
      end
      count_taken_back = 2;
      drain("fourteen frames by the sender rule, six with a corrupted header");
    endtask

    // rst_n falls at every point of a SHIFT access in half-nanosecond steps. An access whose apb_pready rises at a
    // pclk edge with rst_n low must end with pslverr, however far the bridge had got.
    static task automatic run_core_reset_pslverr();
      case_t c;
      real duration;
      real offset;
      int steps;
      int in_reset;
      bit read;
      string access;
      time_limit_us = 600.0;
      load_case("small", c);
      bring_up(c);
      bridge_time(duration);
      steps = int'((duration + 12.0) / 0.5);
      in_reset = 0;
      for (int trial = 0; trial < 2 * steps; trial++) begin
        read = trial % 2 == 1;
        access = read ? "read" : "write";
        offset = 0.25 + 0.5 * (trial / 2);
        wait_ready_idle();
        #2;
        fork
          apb_transfer(!read, SHIFT, 32'd5);
          begin
            @(posedge pclk);
            #1;
            #(offset);
            assert_core_reset();
            #50;
            rst_n_next = 1'b1;
            -> pins_changed;
          end
        join
        if (apb_aborted)
          error("SHIFT access aborted without presetn");
        else if (apb_core_reset) begin
          in_reset++;
          if (!apb_error)
            error($sformatf("SHIFT %s answered with rst_n low ended with pslverr 0 (rst_n fell %0.2f ns into it)",
                            access, offset));
        end
      end
      note($sformatf("%0d of %0d SHIFT accesses were answered with rst_n low", in_reset, 2 * steps));
      if (in_reset < 4)
        error($sformatf("only %0d accesses were answered with rst_n low", in_reset));
      wait_ready_idle();
      check_clk_registers(" after the rst_n sweep");
    endtask

    // Both buffers and both slots are taken with pix_ready low, so the fifth frame fills the FIFO and overflows.
    // kind 0: one more frame overflows before its header enters the FIFO, and is released when the next header skips
    // its number; kind 1: two frames with a bad header follow, both while the FIFO is full, and the sender takes their
    // numbers back at IDLE.
    static task automatic overflow_then(input case_t c, input int kind, input int gap);
      logic [63:0] header;
      string where;
      where = kind == 0 ? $sformatf("two overflowed frames %0d idle cycles apart", gap) :
                          $sformatf("an overflowed frame and two bad headers %0d idle cycles apart", gap);
      take_snapshot();
      ready_mode = 1;
      for (int n = 0; n < 4; n++) begin
        queue_frame(c, n % c.tiles, gap_cycles);
        frames_started++;
        expect_tile(c, n % c.tiles);
        count_good++;
      end
      queue_frame(c, 1, gap_cycles);
      frames_started++;
      count_aborted++;
      if (kind == 0) begin
        queue_frame(c, 2, gap);
        frames_started++;
        count_aborted++;
      end else begin
        for (int n = 0; n < 2; n++) begin
          header = numbered_header(c, n, frames_started);
          send_idle(gap);
          send_word(n == 0 ? {16'h7CC0, header[47:0]} : {header[63:48], 16'd385, header[31:0]});
          queue_words(c, n, 1, FRAME_WORDS - 1);
          wire_frames++;
          frames_started++;
          count_rejected++;
        end
      end
      while (pending() != 0)
        #100;
      #1000;
      read_status();
      if (status_released(status) - base_released != 8'd2 || tiles_matched != base_matched)
        error($sformatf("%s: STATUS %08h with pix_ready low, expected 2 released and no tile out", where, status));
      ready_mode = 0;
      if (kind == 1)
        count_taken_back = 2;
      send_goods(c, 1);
      drain(where, 60.0);
    endtask

    static task automatic run_overflow_errors();
      case_t c;
      time_limit_us = 300.0;
      load_case("small", c);
      bring_up(c);
      for (int gap = 1; gap <= 4; gap++)
        overflow_then(c, 0, gap);
      overflow_then(c, 1, 1);
      overflow_then(c, 1, 3);
      send_goods(c, 2);
      drain("good tiles after the overflows");
    endtask

    // first pclk edge at or after t
    static function automatic realtime pclk_edge_after(input realtime t);
      realtime next;
      next = pclk_rise;
      while (next < t)
        next += 10.0;
      return next;
    endfunction

    // One frame, and a receive-path reset whose effect begins offset ns after its last word reaches the pins. kind
    // 0: rx_rst_n; 1: presetn; 2: a CTRL write of RX_EN = 0. The last two act at a pclk edge, so the recovered
    // clock is first moved to put that edge at the offset.
    static task automatic receive_reset_after_frame(input case_t c, input int kind, input real offset, input int tile,
                                                    output bit kept);
      string name;
      bit room;
      int unsigned last_word;
      int unsigned rises;
      realtime acting;
      realtime predicted;
      realtime reached;
      logic [31:0] data;
      logic [15:0] good;
      logic [15:0] aborted;
      logic [15:0] rejected;
      logic [7:0] released;
      logic [15:0] tiles_out;
      int out;
      name = kind == 0 ? "rx_rst_n" : kind == 1 ? "presetn" : "RX_EN = 0";

      take_snapshot();
      wait_sender_room(room);

      // queue the frame just after a rising edge of rx_clk
      rises = cycles_sent;
      while (cycles_sent == rises)
        #0.1;
      predicted = rise_time + 2.0 * (gap_cycles + FRAME_WORDS) + 0.15;
      if (kind != 0) begin
        acting = pclk_edge_after(predicted + offset);
        stretch_ps = int'((acting - predicted - offset) * 1000.0);
        predicted += stretch_ps / 1000.0;
      end
      queue_frame(c, tile, gap_cycles);
      frames_started++;
      expect_tile(c, tile);
      expected[$].optional = 1'b1;
      last_word = words_sent + FRAME_WORDS;
      while (words_sent < last_word)
        #0.1;
      #0.3;

      case (kind)
        0: begin
          #(word_time + offset - $realtime);
          reached = $realtime - word_time;
          rx_rst_n_next = 1'b0;
          -> pins_changed;
          #50;
          rx_rst_n_next = 1'b1;
          -> pins_changed;
        end
        1: begin
          #(acting - 0.5 - $realtime);
          presetn_next = 1'b0;
          -> pins_changed;
          phy_cfg_model = PHY_CFG_RESET;
          rx_enable_model = 1'b0;
          @(posedge pclk);
          reached = $realtime - word_time;
          #49.5;
          presetn_next = 1'b1;
          -> pins_changed;
          enable_receive();
        end
        default: begin
          #(acting - 1.0 - $realtime);
          fork
            apb_transfer(1'b1, CTRL, 32'd0, 1);
            begin
              @(posedge pclk);
              reached = $realtime - word_time;
            end
          join
          rx_enable_model = 1'b0;
          if (apb_error || apb_aborted)
            error("CTRL write of RX_EN = 0 failed");
          #40;
          enable_receive();
        end
      endcase
      if (reached < offset - 0.3 || reached > offset + 0.3)
        fatal($sformatf("%s placed %0.2f ns after the last word, %0.2f ns wanted", name, reached, offset));

      // the frame is released exactly once, whether its tile is kept or discarded
      drain($sformatf("%s %0.2f ns after the last word", name, reached), 30.0, 0);
      reg_read(RX_GOOD, data);
      good = data[15:0] - base_good;
      reg_read(RX_ERRORS, data);
      aborted = data[15:0] - base_aborted;
      rejected = data[31:16] - base_rejected;
      read_status();
      released = status_released(status) - base_released;
      tiles_out = status_tiles_out(status) - base_tiles_out;
      out = tiles_matched - base_matched;
      if (released != 8'd1)
        error($sformatf("%s %0.2f ns after the last word: RELEASED rose by %0d for one frame", name, reached,
                        released));
      if (good > 16'd1 || out != int'(good) || tiles_out != good)
        error($sformatf("%s %0.2f ns after the last word: RX_GOOD rose by %0d, TILES_OUT by %0d, %0d tiles came out",
                        name, reached, good, tiles_out, out));
      if (aborted != 16'd0 || rejected != 16'd0)
        error($sformatf("%s %0.2f ns after the last word: RX_ERRORS rose by %04h_%04h, %s", name, reached, rejected,
                        aborted, "a receive reset counts no error"));
      frames_started = status_released(status);
      kept = good == 16'd1;
    endtask

    // a receive reset that begins 3 to 23 ns after a lone frame's last word at the pins, in steps of half a ns
    static task automatic run_receive_release();
      case_t c;
      bit kept;
      int kept_count;
      time_limit_us = 900.0;
      load_case("small", c);
      bring_up(c);
      for (int kind = 0; kind < 3; kind++) begin
        kept_count = 0;
        for (int step = 0; step <= 40; step++) begin
          receive_reset_after_frame(c, kind, 3.0 + 0.5 * step, step % c.tiles, kept);
          kept_count += kept;
        end
        note($sformatf("receive reset kind %0d: %0d tiles kept, %0d discarded", kind, kept_count, 41 - kept_count));
        if (kept_count == 0 || kept_count == 41)
          error("the sweep did not reach both a kept and a discarded tile");
      end
      sender_resync();
      take_snapshot();
      send_goods(c, 2);
      drain("good tiles after the receive resets");
    endtask

    // The link drops rx_valid for a few cycles inside one frame: a short frame, then a burst whose first word fails
    // the header check. The frame is released once, so that with pix_ready low the sender starts only four of the next
    // five frames and none overflows.
    static task automatic run_split_frame();
      case_t c;
      bit room;
      int split;
      int idle;
      int tile;
      int started;
      logic [31:0] data;
      logic [63:0] word;
      string where;
      time_limit_us = 300.0;
      load_case("small", c);
      bring_up(c);
      for (int trial = 0; trial < 3; trial++) begin
        case (trial)
          0: begin
            split = 1;
            idle = 3;
          end
          1: begin
            split = FRAME_WORDS - 3;
            idle = 1;
          end
          default: begin
            split = $urandom_range(FRAME_WORDS - 4, 2);
            idle = $urandom_range(3, 1);
          end
        endcase
        tile = trial % c.tiles;
        where = $sformatf("frame split after word %0d for %0d cycles", split, idle);
        word = frame_memory[c.frame_base + tile * FRAME_WORDS + split + 1];
        if (word[63:32] == 32'h7CC1_0180)
          fatal($sformatf("payload word %0d of tile %0d looks like a header", split + 1, tile));

        take_snapshot();
        wait_sender_room(room);
        send_idle(gap_cycles);
        queue_words(c, tile, 0, split + 1);
        send_idle(idle);
        queue_words(c, tile, split + 1, FRAME_WORDS - split - 1);
        wire_frames += 2;
        frames_started++;
        count_aborted++;
        count_rejected++;
        while (pending() != 0 || in_frame)
          #10;
        #40;
        wait_ready_idle();
        if (status_released(status) - base_released != 8'd1)
          error($sformatf("%s: RELEASED rose by %0d, expected 1", where, 8'(status_released(status) - base_released)));
        reg_read(RX_ERRORS, data);
        if (data[15:0] - base_aborted != 16'd1 || data[31:16] - base_rejected != 16'd1)
          error($sformatf("%s: RX_ERRORS rose by %0d aborted and %0d rejected, expected 1 and 1", where,
                          16'(data[15:0] - base_aborted), 16'(data[31:16] - base_rejected)));

        // two tiles computed and two waiting in the slots leave no room for the fifth
        ready_mode = 1;
        started = 0;
        while (started < 5) begin
          wait_sender_room(room, 6.0, 1);
          if (!room)
            break;
          queue_frame(c, next_tile % c.tiles, gap_cycles);
          frames_started++;
          expect_tile(c, next_tile % c.tiles);
          count_good++;
          next_tile++;
          started++;
        end
        if (started != 4)
          error($sformatf("%s: the sender started %0d of five frames with pix_ready low, expected 4", where, started));
        while (pending() != 0 || in_frame)
          #100;
        #1000;
        read_status();
        if (status_released(status) - base_released != 8'd3 || tiles_matched != base_matched)
          error($sformatf("%s: STATUS %08h with pix_ready low, expected 3 released and no tile out", where, status));
        ready_mode = 0;
        send_goods(c, 5 - started);
        drain(where);
      end
    endtask

    // Frame numbers wrap at 256. Short frames of two words carry the count to 253 quickly, then two tiles go
    // through, frame 255 is lost, and the header of frame 0 must release it.
    static task automatic run_frame_wrap();
      case_t c;
      bit room;
      time_limit_us = 300.0;
      load_case("index", c);
      bring_up(c);
      while (frames_started != 8'd253) begin
        wait_sender_room(room);
        send_idle(gap_cycles);
        queue_words(c, 0, 0, 2);
        wire_frames++;
        frames_started++;
        count_aborted++;
      end
      drain("253 short frames");
      send_goods(c, 2);
      lose_frame();
      send_goods(c, 3);
      drain("frame 255 lost and frames 0 to 2 after it");
    endtask

    // link errors under the workload, each on frames that the sender starts by the rule
    static task automatic lose_frame();
      bit room;
      wait_sender_room(room);
      note($sformatf("frame %0d lost on the link", frames_started));
      frames_started++;
      next_tile++;
    endtask

    static task automatic join_frames(input case_t c);
      wait_all_released();
      note($sformatf("frames %0d and %0d joined on the link", frames_started, 8'(frames_started + 1)));
      queue_frame(c, next_tile % c.tiles, gap_cycles);
      frames_started++;
      next_tile++;
      queue_words(c, next_tile % c.tiles, 0, FRAME_WORDS);
      frames_started++;
      next_tile++;
      count_aborted++;
    endtask

    static task automatic corrupt_header(input case_t c, input logic [63:0] flip);
      bit room;
      wait_sender_room(room);
      note($sformatf("header of frame %0d corrupted on the link", frames_started));
      send_idle(gap_cycles);
      send_word(numbered_header(c, next_tile % c.tiles, frames_started) ^ flip);
      queue_words(c, next_tile % c.tiles, 1, FRAME_WORDS - 1);
      wire_frames++;
      frames_started++;
      next_tile++;
      count_rejected++;
    endtask

    // Nine tiles go ahead of each error and nine follow it. The first two intervals after an error are left out,
    // since the stream refills from the error.
    static task automatic print_recovery(input string figure, input int first_after, input real limit_us = 40.0);
      realtime start;
      start = $realtime;
      while (first_pixel_cycle.size() < first_after + 9) begin
        if ($realtime - start > limit_us * 1000.0)
          fatal($sformatf("%s: %0d of %0d tiles out after %0.1f us", figure, first_pixel_cycle.size(), first_after + 9,
                          limit_us));
        #100;
      end
      print_interval(figure, first_after + 2, first_after + 8, 1400.0);
    endtask

    static task automatic run_joined_frames();
      case_t c;
      int after;
      time_limit_us = 2000.0;
      load_case("workload", c);
      bring_up(c);
      send_goods(c, 9);
      join_frames(c);
      after = count_good;
      send_goods(c, 9);
      print_recovery("tile_cycles_after_join", after);
      join_frames(c);
      after = count_good;
      send_goods(c, 9);
      print_recovery("tile_cycles_after_second_join", after);
      drain("two joins under the workload", 100.0);
    endtask

    static task automatic run_lost_frame();
      case_t c;
      int after;
      time_limit_us = 2000.0;
      load_case("workload", c);
      bring_up(c);
      send_goods(c, 9);
      lose_frame();
      after = count_good;
      send_goods(c, 9);
      print_recovery("tile_cycles_after_loss", after);
      drain("a frame lost under the workload", 100.0);
    endtask

    // Two frames lost in a row leave the sender with two unreleased, and it takes its count back at IDLE. A single
    // loss follows, which the next header must release under the numbers taken back.
    static task automatic run_lost_two();
      case_t c;
      int after;
      time_limit_us = 2000.0;
      load_case("workload", c);
      bring_up(c);
      send_goods(c, 9);
      lose_frame();
      lose_frame();
      count_taken_back = 2;
      after = count_good;
      send_goods(c, 9);
      print_recovery("tile_cycles_after_two_losses", after);
      lose_frame();
      after = count_good;
      send_goods(c, 9);
      print_recovery("tile_cycles_after_third_loss", after);
      drain("two frames lost in a row, then one, under the workload", 100.0);
    endtask

    // one bit of ~FRAME flipped, so that only the complement shows the error
    static task automatic run_corrupted_header();
      case_t c;
      int after;
      time_limit_us = 2000.0;
      load_case("workload", c);
      bring_up(c);
      send_goods(c, 9);
      corrupt_header(c, 64'h0000_0000_0004_0000);
      after = count_good;
      send_goods(c, 9);
      print_recovery("tile_cycles_after_bad_header", after);
      drain("a corrupted header under the workload", 100.0);
    endtask

  endclass

  // Input pins take the bench's values when it signals a change. Verilator does not wake combinational logic for a
  // variable written inside a class method, so no method writes a pin itself.
  always @(pins_changed) begin
    rst_n = rst_n_next;
    presetn = presetn_next;
    rx_rst_n = rx_rst_n_next;
    apb_paddr = apb_paddr_next;
    apb_psel = apb_psel_next;
    apb_penable = apb_penable_next;
    apb_pwrite = apb_pwrite_next;
    apb_pwdata = apb_pwdata_next;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #1;
    while ($realtime - test_start < time_limit_us * 1000.0)
      #1000;
    bench::fatal($sformatf("watchdog: %s still running after %0.1f us", test_name, time_limit_us));
  end

  always @(negedge pclk) begin
    sampled_pready <= apb_pready;
    sampled_pslverr <= apb_pslverr;
    sampled_prdata <= apb_prdata;
    sampled_core_reset <= core_reset_at_pclk;
  end

  // core reset level at the pclk edge that raises apb_pready, seen by the master with the response
  always @(posedge pclk) begin
    core_reset_at_pclk = !rst_n;
    pclk_rise = $realtime;
  end

  always @(negedge pclk) begin
    if (!presetn)
      apb_presetn_low++;
    else
      apb_presetn_low = 0;
    if (apb_presetn_low >= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      bench::error($sformatf("apb_pready %b apb_pslverr %b while presetn is asserted", apb_pready, apb_pslverr));
    if (apb_presetn_low == 0 && apb_pready === 1'b0 && apb_pslverr !== 1'b0)
      bench::error("apb_pslverr high without apb_pready");
  end

  // Outputs are judged at the falling edge, where they are stable. A transfer is a rising edge with both pix_valid
  // and pix_ready high.
  always @(negedge clk) begin
    if (scan_out !== 4'd0 && core_reset_cycles == 0)
      bench::error($sformatf("scan_out %h in func mode", scan_out));
    if (!rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 8 && (pix_valid !== 1'b0 || pix_last !== 1'b0))
        bench::error($sformatf("pix_valid %b pix_last %b during core reset", pix_valid, pix_last));
      collected_count = 0;
      stall_pending = 1'b0;
    end else begin
      core_reset_cycles = 0;
      if (stall_pending && (pix_valid !== 1'b1 || pix_data !== stall_data || pix_last !== stall_last))
        bench::error($sformatf("pixel output moved while stalled: valid %b data %04h last %b, held %04h %b", pix_valid,
                        pix_data, pix_last, stall_data, stall_last));
      stall_pending = pix_valid === 1'b1 && pix_ready === 1'b0;
      stall_data = pix_data;
      stall_last = pix_last;
      if (pix_valid === 1'b1 && pix_ready === 1'b1)
        bench::take_pixel(pix_data, pix_last);
      else if (pix_valid !== 1'b0 && pix_valid !== 1'b1)
        bench::error("pix_valid unknown");
    end
  end

  // random modes change pix_ready a quarter period after the edge, fixed ones only when they change
  always @(posedge clk) begin
    if (ready_mode >= 2 || pix_ready !== (ready_mode == 0)) begin
      #(period_ns / 4.0);
      if (ready_mode < 2) begin
        pix_ready = ready_mode == 0;
      end else if (ready_mode == 2) begin
        pix_ready = $urandom_range(99, 0) < ready_percent;
      end else begin
        if (burst_left == 0) begin
          pix_ready = ~pix_ready;
          burst_left = pix_ready ? $urandom_range(40, 1) : $urandom_range(120, 1);
        end
        burst_left--;
      end
    end
  end

  // +test= names one test or several separated by commas, run in turn from power-on
  initial begin
    int seed;
    string names[$];
    int from;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0)
        bench::next_test();
      test_name = names[i];
      bench::note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
      run_test();
    end
    bench::finish_bench();
  end

  task automatic run_test();
    case (test_name)
      "workload": bench::run_workload();
      "resets": bench::run_resets();
      "reset_random": bench::run_reset_random();
      "frames": bench::run_frames();
      "overflow": bench::run_overflow();
      "stalls": bench::run_stalls();
      "terms": bench::run_terms();
      "apb_reset": bench::run_apb_reset();
      "wideband": bench::run_wideband();
      "short_groups": bench::run_short_groups();
      "index": bench::run_index();
      "core_reset_apb": bench::run_core_reset_apb();
      "long_stall": bench::run_long_stall();
      "sender_headers": bench::run_sender_headers();
      "core_reset_pslverr": bench::run_core_reset_pslverr();
      "overflow_errors": bench::run_overflow_errors();
      "receive_release": bench::run_receive_release();
      "split_frame": bench::run_split_frame();
      "frame_wrap": bench::run_frame_wrap();
      "joined_frames": bench::run_joined_frames();
      "lost_frame": bench::run_lost_frame();
      "lost_two": bench::run_lost_two();
      "corrupted_header": bench::run_corrupted_header();
      default: bench::fatal({"unknown test ", test_name});
    endcase
  endtask

endmodule
