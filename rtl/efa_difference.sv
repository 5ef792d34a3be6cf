// i-slot registers, slot select and wrapped coordinate difference.
module efa_difference
  import efa_pkg::*;
(
  input  logic                       clk,
  input  logic                       load,
  input  logic [$clog2(N_I)-1:0]     load_slot,
  input  logic [95:0]                coordinates,  // {z, y, x} of the port register
  input  logic                       j_particle,
  input  logic                       held,         // later slots take the held j
  input  logic [$clog2(N_I)-1:0]     pair_slot,
  output logic [31:0]                displacement [3]
);

  logic [95:0] slot_position [N_I];
  logic [95:0] position;
  logic [95:0] j_hold;
  logic [95:0] j_position;

  // I-SLOT REGISTERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < N_I; s++) begin
      if (load && load_slot == $clog2(N_I)'(s)) begin
        slot_position[s] <= coordinates;
      end
    end
  end

  // J HOLD
  // The first pair takes the j from the port register, the others from this copy.
  always_ff @(posedge clk) begin
    if (j_particle) begin
      j_hold <= coordinates;
    end
  end

  // WRAPPED DIFFERENCE, j minus i
  assign j_position = held ? j_hold : coordinates;
  assign position = slot_position[pair_slot];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      displacement[k] <= j_position[32*k +: 32] - position[32*k +: 32];
    end
  end

endmodule
