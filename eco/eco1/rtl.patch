--- a/rtl/fifo_ctrl.sv
+++ b/rtl/fifo_ctrl.sv
@@ -55,7 +55,6 @@
   logic [P-1:0] fill_now;
   logic [P-1:0] fill_after;
   logic [P-1:0] depth;
-  logic [P-1:0] depth_plus_one;
   logic         readable;
   logic         take_armed;
   logic         running;
@@ -133,17 +132,18 @@
   assign underflow_event = carry && running && !readable;
 
   // the fill counts against the write pointer of the last cycle and, after a carry, without the word that
-  // carry reads. the take then never moves the read pointer back past a word that was read.
+  // carry reads. a take armed from it finds at least depth unread words at the read pointer, and the re-seat
+  // address comes from the same write pointer, so it is at or after the word that the take carry reads.
   assign fill_now = write_pointer_lane - read_pointer;
   assign fill_after = fill_now - P'(read_now);
   assign depth = P'(cfg_bo_depth);
-  assign depth_plus_one = depth + 1'b1;
 
   assign running_next = running || take_now;
   assign pending_next = (pending || bo_request || switch_event) && !take_now;
 
-  // a carry that is taken while running also reads, so one more word is needed
-  assign depth_reached = running_next ? fill_after >= depth_plus_one : fill_after >= depth;
+  // taken at depth words, running or not. a take carry that reads while running reads the word at the read
+  // pointer, and when the re-seat lands on that word it is read again as the first word after the re-seat.
+  assign depth_reached = fill_after >= depth;
 
   assign take_next = (pending_next || !running_next) && depth_reached;
   assign readable_next = take_now || (running_next && fill_after != '0);
