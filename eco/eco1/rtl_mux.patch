--- a/rtl/clock_mux_glitchfree.sv
+++ b/rtl/clock_mux_glitchfree.sv
@@ -61,7 +61,9 @@
     .gated_clk(gated_b)
   );
 
-  INVx3_ASAP7_75t_SL u_inv_a (
+  // clk_dac_a's inverter and the NAND's LVT input pass a rise and a fall alike to within 0.03 ps at SS and FF,
+  // where INVx3 and the SLVT NAND left the high phase 0.32 ps short of half a period
+  INVx2_ASAP7_75t_SL u_inv_a (
     .A(gated_a),
     .Y(inverted_a)
   );
@@ -71,7 +73,7 @@
     .Y(inverted_b)
   );
 
-  NAND2xp5_ASAP7_75t_SL u_nand (
+  NAND2xp5_ASAP7_75t_L u_nand (
     .A(inverted_a),
     .B(inverted_b),
     .Y(clk_out)
