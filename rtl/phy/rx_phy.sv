module rx_phy (
  output logic        rx_clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic [3:0]  cfg_eq,
  input  logic [1:0]  cfg_cdr_bw,
  input  logic        cfg_term_en
);

endmodule
