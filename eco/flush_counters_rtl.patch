--- a/rtl/ren_reg_port.sv
+++ b/rtl/ren_reg_port.sv
@@ -19,6 +19,8 @@
   input  logic         stall_snapshot,
   input  logic         stall_credit,
   input  logic         stall_flush,
+  input  logic         branch_flush,
+  input  logic         full_flush,
   input  logic [9:0]   free_tags,
   input  logic [6:0]   free_snapshots
 );
@@ -118,18 +120,22 @@
   // The holding register has no reset, so a word already acknowledged
   // survives a core reset that cuts the acknowledge short.
   logic [31:0] word;
+  (* keep *) logic [31:0] flush_word;
+  (* keep *) logic        hold_load;
+
+  assign hold_load = !rst && core_request && !core_ack;
 
   always_ff @(posedge clk) begin
-    if (!rst && core_request && !core_ack) begin
-      hold_word <= word;
+    if (hold_load) begin
+      hold_word <= word | flush_word;
     end
   end
 
   // COUNTERS
   // A counter's low byte is clocked only when it counts, and its upper bits
   // only on a carry out of the low byte.
-  logic [5:0][31:0] count_q;
-  logic [5:0][3:0]  count_step;
+  logic [7:0][31:0] count_q;
+  logic [7:0][3:0]  count_step;
 
   assign count_step[0] = {3'd0, count_group};
   assign count_step[1] = count_uops;
@@ -137,8 +143,10 @@
   assign count_step[3] = {3'd0, stall_snapshot};
   assign count_step[4] = {3'd0, stall_credit};
   assign count_step[5] = {3'd0, stall_flush};
+  assign count_step[6] = {3'd0, branch_flush};
+  assign count_step[7] = {3'd0, full_flush};
 
-  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
+  for (genvar counter = 0; counter < 8; counter++) begin : g_counter
     logic [8:0]  low_sum;
     logic        low_clk;
     logic        high_clk;
@@ -204,5 +212,16 @@
       default: ;
     endcase
   end
+
+  // The flush counters have a select of their own, joined at the holding
+  // register, so that the select above keeps its depth on the crossing path.
+  always_comb begin
+    flush_word = '0;
+    case (cross_address)
+      8'h89: flush_word = count_q[6];
+      8'h8A: flush_word = count_q[7];
+      default: ;
+    endcase
+  end
 
 endmodule
--- a/rtl/renamer.sv
+++ b/rtl/renamer.sv
@@ -775,6 +775,8 @@
     .stall_snapshot (stall_snapshot_q),
     .stall_credit   (stall_credit_q),
     .stall_flush    (stall_flush_q),
+    .branch_flush   (flush_q & ~flush_full_q),
+    .full_flush     (flush_q & flush_full_q),
     .free_tags      (free_count),
     .free_snapshots (snapshot_free_count)
   );
