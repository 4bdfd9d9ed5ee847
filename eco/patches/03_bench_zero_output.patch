Release 1.2, testbench: the monitor checks that sym_data reads zeros in every
clk cycle in which sym_valid is low, from power-up on, where it checked before
that sym_data held its last word. The stalls runs add frames after gaps of 1
to 66 cycles, and the control resets of ctrl_reset that meet traffic fall on a
stream with stalls. Each run counts the cases of the rule that it carries and
fails if one never occurred.

--- a/tb/witherite_psm_tb.sv
+++ b/tb/witherite_psm_tb.sv
@@ -37,6 +37,7 @@
   localparam int FULL   = 0;
   localparam int HALF   = 1;
   localparam int RANDOM = 2;
+  localparam int SWEEP  = 3;     // a gap before each frame, one cycle longer every frame
 
   // PORTS
   logic         clk;
@@ -478,6 +479,7 @@
   function automatic int source_gap(input int pattern, input int word_in_frame, input int word,
                                     input bit burst);
     if (pattern == HALF) return (word_in_frame == 0 && word != 0) ? 64 : 0;
+    if (pattern == SWEEP) return word_in_frame == 0 ? word / frame_words : 0;
     if (pattern != RANDOM || (burst && word_in_frame != 0)) return 0;
     if (random_below(0, 8) >= 2 + stall_level) return 0;
     case (random_below(0, 4))
@@ -633,8 +635,6 @@
   int          out_word;           // words of the current frame seen so far
   longint      frames_out;         // frames out since the last core reset
   longint      frames_run;         // frames out in the run
-  bit          have_last;
-  logic [255:0] last_data;
   int          max_latency;
   int          stall_free_frames;
   longint      throughput_first;   // cycle of the first word of the second frame
@@ -643,6 +643,26 @@
   bit          watch_disable;      // the write in flight clears CTRL.enable
   bit          require_tready;     // idle window: tready must stay high
 
+  // SYMBOL PORT AT REST
+  // sym_data must read zeros in every clk cycle in which sym_valid is low,
+  // from power-up on. The runs count the cases that they carry, since the
+  // check passes unexercised on a stream that never meets them.
+  localparam int GAP_BINS = 129;    // the last bin holds gaps of 128 cycles and more
+  bit          last_valid;          // sym_valid at the last clk edge
+  int          gap_cycles;          // low cycles since a frame ended, -1 within or before a frame
+  int          gap_counts [GAP_BINS];
+  int          words_after_gap;     // first words of a frame after a gap
+  bit          powerup_over;        // a symbol word has left since power-up
+  int          powerup_low [2];     // power-up edges with sym_valid low, before and after the monitor turned on
+  longint      powerup_first_low;   // first clk edge with sym_valid low
+  bit          cut_watch;           // a core reset cut a frame at the 3rd clk edge
+  int          cut_falls;           // of them, sym_valid low with zeros at the 4th
+  bit          discard_watch;       // enable cleared with a partial frame taken and frames still due
+  int          discard_falls;       // of them, sym_valid low with zeros after the last due frame
+  int          ctrl_reset_words;    // symbol words during a control reset alone
+  int          ctrl_reset_gaps;     // low cycles between two frames during a control reset alone
+  int          ctrl_reset_changes;  // changes of sym_valid during a control reset alone
+
   function automatic string lane_diff(input logic [255:0] got, input logic [255:0] expected);
     for (int lane = 0; lane < LANES; lane++)
       if (got[8 * lane +: 8] !== expected[8 * lane +: 8])
@@ -658,6 +678,14 @@
     if (core_fall_clk >= 0) core_fall_clk++;
     if (core_rise_clk >= 0) core_rise_clk++;
 
+    // symbol port at rest, also before the monitor turns on
+    if (sym_valid === 1'b0 && sym_data !== '0)
+      fail($sformatf("sym_data 0x%064h while sym_valid was low", sym_data));
+    if (!powerup_over && sym_valid === 1'b0) begin
+      if (powerup_first_low < 0) powerup_first_low = cycle + 1;
+      powerup_low[monitor_on]++;
+    end
+
     // s_axis_tready low after the 3rd clk edge of a core reset
     if (reset_watch && core_fall_clk >= 4 && s_axis_tready)
       fail({"s_axis_tready high ", episode("rst_n", "clk", core_fall_clk, core_rise_clk)});
@@ -667,6 +695,8 @@
 
       // payload port
       handshake = s_axis_tvalid && s_axis_tready;
+      if (watch_disable && s_axil_bvalid && tready_allowed)
+        discard_watch = source_words % frame_words != 0 && expected_frames.size() != 0;
       if (watch_disable && s_axil_bvalid) tready_allowed = 0;
       if (!tready_allowed && s_axis_tready) fail("s_axis_tready high while CTRL.enable is 0");
       if (require_tready && !s_axis_tready) fail("s_axis_tready low while enabled and empty");
@@ -683,6 +713,11 @@
           fail($sformatf("symbol word 0x%064h with no frame due", sym_data));
         end else begin
           if (out_word == 0) begin
+            if (gap_cycles > 0) begin
+              gap_counts[gap_cycles < GAP_BINS ? gap_cycles : GAP_BINS - 1]++;
+              words_after_gap++;
+            end
+            gap_cycles = -1;
             latency = int'(cycle - expected_frames[0].last_cycle);
             if (expected_frames[0].stall_free) begin
               stall_free_frames++;
@@ -703,10 +738,10 @@
             frames_out++;
             frames_run++;
             throughput_last = cycle;
+            gap_cycles = 0;
           end
         end
-        last_data = sym_data;
-        have_last = 1;
+        powerup_over = 1;
       end else begin
         if (out_word != 0) begin
           fail($sformatf("frame %0d: sym_valid fell after %0d words", expected_frames[0].index, out_word));
@@ -714,14 +749,32 @@
           void'(expected_frames.pop_front());
           out_word = 0;
         end
-        if (have_last && sym_data !== last_data) fail("sym_data changed while sym_valid was low");
+        if (gap_cycles >= 0) gap_cycles++;
+        if (last_valid && discard_watch && expected_frames.size() == 0) begin
+          if (sym_data === '0) discard_falls++;
+          discard_watch = 0;
+        end
+      end
+
+      // symbol port during a control reset alone
+      if (ctrl_fall_ctrl >= 0 && core_fall_clk < 0) begin
+        if (sym_valid) ctrl_reset_words++;
+        else if (gap_cycles >= 0 && expected_frames.size() != 0) ctrl_reset_gaps++;
+        if (sym_valid != last_valid) ctrl_reset_changes++;
       end
 
       // The core stops at the 3rd edge, so frames in flight go on leaving
       // up to that edge and are then flushed. STATUS.frames clears with the
       // core's reset at the 11th.
+      if (core_fall_clk == 4 && cut_watch) begin
+        if (!sym_valid && sym_data === '0) cut_falls++;
+        cut_watch = 0;
+      end
       if (core_fall_clk == 3) begin
         if (out_word != 0) frames_cut++;
+        cut_watch = out_word != 0;
+        discard_watch = 0;
+        gap_cycles = -1;
         tready_allowed = 0;
         enable_held = 0;
         expected_frames.delete();
@@ -730,6 +783,7 @@
       end
       if (core_fall_clk == 11) frames_out = 0;
     end
+    last_valid = sym_valid;
     if (core_fall_clk >= 12 && rst_n && core_rise_clk >= 7) begin
       core_fall_clk = -1;
       core_rise_clk = -1;
@@ -1229,6 +1283,48 @@
     end
   endfunction
 
+  // Power-up is met by every run. The other cases each have their run.
+  function automatic void rest_summary();
+    string lengths;
+    int half_gaps;
+    lengths = "";
+    for (int n = 1; n < GAP_BINS - 1; n++)
+      if (gap_counts[n] != 0) lengths = {lengths, $sformatf(" %0d:%0d", n, gap_counts[n])};
+    if (gap_counts[GAP_BINS - 1] != 0) lengths = {lengths, $sformatf(" %0d+:%0d", GAP_BINS - 1, gap_counts[GAP_BINS - 1])};
+    $display("symbol port at rest: sym_valid first low at clk edge %0d, %0d power-up edges checked before the monitor and %0d after",
+             powerup_first_low, powerup_low[0], powerup_low[1]);
+    $display("symbol port at rest: %0d frames after a gap, gaps by length:%s", words_after_gap, lengths);
+    $display("symbol port at rest: %0d frames cut by a core reset seen at rest, %0d drains after a partial frame was discarded, %0d words, %0d gap cycles and %0d changes of sym_valid during control resets alone",
+             cut_falls, discard_falls, ctrl_reset_words, ctrl_reset_gaps, ctrl_reset_changes);
+    if (powerup_low[0] == 0) fail("sym_valid never read 0 at power-up before the monitor turned on");
+    if (powerup_low[1] == 0) fail("sym_valid never read 0 at power-up after the monitor turned on");
+
+    // every gap from 1 to 64 cycles, so every duty down to one half
+    if (test_name == "stalls") begin
+      lengths = "";
+      for (int n = 1; n <= 64; n++) if (gap_counts[n] == 0) lengths = {lengths, $sformatf(" %0d", n)};
+      if (lengths != "") fail({"no gap between two frames of these lengths:", lengths});
+    end
+
+    // half duty: every frame but the first after a gap of about 64 cycles
+    if (test_name == "half") begin
+      half_gaps = 0;
+      for (int n = 56; n <= 72; n++) half_gaps += gap_counts[n];
+      if (frames_run < 2 || half_gaps != frames_run - 1)
+        fail($sformatf("%0d of %0d frames after a gap of 56 to 72 cycles", half_gaps, frames_run));
+    end
+
+    if (test_name == "core_reset" && cut_falls == 0)
+      fail("no frame cut by a core reset was followed by sym_valid low with zeros");
+    if (test_name == "disable" && discard_falls == 0)
+      fail("no drain after a discarded partial frame ended with sym_valid low and zeros");
+    if (test_name == "ctrl_reset") begin
+      if (ctrl_reset_words == 0) fail("no symbol word during a control reset");
+      if (ctrl_reset_gaps == 0) fail("no gap between two frames during a control reset");
+      if (ctrl_reset_changes == 0) fail("sym_valid never changed during a control reset");
+    end
+  endfunction
+
   task automatic finish_run();
     wait_drain();
     if (source_busy) fail("payload source still running at the end");
@@ -1236,6 +1332,7 @@
              test_name, frames_run, stall_free_frames, max_latency, cycle);
     if (frames_run == 0 && test_name != "idle") fail("no frame was checked");
     reset_summary();
+    rest_summary();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -1312,6 +1409,9 @@
       if (i > 0) load_case(names[i]);
       configure(case_rate, 0);
       set_enable(1);
+
+      // frames after gaps of 1 to 66 cycles, then random stalls
+      if (i == 0) stream(0, 67 * frame_words, SWEEP);
       stream_background(0, case_words, RANDOM);
       // status reads while the payload flows
       while (source_busy) begin
@@ -2257,9 +2357,11 @@
   endtask
 
   task automatic test_ctrl_reset();
+    // The stalls leave gaps between frames, so that control resets also
+    // fall while sym_valid is low.
     axil_random = 1;
     set_enable(1);
-    stream_background(0, case_words, FULL);
+    stream_background(0, case_words, RANDOM);
     for (int i = 0; i < 12 && source_busy; i++) begin
       wait_clk(20 + random_below(2, 150));
       ctrl_reset_across_access(i % 4);
@@ -2322,7 +2424,20 @@
     out_word = 0;
     frames_out = 0;
     frames_run = 0;
-    have_last = 0;
+    last_valid = 0;
+    gap_cycles = -1;
+    foreach (gap_counts[i]) gap_counts[i] = 0;
+    words_after_gap = 0;
+    powerup_over = 0;
+    powerup_low = '{0, 0};
+    powerup_first_low = -1;
+    cut_watch = 0;
+    cut_falls = 0;
+    discard_watch = 0;
+    discard_falls = 0;
+    ctrl_reset_words = 0;
+    ctrl_reset_gaps = 0;
+    ctrl_reset_changes = 0;
     max_latency = 0;
     stall_free_frames = 0;
     throughput_first = 0;
