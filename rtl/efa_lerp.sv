// Two-stage linear interpolation low + (((high - low) * weight) >> 16).
module efa_lerp (
  input  logic               clk,
  input  logic signed [15:0] low,
  input  logic signed [15:0] high,
  input  logic        [16:0] weight,           // 0 to 65536
  output logic signed [15:0] result
);

  logic signed [16:0] difference;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] product_low;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [24:0] partial_high;
  logic signed [16:0] partial_low;
  logic signed [15:0] base;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] total;
  // verilator lint_on UNUSEDSIGNAL

  // STAGE A: DIFFERENCE AND PARTIAL PRODUCTS
  // A weight of 65536 has zero low bits, so both products vanish and the base becomes high.
  // Bits 7:0 of the low partial product never carry into the result.
  assign difference = 17'(high) - 17'(low);
  assign product_low = difference * $signed({1'b0, weight[7:0]});

  always_ff @(posedge clk) begin
    partial_high <= 25'(difference * $signed({1'b0, weight[15:8]}));
    partial_low <= product_low[24:8];
    base <= weight[16] ? high : low;
  end

  // STAGE B: SUM
  assign total = 26'($signed({base, 8'b0})) + 26'(partial_high) + 26'(partial_low);

  always_ff @(posedge clk) begin
    result <= total[23:8];
  end

endmodule
