--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -9,7 +9,7 @@
   // Sizes and codes
   // --------------------------------------------------------------------------
   localparam int BEATS            = 4096;
-  localparam int MAX_STEPS        = 64;
+  localparam int MAX_STEPS        = 1024;
   localparam int MAX_PARTICLES    = 2048;
   localparam int DENSITY_BLOCKS   = 4;
   localparam int POTENTIAL_BLOCKS = 2;
@@ -1134,6 +1134,210 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Saturating event counters
+  // --------------------------------------------------------------------------
+  // Steps of the counters script beyond those of run_script. A preset holds
+  // the address in [47:40] and the value in [31:0]. A DEPOSIT or GATHER step
+  // leaves the phase open and holds in [10:8] the events to load into the
+  // event registers for the clear cycle.
+  localparam int STEP_PRESET = 7;
+  localparam int STEP_SEND   = 8;
+  localparam int STEP_STOP   = 9;
+
+  logic [2:0][31:0] counter_load;
+  bit   [2:0]       counter_wanted = '0;
+  bit   [2:0]       event_load;
+  int               forces_expected = 0;
+  int               counter_tops [3] = '{0, 0, 0};
+  int               counter_presets = 0;
+  int               event_loads = 0;
+  string            counter_names [3] = '{"PARTICLES", "CLIPPED", "OUTSIDE"};
+
+  // Presets with one zero bit, and the bits that a checked read saw carried
+  logic [2:0][31:0] zero_presets;
+  bit   [2:0]       zero_pending = '0;
+  logic [2:0][31:0] zero_carried = '0;
+
+  // 2^32 events cannot be simulated, so the counters are loaded a few counts
+  // below the limit. A netlist run defines COUNTER_LOADS and includes the
+  // loads written for that netlist, which force the flops' inputs for one edge.
+`ifdef COUNTER_LOADS
+  `include "counter_loads.svh"
+`else
+  // Each load takes one rising edge and ends at a falling edge
+  task automatic load_counters();
+    if (counter_wanted[0]) dut.u_control.particles = counter_load[0];
+    if (counter_wanted[1]) dut.u_control.clipped = counter_load[1];
+    if (counter_wanted[2]) dut.u_control.outside = counter_load[2];
+    @(negedge clk);
+  endtask
+
+  function automatic logic [31:0] counter_register(input int index);
+    case (index)
+      0:       return dut.u_control.particles;
+      1:       return dut.u_control.clipped;
+      default: return dut.u_control.outside;
+    endcase
+  endfunction
+
+  task automatic load_events();
+    @(negedge clk);
+    dut.u_control.ev_particle_q = event_load[0];
+    dut.u_control.ev_clipped_q = event_load[1];
+    dut.u_control.ev_outside_q = event_load[2];
+  endtask
+
+  function automatic logic [2:0] event_registers();
+    return {dut.u_control.ev_outside_q, dut.u_control.ev_clipped_q, dut.u_control.ev_particle_q};
+  endfunction
+`endif
+
+  task automatic check_counter(input int s, input logic [7:0] address, input logic [31:0] wanted);
+    logic [31:0] data;
+    int index;
+    index = int'(address) - int'(ADDR_PARTICLES);
+    reg_read(address, data);
+    if (index < 0 || index > 2) begin
+      expect_equal($sformatf("register %h, step %0d", address, s), data, wanted);
+    end else begin
+      checked++;
+      if (data !== wanted)
+        fail($sformatf("counter %s, step %0d: seen %h, expected %h", counter_names[index], s, data, wanted));
+      if (data === 32'hffffffff && wanted === 32'hffffffff)
+        counter_tops[index]++;
+      if (zero_pending[index] && data === wanted && wanted !== zero_presets[index]) begin
+        zero_carried[index] |= ~zero_presets[index];
+        zero_pending[index] = 1'b0;
+      end
+    end
+  endtask
+
+  // No particle can meet the clear, since one held from the start command is
+  // counted four edges after it at the earliest. The event registers are
+  // therefore loaded at the edge that takes the command, so that they hold
+  // events in the clear cycle. The write returns after the clear, and the
+  // presets load at the next edge.
+  task automatic open_counter_phase(input logic [63:0] step);
+    int first;
+    int count;
+    int base;
+    first = int'(step[39:24]);
+    count = int'(step[55:40]);
+    event_load = step[10:8];
+    base = particle_accepts;
+    gathering = (int'(step[63:56]) == STEP_GATHER);
+    particles_allowed = 1'b1;
+    if (gathering)
+      forces_expected += count;
+
+    fork
+      reg_write(ADDR_CONTROL, 32'(step[58:56]));
+      if (event_load != '0) begin
+        load_events();
+        event_loads++;
+        expect_equal("event registers in the clear cycle", event_registers(), event_load);
+      end
+    join
+
+    fork
+      if (counter_wanted != '0) begin
+        load_counters();
+        counter_presets++;
+        for (int index = 0; index < 3; index++)
+          if (counter_wanted[index]) begin
+            checked++;
+            if (counter_register(index) !== counter_load[index])
+              fail($sformatf("counter %s loaded: seen %h, expected %h", counter_names[index],
+                             counter_register(index), counter_load[index]));
+          end
+      end
+      if (count > 0)
+        send_particles(first, count, int'(step[23:16]), base);
+    join
+    zero_pending &= counter_wanted;
+    counter_wanted = '0;
+    idle_cycles(8);
+  endtask
+
+  task automatic send_counter_particles(input logic [63:0] step);
+    if (gathering)
+      forces_expected += int'(step[55:40]);
+    send_particles(int'(step[39:24]), int'(step[55:40]), int'(step[23:16]), particle_accepts);
+    idle_cycles(8);
+  endtask
+
+  task automatic close_counter_phase();
+    int waited;
+    particles_allowed = 1'b0;
+    reg_write(ADDR_CONTROL, 32'(CMD_IDLE));
+    drain_with_offer();
+    waited = 0;
+    while (forces_received < forces_expected) begin
+      @(negedge clk);
+      waited++;
+      if (waited > WAIT_LIMIT) begin
+        fail($sformatf("%0d of %0d forces returned", forces_received, forces_expected));
+        finish_run();
+      end
+    end
+    idle_cycles(8);
+    expect_equal("results outstanding after GATHER", gather_queue.size(), 0);
+    gathering = 1'b0;
+  endtask
+
+  // A script that never reached the limit would pass on wrapping counters,
+  // so every counter must be read back saturated, and loads must have run.
+  task automatic test_counters();
+    logic [63:0] step;
+    int index;
+    for (int s = 0; s < MAX_STEPS; s++) begin
+      step = script[s];
+      case (int'(step[63:56]))
+        STEP_END:          break;
+        STEP_CLEAR:        run_clear();
+        STEP_DENSITY_OUT:  run_density_out(int'(step[39:24]));
+        STEP_POTENTIAL_IN: run_potential_in(int'(step[39:24]), int'(step[4:0]), int'(step[23:16]));
+        STEP_DEPOSIT,
+        STEP_GATHER:       open_counter_phase(step);
+        STEP_SEND:         send_counter_particles(step);
+        STEP_STOP:         close_counter_phase();
+        STEP_CHECK:        check_counter(s, step[47:40], step[31:0]);
+        STEP_PRESET: begin
+          index = int'(step[47:40]) - int'(ADDR_PARTICLES);
+          counter_wanted[index] = 1'b1;
+          counter_load[index] = step[31:0];
+          zero_presets[index] = step[31:0];
+          zero_pending[index] = $countones(~step[31:0]) == 1;
+        end
+        default: begin
+          fail($sformatf("unknown script step %h", step));
+          break;
+        end
+      endcase
+    end
+
+    $display("counter reads at 2^32 - 1: PARTICLES %0d, CLIPPED %0d, OUTSIDE %0d, presets %0d, event loads %0d",
+             counter_tops[0], counter_tops[1], counter_tops[2], counter_presets, event_loads);
+    for (int c = 0; c < 3; c++) begin
+      checked++;
+      if (counter_tops[c] == 0)
+        fail($sformatf("counter %s never read back at 2^32 - 1", counter_names[c]));
+    end
+    checked++;
+    if (counter_presets == 0 || event_loads == 0)
+      fail("no counter preset or no event load ran");
+
+    // Each bit of each counter cleared alone by a preset, then carried
+    $display("zero bits carried: PARTICLES %0d, CLIPPED %0d, OUTSIDE %0d of 32",
+             $countones(zero_carried[0]), $countones(zero_carried[1]), $countones(zero_carried[2]));
+    for (int c = 0; c < 3; c++) begin
+      checked++;
+      if (zero_carried[c] !== '1)
+        fail($sformatf("counter %s never carried from a zero at bits %h", counter_names[c], ~zero_carried[c]));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
   initial begin
@@ -1162,6 +1366,7 @@
       "reset":        test_reset();
       "force_scale":  test_force_scale();
       "saturate":     test_saturate();
+      "counters":     test_counters();
       "faces", "cluster", "backpressure", "random": run_script();
       default:        fail({"unknown test ", test_name});
     endcase
