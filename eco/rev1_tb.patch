diff --git a/tb/efa_tb.sv b/tb/efa_tb.sv
index 58894fb..0725a54 100644
--- a/tb/efa_tb.sv
+++ b/tb/efa_tb.sv
@@ -192,15 +192,58 @@ module efa_tb;
   bit model_table_refused = 0;
   int model_batches = 0;
   int model_j = 0;
-  logic [9:0] status_ignore = '0;      // sticky bits that the bench can't predict until cleared
+  logic [10:0] status_ignore = '0;     // sticky bits that the bench can't predict until cleared
+
+  // RESULT STALL MONITOR
+  // Every stall seen at the port sets the model of result_stall. A stall that meets a clearing write
+  // of the bit or either reset may or may not be recorded, so it leaves the bit unknown instead.
+  bit model_result_stall = 0;
+  bit result_stall_clearing = 0;
+  bit stall_in_clear = 0;
+  int stall_cycles = 0;
+  int last_stall_cycle = -1000;
+  logic last_stall_phase = 1'b0;
+  int core_reset_quiet = 0;            // last cycle that a core reset may still reach
+  int axi_reset_quiet = 0;
+  logic previous_axi_rst_n = 1'b1;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      core_reset_quiet = int'(cycle) + 8;
+    end
+    if (!axi_rst_n) begin
+      axi_reset_quiet = int'(cycle) + 8;
+      model_result_stall = 0;
+      if (previous_axi_rst_n) begin
+        status_ignore[ST_RESULT_STALL] = 1'b0;
+      end
+    end
+    previous_axi_rst_n = axi_rst_n;
+    if (phase_checked && m_valid === 1'b1 && m_ready === 1'b0) begin
+      stall_cycles++;
+      last_stall_cycle = int'(cycle);
+      last_stall_phase = axi_phase;
+      if (result_stall_clearing) begin
+        stall_in_clear = 1;
+      end
+      if (result_stall_clearing || int'(cycle) <= core_reset_quiet || int'(cycle) <= axi_reset_quiet) begin
+        if (!model_result_stall) begin
+          status_ignore[ST_RESULT_STALL] = 1'b1;
+        end
+      end else begin
+        model_result_stall = 1;
+        status_ignore[ST_RESULT_STALL] = 1'b0;
+      end
+    end
+  end
 
   logic [47:0] table_words [GRID_POINTS**3];
   string test_name;
   string bench_scope;                  // the bench's own path, as an SRAM model sees it in %m
   int seed = 1;
 
-  function automatic logic [9:0] status_model();
-    logic [9:0] status;
+  function automatic logic [10:0] status_model();
+    logic [10:0] status;
     status = '0;
     status[ST_TABLE_VALID] = model_table_valid;
     status[ST_BIST_DONE] = model_bist_done;
@@ -209,6 +252,7 @@ module efa_tb;
     status[ST_SAT] = model_sat;
     status[ST_OVERFLOW] = model_overflow;
     status[ST_TABLE_REFUSED] = model_table_refused;
+    status[ST_RESULT_STALL] = model_result_stall;
     return status;
   endfunction
 
@@ -237,12 +281,20 @@ module efa_tb;
     u_jtag.idle(2);
   endtask
 
+  // A stall reaches STATUS at the next axi_clk edge, so the read waits a few cycles after the last one.
+  task automatic wait_stall_recorded();
+    while (int'(cycle) < last_stall_cycle + 8) begin
+      @(negedge clk);
+    end
+  endtask
+
   task automatic check_status_idle(input string where);
     logic [31:0] data;
     logic [1:0] resp;
+    wait_stall_recorded();
     u_axi.read(ADDR_STATUS, data, resp);
-    if (resp !== OKAY || (data[9:0] & ~status_ignore) !== (status_model() & ~status_ignore)) begin
-      fail($sformatf("%s: STATUS %b response %0d, expected %b, ignoring %b", where, data[9:0], resp, status_model(),
+    if (resp !== OKAY || (data[10:0] & ~status_ignore) !== (status_model() & ~status_ignore)) begin
+      fail($sformatf("%s: STATUS %b response %0d, expected %b, ignoring %b", where, data[10:0], resp, status_model(),
                      status_ignore));
     end
   endtask
@@ -263,13 +315,23 @@ module efa_tb;
   endtask
 
   task automatic clear_sticky(input logic [31:0] bits);
+    if (bits[ST_RESULT_STALL]) begin
+      result_stall_clearing = 1;
+      stall_in_clear = int'(cycle) < last_stall_cycle + 8;
+    end
     u_axi.write(ADDR_STATUS_CLEAR, bits, OKAY);
     if (bits[ST_BIST_DONE]) model_bist_done = 0;
     if (bits[ST_BIST_REFUSED]) model_bist_refused = 0;
     if (bits[ST_SAT]) model_sat = 0;
     if (bits[ST_OVERFLOW]) model_overflow = 0;
     if (bits[ST_TABLE_REFUSED]) model_table_refused = 0;
-    status_ignore = status_ignore & ~bits[9:0];
+    status_ignore[9:0] = status_ignore[9:0] & ~bits[9:0];
+    if (bits[ST_RESULT_STALL]) begin
+      wait_cycles(4);
+      result_stall_clearing = 0;
+      model_result_stall = 0;
+      status_ignore[ST_RESULT_STALL] = stall_in_clear;
+    end
   endtask
 
   task automatic set_config(input logic [31:0] eps2, input logic [5:0] scale);
@@ -553,6 +615,119 @@ module efa_tb;
     check_counters("after the batches");
     clear_sticky(32'h3D0);
     check_status_idle("after STATUS_CLEAR");
+    if (stall_cycles != 0) begin
+      fail($sformatf("bench: %0d result stalls in the smoke batches, which hold m_ready high", stall_cycles));
+    end
+    check_result_stall(1'b0, "after batches taken with m_ready high");
+    result_stall_single(batches[0]);
+  endtask
+
+  // RESULT STALL
+  task automatic check_result_stall(input logic expected, input string where);
+    logic [31:0] data;
+    logic [1:0] resp;
+    if (status_ignore[ST_RESULT_STALL] || model_result_stall !== expected) begin
+      fail($sformatf("bench: %s: stalls seen give result_stall %b, unknown %b, not %b", where, model_result_stall,
+                     status_ignore[ST_RESULT_STALL], expected));
+    end
+    wait_stall_recorded();
+    u_axi.read(ADDR_STATUS, data, resp);
+    if (resp !== OKAY || data[ST_RESULT_STALL] !== expected) begin
+      fail($sformatf("%s: STATUS %h response %0d, result_stall %b, expected %b", where, data, resp,
+                     data[ST_RESULT_STALL], expected));
+    end
+  endtask
+
+  // Runs the batch with m_ready low in one cycle alone, the first in which a result is offered and
+  // axi_phase is phase; phase 1 marks the cycle that ends on an axi_clk edge.
+  task automatic stall_one_cycle(input efa_batch batch, input logic phase);
+    int stalls_before;
+    int deadline;
+    stalls_before = stall_cycles;
+    set_config(batch.eps2, batch.scale);
+    push_results(batch, 1);
+    push_i(batch);
+    push_j(batch, 0, batch.n_j);
+    count_batch(batch, 1);
+    deadline = int'(cycle) + 20000;
+    do begin
+      @(negedge clk);
+    end while ((m_valid !== 1'b1 || axi_phase !== phase) && int'(cycle) < deadline);
+    if (m_valid !== 1'b1 || axi_phase !== phase) begin
+      fail($sformatf("bench: no result offered in a cycle with axi_phase %b", phase));
+    end else begin
+      u_stream.stall_request++;
+    end
+    wait_until_drained($sformatf("batch with a one-cycle stall, axi_phase %b", phase), 20000);
+    if (stall_cycles != stalls_before + 1 || last_stall_phase !== phase) begin
+      fail($sformatf("bench: %0d stall cycles, the last with axi_phase %b, where one with axi_phase %b was meant",
+                     stall_cycles - stalls_before, last_stall_phase, phase));
+    end
+  endtask
+
+  // One-cycle stalls between axi_clk edges and on one, the bit held over idle cycles, reads and the
+  // clearing of the other sticky bits, and cleared by its own bit of STATUS_CLEAR.
+  task automatic result_stall_single(input efa_batch batch);
+    stall_one_cycle(batch, 1'b0);
+    check_result_stall(1'b1, "after a one-cycle stall in a cycle that ends between axi_clk edges");
+    wait_cycles(60);
+    check_result_stall(1'b1, "60 cycles after the stall");
+    check_result_stall(1'b1, "at the next read");
+    clear_sticky(32'h3D0);
+    check_result_stall(1'b1, "after STATUS_CLEAR of the other sticky bits");
+    check_status_idle("after STATUS_CLEAR of the other sticky bits");
+    clear_sticky(32'h400);
+    check_result_stall(1'b0, "after STATUS_CLEAR of result_stall");
+    wait_cycles(20);
+    check_result_stall(1'b0, "20 cycles after STATUS_CLEAR of result_stall");
+
+    stall_one_cycle(batch, 1'b1);
+    check_result_stall(1'b1, "after a one-cycle stall in a cycle that ends on an axi_clk edge");
+    clear_sticky(32'h400);
+    check_result_stall(1'b0, "after the second STATUS_CLEAR of result_stall");
+    check_status_idle("after the one-cycle stalls");
+    check_counters("after the one-cycle stalls");
+  endtask
+
+  // result_stall set, then an AXI reset alone with the stream idle and a STATUS read offered in the
+  // first cycle after it ends.
+  task automatic result_stall_axi_reset(input efa_batch batch);
+    int ticket;
+    stall_one_cycle(batch, 1'b1);
+    check_result_stall(1'b1, "before an AXI reset alone");
+    u_axi.hold = 1;
+    ticket = u_axi.post_read(ADDR_STATUS);
+    @(negedge clk);
+    axi_rst_n = 1'b0;
+    u_axi.suspend_stability = 1;
+    wait_cycles(8);
+    u_axi.require_idle = 1;
+    wait_cycles(8);
+    do begin
+      @(negedge clk);
+    end while (axi_phase !== 1'b1);
+    axi_rst_n = 1'b1;
+    u_axi.hold = 0;
+    u_axi.require_idle = 0;
+    u_axi.suspend_stability = 0;
+    wait (u_axi.reads_done > ticket);
+    if (u_axi.read_response[ticket] !== OKAY || u_axi.read_data[ticket][ST_RESULT_STALL] !== 1'b0) begin
+      fail($sformatf("STATUS read in the first cycle after an AXI reset alone: %h response %0d, result_stall not 0",
+                     u_axi.read_data[ticket], u_axi.read_response[ticket]));
+    end
+
+    model_eps2 = 0;
+    model_scale = 0;
+    model_point = 0;
+    model_xy = 0;
+    model_table_valid = 0;
+    model_bist_done = 0;
+    model_bist_refused = 0;
+    model_sat = 0;
+    model_overflow = 0;
+    model_table_refused = 0;
+    check_result_stall(1'b0, "after an AXI reset alone");
+    check_status_idle("after an AXI reset alone");
   endtask
 
   // Back-to-back writes with AW before W, W before AW, both together, bready held low and the
@@ -1208,6 +1383,7 @@ module efa_tb;
     load_needed(batches);
     clear_sticky(32'h3D0);
     check_status_idle("before the AXI reset");
+    result_stall_axi_reset(first);
 
     // AXI reset in the j-packet
     set_config(first.eps2, first.scale);
@@ -1361,7 +1537,7 @@ module efa_tb;
       model_table_refused = 0;
       model_batches = 0;
       model_j = 0;
-      status_ignore = '0;
+      status_ignore[9:0] = '0;
       check_status_idle($sformatf("after a joint reset, AXI released %0d cycles after the core", delay));
       check_counters($sformatf("after a joint reset, AXI released %0d cycles after the core", delay));
       u_axi.check_read(ADDR_EPS2, 32'h0);
@@ -1765,7 +1941,7 @@ module efa_tb;
     ran = data[ST_BIST_DONE];
     if (resp !== OKAY || data[ST_BIST_BUSY] || data[ST_BIST_DONE] === data[ST_BIST_REFUSED]) begin
       fail($sformatf("offset %0d: STATUS %b response %0d after a TAP start, expected either bist_done or bist_refused",
-                     offset, data[9:0], resp));
+                     offset, data[10:0], resp));
     end else if (ran && !waited) begin
       fail($sformatf("offset %0d: BIST ran, but the first i-beat offered at cycle %0d was taken at cycle %0d", offset,
                      offered, u_stream.first_i_cycle));
diff --git a/tb/efa_tb_pkg.sv b/tb/efa_tb_pkg.sv
index e7782ed..5a4c06f 100644
--- a/tb/efa_tb_pkg.sv
+++ b/tb/efa_tb_pkg.sv
@@ -22,7 +22,7 @@ package efa_tb_pkg;
   localparam logic [11:0] ADDR_BATCH_COUNT = 12'h040;
   localparam logic [11:0] ADDR_J_COUNT = 12'h044;
 
-  localparam logic [31:0] ID_VALUE = 32'h0EFA_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0EFA_0101;
   localparam logic [31:0] IDCODE_VALUE = 32'h1EFA_7001;
 
   // STATUS BITS
@@ -36,6 +36,7 @@ package efa_tb_pkg;
   localparam int ST_SAT = 7;
   localparam int ST_OVERFLOW = 8;
   localparam int ST_TABLE_REFUSED = 9;
+  localparam int ST_RESULT_STALL = 10;
 
   // AXI RESPONSES
   localparam logic [1:0] OKAY = 2'b00;
diff --git a/tb/efa_tb_stream.sv b/tb/efa_tb_stream.sv
index e358d86..bdb75fd 100644
--- a/tb/efa_tb_stream.sv
+++ b/tb/efa_tb_stream.sv
@@ -25,6 +25,8 @@ module efa_tb_stream
   bit require_s_ready_low = 0;
   bit require_m_valid_low = 0;
   bit suspend_stability = 0;           // m_* may drop while a core reset acts
+  int stall_request = 0;               // m_ready low in the current cycle only
+  int stall_done = 0;
   int flush_request = 0;
   int flush_done = 0;
   int unsigned random_state = 32'h2545_F491;
@@ -56,7 +58,6 @@ module efa_tb_stream
     s_valid = 1'b0;
     s_data = '0;
     s_last = 1'b0;
-    m_ready = 1'b0;
   end
 
   // SOURCE
@@ -120,6 +121,12 @@ module efa_tb_stream
   end
 
   // SINK
+  // A stall requested by the test drops m_ready at once, mid-cycle, and the rising edge that ends
+  // the cycle restores it, so the block sees m_ready low in exactly that cycle.
+  logic ready_drawn = 1'b0;
+
+  assign m_ready = ready_drawn && stall_request == stall_done;
+
   logic previous_valid = 1'b0;
   logic previous_ready = 1'b0;
   logic [127:0] previous_data = '0;
@@ -166,7 +173,8 @@ module efa_tb_stream
     previous_ready <= m_ready;
     previous_data <= m_data;
     previous_last <= m_last;
-    m_ready <= enabled && !roll(stall_percent);
+    ready_drawn <= enabled && !roll(stall_percent);
+    stall_done <= stall_request;
   end
 
   // SOURCE PROTOCOL
