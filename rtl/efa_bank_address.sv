// Word address in each of the eight banks for the corners of one cell.
module efa_bank_address (
  input  logic [3:0] cell_x,
  input  logic [3:0] cell_y,
  input  logic [3:0] cell_z,
  output logic [7:0] word [8]
);

  // Bank b takes the next grid point along an axis where the cell is odd and b is even.
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [2:0] column;
    logic [2:0] row;
    logic [2:0] layer;

    assign column = cell_x[3:1] + {2'b0, cell_x[0] & ~b[0]};
    assign row = cell_y[3:1] + {2'b0, cell_y[0] & ~b[1]};
    assign layer = cell_z[3:1] + {2'b0, cell_z[0] & ~b[2]};
    assign word[b] = 8'(column * 6'd36) + 8'(row * 6'd6) + 8'(layer);
  end

endmodule
