// the PHY idles between frames: rx_clk runs and rx_valid stays low
module rx_phy (
  output logic        rx_clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic [3:0]  cfg_eq,
  input  logic [1:0]  cfg_cdr_bw,
  input  logic        cfg_term_en
);

  initial begin
    rx_clk = 1'b0;
    forever begin
      #0.7 rx_clk = 1'b1;
      #1.0 rx_clk = 1'b0;
      #0.3;
    end
  end

  assign rx_data = 64'd0;
  assign rx_valid = 1'b0;

endmodule
