// Two-stage multiply of reduced-precision floats, truncating.
module efa_float_mul #(
  parameter bit POSITIVE = 1'b0                // product known non-negative
) (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0] a,
  input  logic [27:0] b,
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0] product
);

  logic [24:0] partial_high;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] partial_low_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0] partial_low;
  logic [9:0] exponent;
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] upper_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic product_sign;
  logic [9:0] product_exponent;
  logic [16:0] product_mantissa;

  // STAGE A: PARTIAL PRODUCTS
  // Bits 8:0 of the low partial product never carry into bit 9, so only its upper bits are kept.
  assign partial_low_full = a[16:0] * b[8:0];

  always_ff @(posedge clk) begin
    partial_high <= a[16:0] * b[16:9];
    partial_low <= partial_low_full[25:9];
    exponent <= a[26:17] + b[26:17];
  end

  if (POSITIVE) begin : gen_positive
    assign product_sign = 1'b0;
  end else begin : gen_signed
    logic sign;

    always_ff @(posedge clk) begin
      sign <= a[27] ^ b[27];
      product_sign <= sign;
    end
  end

  // STAGE B: SUM AND NORMALIZE
  // upper_sum is bits 33:9 of the mantissa product; a zero operand gives a zero mantissa.
  assign upper_sum = partial_high + 25'(partial_low);

  always_ff @(posedge clk) begin
    product_exponent <= exponent + 10'(upper_sum[24]);
    product_mantissa <= upper_sum[24] ? upper_sum[24:8] : upper_sum[23:7];
  end

  assign product = {product_sign, product_exponent, product_mantissa};

endmodule
