// Three-stage (s)^(-3/2) by table and linear interpolation.
module efa_rsqrt (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0] operand,                 // positive or zero
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0] result
);

  logic [19:0] table_base;
  logic [13:0] table_delta;
  logic [19:0] base;
  logic [13:0] delta;
  logic [9:0] fraction;
  logic [8:0] half;
  logic valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] slope;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0] base_product;
  logic [13:0] step;
  logic [9:0] exponent_offset;
  logic valid_product;
  logic [19:0] interpolated;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] normalized;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0] exponent;
  logic [16:0] mantissa;

  // STAGE 1: TABLE
  // Index is the exponent parity and six mantissa bits below the leading one.
  efa_rsqrt_table u_table (
    .index({operand[17], operand[15:10]}),
    .base(table_base),
    .delta(table_delta)
  );

  always_ff @(posedge clk) begin
    base <= table_base;
    delta <= table_delta;
    fraction <= operand[9:0];
    half <= operand[26:18];
    valid <= operand[16];
  end

  // STAGE 2: SLOPE TIMES FRACTION
  assign slope = delta * fraction;

  always_ff @(posedge clk) begin
    base_product <= base;
    step <= slope[23:10];
    exponent_offset <= 10'd0 - 10'($signed(half)) - 10'($signed({half, 1'b0}));
    valid_product <= valid;
  end

  // STAGE 3: SUBTRACT AND NORMALIZE
  assign interpolated = base_product - 20'(step);

  efa_fix_to_float #(
    .WIDTH(20),
    .OFFSET(-19)
  ) u_normalize (
    .magnitude(interpolated),
    .sign(1'b0),
    .result(normalized)
  );

  always_ff @(posedge clk) begin
    exponent <= normalized[26:17] + exponent_offset;
    mantissa <= valid_product ? normalized[16:0] : 17'd0;
  end

  assign result = {1'b0, exponent, mantissa};

endmodule
