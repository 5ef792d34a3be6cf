// Normalizes a magnitude and its sign into the reduced-precision float.
module efa_fix_to_float #(
  parameter int WIDTH = 32,
  parameter int OFFSET = 0                     // value is magnitude * 2^OFFSET
) (
  input  logic [WIDTH-1:0] magnitude,
  input  logic             sign,
  output logic [27:0]      result              // {sign, exponent[9:0], mantissa[16:0]}
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] level [LEVELS+1];
  logic [LEVELS-1:0] leading_zeros;
  // verilator lint_off UNUSEDSIGNAL
  logic [PADDED+16:0] extended;
  // verilator lint_on UNUSEDSIGNAL

  // LEADING-ZERO NORMALIZE
  assign level[0] = PADDED'(magnitude);

  for (genvar i = 0; i < LEVELS; i++) begin : gen_level
    localparam int SHIFT = 1 << (LEVELS - 1 - i);
    assign leading_zeros[LEVELS-1-i] = ~|level[i][PADDED-1 -: SHIFT];
    assign level[i+1] = leading_zeros[LEVELS-1-i] ? level[i] << SHIFT : level[i];
  end

  // FIELDS
  // A zero magnitude leaves a zero mantissa, which marks the float as zero.
  assign extended = {level[LEVELS], 17'b0};
  assign result[16:0] = extended[PADDED+16 -: 17];
  assign result[26:17] = 10'(OFFSET + PADDED - 1) - 10'(leading_zeros);
  assign result[27] = sign;

endmodule
