// Frozen hop FIFO and a mutant copy fed alike, compared after the shortest core reset.
module hop_fifo_miter (
  input logic       clk,
  input logic       in_valid,
  input logic [1:0] in_data,
  input logic       out_ready
);

  // RESET
  // Both units power up anywhere and are held in reset for the first 16 cycles.
  logic [4:0] reset_count;
  logic       reset;

  assign reset = !reset_count[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_count <= reset_count + 5'd1;
    end
  end

  initial assume (reset_count == 5'd0);

  // UNITS
  logic       frozen_in_ready;
  logic       frozen_out_valid;
  logic [1:0] frozen_out_data;
  logic       mutant_in_ready;
  logic       mutant_out_valid;
  logic [1:0] mutant_out_data;

  hop_fifo #(.WIDTH(2)) u_frozen (
    .clk      (clk),
    .reset    (reset),
    .in_valid (in_valid),
    .in_ready (frozen_in_ready),
    .in_data  (in_data),
    .out_valid(frozen_out_valid),
    .out_ready(out_ready),
    .out_data (frozen_out_data)
  );

  hop_fifo_mutant #(.WIDTH(2)) u_mutant (
    .clk      (clk),
    .reset    (reset),
    .in_valid (in_valid),
    .in_ready (mutant_in_ready),
    .in_data  (in_data),
    .out_valid(mutant_out_valid),
    .out_ready(out_ready),
    .out_data (mutant_out_data)
  );

  // OUTPUTS
  // The entries have no reset, so the data is compared only while it is valid.
  always_comb begin
    if (!reset) begin
      assert (frozen_in_ready == mutant_in_ready);
      assert (frozen_out_valid == mutant_out_valid);
      assert (!frozen_out_valid || frozen_out_data == mutant_out_data);
    end
  end

endmodule
