--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -188,10 +188,13 @@
     end
   end
 
-  // a data phase that was granted to this slave while it was in reset; the bus reset leaves it standing
+  // a data phase that the reset cut, or that was granted to this slave while it was in reset; the bus reset
+  // leaves it standing, so it is answered with an error after the release
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      if (hready) begin
+      if (phase != IDLE) begin
+        missed <= 1'b1;
+      end else if (hready) begin
         missed <= hsel && htrans[1];
       end
     end else if (phase == IDLE) begin
--- a/rtl/fifo_ctrl.sv
+++ b/rtl/fifo_ctrl.sv
@@ -52,6 +52,16 @@
   logic [P-1:0] crossing_pointer;
   logic [P-1:0] crossing_pointer_next;
   logic [P-1:0] crossing_gray;
+  logic [P-1:0] crossing_skip;
+  logic [P-1:0] crossing_skip_next;
+  logic [P-1:0] skip_gray;
+  logic [P-1:0] crossing_sum;
+  logic [P-1:0] crossing_sum_next;
+  logic [P-1:0] crossing_sum_plus_one;
+  logic [P-1:0] crossing_sum_plus_two;
+  logic [P-1:0] crossing_sum_plus_three;
+  logic         crossing_behind;
+  logic         crossing_far;
   logic [P-1:0] fill_now;
   logic [P-1:0] fill_after;
   logic [P-1:0] depth;
@@ -72,6 +82,7 @@
   logic [P-1:0] write_pointer_next;
   logic [P-1:0] write_gray;
   logic [P-1:0] read_gray_host;
+  logic [P-1:0] skip_gray_host;
   logic [P-1:0] read_pointer_host;
   logic [P-1:0] host_fill_now;
 
@@ -105,12 +116,21 @@
     );
   end
 
+  for (genvar i = 0; i < P; i++) begin : g_skip_sync
+    sync_bit u_sync (
+      .clk(clk_host),
+      .rst_n(write_clear_n),
+      .async_in(skip_gray[i]),
+      .sync_out(skip_gray_host[i])
+    );
+  end
+
   always_ff @(posedge clk_host) begin
     if (!write_clear_n) begin
       read_pointer_host <= '0;
       host_fill <= '0;
     end else begin
-      read_pointer_host <= from_gray(read_gray_host);
+      read_pointer_host <= from_gray(read_gray_host) + from_gray(skip_gray_host);
       host_fill <= host_fill_now;
     end
   end
@@ -149,8 +169,19 @@
   assign readable_next = take_now || (running_next && fill_after != '0);
   assign read_pointer_next = take_now ? reseat_pointer : read_pointer + P'(read_now);
 
-  // the pointer seen by clk_host steps one code at a time, so a re-seat never crosses as a jump of several bits
-  assign crossing_pointer_next = crossing_pointer + P'(crossing_pointer != read_pointer);
+  // The read pointer seen by clk_host is the sum of two copies, each Gray-coded and stepped by one code at
+  // most a cycle, so a re-seat never crosses as a jump of several bits. The second steps only while the sum is
+  // two or more words behind, which closes the gap of a re-seat at one word a cycle or faster, at any step.
+  // The sum and the sum plus one are kept in registers of their own, so that both decisions are compares,
+  // and every increment is formed from a register beside them, so that the decisions only select.
+  assign crossing_behind = crossing_sum != read_pointer;
+  assign crossing_far = crossing_behind && crossing_sum_plus_one != read_pointer;
+  assign crossing_pointer_next = crossing_behind ? crossing_pointer + P'(1) : crossing_pointer;
+  assign crossing_skip_next = crossing_far ? crossing_skip + P'(1) : crossing_skip;
+  assign crossing_sum_plus_two = crossing_sum_plus_one + P'(1);
+  assign crossing_sum_plus_three = crossing_sum_plus_one + P'(2);
+  assign crossing_sum_next = crossing_far ? crossing_sum_plus_two
+                           : crossing_behind ? crossing_sum_plus_one : crossing_sum;
 
   assign buildout_taken = take_now;
   assign reseat_address = reseat_pointer[FIFO_ADDR_BITS-1:0];
@@ -161,6 +192,10 @@
       read_pointer <= '0;
       crossing_pointer <= '0;
       crossing_gray <= '0;
+      crossing_skip <= '0;
+      skip_gray <= '0;
+      crossing_sum <= '0;
+      crossing_sum_plus_one <= P'(1);
       readable <= 1'b0;
       take_armed <= 1'b0;
       running <= 1'b0;
@@ -171,6 +206,11 @@
       read_pointer <= read_pointer_next;
       crossing_pointer <= crossing_pointer_next;
       crossing_gray <= to_gray(crossing_pointer_next);
+      crossing_skip <= crossing_skip_next;
+      skip_gray <= to_gray(crossing_skip_next);
+      crossing_sum <= crossing_sum_next;
+      crossing_sum_plus_one <= crossing_far ? crossing_sum_plus_three
+                             : crossing_behind ? crossing_sum_plus_two : crossing_sum_plus_one;
       readable <= readable_next;
       take_armed <= take_next;
       running <= running_next;
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -54,8 +54,9 @@
 
   assign snap_request = rst_n && interval == '0;
 
-  // the step is held while an rx reset is unanswered by an update
-  assign target_start = interval == TARGET_CYCLE && !frozen;
+  // also while frozen, when no update is accepted, so the correction is held and the nominal step follows
+  // the rate and step registers
+  assign target_start = interval == TARGET_CYCLE;
 
   // nco phase at the request
   logic        sample_clk;
