// Shared sizes, operation codes and latencies of the force array.
package efa_pkg;

  // ARRAY SIZE
  localparam int N_I = 2;                      // i-particles per partition
  localparam int N_PART = 8;
  localparam int N_COLUMN = N_PART / 2;
  localparam int N_PARTICLE = N_I * N_PART;
  localparam int SLOT_BITS = 3;

  // BROADCAST OPERATIONS
  localparam logic [2:0] OP_START = 3'd0;
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_J = 3'd2;
  localparam logic [2:0] OP_TABLE = 3'd3;
  localparam logic [2:0] OP_BIST_WRITE = 3'd4;
  localparam logic [2:0] OP_BIST_READ = 3'd5;
  localparam logic [2:0] OP_DRAIN = 3'd6;
  localparam logic [2:0] OP_BIST_CLEAR = 3'd7;

  // BUS WIDTHS
  localparam int BC_DATA_BITS = 128;
  localparam int RES_BITS = 121;               // {sat, fz, fy, fx}
  localparam int ACC_BITS = 40;
  localparam int PART_SCAN_CHAINS = 15;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = N_PART * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // PARTITION LATENCY
  // A drain captured in the port register at edge T is on res_valid in the cycle
  // after edge T + RES_LATENCY.
  localparam int ACC_STAGE = 19;
  localparam int RES_LATENCY = ACC_STAGE + 1;
  localparam int SRAM_STAGE = 3;               // address stage, taken by the SRAMs at edge T + SRAM_STAGE

  // TABLE
  localparam int GRID_POINTS = 11;
  localparam int BANK_WORDS = 216;

endpackage
