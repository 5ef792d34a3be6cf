// Two-stage add of reduced-precision floats: align, then add and normalize.
module efa_float_add #(
  parameter bit POSITIVE = 1'b0                // both operands known non-negative
) (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0] a,
  input  logic [27:0] b,
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0] sum
);

  logic a_larger;
  logic [9:0] a_minus_b;
  logic [9:0] b_minus_a;
  logic [9:0] shift;
  logic [16:0] small_mantissa;
  logic [9:0] larger_exponent;
  logic [16:0] larger_mantissa;
  logic [16:0] aligned;
  logic [17:0] magnitude;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] normalized;
  // verilator lint_on UNUSEDSIGNAL
  logic sum_sign;
  logic [9:0] sum_exponent;
  logic [16:0] sum_mantissa;

  // STAGE A: ALIGN
  // A zero operand is never the larger one, and its zero mantissa aligns to zero.
  assign a_minus_b = a[26:17] - b[26:17];
  assign b_minus_a = b[26:17] - a[26:17];
  assign a_larger = ~b[16] | (a[16] & ($signed(a[26:17]) >= $signed(b[26:17])));
  assign shift = a_larger ? a_minus_b : b_minus_a;
  assign small_mantissa = a_larger ? b[16:0] : a[16:0];

  always_ff @(posedge clk) begin
    larger_exponent <= a_larger ? a[26:17] : b[26:17];
    larger_mantissa <= a_larger ? a[16:0] : b[16:0];
    aligned <= (shift >= 10'd17) ? 17'd0 : small_mantissa >> shift[4:0];
  end

  if (POSITIVE) begin : gen_positive
    assign magnitude = {1'b0, larger_mantissa} + {1'b0, aligned};
    assign sum_sign = 1'b0;
  end else begin : gen_signed
    logic larger_sign;
    logic subtract;
    logic negative;
    logic [17:0] difference;
    logic [17:0] reverse;

    always_ff @(posedge clk) begin
      larger_sign <= a_larger ? a[27] : b[27];
      subtract <= a[27] ^ b[27];
    end

    // STAGE B: SIGNED SUM
    // Only equal exponents can give a negative difference, so both orders are formed.
    assign difference = {1'b0, larger_mantissa} - {1'b0, aligned};
    assign reverse = {1'b0, aligned} - {1'b0, larger_mantissa};
    assign negative = subtract & difference[17];
    assign magnitude = subtract ? (difference[17] ? reverse : difference) : {1'b0, larger_mantissa} + {1'b0, aligned};

    always_ff @(posedge clk) begin
      sum_sign <= larger_sign ^ negative;
    end
  end

  // STAGE B: NORMALIZE
  efa_fix_to_float #(
    .WIDTH(18),
    .OFFSET(-16)
  ) u_normalize (
    .magnitude(magnitude),
    .sign(1'b0),
    .result(normalized)
  );

  always_ff @(posedge clk) begin
    sum_exponent <= larger_exponent + normalized[26:17];
    sum_mantissa <= normalized[16:0];
  end

  assign sum = {sum_sign, sum_exponent, sum_mantissa};

endmodule
