diff --git a/rtl/plt_regs.sv b/rtl/plt_regs.sv
index 3d9f5f1..56510c0 100644
--- a/rtl/plt_regs.sv
+++ b/rtl/plt_regs.sv
@@ -25,6 +25,7 @@ module plt_regs #(
   input  logic [63:0] table_rdata,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        table_grant,
+  input  logic        cost_loading,
   output logic        bist_start,
   input  logic        bist_done,
   input  logic        bist_fail,
@@ -61,6 +62,7 @@ module plt_regs #(
   logic        table_access;
   logic        active;
   logic        gated_clk;
+  logic        table_mixed;
 
   // Synchronize the ring request
   // Reset to 1, so that the core waits for a low request that has passed the synchronizer.
@@ -97,7 +99,7 @@ module plt_regs #(
     case (command_address)
       ID: read_value = ID_VALUE;
       CONFIG: read_value = {26'b0, 6'(MAP_WIDTH)};
-      STATUS: read_value = {28'b0, bist_fail, bist_done, mbist_mode, busy};
+      STATUS: read_value = {27'b0, table_mixed, bist_fail, bist_done, mbist_mode, busy};
       CU_COUNT: read_value = cu_count;
       BINCOST_ADDR: read_value = {25'b0, bincost_addr};
       BIST_STATUS: read_value = {18'b0, bist_fail_mask, bist_fail, bist_done};
@@ -180,6 +182,18 @@ module plt_regs #(
     end
   end
 
+  // STATUS bit 4: a table write stored while the side unit loads a CU's context costs, sticky until a
+  // ring write to STATUS with bit 4 set or a core reset
+  always_ff @(posedge gated_clk) begin
+    if (rst) begin
+      table_mixed <= 1'b0;
+    end else if (table_access && table_we && cost_loading) begin
+      table_mixed <= 1'b1;
+    end else if (state == EXECUTE && command_write && command_address == STATUS && command_data[4]) begin
+      table_mixed <= 1'b0;
+    end
+  end
+
   // Start the memory BIST
   always_ff @(posedge gated_clk) begin
     if (rst) begin
diff --git a/rtl/plt_search.sv b/rtl/plt_search.sv
index d832fa3..6b2ffa3 100644
--- a/rtl/plt_search.sv
+++ b/rtl/plt_search.sv
@@ -140,6 +140,7 @@ module plt_search #(
   logic         side_table_ce;
   logic [6:0]   side_table_addr;
   logic         side_table_busy;
+  logic         side_cost_loading;
   logic         mapper_smp_ce;
   logic [7:0]   mapper_smp_addr;
   logic [127:0] mapper_smp_rdata;
@@ -392,6 +393,7 @@ module plt_search #(
     .table_addr             (side_table_addr),
     .table_rdata            (bincost_rdata),
     .table_busy             (side_table_busy),
+    .cost_loading           (side_cost_loading),
     .record_write_half      (record_write_half),
     .palette_write_enable   (palette_write_enable),
     .palette_write_address  (palette_write_address),
@@ -907,6 +909,7 @@ module plt_search #(
     .table_wdata     (regs_table_wdata),
     .table_rdata     (bincost_rdata),
     .table_grant     (regs_table_grant),
+    .cost_loading    (side_cost_loading),
     .bist_start      (bist_start),
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
diff --git a/rtl/plt_side.sv b/rtl/plt_side.sv
index c44b1e9..54391c7 100644
--- a/rtl/plt_side.sv
+++ b/rtl/plt_side.sv
@@ -27,6 +27,7 @@ module plt_side (
   output logic [6:0]      table_addr,
   input  logic [63:0]     table_rdata,
   output logic            table_busy,
+  output logic            cost_loading,
 
   input  logic            record_write_half,
   input  logic            palette_write_enable,
@@ -258,6 +259,8 @@ module plt_side (
   assign table_ce = cost_busy && !cost_step[0] && cost_step <= 4'd10;
   assign table_addr = probability[cost_step[3:1] > 3'd5 ? 3'd5 : cost_step[3:1]];
   assign table_busy = table_ce;
+  // From the load's first table read (step 0) to its last (step 10)
+  assign cost_loading = cost_busy && cost_step <= 4'd10;
 
   always_ff @(posedge gated_clk) begin
     if (cost_busy && cost_step[0] && cost_step <= 4'd11) begin
