// Newtonian branch from the displacement floats to d / (r^2 + eps^2)^(3/2).
module efa_newtonian (
  input  logic        clk,
  input  logic [27:0] displacement [3],        // stage 2
  input  logic [27:0] softening,               // eps^2 of the batch
  output logic [27:0] force_term [3],          // stage 13
  output logic        negative [3]             // displacement sign, stage 11
);

  logic [27:0] square [3];
  logic [27:0] sum_xy;
  logic [27:0] sum_z;
  logic [27:0] radius_squared;
  logic [27:0] inverse_cube;
  logic [22:0] packed_early [3];
  logic [22:0] packed_late [3];

  // SQUARES, stages 3 and 4
  for (genvar k = 0; k < 3; k++) begin : gen_square
    efa_float_mul #(
      .POSITIVE(1'b1)
    ) u_square (
      .clk(clk),
      .a(displacement[k]),
      .b(displacement[k]),
      .product(square[k])
    );
  end

  // SUMS, stages 5 to 8
  efa_float_add #(
    .POSITIVE(1'b1)
  ) u_sum_xy (
    .clk(clk),
    .a(square[0]),
    .b(square[1]),
    .sum(sum_xy)
  );

  efa_float_add #(
    .POSITIVE(1'b1)
  ) u_sum_z (
    .clk(clk),
    .a(square[2]),
    .b(softening),
    .sum(sum_z)
  );

  efa_float_add #(
    .POSITIVE(1'b1)
  ) u_sum (
    .clk(clk),
    .a(sum_xy),
    .b(sum_z),
    .sum(radius_squared)
  );

  // INVERSE CUBE, stages 9 to 11
  efa_rsqrt u_rsqrt (
    .clk(clk),
    .operand(radius_squared),
    .result(inverse_cube)
  );

  // DISPLACEMENT DELAY AND PRODUCT, stages 12 and 13
  // A displacement exponent lies in -32 to -1, so its five low bits are kept.
  for (genvar k = 0; k < 3; k++) begin : gen_product
    logic [27:0] displacement_late;

    assign packed_early[k] = {displacement[k][27], displacement[k][21:17], displacement[k][16:0]};

    efa_part_delay #(
      .WIDTH(23),
      .DEPTH(9)
    ) u_delay (
      .clk(clk),
      .in(packed_early[k]),
      .out(packed_late[k])
    );

    assign displacement_late = {packed_late[k][22], 5'b11111, packed_late[k][21:0]};
    assign negative[k] = packed_late[k][22];

    efa_float_mul u_product (
      .clk(clk),
      .a(displacement_late),
      .b(inverse_cube),
      .product(force_term[k])
    );
  end

endmodule
