diff -ruN a/rtl/zeravshan_rx.sv b/rtl/zeravshan_rx.sv
--- a/rtl/zeravshan_rx.sv
+++ b/rtl/zeravshan_rx.sv
@@ -44,6 +44,9 @@
   logic        early_sop;
   logic        sop_accept;
   logic        loop_enable;
+  logic        tracking;
+  logic        timing_open;
+  logic        follow;
   logic        packet_active;
   logic        in_valid;
   logic        in_sop;
@@ -101,6 +104,7 @@
   logic [NUM_FINGERS-1:0][11:0] set_tap_i;
   logic [NUM_FINGERS-1:0][11:0] set_tap_q;
   logic                         set_stage;
+  logic                         set_building;
   logic                         stage_bank;
   logic                         estimate_end;
   logic                         end_bank;
@@ -108,6 +112,7 @@
   logic [15:0]                  side_ref;
   logic [23:0]                  start_phase;
   logic [23:0]                  start_freq;
+  logic [23:0]                  follow_phase;
 
   // Fabric side
   logic         fifo_read_valid;
@@ -158,6 +163,9 @@
     .set_tap_q         (set_tap_q),
     .start_phase       (start_phase),
     .start_freq        (start_freq),
+    .follow            (follow),
+    .follow_phase      (follow_phase),
+    .timing_open       (timing_open),
     .cfg_timing_freq   (cfg_timing_freq),
     .cfg_mu_init       (cfg_mu_init),
     .cfg_carrier_kp    (cfg_carrier_kp),
@@ -187,6 +195,8 @@
     .sop_accept          (sop_accept),
     .set_take            (set_take),
     .loop_enable         (loop_enable),
+    .tracking            (tracking),
+    .timing_open         (timing_open),
     .packet_active       (packet_active),
     .in_valid            (in_valid),
     .in_sop              (in_sop),
@@ -273,12 +283,16 @@
     .set_staged       (set_staged),
     .set_replaced     (set_replaced),
     .set_stage        (set_stage),
+    .set_building     (set_building),
     .stage_bank       (stage_bank),
     .set_delay        (set_delay),
     .set_tap_i        (set_tap_i),
     .set_tap_q        (set_tap_q)
   );
 
+  // Between packets the carrier NCO follows the newest set: the one being built, otherwise the staged one
+  assign follow = ~tracking & (set_building | set_staged);
+
   // Carrier phase reference of the estimates and of the staged set
   zrx_phase_ref u_phase_ref (
     .clk              (core_clk),
@@ -291,6 +305,8 @@
     .side_ref         (side_ref),
     .set_stage        (set_stage),
     .stage_bank       (stage_bank),
+    .set_building     (set_building),
+    .follow_phase     (follow_phase),
     .start_phase      (start_phase),
     .start_freq       (start_freq)
   );
diff -ruN a/rtl/zrx_carrier_nco.sv b/rtl/zrx_carrier_nco.sv
--- a/rtl/zrx_carrier_nco.sv
+++ b/rtl/zrx_carrier_nco.sv
@@ -5,6 +5,8 @@
   input  logic        rst,
   input  logic        in_valid,
   input  logic        sop_accept,
+  input  logic        follow,
+  input  logic [23:0] follow_phase,
   input  logic [23:0] start_phase,
   input  logic [23:0] start_freq,
   input  logic [23:0] filter_out,
@@ -25,8 +27,9 @@
   logic [9:0]  load_cos;
   logic [9:0]  load_sin;
 
-  // Step the phase by the packet's and the tracked frequency
-  assign phase_next = carrier_phase + packet_freq + carrier_ctrl;
+  // Step the phase by the packet's and the tracked frequency, or take the newest set's reference between packets
+  // The follow select comes from registers, so the late SOP still only selects between finished phasors.
+  assign phase_next = follow ? follow_phase : (carrier_phase + packet_freq + carrier_ctrl);
 
   // Take the phase that the estimate's reference has reached, with this cycle's step
   assign load_phase = in_valid ? (start_phase + start_freq) : start_phase;
@@ -45,7 +48,7 @@
     .phasor_sin (load_sin)
   );
 
-  // Advance the phase and its phasor together on valid samples
+  // Advance the phase and its phasor together on valid samples, and follow the newest set in every cycle between packets
   // The phasor register always holds the table entry of the phase register.
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -56,7 +59,7 @@
       carrier_phase <= load_phase;
       phasor_cos    <= load_cos;
       phasor_sin    <= load_sin;
-    end else if (in_valid) begin
+    end else if (in_valid | follow) begin
       carrier_phase <= phase_next;
       phasor_cos    <= cos_next;
       phasor_sin    <= sin_next;
diff -ruN a/rtl/zrx_decoder.sv b/rtl/zrx_decoder.sv
--- a/rtl/zrx_decoder.sv
+++ b/rtl/zrx_decoder.sv
@@ -10,6 +10,8 @@
   output logic        sop_accept,
   output logic        set_take,
   output logic        loop_enable,
+  output logic        tracking,
+  output logic        timing_open,
   output logic        packet_active,
   input  logic        in_valid,
   input  logic        in_sop,
@@ -89,6 +91,8 @@
     .sop_accept          (sop_accept),
     .set_take            (set_take),
     .loop_enable         (loop_enable),
+    .tracking            (tracking),
+    .timing_open         (timing_open),
     .packet_active       (packet_active),
     .cfg_rx_enable       (cfg_rx_enable),
     .cfg_capture_arm     (cfg_capture_arm),
diff -ruN a/rtl/zrx_finger_alloc.sv b/rtl/zrx_finger_alloc.sv
--- a/rtl/zrx_finger_alloc.sv
+++ b/rtl/zrx_finger_alloc.sv
@@ -20,6 +20,7 @@
   output logic                         set_staged,
   output logic                         set_replaced,
   output logic                         set_stage,
+  output logic                         set_building,
   output logic                         stage_bank,
   output logic [NUM_FINGERS-1:0][5:0]  set_delay,
   output logic [NUM_FINGERS-1:0][11:0] set_tap_i,
@@ -110,6 +111,7 @@
   assign scan_release = stage;
   assign set_stage    = stage;
   assign stage_bank   = scan_bank;
+  assign set_building = busy;
 
   // Count the cycles since the reference cycle. A scan that follows a busy
   // allocator counts from the first free cycle, one that follows a beat from
diff -ruN a/rtl/zrx_loop_path.sv b/rtl/zrx_loop_path.sv
--- a/rtl/zrx_loop_path.sv
+++ b/rtl/zrx_loop_path.sv
@@ -17,6 +17,9 @@
   input  logic [NUM_FINGERS-1:0][11:0] set_tap_q,
   input  logic [23:0]                  start_phase,
   input  logic [23:0]                  start_freq,
+  input  logic                         follow,
+  input  logic [23:0]                  follow_phase,
+  input  logic                         timing_open,
   input  logic [15:0]                  cfg_timing_freq,
   input  logic [15:0]                  cfg_mu_init,
   input  logic [4:0]                   cfg_carrier_kp,
@@ -112,6 +115,8 @@
     .rst              (rst),
     .in_valid         (in_valid),
     .sop_accept       (sop_accept),
+    .follow           (follow),
+    .follow_phase     (follow_phase),
     .start_phase      (start_phase),
     .start_freq       (start_freq),
     .filter_out       (carrier_filter_out),
@@ -250,6 +255,7 @@
     .clk                (clk),
     .rst                (rst),
     .loop_enable        (loop_enable),
+    .timing_open        (timing_open),
     .comb_valid         (comb_valid),
     .comb_on_time       (comb_on_time),
     .comb_sop           (comb_sop),
diff -ruN a/rtl/zrx_phase_ref.sv b/rtl/zrx_phase_ref.sv
--- a/rtl/zrx_phase_ref.sv
+++ b/rtl/zrx_phase_ref.sv
@@ -11,6 +11,8 @@
   input  logic [15:0] side_ref,
   input  logic        set_stage,
   input  logic        stage_bank,
+  input  logic        set_building,
+  output logic [23:0] follow_phase,
   output logic [23:0] start_phase,
   output logic [23:0] start_freq
 );
@@ -66,4 +68,10 @@
   assign start_phase = staged_phase;
   assign start_freq  = staged_step;
 
+  // Give the newest set's reference as it stands: the bank whose set is being built, otherwise the staged set, which
+  // continues that bank's reference without a step
+  // The register value, not the next one, keeps the bank's adders out of the phasor lookup's path. The carrier NCO then
+  // lags the reference by one sample's step while it follows, and the SOP load still takes the next value.
+  assign follow_phase = set_building ? phase[stage_bank] : staged_phase;
+
 endmodule
diff -ruN a/rtl/zrx_rx_ctrl.sv b/rtl/zrx_rx_ctrl.sv
--- a/rtl/zrx_rx_ctrl.sv
+++ b/rtl/zrx_rx_ctrl.sv
@@ -10,6 +10,8 @@
   output logic        sop_accept,
   output logic        set_take,
   output logic        loop_enable,
+  output logic        tracking,
+  output logic        timing_open,
   output logic        packet_active,
   input  logic        cfg_rx_enable,
   input  logic        cfg_capture_arm,
@@ -102,6 +104,9 @@
   assign bit_second  = half;
   assign last_pulse  = psdu_last_valid & (step == psdu_last_step) & half & burst_last;
 
+  // A packet tracks from the edge at which its SOP is accepted until loop tracking ends for it
+  assign tracking = receiving | (rows_pending != 4'd0);
+
   // End the packet on a PHR error, an empty PSDU or the last decoded octet
   assign length_zero = (phr_length == 10'd0);
   assign packet_end  = packet_active & ~sop_q & ((phr_done & (phr_error | length_zero)) | decode_done);
@@ -209,6 +214,11 @@
   assign trigger_match = in_valid & (trigger_start | trigger_counting) & (index_now == cfg_capture_trigger);
   assign capture_hit   = trigger_match & capture_packet;
 
+  // Open the timing loop once 77 valid samples from the SOP sample on have entered S0 when a pulse row is at the
+  // combiner output (row 64 at full rate, 13 cycles behind S0), so that every finger reads rows from the SOP row on.
+  // After the PHR check the count may wrap, and the loop stays open.
+  assign timing_open = (sample_index >= 16'd77) | psdu_last_valid;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       trigger_counting <= 1'b0;
diff -ruN a/rtl/zrx_timing_detector.sv b/rtl/zrx_timing_detector.sv
--- a/rtl/zrx_timing_detector.sv
+++ b/rtl/zrx_timing_detector.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        loop_enable,
+  input  logic        timing_open,
   input  logic        comb_valid,
   input  logic        comb_on_time,
   input  logic        comb_sop,
@@ -47,7 +48,7 @@
       pulse_negate <= 1'b0;
       pulse_mid    <= '0;
     end else begin
-      pulse_apply  <= pulse & loop_enable;
+      pulse_apply  <= pulse & loop_enable & timing_open;
       pulse_zero   <= comb_sop | ~mid_seen | (last_negative == comb_i[15]);
       pulse_negate <= last_negative;
       pulse_mid    <= mid_value;
