--- a/rtl/tx_gearbox.sv
+++ b/rtl/tx_gearbox.sv
@@ -49,7 +49,8 @@
   typedef enum logic [1:0] {
     OS_EIEOS  = 2'd0,
     OS_SKP    = 2'd1,
-    OS_CONFIG = 2'd2                                        // SKP, or a width marker if L0p accepts the beat
+    OS_CONFIG = 2'd2,                                       // SKP, or a width marker if L0p accepts the beat
+    OS_DEFER  = 2'd3                                        // SKP, and a width marker after it if L0p accepts the beat
   } os_kind_t;
 
   // Beats are held lane-major: byte j of lane l is beat byte l + 16j.
@@ -90,6 +91,9 @@
   (* keep *) logic       os_last;
   (* keep *) logic       skp_end;
   logic                  marker_end;
+  logic                  defer_end;
+  logic [5:0]            skp_lead;
+  logic                  skp_soon;
   logic                  due;
   (* keep *) logic       eieos_due;
   os_kind_t              scheduled_kind;
@@ -106,12 +110,30 @@
   assign single_word    = width_q == 3'd0;
   assign last_word      = continue_q && word_q == word_last;
   assign os_last        = os_q && os_word_q == 2'd3;
-  assign skp_end        = os_last && (os_kind_q == OS_SKP || (os_kind_q == OS_CONFIG && !marker));
+  assign skp_end        = os_last && (os_kind_q == OS_SKP || os_kind_q == OS_DEFER || (os_kind_q == OS_CONFIG && !marker));
   assign marker_end     = os_last && os_kind_q == OS_CONFIG && marker;
+  assign defer_end      = os_last && os_kind_q == OS_DEFER && marker;
   assign due            = !skp_end && skp_timer >= TIMER_BITS'(SKP_INTERVAL - 1);
   assign eieos_due      = eieos_request || (eieos_interval != 6'd0 && eieos_phase_q + 6'd1 == eieos_interval);
   assign scheduled_kind = eieos_due ? OS_EIEOS : OS_SKP;
 
+  // MARKER DEFERRAL
+  // A configuration slot becomes OS_DEFER when the scheduled SKP falls due
+  // within the longer of the next flit and the marker's 4 words. The slot then
+  // carries that SKP, and a marker set follows it if L0p accepts a WIDTH. With
+  // an EIEOS due the slot keeps revision A's order, because the deferred set
+  // carries no EIEOS.
+  always_comb begin
+    skp_lead = 6'd32;                                       // x1, and codes above MAX_CODE
+    for (int code = 0; code < MAX_CODE; code++) begin
+      if (width_q == 3'(code)) begin
+        skp_lead = code <= 1 ? 6'd4 : 6'(2 << code);
+      end
+    end
+  end
+
+  assign skp_soon = !eieos_due && skp_timer >= TIMER_BITS'(SKP_INTERVAL) - TIMER_BITS'(skp_lead);
+
   // Next slot without a beat start
   logic idle_second;
   logic idle_boundary;
@@ -151,6 +173,12 @@
       os_kind_next   = idle_os_step ? os_kind_q : (idle_eieos_end ? OS_SKP : scheduled_kind);
       os_word_next   = idle_os_step ? os_word_q + 2'd1 : 2'd0;
       scheduled_next = idle_boundary && due;
+      if (defer_end) begin
+        ready_next     = 1'b0;
+        os_next        = 1'b1;
+        os_kind_next   = OS_CONFIG;
+        scheduled_next = 1'b1;
+      end
     end else if (tx_beat_valid && !tx_beat_cfg) begin
       ready_next     = single_word && (!second_q || !due);
       second_next    = single_word ? !second_q : second_q;
@@ -166,7 +194,7 @@
       continue_next  = 1'b0;
       word_next      = '0;
       os_next        = 1'b1;
-      os_kind_next   = (!second_q && tx_beat_valid) ? OS_CONFIG : OS_SKP;
+      os_kind_next   = (!second_q && tx_beat_valid) ? (skp_soon ? OS_DEFER : OS_CONFIG) : OS_SKP;
       os_word_next   = 2'd1;
       scheduled_next = 1'b0;
     end
@@ -379,7 +407,7 @@
       data_1_q    <= slot_start_q ? slot_taken_q : slot_continue_q;
       word_1_q    <= slot_start_q ? '0 : slot_word_q;
       os_1_q      <= slot_start_q ? !slot_taken_q : slot_os_q;
-      os_kind_1_q <= slot_start_q ? (slot_config_q ? OS_CONFIG : OS_SKP) : slot_os_kind_q;
+      os_kind_1_q <= slot_start_q ? (slot_config_q ? (os_kind_q[0] ? OS_DEFER : OS_CONFIG) : OS_SKP) : slot_os_kind_q;
       os_word_1_q <= slot_start_q ? 2'd0 : slot_os_word_q;
       width_1_q   <= slot_width_q;
       lanes_1_q   <= slot_lanes_q;
