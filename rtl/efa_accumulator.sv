// Saturating force accumulators of the i-slots, with the drain read.
module efa_accumulator
  import efa_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,        // start or reset
  input  logic                   add,          // pair in the accumulate stage
  input  logic [$clog2(N_I)-1:0] slot,
  input  logic [39:0]            term [3],     // {sign, magnitude xor sign}
  input  logic                   saturated [3],
  output logic [RES_BITS-1:0]    drain_data    // {sat, fz, fy, fx} of slot
);

  logic [ACC_BITS-1:0] total [N_I][3];
  logic sat [N_I];
  logic [ACC_BITS-1:0] updated [3];
  logic clamped [3];
  logic any_saturated;

  // ADD AND CLAMP
  // A negative term arrives as its ones' complement, and its sign is the carry in.
  for (genvar k = 0; k < 3; k++) begin : gen_component
    logic [ACC_BITS-1:0] current;
    logic [ACC_BITS:0] sum;

    assign current = total[slot][k];
    assign sum = {current[ACC_BITS-1], current} + {term[k][39], term[k]} + (ACC_BITS+1)'(term[k][39]);
    assign clamped[k] = sum[ACC_BITS] ^ sum[ACC_BITS-1];
    assign updated[k] = clamped[k] ? {sum[ACC_BITS], {(ACC_BITS-1){~sum[ACC_BITS]}}} : sum[ACC_BITS-1:0];
  end

  assign any_saturated = saturated[0] | saturated[1] | saturated[2] | clamped[0] | clamped[1] | clamped[2];

  // SLOTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < N_I; s++) begin
      if (clear) begin
        total[s][0] <= '0;
        total[s][1] <= '0;
        total[s][2] <= '0;
        sat[s] <= 1'b0;
      end else if (add && slot == $clog2(N_I)'(s)) begin
        total[s][0] <= updated[0];
        total[s][1] <= updated[1];
        total[s][2] <= updated[2];
        sat[s] <= sat[s] | any_saturated;
      end
    end
  end

  // DRAIN READ
  always_ff @(posedge clk) begin
    drain_data <= {sat[slot], total[slot][2], total[slot][1], total[slot][0]};
  end

endmodule
