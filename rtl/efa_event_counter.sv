// Thirty-two bit event counter with the carry into the upper half looked ahead.
module efa_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  output logic [31:0] count
);

  logic lower_full;

  // Marks the lower half all ones, so the upper half needs no 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      lower_full <= 1'b0;
    end else if (event_in) begin
      count[15:0] <= count[15:0] + 1'b1;
      lower_full <= count[15:0] == 16'hfffe;
      if (lower_full)
        count[31:16] <= count[31:16] + 1'b1;
    end
  end

endmodule
