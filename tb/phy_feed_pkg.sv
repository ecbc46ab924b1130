`timescale 1ns/1ps

package phy_feed_pkg;

  // one entry per rx_clk cycle: {valid, data}
  logic [64:0] beats[$];

  int unsigned rx_period_ps = 2000;
  bit idle_noise = 1'b0;

  // the recovered clock starts once the link is up
  bit clock_on = 1'b0;

  // progress reported by the model at each rx_clk edge
  int unsigned cycles_sent = 0;
  int unsigned words_sent = 0;
  int unsigned frames_ended = 0;
  realtime frame_end_time[$];
  bit in_frame = 1'b0;
  int unsigned frame_words = 0;
  logic [6:0] cfg_seen = 7'd0;

  // last rising edge, and the time the last word reached the pins
  realtime rise_time = 0.0;
  realtime word_time = 0.0;

  // stretches the next low phase of the recovered clock once, to move its phase while the link is idle
  int unsigned stretch_ps = 0;

  function automatic void send_idle(int unsigned cycles);
    repeat (cycles) beats.push_back({1'b0, 64'd0});
  endfunction

  function automatic void send_word(logic [63:0] data);
    beats.push_back({1'b1, data});
  endfunction

  // drop everything queued behind the frame now on the wire
  function automatic void flush_after_frame();
    int keep;
    keep = 0;
    while (keep < beats.size() && beats[keep][64])
      keep++;
    if (!in_frame)
      keep = 0;
    while (beats.size() > keep)
      void'(beats.pop_back());
  endfunction

  function automatic int unsigned pending();
    return beats.size();
  endfunction

endpackage
