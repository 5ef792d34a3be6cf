// Spine station of one partition column: broadcast register east, result merge west.
module efa_spine_station
  import efa_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                clk,
  input  logic                rst_n,              // carried from the west

  // BROADCAST FROM THE WEST
  input  logic                bc_valid,
  input  logic [2:0]          bc_target,
  input  logic [2:0]          bc_op,
  input  logic [7:0]          bc_addr,
  input  logic [BC_DATA_BITS-1:0]        bc_data,

  // BROADCAST TO THE EAST AND TO THE PARTITIONS
  output logic                east_valid,
  output logic [2:0]          east_target,
  output logic [2:0]          part_op,
  output logic [7:0]          part_addr,
  output logic [BC_DATA_BITS-1:0]        part_data,
  output logic                part_rst_n,
  output logic                lower_valid,
  output logic                upper_valid,

  // RESULTS AND BUSY FROM THE PARTITIONS
  input  logic                lower_res_valid,
  input  logic [RES_BITS-1:0] lower_res_data,
  input  logic                lower_busy,
  input  logic                upper_res_valid,
  input  logic [RES_BITS-1:0] upper_res_data,
  input  logic                upper_busy,

  // RESULTS AND BUSY FROM THE EAST, MERGED TO THE WEST
  input  logic                east_res_valid,
  input  logic [RES_BITS-1:0] east_res_data,
  input  logic                east_busy,
  output logic                west_res_valid,
  output logic [RES_BITS-1:0] west_res_data,
  output logic                west_busy
);

  localparam logic [2:0] LOWER = 3'(2 * COLUMN);
  localparam logic [2:0] UPPER = 3'(2 * COLUMN + 1);

  logic addressed;

  // Load and drain go to the target alone, every other operation to both.
  assign addressed = (bc_op == OP_LOAD) | (bc_op == OP_DRAIN);

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      east_valid <= bc_valid;
      lower_valid <= bc_valid & (~addressed | (bc_target == LOWER));
      upper_valid <= bc_valid & (~addressed | (bc_target == UPPER));
    end
    east_target <= bc_target;
    part_op <= bc_op;
    part_addr <= bc_addr;
    part_data <= bc_data;
    part_rst_n <= rst_n;
  end

  // RESULT MERGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_res_valid <= 1'b0;
      west_busy <= 1'b0;
    end else begin
      west_res_valid <= lower_res_valid | upper_res_valid | east_res_valid;
      west_busy <= lower_busy | upper_busy | east_busy;
    end
    west_res_data <= ({RES_BITS{lower_res_valid}} & lower_res_data)
                   | ({RES_BITS{upper_res_valid}} & upper_res_data)
                   | ({RES_BITS{east_res_valid}} & east_res_data);
  end

  // Drains are issued in partition order, so no two results may arrive together.
  // Checked only after eight cycles of reset. The start state can leave shorter runs
  // of reset in the chain from the west, before the reset has acted.
  // verilator lint_off PROCASSINIT
  logic [3:0] reset_cycles = '0;               // assertion only
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!reset_cycles[3]) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
    end else if (!reset_cycles[3]) begin
      reset_cycles <= '0;
    end else begin
      assert ($onehot0({lower_res_valid, upper_res_valid, east_res_valid}))
        else $error("results meet in the merge register of column %0d", COLUMN);
    end
  end

endmodule
