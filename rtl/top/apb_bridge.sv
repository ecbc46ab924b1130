module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_core_up,
  input  logic        start,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [31:0] wdata,
  output logic        busy,
  output logic        ok,
  output logic [31:0] rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  output logic [4:0]  shift,
  output logic [10:0] term_words,
  output logic [4:0]  band,
  output logic [2:0]  pix_shift,
  input  logic        ready,
  input  logic        idle,
  input  logic [7:0]  released,
  input  logic [15:0] tiles_out,
  input  logic [15:0] rx_good,
  input  logic [15:0] rx_aborted,
  input  logic [15:0] rx_rejected,
  input  logic        computing,
  output logic        term_pending,
  output logic [3:0]  tl_valid,
  output logic [11:0] tl_addr,
  output logic [31:0] tl_data
);

  localparam logic [5:0] STATUS = 6'd4;
  localparam logic [5:0] SHIFT = 6'd5;
  localparam logic [5:0] TERM_WORDS = 6'd6;
  localparam logic [5:0] BAND = 6'd7;
  localparam logic [5:0] PIX_SHIFT = 6'd8;
  localparam logic [5:0] TERM_ADDR = 6'd12;
  localparam logic [5:0] TERM_DATA = 6'd13;
  localparam logic [5:0] RX_GOOD = 6'd16;
  localparam logic [5:0] RX_ERRORS = 6'd17;

  logic        pclk_link_rst_n;
  logic        request;
  logic        request_busy;
  logic        acknowledged;
  logic        issue;
  logic [1:0]  defer_count;
  logic        acknowledge_synced;
  logic        held_write;
  logic [5:0]  held_address;
  logic [31:0] held_wdata;

  logic        request_synced;
  logic        acknowledge;
  logic        term_ready;
  logic [13:0] term_address;
  logic        response_error;
  logic [31:0] response_data;
  logic        access;
  logic        term_write;
  logic        term_go;
  logic        range_error;
  logic [31:0] read_data;

  // pclk end
  // An access that finds the core in reset waits for the release to pass the synchronizer and is issued only if
  // rst_n was already high when it started, so that an access just after rst_n rises is served. A core reset drops
  // the handshake and keeps the response, which the clk end may already have cleared, from being taken, so the
  // access ends with an error.
  assign pclk_link_rst_n = pclk_rst_n && pclk_core_up;
  assign acknowledged = (acknowledge_synced == request);
  assign issue = (start && pclk_core_up) || (defer_count == 2'd1 && pclk_core_up);

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      defer_count <= 2'd0;
    end else if (start && !pclk_core_up) begin
      defer_count <= 2'd2;
    end else if (defer_count != 2'd0) begin
      defer_count <= defer_count - 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_link_rst_n) begin
      request <= 1'b0;
      request_busy <= 1'b0;
    end else if (issue) begin
      request <= !request;
      request_busy <= 1'b1;
    end else if (acknowledged) begin
      request_busy <= 1'b0;
    end
  end

  assign busy = request_busy || (defer_count != 2'd0);

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      ok <= 1'b0;
      rdata <= 32'd0;
    end else if (start) begin
      ok <= 1'b0;
    end else if (request_busy && acknowledged && pclk_core_up) begin
      ok <= !response_error;
      rdata <= response_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      held_write <= write;
      held_address <= address;
      held_wdata <= wdata;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // clk end
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign access = (request_synced != acknowledge) && !term_pending;
  assign term_write = access && held_write && (held_address == TERM_DATA);
  assign term_go = term_ready;

  always_comb begin
    case (held_address)
      TERM_WORDS: range_error = held_write && ((held_wdata[10:0] == 11'd0) || (held_wdata[10:0] > 11'd1024));
      BAND: range_error = held_write && (held_wdata[4:0] > 5'd16);
      default: range_error = 1'b0;
    endcase
  end

  always_comb begin
    case (held_address)
      STATUS: read_data = {tiles_out, released, 6'd0, idle, ready};
      SHIFT: read_data = {27'd0, shift};
      TERM_WORDS: read_data = {21'd0, term_words};
      BAND: read_data = {27'd0, band};
      PIX_SHIFT: read_data = {29'd0, pix_shift};
      TERM_ADDR: read_data = {18'd0, term_address};
      RX_GOOD: read_data = {16'd0, rx_good};
      RX_ERRORS: read_data = {rx_rejected, rx_aborted};
      default: read_data = 32'd0;
    endcase
  end

  // handshake and term loader
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      acknowledge <= 1'b0;
      term_pending <= 1'b0;
      term_ready <= 1'b0;
      tl_valid <= 4'd0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else begin
      if ((access && !term_write) || term_go) begin
        acknowledge <= !acknowledge;
      end
      if (access) begin
        response_error <= range_error;
        response_data <= read_data;
      end
      if (term_write) begin
        term_pending <= 1'b1;
      end else if (term_go) begin
        term_pending <= 1'b0;
      end
      // one cycle between the request and the word lets the partition clock gate open first
      term_ready <= term_pending && !computing && !term_ready;
      tl_valid <= term_go ? (4'b0001 << term_address[13:12]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (term_go) begin
      tl_addr <= term_address[11:0];
      tl_data <= held_wdata;
    end
  end

  // registers reset by the core reset alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 5'd0;
      term_words <= 11'd1024;
      band <= 5'd10;
      pix_shift <= 3'd4;
      term_address <= 14'd0;
    end else begin
      if (access && held_write && !range_error) begin
        case (held_address)
          SHIFT: shift <= held_wdata[4:0];
          TERM_WORDS: term_words <= held_wdata[10:0];
          BAND: band <= held_wdata[4:0];
          PIX_SHIFT: pix_shift <= held_wdata[2:0];
          TERM_ADDR: term_address <= held_wdata[13:0];
          default: ;
        endcase
      end
      if (term_go) begin
        term_address <= term_address + 14'd1;
      end
    end
  end

endmodule
