// Three-level XOR butterfly from bank outputs to cell corners.
module efa_steering #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] bank [8],
  input  logic [2:0]       parity,             // {cell_z[0], cell_y[0], cell_x[0]}
  output logic [WIDTH-1:0] corner [8]
);

  logic [WIDTH-1:0] level_x [8];
  logic [WIDTH-1:0] level_y [8];

  // Corner o takes bank o xor parity.
  for (genvar o = 0; o < 8; o++) begin : gen_corner
    assign level_x[o] = parity[0] ? bank[o ^ 1] : bank[o];
    assign level_y[o] = parity[1] ? level_x[o ^ 2] : level_x[o];
    assign corner[o] = parity[2] ? level_y[o ^ 4] : level_y[o];
  end

endmodule
