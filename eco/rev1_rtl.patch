--- a/rtl/efa_regfile.sv
+++ b/rtl/efa_regfile.sv
@@ -54,6 +54,7 @@
   input  logic        core_reset,
   input  logic        batch_open,
   input  logic        sat_event,
+  input  logic        result_stall_event,
   input  logic        overflow_event,
   input  logic [31:0] batch_count,
   input  logic [31:0] j_count
@@ -81,7 +82,7 @@
   localparam logic [11:0] ADDR_J_COUNT = 12'h044;
   localparam logic [3:0] GRID_LAST = 4'(GRID_POINTS - 1);
 
-  localparam logic [31:0] ID_VALUE = 32'h0efa_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0efa_0101;
   localparam logic [31:0] PARAMS_VALUE = {16'h0, 8'(RESULT_DEPTH), 4'(N_PART), 4'(N_I)};
 
   typedef enum logic [1:0] {
@@ -109,6 +110,7 @@
   logic         sticky_sat;
   logic         sticky_overflow;
   logic         sticky_table_refused;
+  logic         sticky_result_stall;
   logic [3:0]   point_x;
   logic [3:0]   point_y;
   logic [3:0]   point_z;
@@ -186,6 +188,7 @@
       sticky_sat <= 1'b0;
       sticky_overflow <= 1'b0;
       sticky_table_refused <= 1'b0;
+      sticky_result_stall <= 1'b0;
     end else begin
       table_request <= 1'b0;
       bist_start <= 1'b0;
@@ -220,6 +223,8 @@
                   sticky_overflow <= 1'b0;
                 if (write_data[9])
                   sticky_table_refused <= 1'b0;
+                if (write_data[10])
+                  sticky_result_stall <= 1'b0;
               end
               ADDR_TABLE_POINT: begin
                 if (batch_open | bist_busy | ~point_in_range) begin
@@ -306,13 +311,15 @@
         sticky_sat <= 1'b1;
       if (overflow_event)
         sticky_overflow <= 1'b1;
+      if (result_stall_event)
+        sticky_result_stall <= 1'b1;
     end
   end
 
   // READ CHANNEL
-  assign status = {22'h0, sticky_table_refused, sticky_overflow, sticky_sat, sticky_bist_refused,
-                   |bist_fail_bits, sticky_bist_done, bist_busy | bist_start, table_valid,
-                   batch_open, core_reset};
+  assign status = {21'h0, sticky_result_stall, sticky_table_refused, sticky_overflow, sticky_sat,
+                   sticky_bist_refused, |bist_fail_bits, sticky_bist_done, bist_busy | bist_start,
+                   table_valid, batch_open, core_reset};
 
   always_comb begin
     read_response = OKAY;
--- a/rtl/efa_result_out.sv
+++ b/rtl/efa_result_out.sv
@@ -33,6 +33,7 @@
   input  logic                axi_phase,
   output logic                batch_done,
   output logic                sat_event,          // held until an AXI edge
+  output logic                stall_event,        // held until an AXI edge
   output logic [31:0]         batch_count
 );
 
@@ -215,6 +216,12 @@
     end
   end
 
+  // No reset: m_valid is low through a core reset, so the event empties at the
+  // next AXI edge by itself, and a stall in the cycle before a reset is kept.
+  always_ff @(posedge clk) begin
+    stall_event <= (out_valid & ~m_ready) | (stall_event & ~axi_phase);
+  end
+
   efa_event_counter u_batch_counter (
     .clk      (clk),
     .rst_n    (rst_n),
--- a/rtl/efa_top.sv
+++ b/rtl/efa_top.sv
@@ -128,6 +128,7 @@
   logic                bist_drain_start;
   logic                overflow_event;
   logic                sat_event;
+  logic                result_stall_event;
   logic                table_done;
   logic                bist_done;
   logic                bist_tap_refused;
@@ -244,6 +245,7 @@
     .core_reset          (~core_rst_n),
     .batch_open          (batch_open),
     .sat_event           (sat_event),
+    .result_stall_event  (result_stall_event),
     .overflow_event      (overflow_event),
     .batch_count         (batch_count),
     .j_count             (j_count)
@@ -302,6 +304,7 @@
     .axi_phase        (axi_phase),
     .batch_done       (batch_done),
     .sat_event        (sat_event),
+    .stall_event      (result_stall_event),
     .batch_count      (batch_count)
   );
 
