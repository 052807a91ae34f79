// Reset sampling, core reset pipeline, divider hold and control reset stretch.
module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic control_rst_n,
  input  logic divider_state,
  output logic divider_hold,
  output logic partition_reset_n,  // two stages, to every partition
  output logic core_in_reset,      // until the partitions are out of reset
  output logic core_in_reset_next, // its next value, for local copies in the strips
  output logic control_reset,      // changes only at control clock edges
  output logic control_phase
);

  // The partition registers rst_n at its pin and pipelines it up to three more stages.
  localparam int PARTITION_RESET_DELAY = 4;

  // Control phase cycles after a joint reset, so the control registers take the reset at three more edges.
  localparam int CONTROL_STRETCH = 2;

  // RESET SAMPLING
  logic core_sample;
  logic control_sample;

  always_ff @(posedge clk) begin
    core_sample <= !rst_n;
    control_sample <= !control_rst_n;
  end

  // DIVIDER HOLD
  assign divider_hold = core_sample && control_sample;

  // CONTROL PHASE
  always_ff @(posedge clk) begin
    if (divider_hold) begin
      control_phase <= 1'b1;
    end else begin
      control_phase <= divider_state;
    end
  end

  // CORE RESET PIPELINE
  // The second stage goes to the partitions, and the top's own units stay in reset until the
  // partitions' pipelines have released too.
  logic [2:0] release_count;

  always_ff @(posedge clk) begin
    partition_reset_n <= !core_sample;
  end

  always_ff @(posedge clk) begin
    if (core_sample) begin
      release_count <= 3'(PARTITION_RESET_DELAY);
    end else if (release_count != 3'd0) begin
      release_count <= release_count - 3'd1;
    end
  end

  assign core_in_reset_next = core_sample || release_count != 3'd0;

  always_ff @(posedge clk) begin
    core_in_reset <= core_in_reset_next;
  end

  // CONTROL RESET
  // The register loads only in control phase cycles, so it changes on control clock edges and
  // its gating of the AXI outputs is timed against the control clock. While both resets are
  // asserted the phase stays high and the register follows every core cycle.
  logic [1:0] stretch_count;

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      stretch_count <= 2'(CONTROL_STRETCH);
    end else if (control_phase && stretch_count != 2'd0) begin
      stretch_count <= stretch_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (control_phase) begin
      control_reset <= control_sample || divider_hold || stretch_count != 2'd0;
    end
  end

  // PHASE ASSERTIONS
  // The AXI ready and valid outputs are gated by control_reset and timed over a whole control
  // period from it, which holds because it changes only on edges that follow a phase cycle.
  // Both hold from the second clock edge on, whatever the power-up state. The divider has no
  // reset of its own, so in a four-state run it stays unknown until the first joint reset.
  control_reset_on_control_edges: assert property (@(posedge clk)
    !control_phase |=> $stable(control_reset));

  control_phase_before_edge: assert property (@(posedge clk)
    disable iff ($isunknown({control_phase, divider_state}))
    1'b1 |=> control_phase == !divider_state);

endmodule
