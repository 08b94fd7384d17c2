--- a/rtl/deskew_ctrl.sv
+++ b/rtl/deskew_ctrl.sv
@@ -19,6 +19,7 @@
   input  logic [NUM_LANES-1:0]     rx_lanes,         // lanes of the width and returning lanes
   input  logic [NUM_LANES-1:0]     tx_lanes,         // lanes the transmit side still sends on
   input  logic [2:0]               rx_width,
+  input  logic                     beat_open,        // revision C: a beat is part-assembled
   output logic                     link_up,
   output logic [NUM_LANES-1:0]     lane_deskewed
 );
@@ -113,6 +114,16 @@
   assign split = link_up && ((width_lanes & member & ~same_class) != '0 || lone);
   assign started  = (member & ~member_q) != '0 || (awaited & ~awaited_q) != '0;
 
+  // Revision C: every ordered set starts at a beat boundary of the sender, so
+  // a word other than a data word on lane 0 while a beat is part-assembled
+  // means that a data word was lost or corrupted. At x1 a data word corrupted
+  // into a SKP word right ahead of a SKP ordered set shows only this way. Like
+  // a lone word, it takes the link down and sets deskew mode, and the partial
+  // beat is not delivered.
+  logic broken;
+
+  assign broken = link_up && beat_open && word_t'(rx_type[2:0]) != W_DATA;
+
   always_comb begin
     if (timeout) begin
       failing = expected & ~stopped;
@@ -147,7 +158,7 @@
       deskew_release <= release_now;
       deskew_fail    <= failing;
 
-      if (mismatch || split || started) begin
+      if (mismatch || split || started || broken) begin
         mode_q <= 1'b1;
       end else if (all_in) begin
         mode_q <= 1'b0;
@@ -178,7 +189,7 @@
 
   assign deskewed_next = (lane_deskewed | (release_now ? stopped : '0)) & member & ~failing;
   assign lanes_good    = (width_lanes & ~(rx_reading & lane_aligned & deskewed_next)) == '0;
-  assign link_next     = lanes_good && (release_now || (link_up && !mismatch && !split));
+  assign link_next     = lanes_good && (release_now || (link_up && !mismatch && !split)) && !broken;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/lphy_top.sv
+++ b/rtl/lphy_top.sv
@@ -122,6 +122,7 @@
   logic                      status_send;
   logic [STATUS_BITS-1:0]    status_packet;
   logic [NUM_LANES-1:0]      lane_on;
+  logic                      beat_open;          // revision C
 
   for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_aligned
     assign lane_aligned[lane] = lane_status[32*lane + 24];
@@ -137,6 +138,7 @@
     .rx_word        (rx_word),
     .link_up        (link_up),
     .rx_width       (rx_width),
+    .beat_open      (beat_open),
     .status_pending (status_pending),
     .status_send    (status_send),
     .status_packet  (status_packet),
@@ -159,6 +161,7 @@
     .rx_lanes       (rx_lanes),
     .tx_lanes       (tx_lanes),
     .rx_width       (rx_width),
+    .beat_open      (beat_open),
     .link_up        (link_up),
     .lane_deskewed  (lane_deskewed)
   );
--- a/rtl/rx_destripe.sv
+++ b/rtl/rx_destripe.sv
@@ -15,6 +15,7 @@
   // CONTROL
   input  logic                     link_up,
   output logic [2:0]               rx_width,
+  output logic                     beat_open,        // revision C: a beat is part-assembled
   input  logic                     status_pending,
   output logic                     status_send,
   input  logic [STATUS_BITS-1:0]   status_packet,
@@ -114,6 +115,9 @@
 
   assign rx_width = width_q;
 
+  // Revision C: a beat is part-assembled while the word count is not zero.
+  assign beat_open = word_q != '0;
+
   // UNFOLD SELECTS
   // Byte write enables and the source one-hot are registered per lane group in
   // the same edge as the lane registers. Both lanes of a group share them.
--- a/tb/link_model.sv
+++ b/tb/link_model.sv
@@ -45,6 +45,11 @@
     logic [15:0] swap_lanes;              // lanes whose next SKP_END after an EIEOS becomes a SKP word
     bit          swap_after_eieos;
     longint      swapped_sets;
+    bit          break_armed;
+    int          break_lane;
+    int          break_ahead;             // data words of the lane between the target and the ordered set
+    logic [63:0] break_word;
+    longint      broken_beats;
 
     // WORDS ON POWERED-DOWN LANES
     // A lane that was seen in P1 gets valid words until its own words return
@@ -93,6 +98,11 @@
       swap_lanes = '0;
       swap_after_eieos = 0;
       swapped_sets = 0;
+      break_armed = 0;
+      break_lane = 0;
+      break_ahead = 0;
+      break_word = '0;
+      broken_beats = 0;
       off_mode = 0;
       off_word = '0;
       off_phase = 0;
@@ -157,6 +167,30 @@
       swap_after_eieos = 0;
     endfunction
 
+    // The DATA word of the lane that is followed by exactly ahead more DATA words
+    // and then a SKP ordered set arrives as the given word. The words that follow
+    // are read from the retimer, so its fill must exceed ahead.
+    function void break_next_beat(int lane, int ahead, logic [63:0] word);
+      break_armed = 1;
+      break_lane = lane;
+      break_ahead = ahead;
+      break_word = word;
+    endfunction
+
+    // DATA words of the lane in the retimer ahead of a SKP ordered set, or -1 when
+    // something else comes first or the retimer holds too few words to tell.
+    function int data_ahead_of_skp(int lane);
+      for (int i = 0; i < fifo.size(); i++) begin
+        if (!fifo[i].on[lane]) return -1;
+        case (classify(fifo[i].data[64*lane +: 64]))
+          K_DATA: ;
+          K_SKP:  return i;
+          default: return -1;
+        endcase
+      end
+      return -1;
+    endfunction
+
     function void words_when_off(int mode, logic [63:0] word = '0);
       off_mode = mode;
       off_word = word;
@@ -316,6 +350,12 @@
             corrupted_words++;
           end
         end
+        if (break_armed && v.on[break_lane] && classify(v.data[64*break_lane +: 64]) == K_DATA &&
+            data_ahead_of_skp(break_lane) == break_ahead) begin
+          v.data[64*break_lane +: 64] = break_word;
+          break_armed = 0;
+          broken_beats++;
+        end
         if (swap_lanes != '0) begin
           bit swapped;
           swapped = 0;
--- a/tb/lphy_tb.sv
+++ b/tb/lphy_tb.sv
@@ -15,9 +15,11 @@
   real    rx_phase_ns = 0.37;
   int     skew_words  = 4;
   longint cycle_limit = 20000;
+  bit     marker_defers = 1'b0;    // revisions B and C
 
-  localparam string TEST_NAMES[10] = '{"workload", "cfg_gaps", "width", "skp_corrupt", "reset_rx_slow",
-                                       "reset_marker", "reset_core", "reset_rx", "status_saturated", "precode"};
+  localparam string TEST_NAMES[11] = '{"workload", "cfg_gaps", "width", "skp_corrupt", "reset_rx_slow",
+                                       "reset_marker", "reset_core", "reset_rx", "status_saturated", "precode",
+                                       "beat_break"};
 
   // Three events ahead of an answer, each waiting up to one SKP interval at x16.
   localparam int ANSWER_LIMIT = 3 * 520 + 100;
@@ -405,8 +407,8 @@
 
   // WIDTH SLOTS NEAR A SCHEDULED SKP
   // The slot of a WIDTH starts the given number of cycles after the end of the last
-  // SKP ordered set. Revision B defers the marker there unless an EIEOS is due. The
-  // offer is made one beat ahead of its slot, which is 16 / width cycles.
+  // SKP ordered set. Revisions B and C defer the marker there unless an EIEOS is
+  // due. The offer is made one beat ahead of its slot, which is 16 / width cycles.
   task automatic width_at(int code, int timer, bit accepted, bit defer);
     longint seen;
     int     event_code;
@@ -419,9 +421,9 @@
     late_since = LATE_SINCE;
     wait_packet(event_code, seen, 1500, accepted ? "SWITCHED" : "REFUSED");
     if (accepted) wait_lanes_off();
-    if (model.deferred_marks != deferred + int'(defer && revision == "B")) begin
+    if (model.deferred_marks != deferred + int'(defer && marker_defers)) begin
       fail($sformatf("WIDTH x%0d at %0d cycles after a SKP: %0d markers deferred, expected %0d", LANES >> code,
-                     timer, model.deferred_marks - deferred, defer && revision == "B"));
+                     timer, model.deferred_marks - deferred, defer && marker_defers));
     end
   endtask
 
@@ -687,6 +689,75 @@
     status_check();
   endtask
 
+  // DATA WORD OF THE LAST BEAT BEFORE A SKP ORDERED SET
+  // A word of lane 0 in the last beat ahead of a SKP ordered set arrives as a SKP
+  // word, or as a SKP_END. At x1 the last word then looks like one more SKP word
+  // of the set. Every case must lose the beat and bring the link back with a
+  // LINK_UP. The last word of the beat waits for a scheduled SKP ordered set, and
+  // the others take the fill set of an empty slot, which is sooner.
+  task automatic break_beat(int lane, int position, bit as_skp_end);
+    longint done;
+    longint ups;
+    int     gaps;
+    longint start;
+    int     waited;
+    int     words;
+    bit     scheduled;
+    string  what;
+    words = 1 << model.lane_code;
+    scheduled = (position == words - 1);
+    what = $sformatf("word %0d of %0d of lane %0d at x%0d, corrupted into a %s word", position, words, lane,
+                     LANES >> model.lane_code, as_skp_end ? "SKP_END" : "SKP");
+    $display("cycle %0d: %s", cycle, what);
+    done = link.broken_beats;
+    ups = model.packets[EV_LINK_UP];
+    gaps = model.loss_gaps;
+    model.allow_loss(cycle, 3 * SKP_INTERVAL + 600);
+    link.break_next_beat(lane, words - 1 - position,
+                         as_skp_end ? skp_end_word(23'($urandom), model.lane_code) : SKP_WORD);
+    if (!scheduled) send(O_HOLE);
+    waited = 0;
+    while (link.broken_beats == done && waited < SKP_INTERVAL + 200) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (link.broken_beats == done) begin
+      fail($sformatf("no SKP ordered set passed the link for %s", what));
+      link.break_armed = 0;
+      return;
+    end
+
+    // Another empty slot gives the lanes a SKP ordered set to deskew at.
+    if (!scheduled) send(O_HOLE);
+    start = model.received_beats;
+    waited = 0;
+    while ((model.loss_gaps == gaps || model.packets[EV_LINK_UP] == ups || model.received_beats < start + 8) &&
+           waited < 2 * SKP_INTERVAL + 600) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (model.loss_gaps == gaps) fail($sformatf("no beat lost with %s", what));
+    if (model.packets[EV_LINK_UP] == ups) fail($sformatf("no LINK_UP after %s", what));
+    if (model.received_beats < start + 8) fail($sformatf("no beats received after %s", what));
+  endtask
+
+  task automatic test_beat_break();
+    bring_up();
+    beat_break_section();
+    finish_run();
+  endtask
+
+  task automatic beat_break_section();
+    wait_cycles(300);
+    for (int code = 0; code <= MAX_CODE; code++) begin
+      if (code > 0) switch_width(code);
+      for (int position = 0; position < (1 << code); position++) break_beat(0, position, 0);
+      if (code == 0) break_beat($urandom_range(LANES - 1, 1), 0, 0);
+      if (code == MAX_CODE) break_beat(0, (1 << code) - 1, 1);
+      status_check();
+    end
+  endtask
+
   // Every lane gets one word in a few cycles until its buffer runs dry. That is one
   // elastic-buffer error per lane, and the lanes restart and deskew again.
   task automatic starve_lanes(int period);
@@ -731,8 +802,15 @@
   endtask
 
   task automatic test_reset_core();
-    int hold;
     bring_up();
+    reset_core_section();
+    finish_run();
+  endtask
+
+  // A core reset also starts the receive counters again, so other runs append
+  // this section and then a section that expects a fresh start.
+  task automatic reset_core_section();
+    int hold;
     write_register(REG_PRECODE, 32'h0000_A50F);
     write_register(REG_EIEOS_INTERVAL, 32'd1);
     send(O_CFG, config_beat(8'h66));
@@ -758,7 +836,13 @@
     if (model.loss_gaps == 0 && model.received_beats == 0) fail("no beats received after the core reset");
     model.expect_counters(0, 0, 1);
     status_check();
-    finish_run();
+  endtask
+
+  // After the core reset section every beat has been judged, so the next
+  // section's losses are judged by their own windows again.
+  task automatic core_restart();
+    reset_core_section();
+    model.must_receive_from = 64'h7FFF_FFFF_FFFF_FFFF;
   endtask
 
   task automatic pulse_rx_reset();
@@ -804,14 +888,19 @@
   endtask
 
   task automatic test_reset_rx();
-    longint seen;
-    longint eieos_before;
-    logic [1023:0] off_fields;
-
     // Lane 0 has the longest delay, so its buffer runs dry first while the others
     // still deliver words.
     link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
     bring_up();
+    reset_rx_section();
+    finish_run();
+  endtask
+
+  // Lane 0 must have the longest delay, and the counters must be fresh.
+  task automatic reset_rx_section();
+    longint seen;
+    longint eieos_before;
+    logic [1023:0] off_fields;
     write_register(REG_EIEOS_INTERVAL, 32'd1);
     send(O_CFG, config_beat(8'h42));
     wait_cycles(300);
@@ -871,9 +960,14 @@
     // POWER-UP WITH A LATE LANE
     // Lane 8 misses the first EIEOS after the power-up, so LANES_READY must wait for
     // the next one.
+    //
+    // EIEOS_INTERVAL is 1 here, so every scheduled SKP ordered set carries an
+    // EIEOS, and one can go out during the wait for the quiet window. The count
+    // is taken after that wait, because no scheduled set falls due between there
+    // and the check, and only the power-up can add to it.
     link.muted[8] = 1;
-    eieos_before = model.eieos_sets;
     wait_quiet_window();
+    eieos_before = model.eieos_sets;
     seen = model.packets[EV_LANES_READY];
     send(O_CFG, config_beat(OP_POWER_UP, 0));
 
@@ -897,7 +991,6 @@
     model.gains_expect[0] = 19;
     status_check();
     underflow_phases();
-    finish_run();
   endtask
 
   // UNDERFLOW AT EACH WRITE-POINTER PHASE
@@ -1047,6 +1140,10 @@
     write_register(REG_PRECODE, {16'h0, ~mask});
     wait_cycles(1500);
     status_check();
+
+    // CORE RESET, THEN THE BROKEN BEATS
+    core_restart();
+    beat_break_section();
     finish_run();
   endtask
 
@@ -1103,6 +1200,10 @@
 
     // RECEIVE RESETS BETWEEN FLIT HALVES
     mid_flit_resets(2);
+
+    // CORE RESET, THEN THE RECEIVE RESET RUN AT THIS OFFSET
+    core_restart();
+    reset_rx_section();
     finish_run();
   endtask
 
@@ -1249,6 +1350,10 @@
     wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
     wait_cycles(1300);
     status_check();
+
+    // CORE RESET, THEN THE RECEIVE RESET RUN AT THIS OFFSET
+    core_restart();
+    reset_rx_section();
     finish_run();
   endtask
 
@@ -1377,7 +1482,8 @@
     if ($value$plusargs("skew=%d", skew_words)) ;
     void'($urandom(seed));
     model = new();
-    model.revision_b = (revision == "B");
+    marker_defers = (revision == "B" || revision == "C");
+    model.revision_b = marker_defers;
     link = new();
     random_skew(skew_words);
 
@@ -1389,7 +1495,14 @@
     case (test_name)
       "workload":  cycle_limit = 24000;
       "width":     cycle_limit = 16000;
-      "reset_rx", "reset_rx_slow": cycle_limit = 40000;
+      "reset_rx":  cycle_limit = 40000;
+
+      // These runs end with the receive reset run, whose lane 0 has the longest
+      // delay.
+      "reset_rx_slow", "reset_marker": begin
+        cycle_limit = 72000;
+        link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
+      end
       "skp_corrupt": begin
         cycle_limit = 40000;
         link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
@@ -1398,7 +1511,15 @@
         cycle_limit = 40000;
         link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
       end
+      "beat_break": begin
+        cycle_limit = 40000;
+
+        // The link model looks up to 16 words ahead in its retimer.
+        link.target_fill = 24;
+      end
       "precode": begin
+        cycle_limit = 40000;
+        link.target_fill = 24;
         random_skew(7);
         link.set_skew($urandom_range(7, 0), 0, 0);
         link.set_skew($urandom_range(15, 8), 7, 5);
@@ -1443,6 +1564,7 @@
       "precode":          test_precode();
       "reset_rx_slow":    test_reset_rx_slow();
       "reset_marker":     test_reset_marker();
+      "beat_break":       test_beat_break();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
