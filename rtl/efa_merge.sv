// Newtonian plus correction, times the mass, to accumulator fixed point.
module efa_merge (
  input  logic              clk,
  input  logic       [27:0] force_term [3],    // stage 13
  input  logic       [27:0] correction [3],    // stage 13
  input  logic       [27:0] mass,              // stage 13
  input  logic signed [5:0] scale,             // S of the batch
  output logic       [39:0] term [3],          // stage 18, {sign, magnitude xor sign}
  output logic              saturated [3]      // stage 18
);

  logic [27:0] mass_late;

  // MASS DELAY TO THE PRODUCT
  efa_part_delay #(
    .WIDTH(28),
    .DEPTH(2)
  ) u_mass (
    .clk(clk),
    .in(mass),
    .out(mass_late)
  );

  for (genvar k = 0; k < 3; k++) begin : gen_component
    logic [27:0] total;
    logic [27:0] product;
    logic signed [10:0] shift;
    // verilator lint_off UNUSEDSIGNAL
    logic [55:0] shifted;
    // verilator lint_on UNUSEDSIGNAL
    logic [38:0] magnitude;
    logic overflow;

    // SUM, stages 14 and 15
    efa_float_add u_add (
      .clk(clk),
      .a(force_term[k]),
      .b(correction[k]),
      .sum(total)
    );

    // TIMES MASS, stages 16 and 17
    efa_float_mul u_mass (
      .clk(clk),
      .a(total),
      .b(mass_late),
      .product(product)
    );

    // TO FIXED POINT, stage 18
    // The mantissa is shifted with 17 fraction bits so that a right shift truncates.
    assign shift = 11'($signed(product[26:17])) + 11'(scale);
    assign overflow = shift >= 11'sd23;
    assign shifted = 56'(product[16:0]) << 6'(shift + 11'sd17);

    always_comb begin
      if (shift < -11'sd17) begin
        magnitude = 39'd0;
      end else if (overflow) begin
        magnitude = {39{product[16]}};
      end else begin
        magnitude = shifted[55:17];
      end
    end

    always_ff @(posedge clk) begin
      term[k] <= {product[27], magnitude ^ {39{product[27]}}};
      saturated[k] <= overflow & product[16];
    end
  end

endmodule
