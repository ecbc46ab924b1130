module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic        fifo_start,
  output logic        fifo_abort
);

  localparam logic [15:0] MAGIC = 16'h7CC1;
  localparam logic [15:0] PAYLOAD_WORDS = 16'd384;
  localparam logic [8:0]  FRAME_WORDS = 9'd385;

  typedef enum logic [1:0] {
    WAIT_LOW,
    LOOK,
    PAYLOAD
  } state_t;

  state_t      state;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [8:0]  word_count;
  logic [63:0] held_data;
  logic        held_start;
  logic [15:0] aborts_pending;
  logic [15:0] notices_pending;
  logic        abort_pending;
  logic        notice_pending;
  logic        abort_event;
  logic        notice_event;

  logic        header_good;
  logic        held_valid;
  logic        frame_complete;
  logic        word_in;
  logic        frame_end;
  logic        held_blocked;
  logic        held_write;
  logic        held_abort;
  logic        overflow;
  logic        entry_write;

  // capture at the PHY face
  // capture_valid resets high, so that WAIT_LOW leaves only on a low rx_valid captured after the reset and a
  // reset in mid-frame never takes a payload word for a header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b1;
    end else begin
      capture_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
  end

  // frame checks
  // The frame number is checked against the expected one on the core side, so only its complement is checked here.
  assign header_good = (capture_data[63:48] == MAGIC) && (capture_data[47:32] == PAYLOAD_WORDS)
                       && (capture_data[23:16] == ~capture_data[31:24]);
  assign held_valid = (state == PAYLOAD);
  assign frame_complete = (word_count == FRAME_WORDS);
  assign word_in = ((state == LOOK) && capture_valid && header_good)
                   || ((state == PAYLOAD) && capture_valid && !frame_complete);
  assign frame_end = (state == PAYLOAD) && (!capture_valid || frame_complete);

  // The header and every payload word are written one cycle after capture, the last tagged abort when the frame
  // proves short or long. A header that is also the last word loses its start tag, since start with abort marks a
  // rejected header.
  assign held_blocked = fifo_full || abort_pending || notice_pending;
  assign held_write = held_valid && !held_blocked;
  assign held_abort = frame_end && (capture_valid || !frame_complete);
  assign overflow = held_valid && held_blocked;
  assign entry_write = !held_valid && !fifo_full && (abort_pending || notice_pending);

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      word_count <= 9'd0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!capture_valid) begin
            state <= LOOK;
          end
        end
        LOOK: begin
          if (capture_valid && header_good) begin
            state <= PAYLOAD;
          end else if (capture_valid) begin
            state <= WAIT_LOW;
          end
        end
        default: begin
          if ((overflow || frame_end) && capture_valid) begin
            state <= WAIT_LOW;
          end else if (overflow || frame_end) begin
            state <= LOOK;
          end
        end
      endcase

      if (state != PAYLOAD) begin
        word_count <= {8'd0, word_in};
      end else if (word_in) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_in) begin
      held_data <= capture_data;
      held_start <= (state == LOOK);
    end
  end

  // Pending entries, written when the FIFO has room, aborts first: each aborted frame and each rejected header gets an
  // entry of its own, however many arrive while earlier ones wait. The counts wrap at 2^16 like the RX_ERRORS fields,
  // and a wrap loses a multiple of 2^16 entries, which leaves those fields and RELEASED as they would be.
  assign abort_event = overflow;
  assign notice_event = (state == LOOK) && capture_valid && !header_good;
  assign abort_pending = (aborts_pending != 16'd0);
  assign notice_pending = (notices_pending != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborts_pending <= 16'd0;
      notices_pending <= 16'd0;
    end else begin
      aborts_pending <= aborts_pending + {15'd0, abort_event} - {15'd0, entry_write && abort_pending};
      notices_pending <= notices_pending + {15'd0, notice_event} - {15'd0, entry_write && !abort_pending};
    end
  end

  // FIFO write port
  assign fifo_write = held_write || entry_write;
  assign fifo_data = held_valid ? held_data : 64'd0;
  assign fifo_start = held_valid ? (held_start && !held_abort) : !abort_pending;
  assign fifo_abort = held_valid ? held_abort : 1'b1;

endmodule
