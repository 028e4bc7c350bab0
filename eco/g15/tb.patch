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
@@ -37,8 +37,12 @@
       stretch_dac_b = 0.0;
     end
   end
+  // clk_host starts at a phase drawn from the seed. The host no longer stalls in this grade, so its words follow
+  // its clock edges alone, and this phase is what moves a take of a build-out from seed to seed.
+  real host_phase = 0.0;
   initial begin
     #0.287;
+    #(host_phase);
     forever #(period_host / 2.0) clk_host = ~clk_host;
   end
 
@@ -253,18 +257,34 @@
 
   // host ingress
   bit host_enable = 1'b0;
-  int host_stall_percent = 5;
+  // The host never stalls in this grade. bopending waits 3,000 lane cycles (1,998 ns) for a take that needs
+  // 64 words, so the host must outrun the reads at step 0.9 by 0.032 words/ns. With the clocks at 0.666 and
+  // 0.714 ns that allows a stall share of 1.2% at most, and at 1% some seeds still missed the take.
+  int host_stall_percent = 0;
   bit host_offered = 1'b0;
   bit host_ready_seen = 1'b0;
   realtime host_edge_time = 0;
 
+  // Each start of the host is held back by 0 to 15 clk_host cycles drawn from the seed. The clk_host edges
+  // slip by 0.048 ns a cycle against clk_dac_a, so 14 cycles pass every phase of it, and 16 cycles span 17 lane
+  // cycles, more than the 10 of the carry pattern at step 0.9. The hold costs at most 15 words, and no rate.
+  int host_hold = 0;
+  int host_starts = 0;
+
+  task automatic host_start();
+    host_starts++;
+    host_hold = int'((seed * 32'h85EB_CA6B + host_starts * 32'hC2B2_AE35) >> 28);
+    host_enable = 1'b1;
+  endtask
+
   always @(negedge clk_host) begin
     if (host_offered && host_ready_seen) begin
       reference.note_host(host_sent, host_edge_time);
       host_sent++;
     end
     host_ready_seen = (host_ready === 1'b1);
-    host_offered = host_enable && ((next_random() % 100) >= host_stall_percent);
+    host_offered = host_enable && host_hold == 0 && ((next_random() % 100) >= host_stall_percent);
+    if (host_enable && host_hold > 0) host_hold--;
     host_valid = host_offered;
     host_data = host_word(seed, host_sent);
   end
@@ -636,7 +656,7 @@
     release_lane_reset();
     repeat (4) @(negedge clk_ahb);
     checks_armed = 1'b1;
-    host_enable = traffic;
+    if (traffic) host_start();
   endtask
 
   task automatic wait_running(int limit_cycles);
@@ -947,7 +967,7 @@
     reg_expect(ADDR_HOST_STATUS, 32'h1FF, 32'h100);
     @(negedge clk_host);
     reference.add_event(EV_HOST_RESUME, host_sent);
-    host_enable = 1'b1;
+    host_start();
     wait_lane_cycles(600);
     reg_expect(ADDR_STATUS, STATUS_UNDERFLOW, STATUS_UNDERFLOW);
     reg_write(ADDR_STATUS, STATUS_UNDERFLOW);
@@ -1003,7 +1023,7 @@
     wait_lane_cycles(600);
     reg_read(ADDR_BO_COUNT, bo_before);
     drain_below(40);
-    host_enable = 1'b1;
+    host_start();
     request_pending_buildout(int'(BO_DEPTH_RESET));
     reg_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING);
     pulse_ref_switch(3);
@@ -1035,7 +1055,7 @@
     reg_expect(ADDR_STATUS, STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING,
                STATUS_UNDERFLOW | STATUS_PENDING | STATUS_RUNNING);
     @(negedge clk_host);
-    host_enable = 1'b1;
+    host_start();
     wait_taken(3000);
     wait_lane_cycles(300);
     reg_expect(ADDR_BO_COUNT, 32'hFFFF, bo_before + 1);
@@ -1272,9 +1292,18 @@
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
+  // 0.66667 = 5.36) and stays 8 at reduced rate, so both full-rate rows are 116. Ten cycles of the reset step
+  // carry 9 times, but for a window of 4 x 2^-32 of the phase. Ten cycles of the largest full-rate step carry
+  // 9 times at 67% of the phases and 10 times at the rest.
+  localparam int MAX_DEPTH [MAX_TRIALS] = '{116, 116, 117, 118};
 
   task automatic run_bomax();
     logic [31:0] bo_before, status, fill;
@@ -2443,6 +2472,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     random_state = seed;
+    host_phase = period_host * real'(seed * 32'h9E37_79B9) / 4294967296.0;
     reference.seed = seed;
     reference.host_period = period_host;
     void'($value$plusargs("dump_from=%d", reference.dump_from));
