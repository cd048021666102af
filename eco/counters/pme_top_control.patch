--- a/rtl/pme_top_control.sv
+++ b/rtl/pme_top_control.sv
@@ -247,6 +247,8 @@
   // --------------------------------------------------------------------------
   // Event counters
   // --------------------------------------------------------------------------
+  // Each counter holds at all ones. The clear still wins over an event in
+  // the same cycle.
   assign counter_clear  = started & particle_phase;
   assign counter_enable = counter_clear | ev_particle_q | ev_clipped_q | ev_outside_q;
 
@@ -264,9 +266,9 @@
       clipped   <= '0;
       outside   <= '0;
     end else begin
-      particles <= particles + 32'(ev_particle_q);
-      clipped   <= clipped + 32'(ev_clipped_q);
-      outside   <= outside + 32'(ev_outside_q);
+      particles <= particles + 32'(ev_particle_q && !(&particles));
+      clipped   <= clipped + 32'(ev_clipped_q && !(&clipped));
+      outside   <= outside + 32'(ev_outside_q && !(&outside));
     end
   end
 
