--- a/rtl/pme_slice_bank.sv
+++ b/rtl/pme_slice_bank.sv
@@ -393,8 +393,16 @@
   assign base_word[31:0]  = forward_q[0] ? pending_q[31:0] : read_q[31:0];
   assign base_word[63:32] = forward_q[1] ? pending_q[63:32] : read_q[63:32];
 
-  assign sum_word[31:0]  = base_word[31:0] + contribution_q[31:0];
-  assign sum_word[63:32] = base_word[63:32] + contribution_q[63:32];
+  // Each cell saturates at 2^32 - 1 instead of wrapping. The pending word is
+  // taken from sum_word, so a forwarded cell is saturated as well.
+  logic [32:0] low_total;
+  logic [32:0] high_total;
+
+  assign low_total  = {1'b0, base_word[31:0]} + {1'b0, contribution_q[31:0]};
+  assign high_total = {1'b0, base_word[63:32]} + {1'b0, contribution_q[63:32]};
+
+  assign sum_word[31:0]  = low_total[32] ? 32'hFFFF_FFFF : low_total[31:0];
+  assign sum_word[63:32] = high_total[32] ? 32'hFFFF_FFFF : high_total[31:0];
 
   logic        lower_clk;
   logic [63:0] lower_sum_q;
