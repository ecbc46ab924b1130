`timescale 1ns/1ps

module rx_phy (
  output logic        rx_clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic [3:0]  cfg_eq,
  input  logic [1:0]  cfg_cdr_bw,
  input  logic        cfg_term_en
);

  logic [64:0] beat = 65'd0;
  int unsigned delay_ps = 0;

  initial begin
    rx_clk = 1'b0;
    rx_data = 64'd0;
    rx_valid = 1'b0;
    while (!phy_feed_pkg::clock_on)
      #10;
    #($urandom_range(1999, 0) * 1ps);
    forever begin
      #((phy_feed_pkg::rx_period_ps / 2 + phy_feed_pkg::stretch_ps) * 1ps);
      phy_feed_pkg::stretch_ps = 0;
      rx_clk = 1'b1;
      #((phy_feed_pkg::rx_period_ps - phy_feed_pkg::rx_period_ps / 2) * 1ps);
      rx_clk = 1'b0;
    end
  end

  // data and valid move 60 to 240 ps after each rising edge
  always @(posedge rx_clk) begin
    phy_feed_pkg::rise_time = $realtime;
    delay_ps = $urandom_range(240, 60);
    beat = 65'd0;
    if (phy_feed_pkg::beats.size() > 0)
      beat = phy_feed_pkg::beats.pop_front();

    // idle data holds, or carries noise when asked
    if (!beat[64])
      beat[63:0] = phy_feed_pkg::idle_noise ? {$urandom, $urandom} : rx_data;

    phy_feed_pkg::cycles_sent++;
    if (beat[64])
      phy_feed_pkg::words_sent++;
    if (phy_feed_pkg::in_frame && !beat[64]) begin
      phy_feed_pkg::frames_ended++;
      phy_feed_pkg::frame_end_time.push_back($realtime);
    end
    phy_feed_pkg::in_frame = beat[64];
    phy_feed_pkg::frame_words = beat[64] ? phy_feed_pkg::frame_words + 1 : 0;

    if (beat[64] || rx_valid || phy_feed_pkg::idle_noise) begin
      #(delay_ps * 1ps);
      rx_data = beat[63:0];
      rx_valid = beat[64];
      if (beat[64])
        phy_feed_pkg::word_time = $realtime;
    end
  end

  always @(cfg_eq or cfg_cdr_bw or cfg_term_en)
    phy_feed_pkg::cfg_seen = {cfg_term_en, cfg_cdr_bw, cfg_eq};

endmodule
