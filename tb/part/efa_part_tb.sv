// Self-checking partition testbench for busy and the start's clear, one run for each +test value.
module efa_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import efa_pkg::*;

  // CLOCK AND RESET
  real period_ns = 0.941;
  int period_ps;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic bc_valid = 1'b0;
  logic [2:0] bc_op = OP_START;
  logic [7:0] bc_addr = '0;
  logic [BC_DATA_BITS-1:0] bc_data = '0;
  logic res_valid;
  logic [RES_BITS-1:0] res_data;
  logic busy;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  efa_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .busy(busy),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({PART_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // TRACES
  // Entry N holds the outputs as registered at rising edge N, sampled at the falling edge after it.
  localparam int MAX_CYCLES = 4096;

  int cycle = 0;
  bit busy_trace [MAX_CYCLES];
  bit valid_trace [MAX_CYCLES];
  logic [RES_BITS-1:0] data_trace [MAX_CYCLES];
  bit result_expected [MAX_CYCLES];
  bit checking = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle < MAX_CYCLES) begin
      busy_trace[cycle] = (busy === 1'b1);
      valid_trace[cycle] = (res_valid === 1'b1);
      data_trace[cycle] = res_data;
    end
    if (checking && $isunknown({busy, res_valid})) begin
      fail($sformatf("busy %b, res_valid %b", busy, res_valid));
    end
  end

  // OPERATIONS
  // Called at a falling edge. Returns the rising edge at which the port register took the operation.
  task automatic issue(input logic [2:0] op, input logic [7:0] addr, input logic [BC_DATA_BITS-1:0] data,
                       output int taken);
    bc_valid = 1'b1;
    bc_op = op;
    bc_addr = addr;
    bc_data = data;
    @(negedge clk);
    taken = cycle;
    bc_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(4);
    checking = 1;
  endtask

  function automatic logic [BC_DATA_BITS-1:0] start_data(logic [31:0] eps2, logic [5:0] scale);
    return {90'h0, scale, eps2};
  endfunction

  function automatic logic [BC_DATA_BITS-1:0] particle(logic [31:0] mass, logic [31:0] z, logic [31:0] y,
                                                      logic [31:0] x);
    return {mass, z, y, x};
  endfunction

  // A j holds the port for N_I cycles.
  task automatic send_j(input logic [BC_DATA_BITS-1:0] data);
    int taken;
    issue(OP_J, 8'h0, data, taken);
    idle(N_I - 1);
  endtask

  task automatic drain(input int slot, output int taken);
    issue(OP_DRAIN, 8'(slot), '0, taken);
    result_expected[taken + RES_LATENCY] = 1'b1;
  endtask

  // Waits for the result of a drain taken at edge `taken`.
  task automatic result_of(input int taken, input string name, output logic [RES_BITS-1:0] data);
    while (cycle <= taken + RES_LATENCY) begin
      @(negedge clk);
    end
    data = data_trace[taken + RES_LATENCY];
    if (!valid_trace[taken + RES_LATENCY]) begin
      fail($sformatf("%s: no res_valid %0d edges after the drain", name, RES_LATENCY));
    end
  endtask

  // BUSY WINDOW
  // busy is the registered OR of the port register's operation and every stage's valid bit, so an
  // operation alone whose last stage is `last` keeps busy high from edge T + 1 through T + last.
  task automatic check_busy(input string name, input int taken, input int last);
    bit expected;
    while (cycle <= taken + last + 4) begin
      @(negedge clk);
    end
    for (int c = taken; c <= taken + last + 4; c++) begin
      expected = (c >= taken + 1) && (c <= taken + last);
      if (busy_trace[c] != expected) begin
        fail($sformatf("%s taken at edge %0d: busy %0d after edge %0d, expected %0d (high through edge %0d)", name,
                       taken, busy_trace[c], c, expected, taken + last));
      end
    end
  endtask

  // CASE: BUSY
  task automatic test_busy();
    int taken;
    power_up();
    idle(4);
    if (busy !== 1'b0) begin
      fail("busy high in an idle partition after reset");
    end

    // Loads are taken in stage 1, with no later stage.
    issue(OP_LOAD, 8'd0, particle(32'h0, 32'h4000_0000, 32'h2000_0000, 32'h1000_0000), taken);
    check_busy("load of slot 0", taken, 1);
    issue(OP_LOAD, 8'd1, particle(32'h0, 32'h0800_0000, 32'h7000_0000, 32'h3000_0000), taken);
    check_busy("load of slot 1", taken, 1);

    issue(OP_TABLE, 8'd5, {61'h0, 3'd2, 16'h0, 48'h0003_0002_0001}, taken);
    check_busy("table write", taken, SRAM_STAGE);
    issue(OP_BIST_WRITE, 8'd6, {64'h0, 64'h0123_4567_89AB_CDEF}, taken);
    check_busy("BIST write", taken, SRAM_STAGE);
    issue(OP_BIST_READ, 8'd6, {64'h0, 64'h0123_4567_89AB_CDEF}, taken);
    check_busy("BIST read", taken, SRAM_STAGE + 1);
    issue(OP_BIST_CLEAR, 8'd0, '0, taken);
    check_busy("BIST clear", taken, SRAM_STAGE + 1);
    issue(OP_DRAIN, 8'h80, '0, taken);
    result_expected[taken + RES_LATENCY] = 1'b1;
    check_busy("BIST status drain", taken, RES_LATENCY);

    // The start clears the slot-loaded flags, so the j below runs on fresh loads.
    issue(OP_START, 8'd0, start_data(32'd4096, 6'd0), taken);
    check_busy("start", taken, ACC_STAGE);
    issue(OP_LOAD, 8'd0, particle(32'h0, 32'h4000_0000, 32'h2000_0000, 32'h1000_0000), taken);
    check_busy("load of slot 0 after the start", taken, 1);
    issue(OP_LOAD, 8'd1, particle(32'h0, 32'h0800_0000, 32'h7000_0000, 32'h3000_0000), taken);
    check_busy("load of slot 1 after the start", taken, 1);
    issue(OP_J, 8'd0, particle(32'h1000_0000, 32'h5000_0000, 32'h6000_0000, 32'h2000_0000), taken);
    check_busy("j with every slot loaded", taken, ACC_STAGE + N_I - 1);
    drain(1, taken);
    check_busy("drain of slot 1", taken, RES_LATENCY);
  endtask

  // CASE: START CLEARS
  task automatic load_batch(input logic [31:0] eps2, input logic [5:0] scale);
    int taken;
    issue(OP_START, 8'd0, start_data(eps2, scale), taken);
    issue(OP_LOAD, 8'd0, particle(32'h0, 32'h4000_0000, 32'h2000_0000, 32'h1000_0000), taken);
    issue(OP_LOAD, 8'd1, particle(32'h0, 32'hF000_0000, 32'h9000_0000, 32'h6000_0000), taken);
  endtask

  task automatic drain_both(input string name, output logic [RES_BITS-1:0] result [N_I]);
    int taken [N_I];
    for (int slot = 0; slot < N_I; slot++) begin
      drain(slot, taken[slot]);
    end
    for (int slot = 0; slot < N_I; slot++) begin
      result_of(taken[slot], $sformatf("%s, slot %0d", name, slot), result[slot]);
    end
  endtask

  task automatic test_start_clear();
    int taken;
    int drain_old [N_I];
    int drain_new [N_I];
    logic [RES_BITS-1:0] saturated [N_I];
    logic [RES_BITS-1:0] first [N_I];
    logic [RES_BITS-1:0] second [N_I];
    logic [RES_BITS-1:0] old_result;
    logic [RES_BITS-1:0] new_result;
    power_up();

    // Table of zeros, so that only the Newtonian term counts.
    for (int word = 0; word < 256; word++) begin
      issue(OP_BIST_WRITE, 8'(word), '0, taken);
    end
    idle(8);

    // A scale of 31 saturates every term of these pairs.
    load_batch(32'd0, 6'd31);
    send_j(particle(32'h8000_0000, 32'h2000_0000, 32'h6000_0000, 32'h5000_0000));
    idle(30);
    drain_both("saturated batch", saturated);
    for (int slot = 0; slot < N_I; slot++) begin
      if (saturated[slot][RES_BITS-1] !== 1'b1) begin
        fail($sformatf("saturated batch, slot %0d: sat clear in %h", slot, saturated[slot]));
      end
    end

    // Drains of the old batch, the start, and drains with no pair in between, in consecutive cycles.
    for (int slot = 0; slot < N_I; slot++) begin
      drain(slot, drain_old[slot]);
    end
    issue(OP_START, 8'd0, start_data(32'd65536, 6'd0), taken);
    for (int slot = 0; slot < N_I; slot++) begin
      drain(slot, drain_new[slot]);
    end
    for (int slot = 0; slot < N_I; slot++) begin
      result_of(drain_old[slot], $sformatf("drain before the start, slot %0d", slot), old_result);
      result_of(drain_new[slot], $sformatf("drain after the start, slot %0d", slot), new_result);
      if (old_result !== saturated[slot]) begin
        fail($sformatf("drain before the start, slot %0d: %h, expected the batch's %h", slot, old_result,
                       saturated[slot]));
      end
      if (new_result !== '0) begin
        fail($sformatf("drain after the start, slot %0d: %h, expected zero forces and sat clear", slot, new_result));
      end
    end

    // Two equal batches after it must return equal sums.
    load_batch(32'd65536, 6'd0);
    send_j(particle(32'h0100_0000, 32'h3000_0000, 32'h5000_0000, 32'h7000_0000));
    send_j(particle(32'h0200_0000, 32'hC000_0000, 32'h1000_0000, 32'hA000_0000));
    idle(30);
    drain_both("first of two equal batches", first);
    load_batch(32'd65536, 6'd0);
    send_j(particle(32'h0100_0000, 32'h3000_0000, 32'h5000_0000, 32'h7000_0000));
    send_j(particle(32'h0200_0000, 32'hC000_0000, 32'h1000_0000, 32'hA000_0000));
    idle(30);
    drain_both("second of two equal batches", second);
    for (int slot = 0; slot < N_I; slot++) begin
      $display("slot %0d: saturated batch %h, equal batches %h and %h", slot, saturated[slot], first[slot],
               second[slot]);
      if (first[slot][RES_BITS-2:0] == '0 || first[slot][RES_BITS-1] !== 1'b0) begin
        fail($sformatf("first of two equal batches, slot %0d: %h, expected a force without sat", slot, first[slot]));
      end
      if (second[slot] !== first[slot]) begin
        fail($sformatf("second of two equal batches, slot %0d: %h, expected %h", slot, second[slot], first[slot]));
      end
    end
  endtask

  // SEQUENCE
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "busy";
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    @(negedge clk);
    case (test_name)
      "busy": test_busy();
      "start_clear": test_start_clear();
      default: fail({"unknown test ", test_name});
    endcase
    idle(RES_LATENCY + 8);

    // Results come only for drains.
    for (int c = 0; c < cycle && c < MAX_CYCLES; c++) begin
      if (valid_trace[c] && !result_expected[c]) begin
        fail($sformatf("res_valid after edge %0d with no drain %0d edges before", c, RES_LATENCY));
      end
      if (!valid_trace[c] && result_expected[c]) begin
        fail($sformatf("no res_valid after edge %0d for the drain %0d edges before", c, RES_LATENCY));
      end
    end
    if (cycle >= MAX_CYCLES) begin
      fail("the run outgrew its traces");
    end

    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    fail("watchdog: the run did not end within 20 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
