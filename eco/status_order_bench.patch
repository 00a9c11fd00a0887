--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -606,7 +606,7 @@
 
 
 def case_capture_stall(seed=9):
-    builder = CaseBuilder("capture_stall", 12000, seed)
+    builder = CaseBuilder("capture_stall", 40500, seed)
     builder.config = write_command(0x00, data_registers(ctrl=0x3, trigger=300))
 
     # A capture whose records meet fab_out_ready held low
@@ -628,11 +628,40 @@
     third = data_burst(builder, third_sop, 20, noise=3.0)
     builder.burst_estimate(third_sop - 1000, third)
 
+    # A long packet that fills the FIFO under a stall, its status word taking the last place
+    long_sop = third_sop + packet_samples(20) + 1500
+    long = data_burst(builder, long_sop, 260, noise=3.0)
+    builder.burst_estimate(long_sop - 900, long)
+
+    # Two SOPs with no staged set after it, whose no_set status words wait in the core
+    skip_sops = [long_sop + packet_samples(260) + 1500, long_sop + packet_samples(260) + 2000]
+    for cycle in skip_sops:
+        builder.add_sop(builder.sample_at(cycle))
+
+    # Two short packets that lose every word and close while the no_set words still wait
+    # The first one's status word finds the hold empty, so a core that sends the hold before the queue lets it
+    # overtake the no_set words.
+    held_sop = skip_sops[-1] + 1500
+    held = data_burst(builder, held_sop, 8, noise=3.0)
+    builder.burst_estimate(held_sop - 1254, held)
+    queued_sop = held_sop + 1500
+    queued = data_burst(builder, queued_sop, 8, noise=3.0)
+    builder.burst_estimate(queued_sop - 1254, queued)
+    long_stall_end = queued_sop + packet_samples(8) + 1500
+    builder.stall[long_sop - 100:long_stall_end] = True
+
+    # A packet after the FIFO has drained
+    clean_sop = long_stall_end + 1500
+    clean = data_burst(builder, clean_sop, 20, noise=3.0)
+    builder.burst_estimate(clean_sop - 1000, clean)
+
     builder.build()
-    check_clean(builder, [None, second.expected_psdu, None])
+    check_clean(builder, [None, second.expected_psdu, None, long.expected_psdu, held.expected_psdu,
+                          queued.expected_psdu, clean.expected_psdu])
     captures = [packet for packet in builder.receiver.packets if packet.capture]
     if len(captures) != 2:
         raise model.ModelError("capture_stall: %d captures" % len(captures))
+    check_status_order(builder, long_sop - 100, long_stall_end)
     check_margins(builder)
     return builder
 
@@ -746,6 +775,58 @@
                                % (builder.name, len(statuses), len(lost)))
 
 
+def check_status_order(builder, stall_start, stall_end):
+    """Check that the status words of the long stall wait in the core and leave it in the order they were written."""
+    receiver = builder.receiver
+    long, held, queued = receiver.packets[3:6]
+    if not long.flags & model.STATUS_OVERFLOW:
+        raise model.ModelError("capture_stall: the long packet did not overflow")
+    if any(entry[0] == "phr" and entry[3] is held for entry in receiver.fifo) or \
+            not held.flags & model.STATUS_OVERFLOW or held.delivered_octets() != 0:
+        raise model.ModelError("capture_stall: the first short packet kept its PHR word or delivered octets")
+
+    # Check that the long packet's words alone fill the FIFO, its read register and the output register
+    stalled = [entry for entry in receiver.fifo if stall_start <= entry[1] < stall_end]
+    kept = [entry for entry in stalled if entry[0] != "lost" and entry[3] is long]
+    if len(kept) != model.FIFO_DEPTH + 2 or kept[-1][0] != "status":
+        raise model.ModelError("capture_stall: the long packet leaves %d words in the stalled FIFO" % len(kept))
+
+    # Check that the four later status words find the FIFO full, so that they wait, and that none is lost
+    status = [entry for entry in stalled if entry[0] == "status" and entry[3] is not long]
+    owners = [entry[3] for entry in status]
+    if owners != [None, None, held, queued] or any(entry[5] != long.number for entry in status[:2]) or \
+            any(entry[0] == "lost" and len(entry) == 6 for entry in stalled):
+        raise model.ModelError("capture_stall: the stall holds status words of %s"
+                               % [entry[5] for entry in status])
+
+    # Expect the status words in the order written, the first short packet's with overflow and 0 octets
+    words = stream_status(receiver.stream)
+    number = long.number & 31
+    first = next(index for index, word in enumerate(words)
+                 if word >> 27 == number and not word & model.STATUS_NO_SET)
+    found = [(word >> 27, word & model.STATUS_NO_SET) for word in words[first:first + 5]]
+    wanted = [(number, 0), (number, model.STATUS_NO_SET), (number, model.STATUS_NO_SET), ((number + 1) & 31, 0),
+              ((number + 2) & 31, 0)]
+    held_word = words[first + 3] if len(words) > first + 3 else 0
+    if found != wanted or not held_word & model.STATUS_OVERFLOW or (held_word >> 16) & 0x7FF != 0:
+        raise model.ModelError("capture_stall: the status words leave the model as %s"
+                               % ["%08x" % word for word in words[first:first + 5]])
+
+
+def stream_status(stream):
+    """Return the status words that close the data, capture and status packets of a stream."""
+    words = []
+    header = None
+    for last, data in stream:
+        if header is None:
+            header = data
+        if last:
+            if header >> 28 in (1, 2, 3):
+                words.append(data)
+            header = None
+    return words
+
+
 def check_stage(builder, expected):
     if builder.receiver.stage_cycles != expected:
         raise model.ModelError("%s: estimates staged at %s, expected %s" % (builder.name, builder.receiver.stage_cycles,
--- a/tb/zeravshan_rx_tb.sv
+++ b/tb/zeravshan_rx_tb.sv
@@ -211,6 +211,14 @@
   int          record_count;
   bit          mid_packet;
 
+  // Status order monitor
+  bit          order_started;
+  logic [4:0]  order_number;
+  bit          order_no_set;
+  longint      order_index;
+  int          order_words;
+  int          order_lost;
+
   // Figures
   int     latency_seen;
   int     latency_count;
@@ -455,6 +463,12 @@
     frame_len           = 0;
     record_count        = 0;
     mid_packet          = 1'b0;
+    order_started       = 1'b0;
+    order_number        = '0;
+    order_no_set        = 1'b0;
+    order_index         = 0;
+    order_words         = 0;
+    order_lost          = 0;
     latency_seen        = 0;
     latency_count       = 0;
     samples_per_cycle   = 0.0;
@@ -982,6 +996,12 @@
     // Close the packet
     end_frame(data);
     packets_done++;
+
+    // Follow the order of the status words from the last reset report on
+    if (frame_type == 4)
+      restart_order();
+    else if (frame_type >= 1 && frame_type <= 3 && !trailer)
+      check_order(data);
     if (trailer) begin
       trailers++;
       report_next = 1'b1;
@@ -1033,6 +1053,61 @@
     mid_packet = 1'b0;
   endtask
 
+  // Start the order monitor again after a reset report
+  function automatic void restart_order();
+    order_started = 1'b0;
+    order_words   = 0;
+    order_lost    = 0;
+  endfunction
+
+  // Check the packet number of a closing status word against the one before it
+  // A gap of 16 or more, modulo 32, puts a word of an earlier packet after one of a later packet. A no_set word carries
+  // the number of the packet in progress, so it may meet that packet's word in either order, but two other status
+  // words with one number are a repeat.
+  function automatic void check_order(input logic [31:0] status);
+    logic [4:0] gap;
+
+    gap = status[31:27] - order_number;
+    if (order_started && gap >= 5'd16)
+      fail($sformatf("status order: packet %0d at output word %0d follows packet %0d at output word %0d",
+                     status[31:27], words_seen - 1, order_number, order_index));
+    if (order_started && gap == 5'd0 && !status[3] && !order_no_set)
+      fail($sformatf("status order: packet %0d at output word %0d repeats packet %0d at output word %0d",
+                     status[31:27], words_seen - 1, order_number, order_index));
+    order_started = 1'b1;
+    order_number  = status[31:27];
+    order_no_set  = status[3];
+    order_index   = words_seen - 1;
+    order_words++;
+    order_lost += int'(status[15:12]);
+  endfunction
+
+  // Count the status words of expected.hex with their lost fields, and compare with those seen
+  function automatic void check_status_count();
+    logic [31:0] header;
+    bit          open;
+    int          words;
+    int          lost;
+
+    header = '0;
+    open   = 1'b0;
+    words  = 0;
+    lost   = 0;
+    for (int k = 0; k < expected_count; k++) begin
+      if (!open)
+        header = expected[k][31:0];
+      open = !expected[k][32];
+      if (expected[k][32] && header[31:28] >= 1 && header[31:28] <= 3) begin
+        words++;
+        lost += int'(expected[k][15:12]);
+      end
+    end
+    if (order_words + order_lost != words + lost)
+      fail($sformatf("status count: %0d status words seen and %0d counted lost, expected.hex has %0d and %0d",
+                     order_words, order_lost, words, lost));
+    note($sformatf("status count: %0d status words and %0d counted lost", order_words, order_lost));
+  endfunction
+
   // Samples per cycle over the first data packet. The packet holds 2 * B * (31 + 8 * LEN) pulses (2 * B * 25 for
   // LEN 0), two samples each, from its SOP sample on.
   function automatic void measure_rate(input int k);
@@ -1336,6 +1411,7 @@
     start_stimulus();
     wait_stimulus();
     finish_output();
+    check_status_count();
   endtask
 
   // Core resets of minimum width at three fabric_clk phases, then the case from the start
