--- a/tb/txrs_tb.sv
+++ b/tb/txrs_tb.sv
@@ -5,8 +5,8 @@
   import txrs_pkg::*;
   import txrs_tb_pkg::*;
 
-  // clocks
-  real period_dac_a = 0.74074;
+  // clocks, clk_dac_a at speed grade g15's 1.50 GHz
+  real period_dac_a = 0.66667;
   real period_dac_b = 0.92592;
   real period_host = 0.71428;
   real period_rx = 0.8;
@@ -253,7 +253,10 @@
 
   // host ingress
   bit host_enable = 1'b0;
-  int host_stall_percent = 5;
+  // The host never stalls in this grade. At the largest full-rate step, 0.93322, the reads with the loop's
+  // largest correction come to 0.93322 x (1 + 2^-13) / period_dac_a = 1.39999 words/ns, and the host's supply
+  // (1 - p) / period_host = (1 - p) x 1.40001 words/ns stays above that only for a stall share p below 1.2e-5.
+  int host_stall_percent = 0;
   bit host_offered = 1'b0;
   bit host_ready_seen = 1'b0;
   realtime host_edge_time = 0;
@@ -1272,9 +1275,17 @@
   // BO_DEPTH at the largest value that is taken while running with the host at its limit, and one above it: at
   // the reset step (0.9) and at the largest step, at both rates
   localparam int MAX_TRIALS = 4;
-  localparam logic [31:0] MAX_STEP [MAX_TRIALS] = '{STEP_RESET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, STEP_RESET};
+  // The largest full-rate step holds the reads at the host's full supply under the loop's largest correction,
+  // period_dac_a / period_host x (1 - 2^-13). The simulator rounds each half period to 1 ps, so with the clocks
+  // at 0.666 and 0.714 ns that is 0.93266 (0xEEC2_C19D). The 0.93322 of the nominal periods would read 0.0007
+  // words/ns more than the host supplies here. The reduced rate keeps 2^32 - 1.
+  localparam logic [31:0] STEP_FULL_LIMIT = 32'hEEC2_C19D;
+  localparam logic [31:0] MAX_STEP [MAX_TRIALS] = '{STEP_RESET, STEP_FULL_LIMIT, 32'hFFFF_FFFF, STEP_RESET};
   localparam bit MAX_REDUCED [MAX_TRIALS] = '{1'b0, 1'b0, 1'b1, 1'b1};
-  localparam int MAX_DEPTH [MAX_TRIALS] = '{117, 116, 117, 118};
+  // 125 - floor(n s) with n = ceil(5 period_host / period_dac_a) + 4, which is 10 at full rate (5 x 0.71428 /
+  // 0.66667 = 5.36) and stays 8 at reduced rate. Ten cycles of the reset step fall 4 x 2^-32 of a word short of
+  // 9 words, so they carry 9 times in practice, as do ten cycles of the largest full-rate step.
+  localparam int MAX_DEPTH [MAX_TRIALS] = '{116, 116, 117, 118};
 
   task automatic run_bomax();
     logic [31:0] bo_before, status, fill;
