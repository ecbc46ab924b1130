module broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_slot,
  input  logic [8:0]  beat_address,
  input  logic [47:0] beat_data,
  output logic        bc_valid,
  output logic        bc_slot,
  output logic [8:0]  bc_addr,
  output logic [47:0] bc_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= beat_valid;
    end
  end

  // data held between beats so that the wires to the partitions stay quiet
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      bc_slot <= beat_slot;
      bc_addr <= beat_address;
      bc_data <= beat_data;
    end
  end

endmodule
