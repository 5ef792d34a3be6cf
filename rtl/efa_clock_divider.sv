// Divide-by-two AXI clock made by gating the core clock every other cycle.
module efa_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_phase,
  output logic axi_reset_hold            // joint reset, until the divider has resumed
);

  logic joint_reset;
  logic joint_reset_sync;

  assign joint_reset = ~(rst_n | axi_rst_n);

  efa_sync u_joint_reset_sync (
    .clk (clk),
    .d   (joint_reset),
    .q   (joint_reset_sync)
  );

  // The phase is held high while both resets are asserted, so axi_clk then
  // runs at the core rate and the AXI reset synchronizer keeps seeing edges.
  // A clear by a single pulse could not leave the unknown start state.
  always_ff @(posedge clk) begin
    axi_phase <= joint_reset_sync | ~axi_phase;
  end

  // The hold falls one edge after the joint reset ends, on the edge that
  // ends the last fast axi_clk cycle, so the AXI domain leaves its reset only
  // on half-rate edges.
  always_ff @(posedge clk) begin
    axi_reset_hold <= joint_reset_sync;
  end

  efa_clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
