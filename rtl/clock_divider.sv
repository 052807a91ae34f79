// Divide-by-two control clock, cut from the core clock by a clock gate that passes every other pulse.
module clock_divider (
  input  logic clk,
  input  logic hold,
  output logic divider_state,
  output logic divided_clock
);

  // DIVIDER REGISTER
  always_ff @(posedge clk) begin
    if (hold) begin
      divider_state <= 1'b0;
    end else begin
      divider_state <= !divider_state;
    end
  end

  // PULSE GATE
  // The gate passes the core clock's pulse at each edge that sets the divider, so the control
  // clock rises with the core clock and the divider register stays an ordinary core sink.
  logic gated_clock;
  logic pulse_enable;

  assign pulse_enable = !(divider_state || hold);

  clock_gate u_pulse_gate (
    .clock      (clk),
    .enable     (pulse_enable),
    .test_enable(1'b0),
    .gated_clock(gated_clock)
  );

  // The control domain takes no edge while the divider is held.
  no_pulse_while_held: assert property (@(posedge gated_clock) !$isunknown(hold) |-> !hold);

  // The generated clock is defined on this cell's output.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A(gated_clock),
    .Y(divided_clock)
  );

endmodule
