--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -138,9 +138,14 @@
   logic [63:0]  density   [DENSITY_BLOCKS * BEATS];
   logic [63:0]  potential [POTENTIAL_BLOCKS * BEATS];
 
+  // +cases names another case folder, such as that of the patched copy
   task automatic load_cases(input string name);
+    string folder;
     string prefix;
-    prefix = {"tests/cases/", name};
+    folder = "tests/cases";
+    if ($value$plusargs("cases=%s", folder)) begin
+    end
+    prefix = {folder, "/", name};
     foreach (script[i]) script[i] = '0;
     $readmemh({prefix, "_script.hex"}, script);
     $readmemh({prefix, "_particles.hex"}, particles);
@@ -211,6 +216,7 @@
   int          density_beat = 0;
   int          density_first_cycle = 0;
   int          density_last_cycle = 0;
+  int          saturated_cells = 0;
 
   int          offered_index = 0;
   int          particle_accepts = 0;
@@ -336,6 +342,7 @@
         end else if (density_ready) begin
           expect_equal($sformatf("density beat %0d", density_beat), density_data,
                        density[density_block * BEATS + density_beat]);
+          saturated_cells += int'(density_data[31:0] === 32'hffffffff) + int'(density_data[63:32] === 32'hffffffff);
           if (density_beat == 0)
             density_first_cycle = cycle;
           density_last_cycle = cycle;
@@ -1113,6 +1120,20 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Saturating accumulation
+  // --------------------------------------------------------------------------
+  // The density checks come from the script. A case whose masses never reach
+  // the limit would pass on a wrapping bank as well, so at least one cell
+  // must be read back saturated.
+  task automatic test_saturate();
+    run_script();
+    $display("density cells read at 2^32 - 1: %0d", saturated_cells);
+    checked++;
+    if (saturated_cells == 0)
+      fail("no density cell was read back at 2^32 - 1");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
   initial begin
@@ -1140,6 +1161,7 @@
       "regport":      test_regport();
       "reset":        test_reset();
       "force_scale":  test_force_scale();
+      "saturate":     test_saturate();
       "faces", "cluster", "backpressure", "random": run_script();
       default:        fail({"unknown test ", test_name});
     endcase
