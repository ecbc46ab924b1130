module result_port #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   compute_busy,
  input  logic                   ready,
  input  logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][41:0] lane_result,
  output logic [LANES-1:0]       lane_read,
  output logic                   res_valid,
  output logic [9:0]             res_index,
  output logic [31:0]            res_data,
  output logic                   done
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] choice;
  logic                 found;
  logic                 send;
  logic                 tile_active;
  logic [41:0]          chosen;

  // round robin from the lane after the last one served
  always_comb begin
    found = 1'b0;
    choice = next_lane;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (lane_ready[(int'(next_lane) + n) % LANES]) begin
        found = 1'b1;
        choice = LANE_BITS'((int'(next_lane) + n) % LANES);
      end
    end
  end

  // ready is the registered permission, so a result leaves only on a decision
  // that saw it high
  assign send = ready && found;

  always_comb begin
    lane_read = '0;
    lane_read[choice] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
      if (send) begin
        next_lane <= LANE_BITS'((int'(choice) + 1) % LANES);
      end
    end
  end

  assign chosen = lane_result[choice];

  always_ff @(posedge clk) begin
    if (send) begin
      res_index <= chosen[41:32];
      res_data <= chosen[31:0];
    end
  end

  // tile done once nothing is left in the gather, the lanes or the queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= tile_active && !compute_busy && !(|lane_ready);
      if (start) begin
        tile_active <= 1'b1;
      end else if (!compute_busy && !(|lane_ready)) begin
        tile_active <= 1'b0;
      end
    end
  end

endmodule
