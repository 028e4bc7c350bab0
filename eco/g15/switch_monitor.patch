--- a/tb/switch/switch_monitor.sv
+++ b/tb/switch/switch_monitor.sv
@@ -278,8 +278,11 @@
   pulse_monitor #(.NAME("u_lane2/clk_lane")) u_lane2 (.probe(`SWITCH_LANE_CLOCK_2));
   pulse_monitor #(.NAME("u_lane3/clk_lane")) u_lane3 (.probe(`SWITCH_LANE_CLOCK_3));
 
+  // The mux monitor reads +min_phase_ps in an initial block of its own, which can run after this one, so the
+  // bound is read here too and the line below gives the bound in force.
   initial begin
     void'($value$plusargs("handovers=%d", expected_handovers));
+    void'($value$plusargs("min_phase_ps=%f", u_mux.min_phase_ps));
     $display("switch monitor: shortest phase allowed at the mux output %0.2f ps, %0d hand-overs expected",
              u_mux.min_phase_ps, expected_handovers);
   end
