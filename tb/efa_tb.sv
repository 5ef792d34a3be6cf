// Self-checking top-level testbench of the force array, one run for each +test value.
module efa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import efa_pkg::*;
  import efa_tb_pkg::*;

  // CLOCK AND RESETS
  real period_ns = 0.941;
  int period_ps;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic trst_n = 1'b1;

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

  // Stimulus from the test changes at the falling edge; the drivers act at the rising edge.
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic s_valid;
  logic s_ready;
  logic [127:0] s_data;
  logic s_last;
  logic m_valid;
  logic m_ready;
  logic [127:0] m_data;
  logic m_last;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_phase;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  efa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .s_data(s_data),
    .s_last(s_last),
    .m_valid(m_valid),
    .m_ready(m_ready),
    .m_data(m_data),
    .m_last(m_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_phase(axi_phase),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  efa_tb_stream u_stream (
    .clk(clk),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .s_data(s_data),
    .s_last(s_last),
    .m_valid(m_valid),
    .m_ready(m_ready),
    .m_data(m_data),
    .m_last(m_last)
  );

  efa_tb_axi u_axi (
    .clk(clk),
    .axi_phase(axi_phase),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  efa_tb_jtag u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // The TAP reset clears the start toggle.
  always @(negedge trst_n) begin
    u_jtag.odd_starts = 0;
  end

  // PORT RULES
  bit phase_checked = 0;
  bit phase_hold_allowed = 0;          // axi_clk runs at the core rate while both resets act
  logic previous_phase = 1'b0;

  always @(posedge clk) begin
    if (phase_checked && !phase_hold_allowed && axi_phase === previous_phase) begin
      fail($sformatf("axi_phase %b in two cycles running", axi_phase));
    end
    previous_phase <= axi_phase;
  end

  always @(posedge clk) begin
    if (phase_checked && ($isunknown({s_ready, m_valid, axi_phase, axi_awready, axi_wready, axi_bvalid,
                                      axi_arready, axi_rvalid}))) begin
      fail("a control output of the block is unknown");
    end
  end

  // MODEL OF THE REGISTERS
  logic [31:0] model_eps2 = '0;
  logic [5:0] model_scale = '0;
  int model_point = 0;
  logic [31:0] model_xy = '0;
  bit model_table_valid = 0;
  bit model_bist_done = 0;
  bit model_bist_fail = 0;
  bit model_bist_refused = 0;
  bit model_sat = 0;
  bit model_overflow = 0;
  bit model_table_refused = 0;
  int model_batches = 0;
  int model_j = 0;
  logic [10:0] status_ignore = '0;     // sticky bits that the bench can't predict until cleared

  // RESULT STALL MONITOR
  // Every stall seen at the port sets the model of result_stall. A stall that meets a clearing write
  // of the bit or either reset may or may not be recorded, so it leaves the bit unknown instead.
  bit model_result_stall = 0;
  bit result_stall_clearing = 0;
  bit stall_in_clear = 0;
  int stall_cycles = 0;
  int last_stall_cycle = -1000;
  logic last_stall_phase = 1'b0;
  int core_reset_quiet = 0;            // last cycle that a core reset may still reach
  int axi_reset_quiet = 0;
  logic previous_axi_rst_n = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_quiet = int'(cycle) + 8;
    end
    if (!axi_rst_n) begin
      axi_reset_quiet = int'(cycle) + 8;
      model_result_stall = 0;
      if (previous_axi_rst_n) begin
        status_ignore[ST_RESULT_STALL] = 1'b0;
      end
    end
    previous_axi_rst_n = axi_rst_n;
    if (phase_checked && m_valid === 1'b1 && m_ready === 1'b0) begin
      stall_cycles++;
      last_stall_cycle = int'(cycle);
      last_stall_phase = axi_phase;
      if (result_stall_clearing) begin
        stall_in_clear = 1;
      end
      if (result_stall_clearing || int'(cycle) <= core_reset_quiet || int'(cycle) <= axi_reset_quiet) begin
        if (!model_result_stall) begin
          status_ignore[ST_RESULT_STALL] = 1'b1;
        end
      end else begin
        model_result_stall = 1;
        status_ignore[ST_RESULT_STALL] = 1'b0;
      end
    end
  end

  logic [47:0] table_words [GRID_POINTS**3];
  string test_name;
  string bench_scope;                  // the bench's own path, as an SRAM model sees it in %m
  int seed = 1;

  function automatic logic [10:0] status_model();
    logic [10:0] status;
    status = '0;
    status[ST_TABLE_VALID] = model_table_valid;
    status[ST_BIST_DONE] = model_bist_done;
    status[ST_BIST_FAIL] = model_bist_fail;
    status[ST_BIST_REFUSED] = model_bist_refused;
    status[ST_SAT] = model_sat;
    status[ST_OVERFLOW] = model_overflow;
    status[ST_TABLE_REFUSED] = model_table_refused;
    status[ST_RESULT_STALL] = model_result_stall;
    return status;
  endfunction

  // COMMON STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The resets fall at time 0; TRST is held across two TCK edges.
  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    u_stream.enabled = 1;
    u_axi.enabled = 1;
    wait_cycles(4);
    phase_checked = 1;
    wait (tck === 1'b1);
    wait (tck === 1'b0);
    wait (tck === 1'b1);
    wait (tck === 1'b0);
    trst_n = 1'b1;
    u_jtag.idle(2);
  endtask

  // A stall reaches STATUS at the next axi_clk edge, so the read waits a few cycles after the last one.
  task automatic wait_stall_recorded();
    while (int'(cycle) < last_stall_cycle + 8) begin
      @(negedge clk);
    end
  endtask

  task automatic check_status_idle(input string where);
    logic [31:0] data;
    logic [1:0] resp;
    wait_stall_recorded();
    u_axi.read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || (data[10:0] & ~status_ignore) !== (status_model() & ~status_ignore)) begin
      fail($sformatf("%s: STATUS %b response %0d, expected %b, ignoring %b", where, data[10:0], resp, status_model(),
                     status_ignore));
    end
  endtask

  task automatic check_counters(input string where);
    logic [31:0] batches;
    logic [31:0] particles;
    logic [1:0] resp_batches;
    logic [1:0] resp_particles;
    u_axi.read(ADDR_BATCH_COUNT, batches, resp_batches);
    u_axi.read(ADDR_J_COUNT, particles, resp_particles);
    if (resp_batches !== OKAY || batches !== 32'(model_batches)) begin
      fail($sformatf("%s: BATCH_COUNT %0d response %0d, expected %0d", where, batches, resp_batches, model_batches));
    end
    if (resp_particles !== OKAY || particles !== 32'(model_j)) begin
      fail($sformatf("%s: J_COUNT %0d response %0d, expected %0d", where, particles, resp_particles, model_j));
    end
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    if (bits[ST_RESULT_STALL]) begin
      result_stall_clearing = 1;
      stall_in_clear = int'(cycle) < last_stall_cycle + 8;
    end
    u_axi.write(ADDR_STATUS_CLEAR, bits, OKAY);
    if (bits[ST_BIST_DONE]) model_bist_done = 0;
    if (bits[ST_BIST_REFUSED]) model_bist_refused = 0;
    if (bits[ST_SAT]) model_sat = 0;
    if (bits[ST_OVERFLOW]) model_overflow = 0;
    if (bits[ST_TABLE_REFUSED]) model_table_refused = 0;
    status_ignore[9:0] = status_ignore[9:0] & ~bits[9:0];
    if (bits[ST_RESULT_STALL]) begin
      wait_cycles(4);
      result_stall_clearing = 0;
      model_result_stall = 0;
      status_ignore[ST_RESULT_STALL] = stall_in_clear;
    end
  endtask

  task automatic set_config(input logic [31:0] eps2, input logic [5:0] scale);
    if (eps2 !== model_eps2) begin
      u_axi.write(ADDR_EPS2, eps2, OKAY);
      model_eps2 = eps2;
    end
    if (scale !== model_scale) begin
      u_axi.write(ADDR_SCALE, {26'h0, scale}, OKAY);
      model_scale = scale;
    end
  endtask

  // TABLE LOADING
  task automatic read_table();
    string path;
    path = "tests/cases/table.hex";
    if (!file_exists(path)) begin
      fail({"table file missing: ", path});
      return;
    end
    $readmemh(path, table_words);
  endtask

  // Writes one point; the caller waits for the responses.
  task automatic post_point(input int index);
    int ticket;
    if (model_point != index) begin
      ticket = u_axi.post_write(ADDR_TABLE_POINT, point_register(index), OKAY);
    end
    model_xy = {table_words[index][31:16], table_words[index][15:0]};
    ticket = u_axi.post_write(ADDR_TABLE_XY, model_xy, OKAY);
    ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[index][47:32]}, OKAY);
    model_point = (index + 1) % (GRID_POINTS**3);
    if (index == GRID_POINTS**3 - 1) begin
      model_table_valid = 1;
    end
  endtask

  // Loads every point that the batches read, and the last point, which sets table_valid.
  task automatic load_needed(input efa_batch batches[$]);
    int count;
    int started;
    started = int'(cycle);
    foreach (needed[index]) begin
      needed[index] = 0;
    end
    foreach (batches[b]) begin
      mark_points(batches[b]);
    end
    needed[GRID_POINTS**3 - 1] = 1;
    count = 0;
    foreach (needed[index]) begin
      if (needed[index]) begin
        post_point(index);
        count++;
      end
    end
    u_axi.wait_writes();
    $display("table: %0d of %0d points loaded in %0d cycles", count, GRID_POINTS**3, int'(cycle) - started);
  endtask

  task automatic load_full();
    int started;
    started = int'(cycle);
    for (int index = 0; index < GRID_POINTS**3; index++) begin
      post_point(index);
    end
    u_axi.wait_writes();
    $display("table: all %0d points loaded in %0d cycles", GRID_POINTS**3, int'(cycle) - started);
  endtask

  // BATCHES
  task automatic wait_until_drained(input string where, input int limit);
    int deadline;
    deadline = int'(cycle) + limit;
    while (u_stream.expected.size() != 0 || u_stream.source_queue.size() != 0) begin
      @(negedge clk);
      if (int'(cycle) > deadline) begin
        fail($sformatf("%s: %0d results and %0d beats still pending after %0d cycles", where,
                       u_stream.expected.size(), u_stream.source_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_j_taken(input int count, input int limit);
    int deadline;
    deadline = int'(cycle) + limit;
    while (u_stream.j_taken < count) begin
      @(negedge clk);
      if (int'(cycle) > deadline) begin
        fail($sformatf("j-particle %0d not taken after %0d cycles", count, limit));
        return;
      end
    end
  endtask

  function automatic void push_results(efa_batch batch, bit check_force);
    foreach (batch.results[r]) begin
      u_stream.expected.push_back('{data: batch.results[r], last: (r == batch.results.size() - 1),
                                    check_force: check_force});
    end
  endfunction

  function automatic void push_i(efa_batch batch);
    foreach (batch.i_beats[n]) begin
      u_stream.source_queue.push_back('{data: batch.i_beats[n], last: (n == batch.n_i - 1), is_j: 1'b0,
                                        first: (n == 0)});
    end
  endfunction

  function automatic void push_j(efa_batch batch, int from, int to);
    for (int n = from; n < to; n++) begin
      u_stream.source_queue.push_back('{data: batch.j_beats[n], last: (n == batch.n_j - 1), is_j: 1'b1,
                                        first: 1'b0});
    end
  endfunction

  // Sticky bits and counters that a completed batch leaves.
  function automatic void count_batch(efa_batch batch, bit forces_known);
    model_batches++;
    model_j += batch.n_j;
    if (batch.n_i > N_PARTICLE) begin
      model_overflow = 1;
    end
    if (forces_known) begin
      foreach (batch.results[r]) begin
        if (batch.results[r][127]) begin
          model_sat = 1;
        end
      end
    end else begin
      status_ignore[ST_SAT] = 1'b1;
    end
  endfunction

  // Runs batches one after another; back to back, each is offered while the one before drains.
  task automatic run_batches(input efa_batch batches[$], input bit back_to_back);
    int first_before;
    foreach (batches[b]) begin
      if (!back_to_back || b == 0) begin
        wait_until_drained($sformatf("%s batch %0d", batches[b].source, batches[b].number), 200000);
      end else begin
        while (u_stream.first_taken <= first_before) begin
          @(negedge clk);
        end
      end
      first_before = u_stream.first_taken;
      set_config(batches[b].eps2, batches[b].scale);
      push_results(batches[b], 1);
      push_i(batches[b]);
      push_j(batches[b], 0, batches[b].n_j);
      count_batch(batches[b], 1);
    end
    wait_until_drained("batches", 200000);
  endtask

  function automatic efa_batch pick_batch(efa_batch batches[$], int min_j);
    foreach (batches[b]) begin
      if (batches[b].n_j >= min_j) begin
        return batches[b];
      end
    end
    fail($sformatf("no batch with %0d j-particles", min_j));
    return batches[0];
  endfunction

  // The batch with the fewest pairs and at least two j-particles.
  function automatic efa_batch smallest_batch(efa_batch batches[$]);
    efa_batch batch;
    batch = null;
    foreach (batches[b]) begin
      if (batches[b].n_j >= 2 && (batch == null || batches[b].n_i * batches[b].n_j < batch.n_i * batch.n_j)) begin
        batch = batches[b];
      end
    end
    if (batch == null) begin
      fail("no batch with two j-particles");
      batch = batches[0];
    end
    return batch;
  endfunction

  // REGISTER CHECKS AFTER RESET
  task automatic check_registers();
    logic [31:0] data;
    logic [1:0] resp;
    u_axi.check_read(ADDR_ID, ID_VALUE);
    u_axi.read(ADDR_PARAMS, data, resp);
    if (resp !== OKAY || data[3:0] !== 4'(N_I) || data[7:4] !== 4'(N_PART) || data[15:8] == 8'h0) begin
      fail($sformatf("PARAMS %h response %0d: N_I %0d partitions %0d depth %0d", data, resp, data[3:0], data[7:4],
                     data[15:8]));
    end
    u_axi.check_read(ADDR_EPS2, 32'h0);
    u_axi.check_read(ADDR_SCALE, 32'h0, 32'h3F);
    u_axi.check_read(ADDR_TABLE_POINT, 32'h0, 32'h000F_0F0F);
    u_axi.check_read(ADDR_TABLE_XY, 32'h0);
    u_axi.check_read(ADDR_BIST_FAIL_LO, 32'h0);
    u_axi.check_read(ADDR_BIST_FAIL_HI, 32'h0);
    check_counters("after reset");
    check_status_idle("after reset");

    // unlisted addresses
    u_axi.check_read(12'h018, 32'h0, 32'hFFFF_FFFF, DECERR);
    u_axi.check_read(12'h048, 32'h0, 32'hFFFF_FFFF, DECERR);
    u_axi.check_read(12'hFFC, 32'h0, 32'hFFFF_FFFF, DECERR);
    u_axi.write(12'h018, 32'hFFFF_FFFF, DECERR);
    u_axi.write(12'h100, 32'hFFFF_FFFF, DECERR);

    // byte strobes
    u_axi.write(ADDR_EPS2, 32'h1122_3344, OKAY);
    u_axi.write(ADDR_EPS2, 32'hAABB_CCDD, OKAY, 4'b0101);
    u_axi.check_read(ADDR_EPS2, 32'h11BB_33DD);
    u_axi.write(ADDR_EPS2, 32'hFFFF_FFFF, OKAY, 4'b0000);
    u_axi.check_read(ADDR_EPS2, 32'h11BB_33DD);
    u_axi.write(ADDR_EPS2, 32'h0, OKAY);
    u_axi.write(ADDR_SCALE, 32'h0000_002A, OKAY);
    u_axi.check_read(ADDR_SCALE, 32'h2A, 32'h3F);
    u_axi.write(ADDR_SCALE, 32'h0, OKAY);
    u_axi.check_read(ADDR_EPS2, 32'h0);
    check_status_idle("after register writes");
  endtask

  task automatic check_tap_basics();
    logic [31:0] code;
    logic [63:0] bits;
    logic [11:0] status;
    u_jtag.idle(2);
    u_jtag.read_idcode(code);
    if (code !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after reset %h, expected %h", code, IDCODE_VALUE));
    end
    u_jtag.load_instruction(IR_BYPASS);
    u_jtag.dr_scan(64'b1011_0011, 8, bits);
    if (bits[7:0] !== 8'b0110_0110) begin
      fail($sformatf("BYPASS returned %b for 10110011, expected 01100110", bits[7:0]));
    end
    u_jtag.load_instruction(4'b0110);
    u_jtag.dr_scan(64'b0000_0101, 8, bits);
    if (bits[7:0] !== 8'b0000_1010) begin
      fail($sformatf("unlisted instruction returned %b, expected BYPASS's 00001010", bits[7:0]));
    end
    u_jtag.load_instruction(IR_IDCODE);
    u_jtag.read_idcode(code);
    if (code !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", code, IDCODE_VALUE));
    end
    u_jtag.mbist_status(status);
    if (status !== 12'h0) begin
      fail($sformatf("MBIST_STATUS %b before any BIST, expected 0", status));
    end
  endtask

  function automatic logic [11:0] tap_status_model(logic [63:0] fail_bits);
    logic [11:0] status;
    status = '0;
    status[1] = model_bist_done;
    status[2] = model_bist_fail;
    status[3] = model_bist_refused;
    for (int p = 0; p < N_PART; p++) begin
      status[4 + p] = |fail_bits[8*p +: 8];
    end
    return status;
  endfunction

  // RUNS
  task automatic test_smoke();
    efa_batch batches[$];
    power_up();
    read_table();
    read_case("smoke", batches);
    fork
      check_registers();
      check_tap_basics();
    join
    load_needed(batches);
    check_status_idle("after the table load");
    run_batches(batches, 0);
    check_status_idle("after the batches");
    check_counters("after the batches");
    clear_sticky(32'h3D0);
    check_status_idle("after STATUS_CLEAR");
    if (stall_cycles != 0) begin
      fail($sformatf("bench: %0d result stalls in the smoke batches, which hold m_ready high", stall_cycles));
    end
    check_result_stall(1'b0, "after batches taken with m_ready high");
    result_stall_single(batches[0]);
  endtask

  // RESULT STALL
  task automatic check_result_stall(input logic expected, input string where);
    logic [31:0] data;
    logic [1:0] resp;
    if (status_ignore[ST_RESULT_STALL] || model_result_stall !== expected) begin
      fail($sformatf("bench: %s: stalls seen give result_stall %b, unknown %b, not %b", where, model_result_stall,
                     status_ignore[ST_RESULT_STALL], expected));
    end
    wait_stall_recorded();
    u_axi.read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[ST_RESULT_STALL] !== expected) begin
      fail($sformatf("%s: STATUS %h response %0d, result_stall %b, expected %b", where, data, resp,
                     data[ST_RESULT_STALL], expected));
    end
  endtask

  // Runs the batch with m_ready low in one cycle alone, the first in which a result is offered and
  // axi_phase is phase; phase 1 marks the cycle that ends on an axi_clk edge.
  task automatic stall_one_cycle(input efa_batch batch, input logic phase);
    int stalls_before;
    int deadline;
    stalls_before = stall_cycles;
    set_config(batch.eps2, batch.scale);
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j);
    count_batch(batch, 1);
    deadline = int'(cycle) + 20000;
    do begin
      @(negedge clk);
    end while ((m_valid !== 1'b1 || axi_phase !== phase) && int'(cycle) < deadline);
    if (m_valid !== 1'b1 || axi_phase !== phase) begin
      fail($sformatf("bench: no result offered in a cycle with axi_phase %b", phase));
    end else begin
      u_stream.stall_request++;
    end
    wait_until_drained($sformatf("batch with a one-cycle stall, axi_phase %b", phase), 20000);
    if (stall_cycles != stalls_before + 1 || last_stall_phase !== phase) begin
      fail($sformatf("bench: %0d stall cycles, the last with axi_phase %b, where one with axi_phase %b was meant",
                     stall_cycles - stalls_before, last_stall_phase, phase));
    end
  endtask

  // One-cycle stalls between axi_clk edges and on one, the bit held over idle cycles, reads and the
  // clearing of the other sticky bits, and cleared by its own bit of STATUS_CLEAR.
  task automatic result_stall_single(input efa_batch batch);
    stall_one_cycle(batch, 1'b0);
    check_result_stall(1'b1, "after a one-cycle stall in a cycle that ends between axi_clk edges");
    wait_cycles(60);
    check_result_stall(1'b1, "60 cycles after the stall");
    check_result_stall(1'b1, "at the next read");
    clear_sticky(32'h3D0);
    check_result_stall(1'b1, "after STATUS_CLEAR of the other sticky bits");
    check_status_idle("after STATUS_CLEAR of the other sticky bits");
    clear_sticky(32'h400);
    check_result_stall(1'b0, "after STATUS_CLEAR of result_stall");
    wait_cycles(20);
    check_result_stall(1'b0, "20 cycles after STATUS_CLEAR of result_stall");

    stall_one_cycle(batch, 1'b1);
    check_result_stall(1'b1, "after a one-cycle stall in a cycle that ends on an axi_clk edge");
    clear_sticky(32'h400);
    check_result_stall(1'b0, "after the second STATUS_CLEAR of result_stall");
    check_status_idle("after the one-cycle stalls");
    check_counters("after the one-cycle stalls");
  endtask

  // result_stall set, then an AXI reset alone with the stream idle and a STATUS read offered in the
  // first cycle after it ends.
  task automatic result_stall_axi_reset(input efa_batch batch);
    int ticket;
    stall_one_cycle(batch, 1'b1);
    check_result_stall(1'b1, "before an AXI reset alone");
    u_axi.hold = 1;
    ticket = u_axi.post_read(ADDR_STATUS);
    @(negedge clk);
    axi_rst_n = 1'b0;
    u_axi.suspend_stability = 1;
    wait_cycles(8);
    u_axi.require_idle = 1;
    wait_cycles(8);
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b1);
    axi_rst_n = 1'b1;
    u_axi.hold = 0;
    u_axi.require_idle = 0;
    u_axi.suspend_stability = 0;
    wait (u_axi.reads_done > ticket);
    if (u_axi.read_response[ticket] !== OKAY || u_axi.read_data[ticket][ST_RESULT_STALL] !== 1'b0) begin
      fail($sformatf("STATUS read in the first cycle after an AXI reset alone: %h response %0d, result_stall not 0",
                     u_axi.read_data[ticket], u_axi.read_response[ticket]));
    end

    model_eps2 = 0;
    model_scale = 0;
    model_point = 0;
    model_xy = 0;
    model_table_valid = 0;
    model_bist_done = 0;
    model_bist_refused = 0;
    model_sat = 0;
    model_overflow = 0;
    model_table_refused = 0;
    check_result_stall(1'b0, "after an AXI reset alone");
    check_status_idle("after an AXI reset alone");
  endtask

  // Back-to-back writes with AW before W, W before AW, both together, bready held low and the
  // next write offered before each response; the registers must hold the last value written.
  task automatic check_write_orders();
    logic [31:0] eps2;
    logic [31:0] scale;
    logic [31:0] xy;
    logic [3:0] strobe;
    logic [31:0] data;
    int deadline;
    u_axi.write_skew_percent = 70;
    u_axi.bready_low_max = 6;
    u_axi.early_offer = 1;
    eps2 = model_eps2;
    scale = {26'h0, model_scale};
    xy = model_xy;
    for (int n = 0; n < 36; n++) begin
      data = $urandom();
      strobe = (n % 4 == 3) ? 4'(1 + $urandom_range(0, 14)) : 4'hF;
      case (n % 3)
        0: begin
          void'(u_axi.post_write(ADDR_EPS2, data, OKAY, strobe));
          for (int b = 0; b < 4; b++) begin
            if (strobe[b]) eps2[8*b +: 8] = data[8*b +: 8];
          end
        end
        1: begin
          void'(u_axi.post_write(ADDR_SCALE, data, OKAY, strobe));
          if (strobe[0]) scale[5:0] = data[5:0];
        end
        default: begin
          void'(u_axi.post_write(ADDR_TABLE_XY, data, OKAY, strobe));
          for (int b = 0; b < 4; b++) begin
            if (strobe[b]) xy[8*b +: 8] = data[8*b +: 8];
          end
        end
      endcase
    end
    deadline = int'(cycle) + 4000;
    while (u_axi.writes_done != u_axi.write_tickets && int'(cycle) < deadline) begin
      @(negedge clk);
    end
    if (u_axi.writes_done != u_axi.write_tickets) begin
      fail($sformatf("%0d of %0d writes with skewed channels not answered", u_axi.write_tickets - u_axi.writes_done,
                     u_axi.write_tickets));
      return;
    end
    u_axi.write_skew_percent = 0;
    u_axi.bready_low_max = 0;
    u_axi.check_read(ADDR_EPS2, eps2);
    u_axi.check_read(ADDR_SCALE, scale, 32'h3F);
    u_axi.check_read(ADDR_TABLE_XY, xy);
    model_eps2 = eps2;
    model_scale = scale[5:0];
    model_xy = xy;
  endtask

  task automatic test_random();
    efa_batch batches[$];
    power_up();
    read_table();
    read_case("random", batches);
    check_write_orders();
    u_stream.gap_percent = 30;
    u_stream.stall_percent = 40;
    u_axi.response_stall_percent = 30;
    load_needed(batches);
    run_batches(batches, 1);
    check_status_idle("after the batches");
    check_counters("after the batches");
  endtask

  task automatic test_short();
    efa_batch batches[$];
    power_up();
    read_table();
    read_case("short", batches);
    u_stream.gap_percent = 10;
    load_needed(batches);
    run_batches(batches, 1);
    check_status_idle("after the batches");
    check_counters("after the batches");
    long_j_packet(batches[0]);
  endtask

  // J_COUNT past its lower 16 bits: one i-particle against 65,536 j-particles of zero mass, whose
  // forces are exactly zero.
  task automatic long_j_packet(input efa_batch source);
    efa_batch batch;
    int started;
    batch = new;
    batch.source = "long";
    batch.number = 0;
    batch.eps2 = source.eps2;
    batch.scale = source.scale;
    batch.n_i = 1;
    batch.n_j = 65536;
    batch.i_beats.push_back(source.i_beats[0]);
    for (int n = 0; n < batch.n_j; n++) begin
      batch.j_beats.push_back({32'h0, source.j_beats[n % source.n_j][95:0]});
    end
    batch.results.push_back(128'h0);
    u_stream.gap_percent = 0;
    started = int'(cycle);
    run_batches('{batch}, 0);
    $display("%0d j-particles of zero mass in %0d cycles", batch.n_j, int'(cycle) - started);
    check_status_idle("after 65,536 j-particles");
    check_counters("after 65,536 j-particles");
  endtask

  task automatic test_overflow_one_j();
    efa_batch overflow[$];
    efa_batch one_j[$];
    efa_batch all[$];
    power_up();
    read_table();
    read_case("overflow", overflow);
    read_case("one_j", one_j);
    all = {overflow, one_j};
    load_needed(all);
    u_stream.stall_percent = 60;
    run_batches(overflow, 0);
    check_status_idle("after the overflow batch");
    clear_sticky(32'h3D0);
    run_batches(one_j, 1);
    check_status_idle("after the one-j batches");
    check_counters("after the batches");
    reset_in_drains(one_j[0], one_j[1]);
  endtask

  // Core reset at each delay after a full batch's j-packet, with m_ready low, so that one reset
  // meets the drains to every partition in flight; no result of the dropped batch may come out,
  // and the next batch is checked bit for bit.
  task automatic reset_in_drains(input efa_batch dropped, input efa_batch next);
    int j_before;
    for (int delay = 0; delay < 40; delay++) begin
      set_config(dropped.eps2, dropped.scale);
      u_stream.stall_percent = 100;
      j_before = u_stream.j_taken;
      push_results(dropped, 1);
      push_i(dropped);
      push_j(dropped, 0, dropped.n_j);
      wait_j_taken(j_before + dropped.n_j, 2000);
      wait_cycles(delay);
      @(negedge clk);
      rst_n = 1'b0;
      u_stream.suspend_stability = 1;
      wait_cycles(4);
      while (axi_phase !== 1'b1) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      u_stream.flush_request++;
      u_stream.stall_percent = 0;
      wait_cycles(40);
      u_stream.suspend_stability = 0;
      model_batches = 0;
      model_j = 0;
      run_batches('{next}, 0);
    end
    check_status_idle("after the core resets in the drains");
    check_counters("after the core resets in the drains");
  endtask

  task automatic test_directed();
    efa_batch saturation[$];
    efa_batch half[$];
    efa_batch mass[$];
    efa_batch large_terms[$];
    efa_batch all[$];
    power_up();
    read_table();
    read_case("saturation", saturation);
    read_case("half", half);
    read_case("mass", mass);
    read_case("large", large_terms);
    all = {saturation, half, mass, large_terms};
    load_needed(all);
    run_batches(saturation, 0);
    check_status_idle("after the saturation batches");
    clear_sticky(32'h3D0);
    run_batches(half, 0);
    check_status_idle("after the half-box batches");
    run_batches(mass, 1);
    check_status_idle("after the mass batches");
    run_batches(large_terms, 1);
    check_status_idle("after the batches with large terms");
    check_counters("after the batches");
  endtask

  task automatic test_table();
    efa_batch batches[$];
    int write_ticket;
    int read_ticket;
    power_up();
    read_table();
    read_case("smoke", batches);

    // grid index limits
    u_axi.write(ADDR_TABLE_POINT, 32'h0001_0203, OKAY);
    u_axi.check_read(ADDR_TABLE_POINT, 32'h0001_0203, 32'h000F_0F0F);
    u_axi.write(ADDR_TABLE_POINT, 32'h0000_000B, SLVERR);
    u_axi.write(ADDR_TABLE_POINT, 32'h0000_0B00, SLVERR);
    u_axi.write(ADDR_TABLE_POINT, 32'h000F_0000, SLVERR);
    u_axi.check_read(ADDR_TABLE_POINT, 32'h0001_0203, 32'h000F_0F0F);
    u_axi.write(ADDR_TABLE_POINT, 32'h0, OKAY);
    check_status_idle("after refused TABLE_POINT writes");

    // read and write of one address in one cycle
    u_axi.write(ADDR_EPS2, 32'h1357_9BDF, OKAY);
    @(negedge clk);
    write_ticket = u_axi.post_write(ADDR_EPS2, 32'h2468_ACE0, OKAY);
    read_ticket = u_axi.post_read(ADDR_EPS2);
    u_axi.wait_writes();
    wait (u_axi.reads_done > read_ticket);
    if (u_axi.write_accept_cycle[write_ticket] != u_axi.read_accept_cycle[read_ticket]) begin
      fail($sformatf("read and write of EPS2 taken at cycles %0d and %0d, not together",
                     u_axi.read_accept_cycle[read_ticket], u_axi.write_accept_cycle[write_ticket]));
    end else if (u_axi.read_data[read_ticket] !== 32'h1357_9BDF || u_axi.read_response[read_ticket] !== OKAY) begin
      fail($sformatf("EPS2 read with a write in the same cycle returned %h, expected the old 13579bdf",
                     u_axi.read_data[read_ticket]));
    end
    u_axi.check_read(ADDR_EPS2, 32'h2468_ACE0);
    model_eps2 = 32'h2468_ACE0;
    @(negedge clk);
    write_ticket = u_axi.post_write(ADDR_TABLE_XY, 32'h0102_0304, OKAY);
    read_ticket = u_axi.post_read(ADDR_TABLE_XY);
    u_axi.wait_writes();
    wait (u_axi.reads_done > read_ticket);
    if (u_axi.read_data[read_ticket] !== 32'h0 &&
        u_axi.write_accept_cycle[write_ticket] == u_axi.read_accept_cycle[read_ticket]) begin
      fail($sformatf("TABLE_XY read with a write in the same cycle returned %h, expected the old 0",
                     u_axi.read_data[read_ticket]));
    end
    u_axi.check_read(ADDR_TABLE_XY, 32'h0102_0304);

    // full load, with the grid index read where it carries
    for (int index = 0; index < GRID_POINTS**3; index++) begin
      post_point(index);
      if (index == 0 || index == 10 || index == 120 || index == 1329) begin
        u_axi.wait_writes();
        u_axi.check_read(ADDR_TABLE_POINT, point_register(index + 1), 32'h000F_0F0F);
        check_status_idle($sformatf("after point %0d", index));
      end
    end
    u_axi.wait_writes();
    u_axi.check_read(ADDR_TABLE_POINT, 32'h0, 32'h000F_0F0F);
    u_axi.check_read(ADDR_TABLE_XY, model_xy);
    check_status_idle("after the full table");

    // TABLE_Z with W taken before AW: the held TABLE_XY is written with it and kept
    model_xy = {table_words[0][31:16], table_words[0][15:0]};
    u_axi.write(ADDR_TABLE_XY, model_xy, OKAY);
    void'(u_axi.post_write(ADDR_TABLE_Z, {~table_words[0][31:16], table_words[0][47:32]}, OKAY, 4'hF, 1, 3));
    u_axi.wait_writes();
    model_point = 1;
    u_axi.check_read(ADDR_TABLE_XY, model_xy);
    u_axi.check_read(ADDR_TABLE_POINT, point_register(1), 32'h000F_0F0F);

    // table write and first i-beat offered in the same cycle
    u_axi.write(ADDR_TABLE_POINT, point_register(600), OKAY);
    model_point = 600;
    model_xy = {table_words[600][31:16], table_words[600][15:0]};
    u_axi.write(ADDR_TABLE_XY, model_xy, OKAY);
    set_config(batches[0].eps2, batches[0].scale);
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b1);
    write_ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[600][47:32]}, OKAY);
    model_point = 601;
    @(negedge clk);
    push_results(batches[0], 1);
    push_i(batches[0]);
    push_j(batches[0], 0, batches[0].n_j);
    count_batch(batches[0], 1);
    @(negedge clk);
    if (!s_valid || !axi_awvalid || axi_phase !== 1'b1) begin
      fail("bench: table write and i-beat not offered for the same edge");
    end
    u_axi.wait_writes();
    wait_until_drained("batch after the table", 20000);
    if (u_stream.first_i_cycle <= u_axi.write_accept_cycle[write_ticket]) begin
      fail($sformatf("first i-beat taken at cycle %0d, not after the table write taken at %0d",
                     u_stream.first_i_cycle, u_axi.write_accept_cycle[write_ticket]));
    end
    $display("table write taken at cycle %0d, answered at %0d; first i-beat offered for the same edge, taken at %0d",
             u_axi.write_accept_cycle[write_ticket], u_axi.write_done_cycle[write_ticket], u_stream.first_i_cycle);
    u_axi.check_read(ADDR_TABLE_POINT, point_register(601), 32'h000F_0F0F);
    check_status_idle("after the batch");
    check_counters("after the batch");
  endtask

  task automatic test_workload();
    efa_batch batches[$];
    int cycles;
    int pairs;
    real rate;
    power_up();
    read_table();
    read_case("workload", batches);
    load_full();
    set_config(batches[0].eps2, batches[0].scale);
    push_results(batches[0], 1);
    push_i(batches[0]);
    push_j(batches[0], 0, batches[0].n_j);
    count_batch(batches[0], 1);
    wait_until_drained("workload", 200000);
    if (u_stream.j_taken != batches[0].n_j) begin
      fail($sformatf("workload: %0d j-particles taken, expected %0d", u_stream.j_taken, batches[0].n_j));
    end
    cycles = u_stream.j_packet_end - u_stream.j_packet_start + N_I;
    pairs = int'(N_PARTICLE) * u_stream.j_taken;
    rate = real'(pairs) / real'(cycles);
    $display("workload: %0d pairs in %0d cycles", pairs, cycles);
    $display("FIGURE workload_start_ns %0.1f", real'(u_stream.j_packet_start) * real'(period_ps) / 1000.0);
    $display("FIGURE workload_end_ns %0.1f", real'(u_stream.j_packet_end + N_I) * real'(period_ps) / 1000.0);
    $display("FIGURE pairs_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", u_stream.last_result_cycle - u_stream.first_i_cycle + 1);
    check_status_idle("after the workload");
    check_counters("after the workload");
  endtask

  task automatic test_reset_core();
    efa_batch batches[$];
    efa_batch batch;
    int idle_latency;
    int count;
    int stop_point;
    int ticket;
    int start;
    power_up();
    read_table();
    read_case("reset", batches);
    batch = pick_batch(batches, 2);

    // table load cut by a core reset while a TABLE_Z response is pending
    foreach (needed[index]) begin
      needed[index] = 0;
    end
    foreach (batches[b]) begin
      mark_points(batches[b]);
    end
    needed[GRID_POINTS**3 - 1] = 1;
    count = 0;
    foreach (needed[index]) begin
      count += needed[index];
    end
    stop_point = -1;
    foreach (needed[index]) begin
      if (!needed[index]) begin
        continue;
      end
      if (stop_point < 0 && count <= 0) begin
        stop_point = index;
        u_axi.wait_writes();
        if (model_point != index) begin
          u_axi.write(ADDR_TABLE_POINT, point_register(index), OKAY);
          model_point = index;
        end
        model_xy = {table_words[index][31:16], table_words[index][15:0]};
        u_axi.write(ADDR_TABLE_XY, model_xy, OKAY);
        ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[index][47:32]}, SLVERR);
        wait (axi_awvalid === 1'b1 && axi_awaddr == ADDR_TABLE_Z);
        @(negedge clk);
        rst_n = 1'b0;
        $display("cycle %0d: core reset with the TABLE_Z write of point %0d pending", cycle, index);
        u_stream.suspend_stability = 1;
        wait_cycles(4);
        u_stream.require_s_ready_low = 1;
        u_stream.require_m_valid_low = 1;
        u_axi.wait_writes();
        u_axi.check_read(ADDR_STATUS, 32'h1, 32'h1);
        u_axi.write(ADDR_TABLE_Z, 32'h0000_1234, SLVERR);
        u_axi.write(ADDR_BIST_CTRL, 32'h1, SLVERR);
        model_bist_refused = 1;
        status_ignore[ST_TABLE_REFUSED] = 1'b1;
        u_axi.check_read(ADDR_TABLE_POINT, point_register(index), 32'h000F_0F0F);
        u_axi.check_read(ADDR_TABLE_XY, model_xy);
        wait_cycles(10);

        // first access in the cycle after the reset ends
        u_axi.hold = 1;
        ticket = u_axi.post_read(ADDR_TABLE_POINT);
        do begin
          @(negedge clk);
        end while (axi_phase !== 1'b1);
        rst_n = 1'b1;
        $display("cycle %0d: core reset released, TABLE_POINT read offered", cycle);
        u_axi.hold = 0;
        u_stream.require_s_ready_low = 0;
        u_stream.require_m_valid_low = 0;
        u_stream.suspend_stability = 0;
        wait (u_axi.reads_done > ticket);
        if ((u_axi.read_data[ticket] & 32'h000F_0F0F) !== point_register(index) || u_axi.read_response[ticket] !== OKAY) begin
          fail($sformatf("TABLE_POINT read in the first cycle after the core reset: %h response %0d, expected %h",
                         u_axi.read_data[ticket], u_axi.read_response[ticket], point_register(index)));
        end
        wait_cycles(10);
        model_batches = 0;
        model_j = 0;
        check_status_idle("after the core reset in the table load");
        check_counters("after the core reset in the table load");
        u_axi.write(ADDR_TABLE_Z, {16'h0, table_words[index][47:32]}, OKAY);
        model_point = (index + 1) % (GRID_POINTS**3);
        if (index == GRID_POINTS**3 - 1) begin
          model_table_valid = 1;
        end
      end else begin
        post_point(index);
      end
      count -= 2;
    end
    u_axi.wait_writes();
    if (stop_point < 0) begin
      fail("bench: the table load was not cut");
    end
    clear_sticky(32'h3D0);
    check_status_idle("after the table load");

    // TABLE_Z write whose end meets the fall of the core's reset
    table_z_at_reset_edge(stop_point);

    // batch cut by a core reset in its j-packet
    set_config(batch.eps2, batch.scale);
    start = u_stream.j_taken;
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j - 1);
    wait_j_taken(start + 1, 2000);
    @(negedge clk);
    rst_n = 1'b0;
    $display("cycle %0d: core reset after %0d of %0d j-particles", cycle, u_stream.j_taken - start, batch.n_j);
    u_stream.suspend_stability = 1;
    wait_cycles(4);
    u_stream.require_s_ready_low = 1;
    u_stream.require_m_valid_low = 1;
    if (u_stream.j_in_packet == 0) begin
      fail("bench: the j-packet ended before the core reset");
    end
    push_j(batch, batch.n_j - 1, batch.n_j);
    wait_cycles(8);
    u_stream.flush_request++;
    u_axi.check_read(ADDR_STATUS, 32'h1, 32'h1);
    wait_cycles(20);

    // stream beat and AXI access in the first cycle after the reset ends
    u_stream.hold = 1;
    u_axi.hold = 1;
    @(negedge clk);
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j);
    count_batch(batch, 1);
    ticket = u_axi.post_read(ADDR_ID);
    start = u_stream.j_taken;
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b1);
    rst_n = 1'b1;
    $display("cycle %0d: core reset released, i-beat and ID read offered", cycle);
    u_stream.hold = 0;
    u_axi.hold = 0;
    u_stream.require_s_ready_low = 0;
    u_stream.suspend_stability = 0;
    model_batches = 1;
    model_j = batch.n_j;
    while (u_stream.j_in_packet != 0 || u_stream.j_taken < start + batch.n_j) begin
      @(negedge clk);
    end
    u_stream.require_m_valid_low = 0;
    wait (u_axi.reads_done > ticket);
    if (u_axi.read_data[ticket] !== ID_VALUE || u_axi.read_response[ticket] !== OKAY) begin
      fail($sformatf("ID read in the first cycle after the core reset: %h response %0d", u_axi.read_data[ticket],
                     u_axi.read_response[ticket]));
    end
    wait_until_drained("batch after the core reset", 20000);
    check_status_idle("after the batch");
    check_counters("after the batch");
    test_reset_core_short(batches, stop_point, idle_latency);
    test_reset_bist(stop_point, idle_latency);
    core_reset_edges();
  endtask

  // TRANSFERS AT THE EDGES OF A CORE RESET
  // e1 is the first clk edge that samples rst_n low. The core's own reset falls at e1 + 2 and acts
  // from e1 + 3, so a beat may be taken at e1 to e1 + 2, and its sat or overflow must be kept. From
  // the cycle that ends at e1 + 3, while rst_n is low, s_ready and m_valid must be low. Phase 1
  // puts e1 on an axi_clk edge, phase 0 between two.

  function automatic string e1_place(logic phase);
    if (phase) begin
      return "on an axi_clk edge";
    end
    return "between axi_clk edges";
  endfunction

  // Returns at the falling edge before e1 - 1.
  task automatic wait_before_e1(input logic phase);
    do begin
      @(negedge clk);
    end while (axi_phase !== ~phase);
  endtask

  // A result beat with sat set waits with m_ready low; rst_n falls for 8 cycles, and m_ready is high
  // only in the cycle that ends at e1 + edge_number.
  task automatic result_at_reset_edge(input efa_batch batch, input int edge_number, input logic phase);
    string where;
    int deadline;
    int taken_before;
    int taken_at;
    logic [31:0] data;
    logic [1:0] resp;
    where = $sformatf("result beat with m_ready high only at e1 + %0d, e1 %s", edge_number, e1_place(phase));
    set_config(batch.eps2, batch.scale);
    u_stream.stall_percent = 100;
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j);
    deadline = int'(cycle) + 2000;
    while (m_valid !== 1'b1 && int'(cycle) < deadline) begin
      @(negedge clk);
    end
    if (m_valid !== 1'b1) begin
      fail({where, ": no result offered"});
    end
    wait_before_e1(phase);
    taken_before = u_stream.results_taken;
    taken_at = -1;
    for (int step = -1; step < 8; step++) begin
      if (step == 0) begin
        rst_n = 1'b0;
        u_stream.suspend_stability = 1;
      end
      if (step == 3) begin
        u_stream.require_s_ready_low = 1;
        u_stream.require_m_valid_low = 1;
      end
      if (step == 5) begin
        u_stream.flush_request++;
      end
      u_stream.stall_percent = (step == edge_number - 1) ? 0 : 100;
      @(negedge clk);
      if (taken_at < 0 && u_stream.results_taken != taken_before) begin
        taken_at = step;
      end
    end
    rst_n = 1'b1;
    u_stream.require_s_ready_low = 0;
    u_stream.require_m_valid_low = 0;
    u_stream.stall_percent = 0;
    wait_cycles(10);
    u_stream.suspend_stability = 0;
    model_batches = 0;
    model_j = 0;
    if (edge_number <= 2 && taken_at != edge_number) begin
      fail($sformatf("%s: the beat was not taken", where));
    end
    if (edge_number > 2 && taken_at >= 0) begin
      fail($sformatf("%s: the beat was taken at e1 + %0d, after the core's reset fell at e1 + 2", where, taken_at));
    end
    u_axi.read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[ST_CORE_RESET] !== 1'b0 || data[ST_SAT] !== (edge_number <= 2)) begin
      fail($sformatf("%s: STATUS %b response %0d after the reset, sat expected %0d", where, data[10:0], resp,
                     edge_number <= 2));
    end
    clear_sticky(32'h7D0);
  endtask

  // Sixteen i-beats taken, then the seventeenth, the last of the packet, held back and offered from
  // e1 + edge_number; rst_n falls for 8 cycles.
  task automatic beat_at_reset_edge(input efa_batch batch, input int edge_number, input logic phase);
    string where;
    int deadline;
    int taken_before;
    int taken_at;
    logic [31:0] data;
    logic [1:0] resp;
    where = $sformatf("i-beat %0d offered from e1 + %0d, e1 %s", N_PARTICLE + 1, edge_number, e1_place(phase));
    u_stream.stall_percent = 0;
    u_stream.hold = 0;
    taken_before = u_stream.i_taken;
    for (int n = 0; n < N_PARTICLE; n++) begin
      u_stream.source_queue.push_back('{data: batch.i_beats[n], last: 1'b0, is_j: 1'b0, first: (n == 0)});
    end
    deadline = int'(cycle) + 2000;
    while (u_stream.i_taken < taken_before + N_PARTICLE && int'(cycle) < deadline) begin
      @(negedge clk);
    end
    if (u_stream.i_taken < taken_before + N_PARTICLE) begin
      fail({where, ": the first i-beats were not taken"});
    end
    u_stream.hold = 1;
    u_stream.source_queue.push_back('{data: batch.i_beats[N_PARTICLE], last: 1'b1, is_j: 1'b0, first: 1'b0});
    wait_before_e1(phase);
    taken_before = u_stream.i_taken;
    taken_at = -1;
    for (int step = -1; step < 8; step++) begin
      if (step == 0) begin
        rst_n = 1'b0;
        u_stream.suspend_stability = 1;
      end
      if (step == 3) begin
        u_stream.require_s_ready_low = 1;
        u_stream.require_m_valid_low = 1;
      end
      if (step == 5) begin
        u_stream.flush_request++;
      end
      if (step == edge_number - 1) begin
        u_stream.hold = 0;
      end
      @(negedge clk);
      if (taken_at < 0 && u_stream.i_taken != taken_before) begin
        taken_at = step;
      end
    end
    rst_n = 1'b1;
    u_stream.require_s_ready_low = 0;
    u_stream.require_m_valid_low = 0;
    wait_cycles(10);
    u_stream.suspend_stability = 0;
    model_batches = 0;
    model_j = 0;
    if (edge_number <= 2 && taken_at != edge_number) begin
      fail($sformatf("%s: the beat was not taken", where));
    end
    if (edge_number > 2 && taken_at >= 0) begin
      fail($sformatf("%s: the beat was taken at e1 + %0d, after the core's reset fell at e1 + 2", where, taken_at));
    end
    u_axi.read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[ST_CORE_RESET] !== 1'b0 || data[ST_OVERFLOW] !== (edge_number <= 2)) begin
      fail($sformatf("%s: STATUS %b response %0d after the reset, overflow expected %0d", where, data[10:0], resp,
                     edge_number <= 2));
    end
    clear_sticky(32'h7D0);
  endtask

  // BIST start by AXI with the stream idle; returns the edge of the start's write response.
  task automatic start_bist_idle(output int answered);
    int ticket;
    ticket = u_axi.post_write(ADDR_BIST_CTRL, 32'h1, OKAY);
    u_axi.wait_writes();
    answered = u_axi.write_done_cycle[ticket];
  endtask

  // A BIST run that ends at e1 + 1 or e1 + 2, before the core's reset acts, must set bist_done. The
  // end is seen at the ports only as s_ready rising again, and with the stream idle s_ready is low in
  // every cycle that ends on an axi_clk edge, so a first run gives the end only to within two edges:
  // the last edge before the first cycle with s_ready high, or the one before that. A run's length is
  // the same every time, so the second run puts e1 three edges before that first cycle, which places
  // the end at e1 + 1 or e1 + 2.
  task automatic bist_end_at_reset_edge();
    int answered;
    int ready_edge;
    int offset;
    int e1;
    logic e1_phase;
    logic [31:0] data;
    logic [1:0] resp;
    clear_sticky(32'h3D0);
    start_bist_idle(answered);
    do begin
      @(posedge clk);
    end while (!(s_ready === 1'b1 && int'(cycle) > answered + 100) && int'(cycle) < answered + 20000);
    ready_edge = int'(cycle);
    model_bist_done = 1;
    model_bist_fail = 0;
    model_table_valid = 0;
    if (s_ready !== 1'b1) begin
      fail("BIST started with the stream idle did not end in 20000 cycles");
      return;
    end
    offset = ready_edge - answered;
    wait_cycles(2);
    check_status_idle("after BIST with the stream idle");
    clear_sticky(32'h3D0);

    // same run, cut by a core reset as it ends
    start_bist_idle(answered);
    e1 = answered + offset - 3;
    while (int'(cycle) < e1 - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    e1_phase = axi_phase;
    u_stream.suspend_stability = 1;
    wait_cycles(3);
    u_stream.require_s_ready_low = 1;
    wait_cycles(5);
    rst_n = 1'b1;
    u_stream.require_s_ready_low = 0;
    wait_cycles(10);
    u_stream.suspend_stability = 0;
    model_batches = 0;
    model_j = 0;
    model_bist_done = 1;
    u_axi.read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[ST_CORE_RESET] !== 1'b0 || data[ST_BIST_BUSY] !== 1'b0 || data[ST_BIST_DONE] !== 1'b1) begin
      fail($sformatf("BIST run ending at e1 + 1 or e1 + 2 (e1 %s, at cycle %0d, %0d cycles after the start's response): STATUS %b response %0d after the reset, bist_done expected 1",
                     e1_place(e1_phase), e1, e1 - answered, data[10:0], resp));
    end
    $display("BIST with the stream idle: s_ready high again %0d cycles after the start's response; core reset with e1 at %0d cycles",
             offset, e1 - answered);
    check_status_idle("after BIST cut by a core reset as it ended");
  endtask

  task automatic core_reset_edges();
    efa_batch saturation[$];
    efa_batch overflow[$];
    read_case("saturation", saturation);
    read_case("overflow", overflow);
    if (saturation[0].results[0][127] !== 1'b1 || overflow[0].n_i <= N_PARTICLE) begin
      fail("bench: the first saturation batch must begin with a saturated result, the overflow batch must overflow");
      return;
    end
    load_needed('{saturation[0]});
    clear_sticky(32'h7D0);
    for (int phase = 0; phase < 2; phase++) begin
      for (int edge_number = 0; edge_number < 4; edge_number++) begin
        result_at_reset_edge(saturation[0], edge_number, phase[0]);
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int edge_number = 0; edge_number < 4; edge_number++) begin
        beat_at_reset_edge(overflow[0], edge_number, phase[0]);
      end
    end
    bist_end_at_reset_edge();
    check_status_idle("after the transfers at the edges of core resets");
    check_counters("after the transfers at the edges of core resets");
  endtask

  // Core reset of low_cycles at a falling edge; the release falls in a cycle with axi_phase high,
  // so that a held AXI request is offered at the first axi_clk edge after rst_n rises. The
  // interface notes require rst_n low for at least 4 cycles.
  task automatic pulse_core_reset(input int low_cycles, output int released);
    if (low_cycles < 4) begin
      fail($sformatf("bench: core reset of %0d cycles, shorter than the 4 required", low_cycles));
    end
    @(negedge clk);
    rst_n = 1'b0;
    u_stream.suspend_stability = 1;
    wait_cycles(low_cycles);
    while (axi_phase !== 1'b1) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    released = int'(cycle);
    u_axi.hold = 0;
    u_stream.hold = 0;
  endtask

  // TABLE_Z write of point index offered at the first axi_clk edge after the reset ends and repeated
  // until it is answered OKAY. A refused write has no effect, no write taken 6 cycles or more after
  // rst_n rose is refused, and the accepted one is answered as fast as a write to an idle array.
  task automatic table_z_after_reset(input int index, input int low_cycles, input int idle_latency,
                                     input string where);
    int ticket;
    int released;
    int refused;
    int taken;
    refused = 0;
    u_axi.hold = 1;
    ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[index][47:32]}, OKAY, 4'hF, 0);
    pulse_core_reset(low_cycles, released);
    forever begin
      wait (u_axi.writes_done > ticket);
      taken = u_axi.write_accept_cycle[ticket] - released;
      if (u_axi.write_response[ticket] === SLVERR) begin
        refused++;
        if (taken >= 6) begin
          fail($sformatf("%s: TABLE_Z write taken %0d cycles after rst_n rose refused", where, taken));
          break;
        end
        ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[index][47:32]}, OKAY, 4'hF, 0);
      end else begin
        if (u_axi.write_response[ticket] !== OKAY) begin
          fail($sformatf("%s: TABLE_Z write response %0d", where, u_axi.write_response[ticket]));
        end else if (u_axi.write_done_cycle[ticket] - u_axi.write_accept_cycle[ticket] != idle_latency) begin
          fail($sformatf("%s: TABLE_Z write answered %0d cycles after it was taken, %0d with the array idle", where,
                         u_axi.write_done_cycle[ticket] - u_axi.write_accept_cycle[ticket], idle_latency));
        end
        break;
      end
    end
    status_ignore[ST_TABLE_REFUSED] = 1'b1;
    model_point = (index + 1) % (GRID_POINTS**3);
    u_axi.check_read(ADDR_TABLE_POINT, point_register(model_point), 32'h000F_0F0F);
    $display("%s: %0d TABLE_Z writes refused, then taken %0d cycles after rst_n rose", where, refused, taken);
    u_stream.suspend_stability = 0;
    model_batches = 0;
    model_j = 0;
  endtask

  // TABLE_Z write of point index with the array idle. With fall_edge zero or more, rst_n is low for 6
  // cycles and the core's reset falls (e1 + 2) fall_edge edges after the edge that takes AW and W.
  // response_edge counts from that edge too.
  task automatic table_z_write_cut(input int index, input int fall_edge, output logic [1:0] resp,
                                   output int response_edge);
    int ticket;
    int taken;
    u_axi.wait_writes();
    if (model_point != index) begin
      u_axi.write(ADDR_TABLE_POINT, point_register(index), OKAY);
      model_point = index;
    end
    model_xy = {table_words[index][31:16], table_words[index][15:0]};
    u_axi.write(ADDR_TABLE_XY, model_xy, OKAY);
    ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[index][47:32]}, OKAY, 4'hF, 0);
    while (!u_axi.write_accept_cycle.exists(ticket)) begin
      @(negedge clk);
    end
    taken = u_axi.write_accept_cycle[ticket];
    response_edge = -1;
    if (fall_edge >= 0) begin
      if (int'(cycle) > taken + fall_edge - 3) begin
        fail($sformatf("bench: e1 + 2 at %0d edges after the TABLE_Z write is already past", fall_edge));
      end

      // rst_n falls after edge e1 - 1
      while (int'(cycle) < taken + fall_edge - 3) begin
        @(negedge clk);
        if (response_edge < 0 && axi_bvalid === 1'b1) begin
          response_edge = int'(cycle) - taken;
        end
      end
      rst_n = 1'b0;
      u_stream.suspend_stability = 1;
      repeat (6) begin
        @(negedge clk);
        if (response_edge < 0 && axi_bvalid === 1'b1) begin
          response_edge = int'(cycle) - taken;
        end
      end
      rst_n = 1'b1;
    end
    while (u_axi.writes_done <= ticket) begin
      @(negedge clk);
      if (response_edge < 0 && axi_bvalid === 1'b1) begin
        response_edge = int'(cycle) - taken;
      end
    end
    resp = u_axi.write_response[ticket];
    if (fall_edge >= 0) begin
      wait_cycles(10);
      u_stream.suspend_stability = 0;
      model_batches = 0;
      model_j = 0;
    end
  endtask

  // A point that reached the SRAMs of column 3 at or before e1 + 2, where the core's reset falls,
  // is answered OKAY and advances TABLE_POINT; one that had not is refused with TABLE_POINT and
  // TABLE_XY kept. R, the response edge of a write with no reset, places the write's end at R - 2 or
  // R - 1, so e1 + 2 = R - 1 meets the end and e1 + 2 = R - 3 precedes it.
  task automatic table_z_at_reset_edge(input int index);
    int response_edge;
    int edge_seen;
    int fall_edge;
    logic [1:0] resp;
    table_z_write_cut(index, -1, resp, response_edge);
    if (resp !== OKAY) begin
      fail($sformatf("TABLE_Z write of point %0d with the array idle: response %0d", index, resp));
    end
    model_point = (index + 1) % (GRID_POINTS**3);
    $display("TABLE_Z write with the array idle: bvalid rises %0d edges after AW and W are taken", response_edge);
    for (int early = 0; early < 2; early++) begin
      fall_edge = (early != 0) ? response_edge - 3 : response_edge - 1;
      table_z_write_cut(index, fall_edge, resp, edge_seen);
      $display("TABLE_Z write, core reset falling %0d edges after AW and W are taken: response %0d, bvalid at edge %0d",
               fall_edge, resp, edge_seen);
      if (early != 0) begin
        if (resp !== SLVERR) begin
          fail($sformatf("TABLE_Z write of point %0d, core reset falling at edge %0d, before the write ended (R = %0d): response %0d, expected SLVERR",
                         index, fall_edge, response_edge, resp));
        end
        u_axi.check_read(ADDR_TABLE_XY, model_xy);
      end else begin
        if (resp !== OKAY) begin
          fail($sformatf("TABLE_Z write of point %0d, core reset falling at edge %0d, with the write ended at R - 2 or R - 1 (R = %0d): response %0d at edge %0d, expected OKAY",
                         index, fall_edge, response_edge, resp, edge_seen));
        end
        model_point = (index + 1) % (GRID_POINTS**3);
      end
      u_axi.check_read(ADDR_TABLE_POINT, point_register(model_point), 32'h000F_0F0F);
    end

    // the refused point may or may not have reached the SRAMs
    table_z_write_cut(index, -1, resp, response_edge);
    if (resp !== OKAY) begin
      fail($sformatf("TABLE_Z write of point %0d after the core resets: response %0d", index, resp));
    end
    model_point = (index + 1) % (GRID_POINTS**3);
    check_status_idle("after TABLE_Z writes cut by core resets");
    check_counters("after TABLE_Z writes cut by core resets");
  endtask

  // Batch cut by a core reset in its j-packet; j-particles taken stay in flight in the partitions.
  task automatic cut_batch(input efa_batch batch);
    int start;
    set_config(batch.eps2, batch.scale);
    start = u_stream.j_taken;
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j - 1);
    wait_j_taken(start + batch.n_j - 1, 2000);
    wait_cycles(2);
    u_stream.hold = 1;
    u_stream.flush_request++;
  endtask

  task automatic test_reset_core_short(input efa_batch batches[$], input int point, output int idle_latency);
    efa_batch batch;
    efa_batch next;
    int ticket;
    int released;
    batch = batches[0];
    next = batch;

    // latency of a table write with the array idle
    u_axi.write(ADDR_TABLE_POINT, point_register(point), OKAY);
    model_xy = {table_words[point][31:16], table_words[point][15:0]};
    u_axi.write(ADDR_TABLE_XY, model_xy, OKAY);
    ticket = u_axi.post_write(ADDR_TABLE_Z, {16'h0, table_words[point][47:32]}, OKAY);
    u_axi.wait_writes();
    idle_latency = u_axi.write_done_cycle[ticket] - u_axi.write_accept_cycle[ticket];
    $display("TABLE_Z write with the array idle answered %0d cycles after it was taken", idle_latency);
    u_axi.write(ADDR_TABLE_POINT, point_register(point), OKAY);

    // table writes after the shortest core resets allowed, idle and in a j-packet
    for (int low = 4; low <= 5; low++) begin
      table_z_after_reset(point, low, idle_latency, $sformatf("idle, %0d-cycle core reset", low));
      u_axi.write(ADDR_TABLE_POINT, point_register(point), OKAY);
      cut_batch(batch);
      table_z_after_reset(point, low, idle_latency, $sformatf("j-packet, %0d-cycle core reset", low));
      u_axi.write(ADDR_TABLE_POINT, point_register(point), OKAY);
    end
    model_point = point;
    check_status_idle("after the short core resets");
    check_counters("after the short core resets");

    // next batch offered as a short reset in a j-packet ends, checked bit for bit
    for (int low = 4; low <= 6; low++) begin
      cut_batch(batch);
      @(negedge clk);
      push_results(next, 1);
      push_i(next);
      push_j(next, 0, next.n_j);
      pulse_core_reset(low, released);
      model_batches = 0;
      model_j = 0;
      count_batch(next, 1);
      wait_until_drained($sformatf("batch after a %0d-cycle core reset in a j-packet", low), 20000);
      u_stream.suspend_stability = 0;
      check_status_idle("after the batch");
      check_counters("after the batch");
    end
  endtask

  // BIST cut by core resets of the shortest length allowed at each delay after its start, so that
  // one reset meets the clear of the fail bits in the partitions; a table write follows each reset,
  // then a full run.
  task automatic test_reset_bist(input int point, input int idle_latency);
    int started;
    int duration;
    logic [11:0] status;
    status_ignore[ST_TABLE_VALID] = 1'b1;
    for (int low = 4; low <= 5; low++) begin
      for (int delay = 0; delay < 14; delay++) begin
        u_axi.write(ADDR_BIST_CTRL, 32'h1, OKAY);
        wait_cycles(delay);
        table_z_after_reset(point, low, idle_latency, $sformatf("BIST, %0d-cycle core reset %0d cycles after its start",
                                                                 low, delay));
        u_axi.write(ADDR_TABLE_POINT, point_register(point), OKAY);
        model_point = point;
      end
    end
    clear_sticky(32'h3D0);
    u_axi.write(ADDR_BIST_CTRL, 32'h1, OKAY);
    started = int'(cycle);
    wait_bist(started, duration);
    model_bist_done = 1;
    model_bist_fail = 0;
    model_table_valid = 0;
    status_ignore[ST_TABLE_VALID] = 1'b0;
    check_status_idle("after BIST that followed short core resets");
    u_axi.check_read(ADDR_BIST_FAIL_LO, 32'h0);
    u_axi.check_read(ADDR_BIST_FAIL_HI, 32'h0);
    u_jtag.mbist_status(status);
    if (status !== tap_status_model(64'h0)) begin
      fail($sformatf("MBIST_STATUS %b after BIST, expected %b", status, tap_status_model(64'h0)));
    end
  endtask

  task automatic test_reset_axi();
    efa_batch batches[$];
    efa_batch random_batches[$];
    efa_batch first;
    efa_batch second;
    int ticket;
    int results_before;
    int first_before;
    power_up();
    read_table();
    read_case("reset", batches);
    first = pick_batch(batches, 2);
    second = batches[batches.size() - 1];
    load_needed(batches);
    clear_sticky(32'h3D0);
    check_status_idle("before the AXI reset");
    result_stall_axi_reset(first);

    // AXI reset in the j-packet
    set_config(first.eps2, first.scale);
    results_before = u_stream.results_taken;
    push_results(first, 1);
    push_i(first);
    push_j(first, 0, first.n_j - 1);
    count_batch(first, 1);
    wait_j_taken(u_stream.j_taken + 1, 2000);
    @(negedge clk);
    axi_rst_n = 1'b0;
    $display("cycle %0d: AXI reset after %0d of %0d j-particles", cycle, u_stream.j_in_packet, first.n_j);
    u_axi.suspend_stability = 1;
    u_axi.hold = 1;
    wait_cycles(8);
    u_axi.require_idle = 1;
    push_j(first, first.n_j - 1, first.n_j);

    // next batch's first beat offered while the AXI domain is in reset
    if (second.eps2 != 0 || second.scale != 0) begin
      fail("bench: the last batch of the reset case must have E = 0 and S = 0, the values after an AXI reset");
    end
    push_results(second, 1);
    push_i(second);
    push_j(second, 0, second.n_j);
    count_batch(second, 1);
    while (u_stream.results_taken < results_before + first.results.size()) begin
      @(negedge clk);
    end
    first_before = u_stream.first_taken;
    u_stream.require_s_ready_low = 1;
    wait_cycles(40);
    if (u_stream.first_taken != first_before) begin
      fail("first i-beat taken while the AXI domain was in reset");
    end

    // AXI access in the first cycle after the reset ends; results wait until STATUS is read
    u_stream.stall_percent = 100;
    ticket = u_axi.post_read(ADDR_ID);
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b1);
    axi_rst_n = 1'b1;
    $display("cycle %0d: AXI reset released, ID read offered", cycle);
    u_axi.hold = 0;
    u_axi.require_idle = 0;
    u_axi.suspend_stability = 0;
    u_stream.require_s_ready_low = 0;
    wait (u_axi.reads_done > ticket);
    if (u_axi.read_data[ticket] !== ID_VALUE || u_axi.read_response[ticket] !== OKAY) begin
      fail($sformatf("ID read in the first cycle after the AXI reset: %h response %0d", u_axi.read_data[ticket],
                     u_axi.read_response[ticket]));
    end

    // register file cleared
    model_eps2 = 0;
    model_scale = 0;
    model_point = 0;
    model_xy = 0;
    model_table_valid = 0;
    model_bist_done = 0;
    model_bist_refused = 0;
    model_sat = 0;
    model_overflow = 0;
    model_table_refused = 0;
    u_axi.check_read(ADDR_EPS2, 32'h0);
    u_axi.check_read(ADDR_SCALE, 32'h0, 32'h3F);
    u_axi.check_read(ADDR_TABLE_POINT, 32'h0, 32'h000F_0F0F);
    u_axi.check_read(ADDR_TABLE_XY, 32'h0);
    u_axi.check_read(ADDR_STATUS, 32'h0, 32'h3F4);
    u_stream.stall_percent = 0;
    wait_until_drained("batch after the AXI reset", 20000);
    check_status_idle("after the AXI reset");

    // batch with a configuration written after the reset
    run_batches('{first}, 0);
    check_status_idle("after the batches");
    check_counters("after the batches");

    // TAP reset in a batch
    tap_reset_in_batch(batches);

    // joint resets
    read_case("random", random_batches);
    joint_reset_orders(smallest_batch(random_batches));
    check_counters("after the joint resets");
    short_joint_resets();
  endtask

  // Register file after an AXI reset, with the core reset as it ends.
  function automatic void model_after_joint_reset();
    model_eps2 = 0;
    model_scale = 0;
    model_point = 0;
    model_xy = 0;
    model_table_valid = 0;
    model_bist_done = 0;
    model_bist_fail = 0;
    model_bist_refused = 0;
    model_sat = 0;
    model_overflow = 0;
    model_table_refused = 0;
    model_batches = 0;
    model_j = 0;
    status_ignore[9:0] = '0;
  endfunction

  // Both resets released together after 20 cycles, to recover from a hung transfer.
  task automatic joint_reset_recover();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    phase_hold_allowed = 1;
    wait_cycles(20);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(10);
    phase_hold_allowed = 0;
    model_after_joint_reset();
  endtask

  // AXI reset of 20 cycles with the block idle, and a core reset of 20 cycles that begins 1 or 2
  // cycles before the AXI reset ends, so that both act together for that long. axi_rst_n rises in
  // either phase of axi_clk, with an ID read and an EPS2 write waiting for the first axi_clk edge
  // after it. With early requests, a TABLE_POINT read and a SCALE write follow while the first ones
  // are outstanding. Every transfer taken must be answered, the reads must return the values after
  // an AXI reset, and the writes must take effect.
  task automatic short_joint_resets();
    int read_id;
    int read_point;
    int write_eps2;
    int write_scale;
    int released;
    int missing;
    logic [31:0] eps2;
    logic [5:0] scale;
    string where;
    string length;
    string host;
    string taken;
    for (int early = 0; early < 2; early++) begin
      for (int overlap = 1; overlap <= 2; overlap++) begin
        for (int phase = 0; phase < 2; phase++) begin
          length = "1 cycle";
          if (overlap == 2) begin
            length = "2 cycles";
          end
          host = "one request at a time";
          if (early != 0) begin
            host = "next requests offered early";
          end
          where = $sformatf("joint reset of %s, axi_rst_n released with axi_phase %0d, %s", length, phase, host);
          eps2 = 32'h5A5A_0000 + 32'(16 * early + 4 * overlap + phase);
          scale = 6'(16 * early + 4 * overlap + phase);
          u_axi.write(ADDR_TABLE_POINT, point_register(5), OKAY);
          u_axi.early_read = early[0];
          u_axi.early_offer = early[0];

          // AXI reset alone, requests offered while it acts
          do begin
            @(negedge clk);
          end while (axi_phase !== phase[0]);
          axi_rst_n = 1'b0;
          u_axi.suspend_stability = 1;
          wait_cycles(8);
          u_axi.require_idle = 1;
          read_id = u_axi.post_read(ADDR_ID);
          write_eps2 = u_axi.post_write(ADDR_EPS2, eps2, OKAY);
          if (early != 0) begin
            read_point = u_axi.post_read(ADDR_TABLE_POINT);
            write_scale = u_axi.post_write(ADDR_SCALE, {26'h0, scale}, OKAY);
          end
          wait_cycles(12 - overlap);

          // core reset from overlap cycles before the AXI reset ends
          rst_n = 1'b0;
          phase_hold_allowed = 1;
          wait_cycles(overlap);
          if (axi_phase !== phase[0]) begin
            fail($sformatf("bench: %s: axi_phase %b at the release", where, axi_phase));
          end
          axi_rst_n = 1'b1;
          u_axi.require_idle = 0;
          released = int'(cycle);
          wait_cycles(20 - overlap);
          rst_n = 1'b1;
          while ((u_axi.reads_done != u_axi.read_tickets || u_axi.writes_done != u_axi.write_tickets) &&
                 int'(cycle) < released + 100) begin
            @(negedge clk);
          end
          phase_hold_allowed = 0;
          u_axi.suspend_stability = 0;

          // every transfer answered
          missing = 0;
          for (int ticket = read_id; ticket < u_axi.read_tickets; ticket++) begin
            if (ticket >= u_axi.reads_done) begin
              missing++;
              taken = "never taken";
              if (u_axi.read_accept_cycle.exists(ticket)) begin
                taken = $sformatf("taken at cycle %0d", u_axi.read_accept_cycle[ticket]);
              end
              fail($sformatf("%s: read %0d (axi_rst_n rose at cycle %0d) %s, no response after %0d cycles", where,
                             ticket - read_id, released, taken, int'(cycle) - released));
            end
          end
          for (int ticket = write_eps2; ticket < u_axi.write_tickets; ticket++) begin
            if (ticket >= u_axi.writes_done) begin
              missing++;
              taken = "never taken on both channels";
              if (u_axi.write_accept_cycle.exists(ticket)) begin
                taken = $sformatf("taken at cycle %0d", u_axi.write_accept_cycle[ticket]);
              end
              fail($sformatf("%s: write %0d (axi_rst_n rose at cycle %0d) %s, no response after %0d cycles", where,
                             ticket - write_eps2, released, taken, int'(cycle) - released));
            end
          end
          if (missing != 0) begin
            u_axi.abandon();
            u_axi.early_read = 0;
            u_axi.early_offer = 0;
            joint_reset_recover();
            continue;
          end

          // read values and writes in effect
          if (u_axi.read_data[read_id] !== ID_VALUE || u_axi.read_response[read_id] !== OKAY) begin
            fail($sformatf("%s: ID read %h response %0d", where, u_axi.read_data[read_id],
                           u_axi.read_response[read_id]));
          end
          if (early != 0 && ((u_axi.read_data[read_point] & 32'h000F_0F0F) !== 32'h0 ||
                        u_axi.read_response[read_point] !== OKAY)) begin
            fail($sformatf("%s: TABLE_POINT read %h response %0d, expected 0 after the AXI reset", where,
                           u_axi.read_data[read_point], u_axi.read_response[read_point]));
          end
          u_axi.early_read = 0;
          u_axi.early_offer = 0;
          wait_cycles(10);
          model_after_joint_reset();
          u_axi.check_read(ADDR_EPS2, eps2);
          model_eps2 = eps2;
          if (early != 0) begin
            u_axi.check_read(ADDR_SCALE, {26'h0, scale}, 32'h3F);
            model_scale = scale;
          end
          check_status_idle(where);
        end
      end
    end
    check_counters("after the short joint resets");
  endtask

  // Both resets asserted together for the 16 cycles required and released in every order, up to
  // 13 cycles apart, each time in a batch's j-packet. An ID read is offered in the first cycle
  // after the later release; then the registers must read their reset values and a batch must
  // run bit for bit. axi_phase may stay high only while both resets act.
  task automatic joint_reset_orders(input efa_batch batch);
    int ticket;
    u_stream.stall_percent = 0;
    for (int delay = -13; delay <= 12; delay++) begin
      cut_batch(batch);
      @(negedge clk);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      phase_hold_allowed = 1;
      u_stream.suspend_stability = 1;
      u_axi.suspend_stability = 1;
      u_axi.hold = 1;
      wait_cycles(4);
      u_stream.require_s_ready_low = 1;
      u_stream.require_m_valid_low = 1;
      u_axi.require_idle = 1;
      wait_cycles(12);
      ticket = u_axi.post_read(ADDR_ID);
      if (delay < 0) begin
        axi_rst_n = 1'b1;
        u_axi.require_idle = 0;
      end else begin
        rst_n = 1'b1;
        u_stream.require_m_valid_low = 0;
      end
      fork
        begin
          wait_cycles(8);
          phase_hold_allowed = 0;
        end
      join_none
      wait_cycles(delay < 0 ? -delay : delay);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      u_axi.hold = 0;
      u_axi.require_idle = 0;
      u_stream.hold = 0;
      u_stream.require_s_ready_low = 0;
      u_stream.require_m_valid_low = 0;
      wait_cycles(10);
      u_stream.suspend_stability = 0;
      u_axi.suspend_stability = 0;
      wait (u_axi.reads_done > ticket);
      if (u_axi.read_data[ticket] !== ID_VALUE || u_axi.read_response[ticket] !== OKAY) begin
        fail($sformatf("joint reset, AXI released %0d cycles after the core: ID read %h response %0d", delay,
                       u_axi.read_data[ticket], u_axi.read_response[ticket]));
      end

      model_eps2 = 0;
      model_scale = 0;
      model_point = 0;
      model_xy = 0;
      model_table_valid = 0;
      model_bist_done = 0;
      model_bist_fail = 0;
      model_bist_refused = 0;
      model_sat = 0;
      model_overflow = 0;
      model_table_refused = 0;
      model_batches = 0;
      model_j = 0;
      status_ignore[9:0] = '0;
      check_status_idle($sformatf("after a joint reset, AXI released %0d cycles after the core", delay));
      check_counters($sformatf("after a joint reset, AXI released %0d cycles after the core", delay));
      u_axi.check_read(ADDR_EPS2, 32'h0);
      u_axi.check_read(ADDR_SCALE, 32'h0, 32'h3F);
      u_axi.check_read(ADDR_TABLE_POINT, 32'h0, 32'h000F_0F0F);
      u_axi.check_read(ADDR_TABLE_XY, 32'h0);
      load_needed('{batch});
      run_batches('{batch}, 0);
      check_status_idle($sformatf("after the batch that followed joint reset %0d", delay));
    end
  endtask

  // TAP reset in Shift-DR while a j-packet is held open, then every batch of the case.
  task automatic tap_reset_in_batch(input efa_batch batches[$]);
    efa_batch batch;
    logic [31:0] code;
    logic [11:0] status;
    batch = pick_batch(batches, 2);

    // TAP reset while shifting, in the j-packet
    set_config(batch.eps2, batch.scale);
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j - 1);
    count_batch(batch, 1);
    wait_j_taken(u_stream.j_taken + 1, 2000);
    u_jtag.load_instruction(IR_BYPASS);
    u_jtag.dr_scan_open(5);
    #13ns;
    trst_n = 1'b0;
    $display("cycle %0d: TAP reset in Shift-DR, after %0d of %0d j-particles", cycle, u_stream.j_in_packet, batch.n_j);
    #97ns;

    // TAP access in the first TCK cycle after the reset ends
    trst_n = 1'b1;
    u_jtag.idle(3);
    u_jtag.read_idcode(code);
    if (code !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after the TAP reset %h, expected %h", code, IDCODE_VALUE));
    end
    if (u_stream.j_in_packet != batch.n_j - 1) begin
      fail("bench: the j-packet was not held open across the TAP reset");
    end
    push_j(batch, batch.n_j - 1, batch.n_j);
    wait_until_drained("batch across the TAP reset", 20000);
    u_jtag.mbist_status(status);
    if (status !== 12'h0) begin
      fail($sformatf("MBIST_STATUS %b after the TAP reset, expected 0", status));
    end
    run_batches(batches, 0);
    check_status_idle("after the batches");
    check_counters("after the batches");
  endtask

  // Polls STATUS until BIST has run; returns cycles from the start's response to the first idle reading.
  task automatic wait_bist(input int started, output int duration);
    logic [31:0] data;
    logic [1:0] resp;
    bit seen_busy;
    seen_busy = 0;
    forever begin
      u_axi.read(ADDR_STATUS, data, resp);
      if (resp !== OKAY) begin
        fail($sformatf("STATUS read while BIST runs: response %0d", resp));
      end
      if (data[ST_BIST_BUSY]) begin
        seen_busy = 1;
      end else if (data[ST_BIST_DONE]) begin
        break;
      end
      if (int'(cycle) - started > 20000) begin
        fail("BIST did not finish in 20000 cycles");
        break;
      end
    end
    duration = int'(cycle) - started;
    if (!seen_busy) begin
      fail("bist_busy never seen high");
    end
  endtask

  task automatic test_conflicts();
    efa_batch batches[$];
    efa_batch batch;
    efa_batch after;
    logic [11:0] status;
    int started;
    int first_run;
    int second_run;
    int first_before;
    int used_point;
    power_up();
    read_table();
    read_case("random", batches);
    batch = pick_batch(batches, 4);
    after = batches[batches.size() - 1];
    load_needed('{batch});
    clear_sticky(32'h3D0);
    used_point = -1;
    foreach (needed[index]) begin
      if (needed[index] && used_point < 0) begin
        used_point = index;
      end
    end
    u_axi.write(ADDR_TABLE_POINT, point_register(used_point), OKAY);
    model_point = used_point;

    // requests in a j-packet
    set_config(batch.eps2, batch.scale);
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j - 1);
    count_batch(batch, 1);
    wait_j_taken(u_stream.j_taken + 1, 2000);
    u_axi.check_read(ADDR_STATUS, 32'h2, 32'h2);
    u_axi.write(ADDR_TABLE_XY, 32'h7FFF_7FFF, OKAY);
    void'(u_axi.post_write(ADDR_TABLE_Z, 32'hA5C3_7FFF, SLVERR, 4'hF, 1, 3));
    u_axi.wait_writes();
    model_table_refused = 1;
    u_axi.check_read(ADDR_TABLE_XY, 32'h7FFF_7FFF);
    u_axi.write(ADDR_TABLE_POINT, 32'h0, SLVERR);
    u_axi.check_read(ADDR_TABLE_POINT, point_register(used_point), 32'h000F_0F0F);
    u_axi.write(ADDR_BIST_CTRL, 32'h1, SLVERR);
    model_bist_refused = 1;
    u_axi.check_read(ADDR_STATUS, 32'h242, 32'h24A);
    clear_sticky(32'h40);
    u_axi.check_read(ADDR_STATUS, 32'h202, 32'h24A);
    u_jtag.mbist_start();
    model_bist_refused = 1;
    u_jtag.mbist_status(status);
    if (status !== 12'b1000) begin
      fail($sformatf("MBIST_STATUS %b after a TAP start in a batch, expected refused only", status));
    end
    u_axi.check_read(ADDR_STATUS, 32'h242, 32'h24A);
    u_axi.check_read(ADDR_BIST_FAIL_LO, 32'h0);
    u_axi.check_read(ADDR_BIST_FAIL_HI, 32'h0);
    if (u_stream.j_in_packet != batch.n_j - 1) begin
      fail("bench: the j-packet was not held open");
    end
    push_j(batch, batch.n_j - 1, batch.n_j);
    wait_until_drained("batch with refused requests", 20000);
    check_status_idle("after the batch");
    clear_sticky(32'h3D0);

    // BIST by AXI on memories without faults
    u_axi.write(ADDR_BIST_CTRL, 32'h1, OKAY);
    started = int'(cycle);
    u_axi.write(ADDR_TABLE_Z, 32'h0000_0001, SLVERR);
    u_axi.write(ADDR_TABLE_POINT, 32'h0, SLVERR);
    model_table_refused = 1;
    wait_bist(started, first_run);
    model_bist_done = 1;
    model_table_valid = 0;
    $display("BIST by AXI: %0d cycles from the start's response to STATUS idle", first_run);
    check_status_idle("after BIST");
    u_axi.check_read(ADDR_BIST_FAIL_LO, 32'h0);
    u_axi.check_read(ADDR_BIST_FAIL_HI, 32'h0);
    u_axi.check_read(ADDR_TABLE_POINT, point_register(model_point), 32'h000F_0F0F);
    u_jtag.mbist_status(status);
    if (status !== tap_status_model(64'h0)) begin
      fail($sformatf("MBIST_STATUS %b after BIST, expected %b", status, tap_status_model(64'h0)));
    end
    clear_sticky(32'h3D0);

    // second run with starts while it runs and a batch waiting
    u_axi.write(ADDR_BIST_CTRL, 32'h1, OKAY);
    started = int'(cycle);
    first_before = u_stream.first_taken;
    push_results(after, 0);
    push_i(after);
    push_j(after, 0, after.n_j);
    count_batch(after, 0);
    fork
      begin
        wait_cycles(int'(first_run / 3));
        u_axi.write(ADDR_BIST_CTRL, 32'h1, OKAY);
      end
      u_jtag.mbist_start();
    join
    wait_bist(started, second_run);
    model_bist_done = 1;
    if (second_run > first_run + 16 || second_run < first_run - 16) begin
      fail($sformatf("BIST with starts while running took %0d cycles, against %0d alone", second_run, first_run));
    end
    wait_until_drained("batch after BIST", 20000);
    if (u_stream.first_taken != first_before + 1 || u_stream.first_i_cycle < started + first_run - 16) begin
      fail($sformatf("i-beat taken at cycle %0d while BIST ran (started %0d)", u_stream.first_i_cycle, started));
    end
    check_status_idle("after the second BIST");
    check_counters("after the batches");
    bist_and_first_beat(after, first_run);
    tap_start_against_first_beat(batches);
    refused_writes_in_j_packet();
  endtask

  // Refused TABLE_Z writes, alone and back to back, and BIST_CTRL writes with bit 0 set and clear,
  // in a j-packet of 100 beats offered with s_valid held high: every j-beat must still be taken N_I
  // cycles after the one before. The packet carries a batch's own j-particles among copies of zero
  // mass, which add exactly zero, so the batch's results stand.
  task automatic refused_writes_in_j_packet();
    efa_batch cases[$];
    efa_batch source;
    efa_batch batch;
    int start;
    int seen;
    int beat_cycles[$];
    int spacing;
    int wrong;
    bit packet_open;
    read_case("reset", cases);
    source = null;
    foreach (cases[b]) begin
      if (source == null && cases[b].n_i == N_I && cases[b].n_j <= 4) begin
        source = cases[b];
      end
    end
    if (source == null) begin
      fail("bench: the reset case has no batch of N_I i-particles and at most 4 j-particles");
      return;
    end
    batch = new;
    batch.source = "refused writes";
    batch.number = 0;
    batch.eps2 = source.eps2;
    batch.scale = source.scale;
    batch.n_i = source.n_i;
    batch.n_j = 100;
    batch.i_beats = source.i_beats;
    for (int n = 0; n < batch.n_j; n++) begin
      if (n % 33 == 0 && n / 33 < source.n_j) begin
        batch.j_beats.push_back(source.j_beats[n / 33]);
      end else begin
        batch.j_beats.push_back({32'h0, source.j_beats[n % source.n_j][95:0]});
      end
    end
    batch.results = source.results;
    load_needed('{batch});
    clear_sticky(32'h3D0);

    set_config(batch.eps2, batch.scale);
    u_stream.gap_percent = 0;
    u_stream.stall_percent = 0;
    start = u_stream.j_taken;
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j);
    count_batch(batch, 1);
    fork
      begin
        seen = start;
        while (seen < start + batch.n_j) begin
          @(negedge clk);
          if (u_stream.j_taken != seen) begin
            beat_cycles.push_back(u_stream.last_j_cycle);
            seen = u_stream.j_taken;
          end
        end
      end
      begin
        wait_j_taken(start + 11, 2000);
        u_axi.write(ADDR_TABLE_Z, 32'h0000_1357, SLVERR);
        repeat (3) begin
          void'(u_axi.post_write(ADDR_TABLE_Z, 32'h0000_2468, SLVERR));
        end
        u_axi.wait_writes();
        u_axi.write(ADDR_BIST_CTRL, 32'h1, SLVERR);
        u_axi.write(ADDR_BIST_CTRL, 32'h0, OKAY);
        void'(u_axi.post_write(ADDR_BIST_CTRL, 32'h0, OKAY));
        void'(u_axi.post_write(ADDR_BIST_CTRL, 32'h1, SLVERR));
        void'(u_axi.post_write(ADDR_TABLE_Z, 32'h0000_0001, SLVERR));
        u_axi.wait_writes();
        packet_open = u_stream.j_in_packet != 0;
      end
    join
    model_table_refused = 1;
    model_bist_refused = 1;
    if (!packet_open) begin
      fail("bench: the j-packet ended before the refused writes were answered");
    end
    wait_until_drained("batch with refused writes in its j-packet", 20000);

    wrong = 0;
    for (int n = 1; n < beat_cycles.size(); n++) begin
      spacing = beat_cycles[n] - beat_cycles[n - 1];
      if (spacing != N_I) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("j-beat %0d of %0d taken %0d cycles after the one before, not N_I = %0d, with s_valid held high and refused writes in the packet",
                         n, batch.n_j, spacing, N_I));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%0d j-beats in all taken off the pace of one every N_I cycles", wrong));
    end
    $display("j-packet of %0d beats with 9 refused or idle writes to TABLE_Z and BIST_CTRL: %0d beats off the pace",
             batch.n_j, wrong);
    u_axi.check_read(ADDR_TABLE_POINT, point_register(model_point), 32'h000F_0F0F);
    check_status_idle("after the batch with refused writes");
    check_counters("after the batch with refused writes");
    clear_sticky(32'h3D0);
  endtask

  // BIST_CTRL write and a batch's first i-beat offered for the same edge: the write wins, BIST
  // runs, and the beat is taken only after it.
  task automatic bist_and_first_beat(input efa_batch batch, input int bist_cycles);
    int ticket;
    int started;
    int duration;
    clear_sticky(32'h3D0);
    set_config(batch.eps2, batch.scale);
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b1);
    ticket = u_axi.post_write(ADDR_BIST_CTRL, 32'h1, OKAY);
    @(negedge clk);
    push_results(batch, 0);
    push_i(batch);
    push_j(batch, 0, batch.n_j);
    count_batch(batch, 0);
    @(negedge clk);
    if (!s_valid || !axi_awvalid || axi_phase !== 1'b1) begin
      fail("bench: BIST_CTRL write and i-beat not offered for the same edge");
    end
    u_axi.wait_writes();
    started = u_axi.write_done_cycle[ticket];
    wait_bist(started, duration);
    model_bist_done = 1;
    wait_until_drained("batch offered with a BIST start", 20000);
    if (u_stream.first_i_cycle < u_axi.write_accept_cycle[ticket] + bist_cycles - 16) begin
      fail($sformatf("first i-beat taken at cycle %0d, before BIST started at %0d had run", u_stream.first_i_cycle,
                     u_axi.write_accept_cycle[ticket]));
    end
    $display("BIST_CTRL write taken at cycle %0d; first i-beat offered for the same edge, taken at %0d",
             u_axi.write_accept_cycle[ticket], u_stream.first_i_cycle);
    check_status_idle("after the batch that waited for BIST");
    check_counters("after the batch that waited for BIST");
  endtask

  // Fail bits of the SRAMs whose paths end in one of the comma-separated suffixes, as the SRAM model matches them.
  function automatic logic [63:0] faulty_banks(string faults);
    logic [63:0] bits;
    string suffix;
    string path;
    int first;
    bits = '0;
    first = 0;
    for (int n = 0; n <= faults.len(); n++) begin
      if (n == faults.len() || faults[n] == ",") begin
        suffix = (n > first) ? plain_path(faults.substr(first, n - 1)) : "";
        first = n + 1;
        for (int p = 0; p < N_PART; p++) begin
          for (int b = 0; b < 8; b++) begin
            path = plain_path($sformatf("%s.dut.gen_part[%0d].u_part.gen_bank[%0d].u_bank.u_ram", bench_scope, p,
                                        b));
            if (suffix.len() > 0 && suffix.len() <= path.len() &&
                path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
              bits[8*p + b] = 1'b1;
            end
          end
        end
      end
    end
    return bits;
  endfunction

  task automatic test_bist();
    string faults;
    logic [63:0] fail_bits;
    logic [11:0] status;
    int started;
    int duration;
    bit done;
    fail_bits = '0;
    if ($value$plusargs("sram_fault=%s", faults)) begin
      fail_bits = faulty_banks(faults);
      if (fail_bits == '0) begin
        fail({"bench: +sram_fault names no SRAM: ", faults});
      end
      $display("stuck bit expected in banks %h (bit 8p + b for partition p, bank b)", fail_bits);
    end
    power_up();
    read_table();

    // table_valid set by the last point
    post_point(GRID_POINTS**3 - 1);
    u_axi.wait_writes();
    check_status_idle("after the last point");

    // BIST through the TAP
    u_jtag.idle(2);
    u_jtag.mbist_start();
    started = int'(cycle);
    u_jtag.mbist_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("MBIST_STATUS %b just after a TAP start, expected busy", status));
    end
    done = 0;
    while (!done) begin
      u_jtag.mbist_status(status);
      done = status[1];
      if (int'(cycle) - started > 20000) begin
        fail("BIST started by the TAP did not finish");
        break;
      end
    end
    model_bist_done = 1;
    model_bist_fail = fail_bits != '0;
    model_table_valid = 0;
    if (status !== tap_status_model(fail_bits)) begin
      fail($sformatf("MBIST_STATUS %b after BIST, expected %b", status, tap_status_model(fail_bits)));
    end
    check_status_idle("after BIST by the TAP");
    u_axi.check_read(ADDR_BIST_FAIL_LO, fail_bits[31:0]);
    u_axi.check_read(ADDR_BIST_FAIL_HI, fail_bits[63:32]);
    clear_sticky(32'h10);
    check_status_idle("after clearing bist_done");

    // BIST through AXI
    u_axi.write(ADDR_BIST_CTRL, 32'h1, OKAY);
    started = int'(cycle);
    wait_bist(started, duration);
    $display("BIST by AXI: %0d cycles from the start's response to STATUS idle", duration);
    // 10 operations a word on 256 words for each of two backgrounds, plus the collection and
    // the STATUS polling
    if (duration < 5120 || duration > 5400) begin
      fail($sformatf("BIST took %0d cycles, expected about 5,200", duration));
    end
    model_bist_done = 1;
    check_status_idle("after BIST by AXI");
    u_axi.check_read(ADDR_BIST_FAIL_LO, fail_bits[31:0]);
    u_axi.check_read(ADDR_BIST_FAIL_HI, fail_bits[63:32]);
    tap_reset_after_start(fail_bits);
  endtask

  // TAP START AND FIRST I-BEAT
  longint axi_edge_ps;                 // a clk rising edge that is also an axi_clk edge

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // axi_phase is steady between clk edges and belongs to the cycle that ends at the next one.
  task automatic find_axi_edge();
    @(negedge clk);
    axi_edge_ps = now_ps() + longint'(period_ps / 2) + (axi_phase === 1'b1 ? 0 : longint'(period_ps));
  endtask

  // Waits in Run-Test/Idle until a one-bit DR scan started now would enter Update-DR at a TCK rising
  // edge that lies from low_ps to high_ps after an axi_clk edge, and returns the time of that edge.
  task automatic align_update(input longint low_ps, input longint high_ps, output longint entry_ps);
    longint place;
    for (int n = 0; n < 200; n++) begin
      u_jtag.move(1'b0);
      entry_ps = now_ps() + longint'(10.0 * TCK_HALF_PERIOD_NS * 1000.0);
      place = (entry_ps - axi_edge_ps) % longint'(2 * period_ps);
      if (place >= low_ps && place < high_ps) begin
        return;
      end
    end
    fail($sformatf("bench: no TCK cycle puts Update-DR %0d to %0d ps after an axi_clk edge", low_ps, high_ps));
  endtask

  // One MBIST_CTRL start whose Update-DR is entered at a TCK edge placed by low_ps and high_ps, and
  // the batch's first i-beat offered offset core cycles after that edge. Either the start wins, BIST
  // runs and the beat waits for it, or the beat wins and the start is refused. ran tells which.
  task automatic tap_start_meets_beat(input efa_batch batch, input longint low_ps, input longint high_ps,
                                      input int offset, output bit ran);
    longint entry_ps;
    logic [31:0] data;
    logic [1:0] resp;
    int first_before;
    int offered;
    bit waited;
    u_stream.hold = 1;
    u_stream.stall_percent = 100;
    first_before = u_stream.first_taken;
    push_results(batch, 1);
    push_i(batch);
    push_j(batch, 0, batch.n_j);
    align_update(low_ps, high_ps, entry_ps);
    fork
      u_jtag.mbist_update();
      begin
        #((entry_ps - now_ps()) * 1ps);
        wait_cycles(offset + 1);
        offered = int'(cycle);
        u_stream.hold = 0;
      end
    join

    // Results are held back until the start has surely reached the core, so that a batch taken first
    // is still open when it comes.
    wait_cycles(16);
    u_stream.stall_percent = 0;

    // A beat still waiting after 64 cycles waits for BIST, which rewrites the table, so only k, sat
    // and the framing of its results can be compared.
    while (u_stream.first_taken == first_before && int'(cycle) < offered + 64) begin
      @(negedge clk);
    end
    waited = u_stream.first_taken == first_before;
    if (waited) begin
      foreach (u_stream.expected[r]) begin
        u_stream.expected[r].check_force = 1'b0;
      end
    end
    wait_until_drained($sformatf("batch offered %0d cycles after Update-DR", offset), 20000);
    u_axi.read(ADDR_STATUS, data, resp);
    ran = data[ST_BIST_DONE];
    if (resp !== OKAY || data[ST_BIST_BUSY] || data[ST_BIST_DONE] === data[ST_BIST_REFUSED]) begin
      fail($sformatf("offset %0d: STATUS %b response %0d after a TAP start, expected either bist_done or bist_refused",
                     offset, data[10:0], resp));
    end else if (ran && !waited) begin
      fail($sformatf("offset %0d: BIST ran, but the first i-beat offered at cycle %0d was taken at cycle %0d", offset,
                     offered, u_stream.first_i_cycle));
    end else if (ran && u_stream.first_i_cycle < offered + 5000) begin
      fail($sformatf("offset %0d: first i-beat taken at cycle %0d, %0d cycles after it was offered, while BIST ran",
                     offset, u_stream.first_i_cycle, u_stream.first_i_cycle - offered));
    end else if (!ran && waited) begin
      fail($sformatf("offset %0d: the TAP start was refused, but the first i-beat waited from cycle %0d to %0d", offset,
                     offered, u_stream.first_i_cycle));
    end
    if (verbose) begin
      note($sformatf("offset %0d: beat offered at cycle %0d, taken at %0d, %s", offset, offered,
                     u_stream.first_i_cycle, ran ? "BIST ran" : "start refused"));
    end
    if (ran) begin
      model_bist_done = 1;
      model_table_valid = 0;
      count_batch(batch, 0);
    end else begin
      model_bist_refused = 1;
      count_batch(batch, 1);
    end
    check_status_idle($sformatf("offset %0d", offset));
    check_counters($sformatf("offset %0d", offset));
    if (ran) begin
      u_axi.check_read(ADDR_BIST_FAIL_LO, 32'h0);
      u_axi.check_read(ADDR_BIST_FAIL_HI, 32'h0);
      load_needed('{batch});
    end
    clear_sticky(32'h3D0);
  endtask

  // The first i-beat is offered at every core cycle from Update-DR on, until BIST has run twice,
  // in two passes whose Update-DR edges are one clk period apart against the axi_clk edges, so the
  // start reaches the core at an axi_clk edge in one pass and between them in the other.
  task automatic tap_bist_vs_batch(input efa_batch batch);
    longint low_ps;
    longint high_ps;
    logic [11:0] status;
    int refused;
    int runs;
    int boundary;
    bit ran;
    set_config(batch.eps2, batch.scale);
    find_axi_edge();
    u_jtag.load_instruction(IR_MBIST_CTRL);
    for (int pass = 0; pass < 2; pass++) begin
      low_ps = longint'(pass * period_ps + period_ps / 40);
      high_ps = longint'(pass * period_ps + period_ps * 9 / 20);
      refused = 0;
      runs = 0;
      boundary = -1;
      for (int offset = 0; offset < 160 && runs < 2; offset++) begin
        tap_start_meets_beat(batch, low_ps, high_ps, offset, ran);
        if (ran) begin
          runs++;
          if (boundary < 0) begin
            boundary = offset;
          end
        end else begin
          refused++;
          if (runs > 0) begin
            fail($sformatf("pass %0d: start refused with the beat offered at offset %0d, after BIST ran at offset %0d",
                           pass, offset, boundary));
          end
        end
      end
      $display("TAP start and first i-beat, Update-DR %0d to %0d ps after an axi_clk edge: start refused up to offset %0d, BIST from offset %0d",
               low_ps, high_ps, boundary - 1, boundary);
      if (refused == 0 || runs == 0) begin
        fail($sformatf("bench: pass %0d saw %0d refused starts and %0d BIST runs, not both orders", pass, refused,
                       runs));
      end
    end
    u_jtag.mbist_status(status);
    if (status !== tap_status_model(64'h0)) begin
      fail($sformatf("MBIST_STATUS %b after the TAP starts, expected %b", status, tap_status_model(64'h0)));
    end
  endtask

  task automatic tap_start_against_first_beat(input efa_batch batches[$]);
    efa_batch batch;
    batch = smallest_batch(batches);
    load_needed('{batch});
    clear_sticky(32'h3D0);
    tap_bist_vs_batch(batch);
    check_counters("after the TAP starts against first i-beats");
  endtask

  task automatic test_tap_bist_vs_batch();
    efa_batch batches[$];
    power_up();
    read_table();
    read_case("random", batches);
    tap_start_against_first_beat(batches);
  endtask

  // A TAP reset after an odd number of TAP starts, with trst_n low for the four clk cycles required
  // and for longer than a TCK cycle, must start nothing.
  task automatic tap_reset_after_start(input logic [63:0] fail_bits);
    logic [31:0] code;
    logic [11:0] status;
    int started;
    for (int width = 0; width < 2; width++) begin
      if (!u_jtag.odd_starts) begin
        u_jtag.idle(2);
        clear_sticky(32'h10);
        u_jtag.mbist_start();
        started = int'(cycle);
        do begin
          u_jtag.mbist_status(status);
          if (int'(cycle) - started > 20000) begin
            fail("BIST started by the TAP did not finish");
            break;
          end
        end while (!status[1]);
        model_bist_done = 1;
        model_bist_fail = fail_bits != '0;
        model_table_valid = 0;
      end
      clear_sticky(32'h10);
      check_status_idle("before the TAP reset");
      if (width == 0) begin
        @(negedge clk);
        trst_n = 1'b0;
        wait_cycles(4);
        trst_n = 1'b1;
      end else begin
        #13ns;
        trst_n = 1'b0;
        #97ns;
        trst_n = 1'b1;
      end
      u_jtag.idle(3);
      u_jtag.read_idcode(code);
      if (code !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE after a TAP reset %h, expected %h", code, IDCODE_VALUE));
      end
      wait_cycles(20);
      check_status_idle((width == 0) ? "after a 4-cycle TAP reset that followed a TAP start" :
                                       "after a 97 ns TAP reset that followed a TAP start");
      u_axi.check_read(ADDR_BIST_FAIL_LO, fail_bits[31:0]);
      u_axi.check_read(ADDR_BIST_FAIL_HI, fail_bits[63:32]);
    end
  endtask

  task automatic test_tap_reset_after_start();
    power_up();
    tap_reset_after_start(64'h0);
  endtask

  // SEQUENCE
  initial begin
    bench_scope = $sformatf("%m");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      u_stream.random_state = 32'h2545_F491 ^ 32'(seed);
      u_axi.random_state = 32'h1F12_3BB5 ^ 32'(seed);
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "smoke": test_smoke();
      "random": test_random();
      "short": test_short();
      "overflow_one_j": test_overflow_one_j();
      "directed": test_directed();
      "table": test_table();
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "conflicts": test_conflicts();
      "bist": test_bist();
      "tap_reset_after_start": test_tap_reset_after_start();
      "tap_bist_vs_batch": test_tap_bist_vs_batch();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(50);
    if (u_stream.expected.size() != 0) begin
      fail($sformatf("%0d results never came", u_stream.expected.size()));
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
    #1ms;
    fail("watchdog: the run did not end within 1 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
