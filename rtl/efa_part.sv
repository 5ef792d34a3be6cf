// One partition of the force array: N_I i-particles against the broadcast j-particles.
module efa_part
  import efa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bc_valid,
  input  logic [2:0]              bc_op,
  input  logic [7:0]              bc_addr,
  input  logic [BC_DATA_BITS-1:0] bc_data,
  output logic                    res_valid,
  output logic [RES_BITS-1:0]     res_data,
  output logic                    busy,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_WIDTH = $clog2(N_I);
  localparam int TERM_STAGE = 18;              // last stage of efa_merge

  if (ACC_STAGE != TERM_STAGE + 1) begin : gen_stage_check
    $error("ACC_STAGE must follow the merge's last stage");
  end

  // The bank address path below is built by hand for the SRAMs in stage 3.
  if (SRAM_STAGE != 3) begin : gen_sram_stage_check
    $error("the bank address path is built for SRAM_STAGE = 3");
  end

  if (N_I < 2 || N_I > 8) begin : gen_slot_check
    $error("N_I must lie in 2 to 8");
  end

  logic gated_clk;
  logic clock_enable;
  logic [BC_DATA_BITS-1:0] port_data;
  logic [7:0] port_addr;
  logic start;
  logic load;
  logic j_particle;
  logic held;
  logic [ACC_STAGE-1:1] start_stage;
  logic [SLOT_WIDTH-1:0] stage_slot;
  logic sram_pair;
  logic sram_table;
  logic sram_bist_write;
  logic sram_bist_read;
  logic accumulate;
  logic clear;
  logic [7:0] bank_mismatch;
  logic status_copy;
  logic [7:0] fail;
  logic [7:0] status_lane;
  logic [RES_BITS-1:0] drain_data;

  // Scan stitching replaces the scan outputs after synthesis.
  assign scan_out = '0;

  // CONTROL AND CLOCK GATE
  efa_part_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .clock_enable(clock_enable),
    .port_data(port_data),
    .port_addr(port_addr),
    .start(start),
    .load(load),
    .j_particle(j_particle),
    .held(held),
    .start_stage(start_stage),
    .stage_slot(stage_slot),
    .sram_pair(sram_pair),
    .sram_table(sram_table),
    .sram_bist_write(sram_bist_write),
    .sram_bist_read(sram_bist_read),
    .accumulate(accumulate),
    .clear(clear),
    .bank_mismatch(bank_mismatch),
    .status_copy(status_copy),
    .fail(fail),
    .status_lane(status_lane),
    .drain_data(drain_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .busy(busy)
  );

  efa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // BATCH CONFIGURATION
  // A start takes its eps^2 and scale along the pipeline, so that pairs of the previous
  // batch still in flight keep theirs.
  localparam int SOFTENING_STAGE = 5;          // first stage of the softening sum
  localparam int SCALE_STAGE = TERM_STAGE;

  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] softening_value;
  // verilator lint_on UNUSEDSIGNAL
  logic [26:0] softening_next;
  logic [26:0] softening;
  logic [5:0] scale_next;
  logic signed [5:0] scale;

  efa_fix_to_float #(
    .WIDTH(32),
    .OFFSET(-40)
  ) u_softening (
    .magnitude(port_data[31:0]),
    .sign(1'b0),
    .result(softening_value)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      softening_next <= softening_value[26:0];
      scale_next <= port_data[37:32];
    end
    if (start_stage[SOFTENING_STAGE-1]) begin
      softening <= softening_next;
    end
    if (start_stage[SCALE_STAGE-1]) begin
      scale <= scale_next;
    end
  end

  // STAGE 1: DIFFERENCE, MASS, SLOT AND MEMORY OPERATION
  // Mass and displacement exponents lie in -32 to -1, so their five low bits travel.
  logic [31:0] displacement_1 [3];
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] mass_value;
  // verilator lint_on UNUSEDSIGNAL
  logic [21:0] mass_1;
  logic [21:0] mass_13;
  logic [SLOT_WIDTH-1:0] slot_3;
  logic [7:0] lane_4;
  logic [7:0] lane_accumulate;
  logic [SLOT_WIDTH-1:0] slot_accumulate;
  logic [74:0] memory_1;                       // {address, bank, data}
  logic [74:0] memory_2;

  efa_difference u_difference (
    .clk(gated_clk),
    .load(load),
    .load_slot(port_addr[SLOT_WIDTH-1:0]),
    .coordinates(port_data[95:0]),
    .j_particle(j_particle),
    .held(held),
    .pair_slot(stage_slot),
    .displacement(displacement_1)
  );

  efa_fix_to_float #(
    .WIDTH(32),
    .OFFSET(-32)
  ) u_mass_float (
    .magnitude(port_data[127:96]),
    .sign(1'b0),
    .result(mass_value)
  );

  // The mass register holds through the later slots of a j.
  always_ff @(posedge gated_clk) begin
    if (j_particle) begin
      mass_1 <= {mass_value[21:17], mass_value[16:0]};
    end
    memory_1 <= {port_addr, port_data[66:0]};
    memory_2 <= memory_1;
  end

  efa_part_delay #(
    .WIDTH(22),
    .DEPTH(12)
  ) u_mass_delay (
    .clk(gated_clk),
    .in(mass_1),
    .out(mass_13)
  );

  // SLOT LANE
  // From stage 4 on, a status drain carries its copy of the BIST fail bits in the lane.
  efa_part_delay #(
    .WIDTH(SLOT_WIDTH),
    .DEPTH(SRAM_STAGE)
  ) u_slot_delay (
    .clk(gated_clk),
    .in(stage_slot),
    .out(slot_3)
  );

  assign lane_4 = status_copy ? fail : 8'(slot_3);

  efa_part_delay #(
    .WIDTH(8),
    .DEPTH(ACC_STAGE - SRAM_STAGE - 1)
  ) u_lane_delay (
    .clk(gated_clk),
    .in(lane_4),
    .out(lane_accumulate)
  );

  assign slot_accumulate = lane_accumulate[SLOT_WIDTH-1:0];
  assign status_lane = lane_accumulate;

  // STAGE 2: FOLD, CELL, WEIGHT AND FIXED TO FLOAT
  logic [27:0] displacement_2 [3];
  logic [3:0] cell_2 [3];
  logic [16:0] weight_2 [3];

  for (genvar k = 0; k < 3; k++) begin : gen_fold
    logic [31:0] magnitude;
    logic negative;
    logic [3:0] cell_index;
    logic [16:0] weight;
    logic [27:0] displacement_value;

    efa_fold_index u_fold (
      .displacement(displacement_1[k]),
      .magnitude(magnitude),
      .negative(negative),
      .cell_index(cell_index),
      .weight(weight)
    );

    efa_fix_to_float #(
      .WIDTH(32),
      .OFFSET(-32)
    ) u_float (
      .magnitude(magnitude),
      .sign(negative),
      .result(displacement_value)
    );

    always_ff @(posedge gated_clk) begin
      displacement_2[k] <= displacement_value;
      cell_2[k] <= cell_index;
      weight_2[k] <= weight;
    end
  end

  // STAGE 3: BANK ADDRESSES AT THE SRAM PINS
  logic [7:0] word [8];
  logic [63:0] write_data;
  logic [2:0] parity_3;
  logic [63:0] expected_3;
  logic [63:0] read_data [8];

  efa_bank_address u_bank_address (
    .cell_x(cell_2[0]),
    .cell_y(cell_2[1]),
    .cell_z(cell_2[2]),
    .word(word)
  );

  // Table writes carry bits 47:0 of the word, and bits 63:48 are written as zero.
  assign write_data = sram_table ? {16'h0, memory_2[47:0]} : memory_2[63:0];

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic selected;

    assign selected = sram_table & (memory_2[66:64] == 3'(b));

    efa_sram u_bank (
      .clk(gated_clk),
      .chip_enable(sram_pair | sram_bist_write | sram_bist_read | selected),
      .write_enable(sram_bist_write | selected),
      .address(sram_pair ? word[b] : memory_2[74:67]),
      .write_data(write_data),
      .read_data(read_data[b])
    );
  end

  always_ff @(posedge gated_clk) begin
    parity_3 <= {cell_2[2][0], cell_2[1][0], cell_2[0][0]};
    expected_3 <= memory_2[63:0];
  end

  // STAGE 4: STEERING TO THE CORNER REGISTERS AND BIST COMPARE
  logic [47:0] bank_value [8];
  logic [47:0] corner [8];
  logic [47:0] corner_4 [8];

  for (genvar b = 0; b < 8; b++) begin : gen_read
    assign bank_value[b] = read_data[b][47:0];
    assign bank_mismatch[b] = read_data[b] != expected_3;
  end

  efa_steering #(
    .WIDTH(48)
  ) u_steering (
    .bank(bank_value),
    .parity(parity_3),
    .corner(corner)
  );

  always_ff @(posedge gated_clk) begin
    corner_4 <= corner;
  end

  // STAGES 5 TO 10: INTERPOLATION
  logic [16:0] weight_3 [3];
  logic [15:0] interpolated_10 [3];

  always_ff @(posedge gated_clk) begin
    weight_3 <= weight_2;
  end

  efa_interpolator u_interpolator (
    .clk(gated_clk),
    .corner(corner_4),
    .weight_x(weight_3[0]),
    .weight_y(weight_3[1]),
    .weight_z(weight_3[2]),
    .value(interpolated_10)
  );

  // STAGES 11 TO 13: SIGN RESTORE AND FIXED TO FLOAT
  // The displacement signs come from the Newtonian branch's delay line.
  logic negative_11 [3];
  logic [27:0] correction_13 [3];

  for (genvar k = 0; k < 3; k++) begin : gen_restore
    logic negative_12;
    logic [15:0] interpolated_12;
    logic [27:0] correction;

    always_ff @(posedge gated_clk) begin
      negative_12 <= negative_11[k];
    end

    efa_part_delay #(
      .WIDTH(16),
      .DEPTH(2)
    ) u_value_delay (
      .clk(gated_clk),
      .in(interpolated_10[k]),
      .out(interpolated_12)
    );

    efa_sign_restore u_sign_restore (
      .value(interpolated_12),
      .negative(negative_12),
      .result(correction)
    );

    always_ff @(posedge gated_clk) begin
      correction_13[k] <= correction;
    end
  end

  // STAGES 3 TO 13: NEWTONIAN BRANCH
  logic [27:0] force_13 [3];

  efa_newtonian u_newtonian (
    .clk(gated_clk),
    .displacement(displacement_2),
    .softening({1'b0, softening}),
    .force_term(force_13),
    .negative(negative_11)
  );

  // STAGES 14 TO 18: MERGE
  logic [39:0] term_18 [3];
  logic saturated_18 [3];

  efa_merge u_merge (
    .clk(gated_clk),
    .force_term(force_13),
    .correction(correction_13),
    .mass({1'b0, 5'b11111, mass_13}),
    .scale(scale),
    .term(term_18),
    .saturated(saturated_18)
  );

  // ACCUMULATE STAGE
  efa_accumulator u_accumulator (
    .clk(gated_clk),
    .clear(clear),
    .add(accumulate),
    .slot(slot_accumulate),
    .term(term_18),
    .saturated(saturated_18),
    .drain_data(drain_data)
  );

endmodule
