// Folds a displacement to its magnitude and finds its grid cell and weight.
module efa_fold_index (
  input  logic [31:0] displacement,            // signed, fraction of the box
  output logic [31:0] magnitude,               // 0 to 2^31
  output logic        negative,
  output logic [3:0]  cell_index,              // 0 to 9
  output logic [16:0] weight                   // 0 to 65536
);

  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] scaled;
  // verilator lint_on UNUSEDSIGNAL

  assign negative = displacement[31];
  assign magnitude = negative ? 32'd0 - displacement : displacement;

  // CELL AND WEIGHT
  // Only a magnitude of exactly 2^31 reaches cell 10, which is clamped to cell 9 with weight 1.0.
  assign scaled = {magnitude, 4'b0} + {2'b0, magnitude, 2'b0};
  assign cell_index = magnitude[31] ? 4'd9 : scaled[35:32];
  assign weight = magnitude[31] ? 17'h10000 : {1'b0, scaled[31:16]};

endmodule
