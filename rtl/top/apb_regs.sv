module apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        rx_enable,
  output logic [3:0]  phy_eq,
  output logic [1:0]  phy_cdr_bw,
  output logic        phy_term_en,

  input  logic        core_up,
  output logic        bridge_start,
  input  logic        bridge_busy,
  input  logic        bridge_ok,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h7CC0_0100;

  logic        ready;
  logic        waiting;
  logic        start;
  logic [5:0]  word;
  logic        page_zero;
  logic        select_id;
  logic        select_ctrl;
  logic        select_phy;
  logic        select_core;
  logic        phy_locked;
  logic [31:0] local_rdata;

  // an access starts in its setup phase, or in its access phase when first seen there
  assign start = apb_psel && !waiting && !ready;
  assign word = apb_paddr[7:2];
  assign page_zero = (apb_paddr[11:8] == 4'd0);
  assign select_id = page_zero && (word == 6'd0);
  assign select_ctrl = page_zero && (word == 6'd1);
  assign select_phy = page_zero && (word == 6'd2);
  assign phy_locked = select_phy && apb_pwrite && rx_enable;
  assign bridge_start = start && select_core;

  always_comb begin
    case (word)
      6'd4,
      6'd5,
      6'd6,
      6'd7,
      6'd8,
      6'd12,
      6'd13,
      6'd16,
      6'd17: select_core = page_zero;
      default: select_core = 1'b0;
    endcase
  end

  always_comb begin
    local_rdata = 32'd0;
    if (select_id) begin
      local_rdata = ID_VALUE;
    end
    if (select_ctrl) begin
      local_rdata = {31'd0, rx_enable};
    end
    if (select_phy) begin
      local_rdata = {25'd0, phy_term_en, phy_cdr_bw, phy_eq};
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      waiting <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start && !select_core) begin
        ready <= 1'b1;
        apb_pslverr <= phy_locked;
        apb_prdata <= local_rdata;
      end
      if (bridge_start) begin
        waiting <= 1'b1;
      end else if (waiting && !bridge_busy) begin
        waiting <= 1'b0;
        ready <= 1'b1;
        // a clk-register access answered while the core is in reset ends with an error, whatever the bridge took
        apb_pslverr <= !bridge_ok || !core_up;
        apb_prdata <= bridge_rdata;
      end
    end
  end

  // pclk registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      phy_eq <= 4'h8;
      phy_cdr_bw <= 2'b01;
      phy_term_en <= 1'b1;
    end else if (start && apb_pwrite) begin
      if (select_ctrl) begin
        rx_enable <= apb_pwdata[0];
      end
      if (select_phy && !rx_enable) begin
        phy_eq <= apb_pwdata[3:0];
        phy_cdr_bw <= apb_pwdata[5:4];
        phy_term_en <= apb_pwdata[6];
      end
    end
  end

  // ready stays low from the moment the reset is asserted
  assign apb_pready = ready && rst_n;

endmodule
