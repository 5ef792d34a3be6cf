// Port registers, operation decode, slot sequencing and stage valid bits of a partition.
module efa_part_control
  import efa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bc_valid,
  input  logic [2:0]              bc_op,
  input  logic [7:0]              bc_addr,
  input  logic [BC_DATA_BITS-1:0] bc_data,
  output logic                    clock_enable,
  output logic [BC_DATA_BITS-1:0] port_data,
  output logic [7:0]              port_addr,
  output logic                    start,              // start in the port register
  output logic                    load,
  output logic                    j_particle,         // j in the port register
  output logic                    held,               // later slots of the held j
  output logic [ACC_STAGE-1:1]    start_stage,        // start in each stage
  output logic [$clog2(N_I)-1:0]  stage_slot,         // slot entering stage 1
  output logic                    sram_pair,          // pair in stage 3
  output logic                    sram_table,         // table write in stage 3
  output logic                    sram_bist_write,    // BIST write in stage 3
  output logic                    sram_bist_read,     // BIST read in stage 3
  output logic                    accumulate,         // pair in the accumulate stage
  output logic                    clear,              // start in the accumulate stage, or reset
  input  logic [7:0]              bank_mismatch,      // stage 4
  output logic                    status_copy,        // status drain in stage 4
  output logic [7:0]              fail,
  input  logic [7:0]              status_lane,        // status drain's copy in the accumulate stage
  input  logic [RES_BITS-1:0]     drain_data,
  output logic                    res_valid,
  output logic [RES_BITS-1:0]     res_data,
  output logic                    busy
);

  localparam int SLOT_WIDTH = $clog2(N_I);

  logic reset;                                        // registered rst_n
  logic port_valid;
  logic [2:0] port_op;
  logic operation;
  logic drain;
  logic sequence_active;
  logic [SLOT_WIDTH-1:0] sequence_slot;
  logic [SLOT_WIDTH-1:0] pair_slot;
  logic pair;
  logic [N_I-1:0] loaded;
  logic [ACC_STAGE-1:1] pair_valid;
  logic [ACC_STAGE-1:1] start_valid;
  logic [ACC_STAGE:1] drain_valid;
  logic [ACC_STAGE:1] status_valid;
  logic [SRAM_STAGE-1:1] table_valid;
  logic [SRAM_STAGE-1:1] bist_write_valid;
  logic [SRAM_STAGE:1] bist_read_valid;
  logic [SRAM_STAGE:1] bist_clear_valid;
  logic [7:0] status;
  logic in_flight;
  logic pending;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    port_valid <= bc_valid;
    port_op <= bc_op;
    port_addr <= bc_addr;
    port_data <= bc_data;
  end

  // OPERATION DECODE
  assign operation = port_valid & ~reset;
  assign start = operation & (port_op == OP_START);
  assign load = operation & (port_op == OP_LOAD) & ({1'b0, port_addr[2:0]} < 4'(N_I));
  assign j_particle = operation & (port_op == OP_J);
  assign drain = operation & (port_op == OP_DRAIN);

  // SLOT SEQUENCING
  // Pairs of slots that are not loaded are dropped here.
  assign pair_slot = sequence_active ? sequence_slot : '0;
  assign pair = (j_particle | sequence_active) & loaded[pair_slot];
  assign stage_slot = drain ? port_addr[SLOT_WIDTH-1:0] : pair_slot;
  assign held = sequence_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
    end else if (j_particle) begin
      sequence_active <= 1'b1;
    end else if (sequence_active) begin
      sequence_active <= sequence_slot != SLOT_WIDTH'(N_I - 1);
    end
    if (j_particle) begin
      sequence_slot <= SLOT_WIDTH'(1);
    end else begin
      sequence_slot <= sequence_slot + SLOT_WIDTH'(1);
    end
  end

  // SLOT-LOADED FLAGS
  always_ff @(posedge clk) begin
    if (reset || start) begin
      loaded <= '0;
    end else if (load) begin
      loaded[port_addr[SLOT_WIDTH-1:0]] <= 1'b1;
    end
  end

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
      start_valid <= '0;
      drain_valid <= '0;
      status_valid <= '0;
      table_valid <= '0;
      bist_write_valid <= '0;
      bist_read_valid <= '0;
      bist_clear_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[ACC_STAGE-2:1], pair};
      start_valid <= {start_valid[ACC_STAGE-2:1], start};
      drain_valid <= {drain_valid[ACC_STAGE-1:1], drain & ~port_addr[7]};
      status_valid <= {status_valid[ACC_STAGE-1:1], drain & port_addr[7]};
      table_valid <= {table_valid[SRAM_STAGE-2:1], operation & (port_op == OP_TABLE)};
      bist_write_valid <= {bist_write_valid[SRAM_STAGE-2:1], operation & (port_op == OP_BIST_WRITE)};
      bist_read_valid <= {bist_read_valid[SRAM_STAGE-1:1], operation & (port_op == OP_BIST_READ)};
      bist_clear_valid <= {bist_clear_valid[SRAM_STAGE-1:1], operation & (port_op == OP_BIST_CLEAR)};
    end
  end

  assign sram_pair = pair_valid[SRAM_STAGE-1];
  assign sram_table = table_valid[SRAM_STAGE-1];
  assign sram_bist_write = bist_write_valid[SRAM_STAGE-1];
  assign sram_bist_read = bist_read_valid[SRAM_STAGE-1];
  assign start_stage = start_valid;
  assign accumulate = pair_valid[ACC_STAGE-1];
  assign clear = reset | start_valid[ACC_STAGE-1];

  // BIST FAIL BITS
  // Reads and clears act in stage 4, in the order they were issued. A status drain takes
  // its copy there and carries it in the slot lane, so that later reads and clears do not
  // reach its result.
  assign status_copy = status_valid[SRAM_STAGE];

  always_ff @(posedge clk) begin
    if (reset || bist_clear_valid[SRAM_STAGE]) begin
      fail <= '0;
    end else if (bist_read_valid[SRAM_STAGE]) begin
      fail <= fail | bank_mismatch;
    end
    if (status_valid[ACC_STAGE-1]) begin
      status <= status_lane;
    end
  end

  // CLOCK ENABLE
  // Every register behind the gate that must capture this cycle is covered, and every
  // term is known once reset has been sampled.
  assign in_flight = |{pair_valid[ACC_STAGE-1:1], start_valid[ACC_STAGE-1:1], drain_valid[ACC_STAGE-1:1],
                       status_valid[ACC_STAGE-2:1], table_valid, bist_write_valid,
                       bist_read_valid[SRAM_STAGE-1:1]};
  assign clock_enable = reset | (operation & ((port_op != OP_J) | (|loaded))) | pair | in_flight;

  // RESULT AND BUSY
  assign pending = |{pair_valid, start_valid, drain_valid, status_valid, table_valid, bist_write_valid,
                     bist_read_valid, bist_clear_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_data <= '0;
      busy <= 1'b0;
    end else begin
      res_valid <= drain_valid[ACC_STAGE] | status_valid[ACC_STAGE];
      if (status_valid[ACC_STAGE]) begin
        res_data <= RES_BITS'(status);
      end else if (drain_valid[ACC_STAGE]) begin
        res_data <= drain_data;
      end else begin
        res_data <= '0;
      end
      busy <= operation | sequence_active | pending;
    end
  end

endmodule
