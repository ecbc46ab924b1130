module rx_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_start,
  input  logic        word_abort,
  output logic        word_take,

  input  logic        fill_slot,
  input  logic        fill_slot_free,
  output logic        tile_claim,
  output logic        tile_good,
  output logic        tile_discard,
  output logic        tile_active,
  output logic        frame_skipped,

  output logic        beat_valid,
  output logic        beat_slot,
  output logic [8:0]  beat_address,
  output logic [47:0] beat_data,

  output logic [15:0] rx_good,
  output logic [15:0] rx_aborted,
  output logic [15:0] rx_rejected
);

  logic        slot;
  logic [1:0]  phase;
  logic        extra_pending;
  logic [47:0] leftover;
  logic [8:0]  beat_count;

  logic [7:0]  expected;
  logic [7:0]  frame_number;
  logic [7:0]  number_step;
  logic        number_good;
  logic        header_accept;
  logic        frame_dropped;
  logic        header_rejected;

  logic        close_tile;
  logic        open_tile;
  logic        data_word;
  logic        last_beat;
  logic        tile_complete;
  logic        emit;
  logic [47:0] beat_next;

  // frame number check
  // A header may skip one number, that of a frame which never reached a slot, and that frame is released with it.
  assign frame_number = word_data[31:24];
  assign number_step = frame_number - expected;
  assign number_good = (number_step[7:1] == 7'd0);
  assign header_accept = word_start && !word_abort && number_good;

  // a start or abort entry closes an open tile, and an accepted header waits for a free slot
  assign close_tile = word_valid && !extra_pending && tile_active && (word_start || word_abort);
  assign open_tile = word_valid && !extra_pending && !tile_active && header_accept && fill_slot_free;
  assign word_take = word_valid && !extra_pending && !(word_start && tile_active) && !(header_accept && !fill_slot_free);
  assign data_word = word_take && !word_start && !word_abort && tile_active;
  assign emit = data_word || extra_pending;
  assign last_beat = (beat_count == 9'd511);

  assign tile_claim = open_tile;
  assign tile_discard = close_tile;
  assign frame_skipped = open_tile && number_step[0];
  assign frame_dropped = word_take && word_abort && !word_start && !tile_active;
  assign header_rejected = word_take && word_start && (word_abort || !number_good);
  assign tile_complete = extra_pending && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 8'd0;
    end else if (open_tile) begin
      expected <= frame_number + 8'd1;
    end
  end

  // three words make four beats
  always_comb begin
    case (phase)
      2'd1: beat_next = {word_data[31:0], leftover[47:32]};
      2'd2: beat_next = {word_data[15:0], leftover[47:16]};
      default: beat_next = word_data[47:0];
    endcase
    if (extra_pending) begin
      beat_next = leftover;
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      tile_active <= 1'b0;
      slot <= 1'b0;
      phase <= 2'd0;
      extra_pending <= 1'b0;
      beat_count <= 9'd0;
    end else begin
      if (open_tile) begin
        tile_active <= 1'b1;
        slot <= fill_slot;
      end else if (close_tile || tile_complete) begin
        tile_active <= 1'b0;
      end

      if (close_tile) begin
        phase <= 2'd0;
        beat_count <= 9'd0;
      end

      if (data_word) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        extra_pending <= (phase == 2'd2);
      end else begin
        extra_pending <= 1'b0;
      end

      if (emit) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      leftover <= word_data[63:16];
    end
  end

  // beat register, and the slot reported full once its last beat has left
  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      beat_valid <= 1'b0;
      tile_good <= 1'b0;
    end else begin
      beat_valid <= emit;
      tile_good <= tile_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_slot <= slot;
      beat_address <= beat_count;
      beat_data <= beat_next;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_good <= 16'd0;
      rx_aborted <= 16'd0;
      rx_rejected <= 16'd0;
    end else begin
      if (tile_good) begin
        rx_good <= rx_good + 16'd1;
      end
      if (close_tile || frame_dropped) begin
        rx_aborted <= rx_aborted + 16'd1;
      end
      if (header_rejected) begin
        rx_rejected <= rx_rejected + 16'd1;
      end
    end
  end

endmodule
