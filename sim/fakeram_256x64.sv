// Simulation model of the 256 x 64 SRAM macro with plain write semantics.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] stuck_at_one;
  string fault_list;
  string fault_suffix;
  int first;
  string path;

  // Escaped names lose their backslash and closing space, and each level its u_ prefix.
  function automatic string plain_path(string name);
    string plain;
    plain = "";
    for (int n = 0; n < name.len(); n++) begin
      if (name[n] == "\\" || name[n] == " ") begin
        continue;
      end
      if ((plain.len() == 0 || plain[plain.len() - 1] == ".") && n + 1 < name.len() && name[n] == "u" &&
          name[n + 1] == "_") begin
        n++;
        continue;
      end
      plain = {plain, name.substr(n, n)};
    end
    return plain;
  endfunction

  // TEST FAULT
  // With +sram_fault=SUFFIX, the instance whose path ends in SUFFIX reads bit 7 as 1. SUFFIX may
  // be a comma-separated list, and a suffix such as u_ram names every instance.
  // Declarations stay outside the initial block, so that %m names the instance.
  // A flattened netlist names the instance with an escaped identifier, which %m may print with
  // its backslash and closing space, and may add a u_ prefix to it; path and suffixes are
  // compared in a plain form without them.
  initial begin
    stuck_at_one = '0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      first = 0;
      for (int n = 0; n <= fault_list.len(); n++) begin
        if (n == fault_list.len() || fault_list[n] == ",") begin
          fault_suffix = (n > first) ? plain_path(fault_list.substr(first, n - 1)) : "";
          first = n + 1;
          if (fault_suffix.len() > 0 && fault_suffix.len() <= path.len() &&
              path.substr(path.len() - fault_suffix.len(), path.len() - 1) == fault_suffix) begin
            stuck_at_one = 64'h80;
          end
        end
      end
      if (stuck_at_one != '0) begin
        $display("fakeram_256x64: bit 7 stuck at 1 in %m");
      end
    end
  end

  // READ AND WRITE
  // A read in the cycle of a write returns the old word; rd_out holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | stuck_at_one;
    end
  end

endmodule
