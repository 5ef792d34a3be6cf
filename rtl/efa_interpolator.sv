// Trilinear interpolation of the three correction components, six stages.
module efa_interpolator (
  input  logic        clk,
  input  logic [47:0] corner [8],              // {z, y, x} components of corner {oz, oy, ox}, stage 4
  input  logic [16:0] weight_x,                // stage 3
  input  logic [16:0] weight_y,                // stage 3
  input  logic [16:0] weight_z,                // stage 3
  output logic [15:0] value [3]                // x, y, z components
);

  logic [16:0] weight_y_shared;
  logic [16:0] weight_z_late;

  // WEIGHT DELAYS
  // The x and y weights feed many multipliers, so their last register is copied for each
  // component to cut the fanout.
  efa_part_delay #(
    .WIDTH(17),
    .DEPTH(2)
  ) u_weight_y (
    .clk(clk),
    .in(weight_y),
    .out(weight_y_shared)
  );

  efa_part_delay #(
    .WIDTH(17),
    .DEPTH(5)
  ) u_weight_z (
    .clk(clk),
    .in(weight_z),
    .out(weight_z_late)
  );

  for (genvar k = 0; k < 3; k++) begin : gen_component
    logic [16:0] weight_x_copy;
    logic [16:0] weight_y_copy;
    logic [15:0] plane [4];                    // index {z, y}
    logic [15:0] line [2];                     // index z

    always_ff @(posedge clk) begin
      weight_x_copy <= weight_x;
      weight_y_copy <= weight_y_shared;
    end

    // X LEVEL
    for (genvar p = 0; p < 4; p++) begin : gen_x
      efa_lerp u_lerp (
        .clk(clk),
        .low(corner[2*p][16*k +: 16]),
        .high(corner[2*p+1][16*k +: 16]),
        .weight(weight_x_copy),
        .result(plane[p])
      );
    end

    // Y LEVEL
    for (genvar z = 0; z < 2; z++) begin : gen_y
      efa_lerp u_lerp (
        .clk(clk),
        .low(plane[2*z]),
        .high(plane[2*z+1]),
        .weight(weight_y_copy),
        .result(line[z])
      );
    end

    // Z LEVEL
    efa_lerp u_lerp_z (
      .clk(clk),
      .low(line[0]),
      .high(line[1]),
      .weight(weight_z_late),
      .result(value[k])
    );
  end

endmodule
