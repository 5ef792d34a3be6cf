// Restores the sign of a folded correction component and converts it to float.
module efa_sign_restore (
  input  logic signed [15:0] value,
  input  logic               negative,         // displacement was negative
  output logic        [27:0] result
);

  logic [15:0] magnitude;

  // Negating the value only flips the float's sign, so the magnitude is taken once.
  assign magnitude = value[15] ? 16'd0 - value : value;

  efa_fix_to_float #(
    .WIDTH(16),
    .OFFSET(-12)
  ) u_float (
    .magnitude(magnitude),
    .sign(value[15] ^ negative),
    .result(result)
  );

endmodule
