module tile_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        receive_rst_n,

  input  logic [4:0]  shift,
  input  logic [10:0] term_words,
  input  logic [4:0]  band,
  input  logic [2:0]  pix_shift,

  input  logic        tile_claim,
  input  logic        tile_good,
  input  logic        tile_discard,
  input  logic        frame_skipped,
  output logic        fill_slot,
  output logic        fill_slot_free,
  input  logic        receive_busy,
  input  logic        receive_idle,

  output logic        ctl_start,
  output logic        ctl_slot,
  output logic [10:0] ctl_term_words,
  output logic [4:0]  ctl_shift,
  input  logic [3:0]  ctl_done,

  output logic        tile_buffer,
  output logic [4:0]  tile_band,
  output logic [2:0]  tile_pix_shift,
  output logic        tile_compute_done,
  input  logic [1:0]  buffer_free,
  input  logic        tile_pixels_done,
  input  logic        accumulator_busy,

  input  logic        term_pending,
  output logic        computing,

  output logic [7:0]  released,
  output logic [15:0] tiles_out,
  output logic        idle,
  output logic        partition_clock_enable
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    COMPUTING
  } slot_state_t;

  slot_state_t slot_state [2];
  logic        start_slot;
  logic        buffer_select;
  logic [3:0]  done_seen;
  logic [3:0]  done_in;
  logic [2:0]  gate_hold;

  logic        start_now;
  logic        all_done;
  logic        fill_release;
  logic        gate_reason;

  // start when a full slot, a free buffer and idle partitions meet and no term write waits
  assign start_now = (slot_state[start_slot] == FULL) && buffer_free[buffer_select] && !computing && !term_pending;
  assign all_done = computing && ((done_seen | done_in) == 4'b1111);
  // A receive reset frees a slot that is still filling, unless its tile completes in the same cycle: the slot is then
  // full, and its tile is computed and released once.
  assign fill_release = tile_discard || (!receive_rst_n && (slot_state[fill_slot] == FILLING) && !tile_good);
  assign fill_slot_free = (slot_state[fill_slot] == FREE);

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= FREE;
      slot_state[1] <= FREE;
    end else begin
      if (tile_claim) begin
        slot_state[fill_slot] <= FILLING;
      end else if (tile_good) begin
        slot_state[fill_slot] <= FULL;
      end else if (fill_release) begin
        slot_state[fill_slot] <= FREE;
      end

      if (start_now) begin
        slot_state[start_slot] <= COMPUTING;
      end else if (all_done) begin
        slot_state[ctl_slot] <= FREE;
      end
    end
  end

  // tiles fill, start and use buffers in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      start_slot <= 1'b0;
      buffer_select <= 1'b0;
      computing <= 1'b0;
      done_seen <= 4'd0;
      done_in <= 4'd0;
      ctl_start <= 1'b0;
      tile_compute_done <= 1'b0;
    end else begin
      if (tile_good) begin
        fill_slot <= !fill_slot;
      end
      if (start_now) begin
        start_slot <= !start_slot;
        buffer_select <= !buffer_select;
        computing <= 1'b1;
      end else if (all_done) begin
        computing <= 1'b0;
      end
      done_in <= ctl_done;
      done_seen <= start_now ? 4'd0 : (done_seen | done_in);
      ctl_start <= start_now;
      tile_compute_done <= all_done;
    end
  end

  // per-tile copy of the configuration
  always_ff @(posedge clk) begin
    if (start_now) begin
      ctl_slot <= start_slot;
      ctl_term_words <= term_words;
      ctl_shift <= shift;
      tile_buffer <= buffer_select;
      tile_band <= band;
      tile_pix_shift <= pix_shift;
    end
  end

  // status
  // Every frame that the sender numbered counts once: a tile computed or discarded, or a number that an accepted header
  // skipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 8'd0;
      tiles_out <= 16'd0;
      idle <= 1'b0;
    end else begin
      released <= released + {7'd0, all_done} + {7'd0, fill_release} + {7'd0, frame_skipped};
      if (tile_pixels_done) begin
        tiles_out <= tiles_out + 16'd1;
      end
      idle <= (slot_state[0] == FREE) && (slot_state[1] == FREE) && !computing && receive_idle && !accumulator_busy;
    end
  end

  // partition clock gate, open in reset and for four cycles after its last reason
  assign gate_reason = start_now || computing || term_pending || receive_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_hold <= 3'd4;
      partition_clock_enable <= 1'b1;
    end else begin
      if (gate_reason) begin
        gate_hold <= 3'd4;
      end else if (gate_hold != 3'd0) begin
        gate_hold <= gate_hold - 3'd1;
      end
      partition_clock_enable <= gate_reason || (gate_hold != 3'd0);
    end
  end

endmodule
