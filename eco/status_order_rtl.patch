--- a/rtl/zrx_psdu_out.sv
+++ b/rtl/zrx_psdu_out.sv
@@ -100,6 +100,9 @@
   logic        record_now;
 
   logic        send_hold;
+  logic [4:0]  number_gap [QUEUE_DEPTH];
+  logic [QUEUE_DEPTH-1:0] entry_older;
+  logic        queue_first;
   logic        send_record;
   logic        send_queue;
   logic        send_word;
@@ -159,13 +162,26 @@
     end
   end
 
-  // Choose one word a cycle, a held status first, then a record, a queued status, the PHR or data.
+  // A queued status word of an earlier packet goes before the held one (release 1.1). The held word waits only while
+  // no packet owns the output, and packet numbers, modulo 32, tell which is earlier: a gap of 1 to 15. Each entry is
+  // compared in parallel, so that the head pointer selects a single bit.
+  always_comb begin
+    for (int k = 0; k < QUEUE_DEPTH; k++) begin
+      number_gap[k]  = hold_status[31:27] - queue[k][31:27];
+      entry_older[k] = (number_gap[k] != 5'd0) & ~number_gap[k][4];
+    end
+  end
+
+  assign queue_first = ~queue_empty & ~owner_open & entry_older[queue_head];
+
+  // Choose one word a cycle, a held status first unless queue_first, then a record, a queued status, the PHR or data.
   // A packet whose PHR word was lost drops its data words too, since the PHR word becomes its header.
   assign word_blocked = hold_valid | (~owner_open & ~queue_empty) | record_now;
-  assign send_hold    = hold_valid & room_status & ~fifo_flush;
+  assign send_hold    = hold_valid & ~queue_first & room_status & ~fifo_flush;
   assign send_record  = record_now & ~send_hold & room_data;
   assign lose_record  = record_now & ~send_hold & ~room_data;
-  assign send_queue   = ~queue_empty & ~hold_valid & ~owner_open & ~record_now & room_status & ~fifo_flush;
+  assign send_queue   = ~queue_empty & (~hold_valid | queue_first) & ~owner_open & ~record_now & room_status
+                      & ~fifo_flush;
   assign send_word    = word_valid & ~word_blocked & room_data & ~fifo_flush & (word_is_phr | ~owner_headless);
   assign lose_word    = word_valid & ~fifo_flush & (~room_data | (~word_is_phr & owner_headless));
   assign status_taken = send_hold | send_queue;
