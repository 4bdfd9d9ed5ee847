Release 1.4, testbench: STATUS bit 3, strobe_error. The monitor keeps the bit
as the core must hold it, from the responses of the writes that the core
executed, and checks it in every STATUS read that completes with OKAY. Every
STATUS expectation of the tests carries the bit. The tables run sets it with
each subset of bits 1 and 2, clears each subset of the three with one write,
and writes STATUS with partial strobes and every data bit set. The disable
run holds it set through both sweeps. The core_reset and ctrl_reset runs
apply each reset in traffic with the bit set, and take a STATUS read or a
partial write as the first access once the port opens. Each of these runs
counts its cases and fails if one never occurred.

--- a/tb/witherite_psm_tb.sv
+++ b/tb/witherite_psm_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [31:0] STATUS_IDLE       = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUSY_ERROR = 32'h0000_0002;
   localparam logic [31:0] STATUS_ADDR_ERROR = 32'h0000_0004;
+  localparam logic [31:0] STATUS_STROBE_ERROR = 32'h0000_0008;
+  localparam logic [31:0] STATUS_STICKY     = STATUS_BUSY_ERROR | STATUS_ADDR_ERROR | STATUS_STROBE_ERROR;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -598,19 +600,33 @@
     end
     core_rise_ctrl = -1;
     payload_flushed = 1;
+    if (monitor_on && strobe_error_held && source_busy) begin
+      strobe_resets[0]++;
+      strobe_watch[0] = 1;
+    end
+    strobe_error_held = 0;
+    strobe_error_unsure = 0;
   end
 
   always @(posedge rst_n) begin
     core_rise_clk = 0;
     core_rise_ctrl = 0;
+    port_reopen[0] = 1;
   end
 
   always @(negedge ctrl_rst_n) begin
     if (ctrl_fall_ctrl < 0) ctrl_fall_ctrl = 0;
     ctrl_rise_ctrl = -1;
+    if (monitor_on && strobe_error_held && source_busy) begin
+      strobe_resets[1]++;
+      strobe_watch[1] = 1;
+    end
   end
 
-  always @(posedge ctrl_rst_n) ctrl_rise_ctrl = 0;
+  always @(posedge ctrl_rst_n) begin
+    ctrl_rise_ctrl = 0;
+    port_reopen[1] = 1;
+  end
 
   function automatic string episode(input string pin, input string clock, input int fall, input int rise);
     if (rise < 0) return $sformatf("after %s edge %0d since %s fell", clock, fall - 1, pin);
@@ -737,6 +753,7 @@
             out_word = 0;
             frames_out++;
             frames_run++;
+            if (strobe_error_held) strobe_frames++;
             throughput_last = cycle;
             gap_cycles = 0;
           end
@@ -832,6 +849,28 @@
   logic [15:0] ar_addr_taken;
   logic [15:0] aw_addr_taken;
   logic [31:0] w_data_taken;
+  logic [3:0]  w_strb_taken;
+
+  // STROBE ERROR WATCH
+  // The bench keeps STATUS.strobe_error as the core must hold it, from the
+  // responses of the writes that the core executed, and checks it in every
+  // STATUS read that completes with OKAY. A core reset clears it. A write
+  // that a control reset voids once both halves are taken may or may not
+  // have been executed, so the next STATUS read is then taken as it comes.
+  bit          strobe_error_held;
+  bit          strobe_error_unsure;
+  int          strobe_unsure_reads;   // STATUS reads taken as they came
+  int          strobe_reads [2];      // STATUS reads checked, with the bit 0 and 1
+  int          strobe_values [8];     // STATUS reads checked, by bits 3:1
+  int          strobe_clears [8];     // full writes of STATUS with the bit set, by data bits 3:1
+  int          strobe_status_partial; // partial writes of STATUS with data bit 3 set
+  int          strobe_frames;         // frames out with the bit set
+  int          strobe_enables;        // writes of CTRL with OKAY with the bit set
+  int          strobe_resets [2];     // core and control resets that fell with the bit set and the source running
+  int          strobe_after [2];      // of them, the next STATUS read shows 0 after a core reset, 1 after a control reset
+  bit          strobe_watch [2];
+  int          port_reopen [2];       // 1 once the pin rose, 2 once the reset held the readies low
+  int          strobe_first [2][2];   // taken at the edge that the port opens after a core or control reset: STATUS reads, partial writes
 
   function automatic bit idle_only(input logic [15:0] addr);
     return addr[15:2] == ADDR_RATE[15:2] || addr[15:5] == ADDR_LEVEL[15:5]
@@ -899,6 +938,18 @@
       b_hs = s_axil_bvalid && s_axil_bready;
       r_hs = s_axil_rvalid && s_axil_rready;
 
+      // the first access taken once the port opens after a reset
+      for (int pin = 0; pin < 2; pin++) begin
+        if (port_reopen[pin] == 1 && (pin == 0 ? core_fall_ctrl : ctrl_fall_ctrl) >= 4
+            && !(s_axil_awready || s_axil_wready || s_axil_arready))
+          port_reopen[pin] = 2;
+        if (port_reopen[pin] == 2 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
+          if (ar_hs && s_axil_araddr[15:2] == ADDR_STATUS[15:2]) strobe_first[pin][0]++;
+          if (aw_hs && w_hs && s_axil_wstrb != 4'hF) strobe_first[pin][1]++;
+          port_reopen[pin] = 0;
+        end
+      end
+
       // The slave is in reset from the 4th edge of a control reset. Up to
       // then it holds any response as usual, which the checks below see.
       if (ctrl_fall_ctrl == 4) begin
@@ -911,6 +962,9 @@
       slave_reset = ctrl_fall_ctrl >= 5;
       if (slave_reset) begin
         if (b_hit_edges >= 0 || r_hit_edges >= 0) core_voided++;
+        if (aw_taken && w_taken && !b_last_valid && b_hit_edges < 0
+            && (w_strb_taken != 4'hF || (aw_addr_taken[15:2] == ADDR_STATUS[15:2] && w_data_taken[3])))
+          strobe_error_unsure = 1;
         if (aw_taken && w_taken && aw_addr_taken[15:2] == ADDR_CTRL[15:2]) enable_held = 0;
         if (s_axil_bvalid || s_axil_rvalid)
           fail({"response valid ", episode("ctrl_rst_n", "ctrl_clk", ctrl_fall_ctrl, ctrl_rise_ctrl)});
@@ -949,6 +1003,44 @@
         if (b_last_valid && !b_last_handshake && !s_axil_bvalid) fail("bvalid fell before its handshake");
         if (r_last_valid && !r_last_handshake && !s_axil_rvalid) fail("rvalid fell before its handshake");
 
+        // STATUS.strobe_error. An access that a core reset meets is left
+        // out, since the reset clears the bit whether it ran or not.
+        if (b_new && b_hit_edges < 0) begin
+          if (w_strb_taken != 4'hF) begin
+            if (s_axil_bresp !== SLVERR)
+              fail($sformatf("write 0x%04h strobe %h: response %b", aw_addr_taken, w_strb_taken, s_axil_bresp));
+            if (aw_addr_taken[15:2] == ADDR_STATUS[15:2] && w_data_taken[3]) strobe_status_partial++;
+            strobe_error_held = 1;
+            strobe_error_unsure = 0;
+            strobe_watch = '{0, 0};
+          end else if (aw_addr_taken[15:2] == ADDR_STATUS[15:2] && s_axil_bresp === OKAY) begin
+            if (strobe_error_held && !strobe_error_unsure) strobe_clears[w_data_taken[3:1]]++;
+            if (w_data_taken[3]) begin
+              strobe_error_held = 0;
+              strobe_error_unsure = 0;
+              strobe_watch = '{0, 0};
+            end
+          end
+        end
+        if (r_new && r_hit_edges < 0 && s_axil_rresp === OKAY && ar_addr_taken[15:2] == ADDR_STATUS[15:2]) begin
+          if (strobe_error_unsure) begin
+            strobe_error_held = s_axil_rdata[3];
+            strobe_error_unsure = 0;
+            strobe_unsure_reads++;
+          end else if (s_axil_rdata[3] !== strobe_error_held) begin
+            fail($sformatf("STATUS read 0x%08h: strobe_error %b, expected %b", s_axil_rdata, s_axil_rdata[3],
+                           strobe_error_held));
+          end else begin
+            strobe_reads[strobe_error_held]++;
+            strobe_values[s_axil_rdata[3:1]]++;
+            if (strobe_watch[0] && !s_axil_rdata[3]) strobe_after[0]++;
+            if (strobe_watch[1] && s_axil_rdata[3]) strobe_after[1]++;
+          end
+          strobe_watch = '{0, 0};
+        end
+        if (b_hs && s_axil_bresp === OKAY && aw_addr_taken[15:2] == ADDR_CTRL[15:2] && strobe_error_held)
+          strobe_enables++;
+
         // An access that a core reset meets keeps its own response if that
         // is issued by the 4th edge after rst_n falls, seen here by edge 5.
         // Otherwise SLVERR is issued at exactly the 5th edge.
@@ -999,6 +1091,7 @@
         if (w_hs) begin
           w_taken = 1;
           w_data_taken = s_axil_wdata;
+          w_strb_taken = s_axil_wstrb;
         end
         if (ar_hs) begin
           r_taken = 1;
@@ -1325,6 +1418,49 @@
     end
   endfunction
 
+  // The runs that carry a case of STATUS.strobe_error must meet it.
+  function automatic void strobe_error_summary();
+    string values, clears;
+    values = "";
+    clears = "";
+    for (int n = 0; n < 8; n++) begin
+      values = {values, $sformatf(" %b:%0d", 3'(n), strobe_values[n])};
+      clears = {clears, $sformatf(" %b:%0d", 3'(n), strobe_clears[n])};
+    end
+    $display("strobe_error: %0d STATUS reads checked with it 0 and %0d with it 1, %0d taken as they came after a voided write",
+             strobe_reads[0], strobe_reads[1], strobe_unsure_reads);
+    $display("strobe_error: STATUS reads by bits 3:1:%s, full writes of STATUS with it set by data bits 3:1:%s",
+             values, clears);
+    $display("strobe_error: %0d partial writes of STATUS with data bit 3 set, %0d frames out and %0d writes of CTRL with it set",
+             strobe_status_partial, strobe_frames, strobe_enables);
+    $display({$sformatf("strobe_error: %0d core resets in traffic with it set (%0d read 0 after), %0d control resets (%0d read 1 after), ",
+                        strobe_resets[0], strobe_after[0], strobe_resets[1], strobe_after[1]),
+              $sformatf("taken as the port opened: %0d STATUS reads and %0d partial writes after a core reset, %0d and %0d after a control reset",
+                        strobe_first[0][0], strobe_first[0][1], strobe_first[1][0], strobe_first[1][1])});
+    if (test_name == "tables") begin
+      for (int n = 0; n < 8; n++) begin
+        if (strobe_values[n] == 0) fail($sformatf("STATUS bits 3:1 never read as %b", 3'(n)));
+        if (strobe_clears[n] == 0) fail($sformatf("strobe_error set at no write of STATUS with data bits 3:1 %b", 3'(n)));
+      end
+      if (strobe_status_partial == 0) fail("no partial write of STATUS with data bit 3 set");
+    end
+    if (test_name == "tables" || test_name == "disable") begin
+      if (strobe_reads[1] == 0) fail("strobe_error never read as 1");
+      if (strobe_frames == 0) fail("no frame out with strobe_error set");
+      if (strobe_enables == 0) fail("CTRL never written with strobe_error set");
+    end
+    if (test_name == "core_reset") begin
+      if (strobe_after[0] == 0) fail("no core reset in traffic was seen to clear strobe_error");
+      if (strobe_first[0][0] == 0) fail("no STATUS read taken as the port opened after a core reset");
+      if (strobe_first[0][1] == 0) fail("no partial write taken as the port opened after a core reset");
+    end
+    if (test_name == "ctrl_reset") begin
+      if (strobe_after[1] == 0) fail("no control reset in traffic was seen to keep strobe_error");
+      if (strobe_first[1][0] == 0) fail("no STATUS read taken as the port opened after a control reset");
+      if (strobe_first[1][1] == 0) fail("no partial write taken as the port opened after a control reset");
+    end
+  endfunction
+
   task automatic finish_run();
     wait_drain();
     if (source_busy) fail("payload source still running at the end");
@@ -1333,6 +1469,7 @@
     if (frames_run == 0 && test_name != "idle") fail("no frame was checked");
     reset_summary();
     rest_summary();
+    strobe_error_summary();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -1504,9 +1641,9 @@
     end
     read_check(ADDR_CTRL, 32'd0);
     read_check(ADDR_RATE, 32'd1);
-    read_check(ADDR_STATUS, STATUS_IDLE);
+    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_STROBE_ERROR);
     write_check(16'h0020, 32'd1, SLVERR, 4'h3);
-    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_ADDR_ERROR);
+    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_ADDR_ERROR | STATUS_STROBE_ERROR);
     write_check(ADDR_STATUS, STATUS_ADDR_ERROR);
     readback_level();
     foreach (strobes[i]) begin
@@ -1554,7 +1691,7 @@
 
     // every idle-only register refuses access while busy
     set_enable(1);
-    read_check(ADDR_STATUS, 32'd0);
+    read_check(ADDR_STATUS, STATUS_STROBE_ERROR);
     stream_background(0, 2 * case_words, RANDOM);
     write_check(ADDR_RATE, 32'd3, SLVERR);
     busy_error_check(1);
@@ -1574,6 +1711,8 @@
     busy_error_check(0);
     write_check(sram_addr(1, 100, 1), ~sram_held[256 + 100][63:32], SLVERR);
     busy_error_check(1);
+    write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
+    read_check(ADDR_STATUS, 32'd0, OKAY, STATUS_IDLE | STATUS_STICKY);
     write_check(level_addr(6), {24'd0, ~level_held[6]}, SLVERR, 4'h1);
     busy_error_check(0);
     read_check(sram_addr(1, 100, 1), 32'd0, SLVERR);
@@ -1627,18 +1766,86 @@
     stream(0, case_words, FULL);
     wait_drain();
     disable_and_wait_idle();
+
+    // strobe_error set by the partial write while busy, held since
+    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_STROBE_ERROR, OKAY, 32'h0000_FFFF);
+    strobe_error_subsets();
+  endtask
+
+  // STATUS.strobe_error with every subset of the other two sticky bits,
+  // then every subset of the three cleared by one write. CTRL.enable is 1
+  // with no traffic, so the slice is busy and an idle-only access sets
+  // busy_error. A partial write to an idle-only register sets bits 1 and
+  // 3 at once, and one to an unmapped address bits 2 and 3.
+  task automatic strobe_error_subsets();
+    logic [3:0] strobes [] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
+    logic [31:0] bits;
+    set_enable(1);
+    write_check(ADDR_STATUS, STATUS_STICKY);
+    read_check(ADDR_STATUS, 32'd0, OKAY, 32'h0000_FFFF);
+
+    // each subset set from none
+    for (int subset = 0; subset < 8; subset++) begin
+      bits = 32'(subset) << 1;
+      case (bits)
+        STATUS_BUSY_ERROR: write_check(level_addr(3), {24'd0, ~level_held[3]}, SLVERR);
+        STATUS_ADDR_ERROR: read_check(16'h0300, 32'd0, SLVERR);
+        STATUS_BUSY_ERROR | STATUS_ADDR_ERROR: begin
+          write_check(16'h0300, 32'hFFFF_FFFF, SLVERR);
+          read_check(ADDR_RATE, 32'd0, SLVERR);
+        end
+        STATUS_STROBE_ERROR: write_check(ADDR_CTRL, 32'd0, SLVERR, 4'hE);
+        STATUS_STROBE_ERROR | STATUS_BUSY_ERROR: write_check(ADDR_RATE, 32'd3, SLVERR, 4'h3);
+        STATUS_STROBE_ERROR | STATUS_ADDR_ERROR: write_check(16'hA000, 32'hFFFF_FFFF, SLVERR, 4'h8);
+        STATUS_STICKY: begin
+          write_check(l1_addr(1, 20), {24'd0, ~l1_held[64 + 20]}, SLVERR, 4'h7);
+          read_check(16'h0300, 32'd0, SLVERR);
+        end
+        default: ;
+      endcase
+      read_check(ADDR_STATUS, bits, OKAY, 32'h0000_FFFF);
+      write_check(ADDR_STATUS, STATUS_STICKY);
+    end
+
+    // each subset cleared from all three, with every other data bit set
+    for (int subset = 0; subset < 8; subset++) begin
+      bits = 32'(subset) << 1;
+      write_check(sram_addr(2, 60, 1), ~sram_held[2 * 256 + 60][63:32], SLVERR, 4'h7);
+      write_check(16'h0300, 32'd0, SLVERR, 4'h1);
+      read_check(ADDR_STATUS, STATUS_STICKY, OKAY, 32'h0000_FFFF);
+      write_check(ADDR_STATUS, ~STATUS_STICKY | bits);
+      read_check(ADDR_STATUS, STATUS_STICKY & ~bits, OKAY, 32'h0000_FFFF);
+    end
+
+    // a partial write of STATUS with every data bit set sets strobe_error
+    // and clears nothing
+    write_check(ADDR_RATE, 32'd3, SLVERR);
+    read_check(16'h0300, 32'd0, SLVERR);
+    foreach (strobes[i]) begin
+      write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
+      read_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_ADDR_ERROR, OKAY, 32'h0000_FFFF);
+      write_check(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, strobes[i]);
+      read_check(ADDR_STATUS, STATUS_STICKY, OKAY, 32'h0000_FFFF);
+    end
+    write_check(ADDR_STATUS, STATUS_STICKY);
+    read_check(ADDR_STATUS, 32'd0, OKAY, 32'h0000_FFFF);
+    read_check(ADDR_CTRL, 32'd1);
+    disable_and_wait_idle();
+    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, 32'h0000_FFFF);
+    read_check(ADDR_RATE, 32'd1);
   endtask
 
   // Reads STATUS.busy_error as expected, then clears it. A write of 0 must
-  // not clear it.
+  // not clear it. STATUS.strobe_error is set throughout and stays.
   task automatic busy_error_check(input bit zero_first);
-    read_check(ADDR_STATUS, STATUS_BUSY_ERROR, OKAY, STATUS_BUSY_ERROR | STATUS_IDLE);
+    read_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_STROBE_ERROR, OKAY,
+               STATUS_BUSY_ERROR | STATUS_STROBE_ERROR | STATUS_IDLE);
     if (zero_first) begin
       write_check(ADDR_STATUS, 32'd0);
-      read_check(ADDR_STATUS, STATUS_BUSY_ERROR, OKAY, STATUS_BUSY_ERROR);
+      read_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_STROBE_ERROR, OKAY, STATUS_BUSY_ERROR | STATUS_STROBE_ERROR);
     end
     write_check(ADDR_STATUS, STATUS_BUSY_ERROR);
-    read_check(ADDR_STATUS, 32'd0, OKAY, STATUS_BUSY_ERROR | STATUS_ADDR_ERROR);
+    read_check(ADDR_STATUS, STATUS_STROBE_ERROR, OKAY, STATUS_STICKY);
   endtask
 
   task automatic test_enable();
@@ -1766,10 +1973,16 @@
   // k = 112 and never at k = 88
   task automatic test_disable();
     axil_random = 0;
+
+    // strobe_error is set here and must hold through both sweeps
+    write_check(ADDR_CTRL, 32'd1, SLVERR, 4'hE);
     disable_sweep();
     load_case("rate3");
     configure(3, 0);
     disable_sweep();
+    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_STROBE_ERROR, OKAY, 32'h0000_FFFF);
+    write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
+    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, 32'h0000_FFFF);
   endtask
 
   // Clears CTRL.enable just after the last word of a frame with the source
@@ -2047,13 +2260,16 @@
     wait_drain();
     write_check(l1_addr(0, 0), 32'd0, SLVERR);
     read_check(16'h0020, 32'd0, SLVERR);
-    read_check(ADDR_STATUS, 32'h0002_0006);
+    write_check(ADDR_CTRL, 32'd0, SLVERR, 4'h7);
+    read_check(ADDR_STATUS, 32'h0002_000E);
 
-    // resets in mid-traffic with an access outstanding or just offered
+    // resets in mid-traffic with an access outstanding or just offered,
+    // each with strobe_error set
     for (int i = 0; i < 6; i++) begin
       if (i > 0) begin
         write_check(ADDR_RATE, rate);
         set_enable(1);
+        write_check(ADDR_CTRL, 32'd0, SLVERR, 4'h7);
       end
       stream_background(i, 50 * frame_words, i % 2 ? RANDOM : FULL);
       wait_clk(100 + random_below(2, 400));
@@ -2092,6 +2308,10 @@
     // rst_n falls shortly before the ctrl_clk edge that takes an access
     for (int i = 0; i < 6; i++) core_reset_across_access(6 + i % 2, -2);
 
+    // strobe_error cleared, then set by the first access after the reset
+    strobe_error_across_reset(1, 1);
+    strobe_error_across_reset(1, 0);
+
     // accesses taken at the 1st to 3rd edge of a core reset, and just after
     for (int edges = 0; edges < 4; edges++)
       for (int kind = 0; kind < 3; kind++)
@@ -2320,7 +2540,7 @@
     wait_clk(2 + random_below(2, 10));
     release_ctrl_reset();
     read_check(ADDR_CTRL, 32'd1);
-    read_check(ADDR_STATUS, 32'd0, OKAY, STATUS_IDLE | STATUS_BUSY_ERROR | STATUS_ADDR_ERROR);
+    read_check(ADDR_STATUS, 32'd0, OKAY, STATUS_IDLE | STATUS_STICKY);
     wait_source();
     wait_drain();
     disable_and_wait_idle();
@@ -2356,6 +2576,50 @@
     axil_random = was_random;
   endtask
 
+  // Sets STATUS.strobe_error with a partial write of CTRL and then applies
+  // one reset in traffic. A core reset clears the bit and a control reset
+  // alone leaves it. The first access after the reset is posted before the
+  // readies return, so that it is taken at the edge that the port opens. It
+  // reads STATUS, or writes STATUS with partial strobes and every data bit
+  // set, which sets the bit again.
+  task automatic strobe_error_across_reset(input bit core, input bit read_first);
+    bit was_random;
+    if (core) write_check(ADDR_RATE, case_rate);
+    set_enable(1);
+    stream_background(0, 10 * frame_words, RANDOM);
+    write_check(ADDR_CTRL, 32'd0, SLVERR, 4'hB);
+    wait_clk(20 + random_below(2, 120));
+    was_random = axil_random;
+    axil_random = 0;
+    if (core) begin
+      assert_core_reset();
+      wait_clk(3 + random_below(2, 12));
+      source_stop = 1;
+      release_core_reset();
+    end else begin
+      assert_ctrl_reset();
+      wait_clk(2 + random_below(2, 10));
+      release_ctrl_reset();
+    end
+    if (read_first) begin
+      read_check(ADDR_STATUS, core ? 32'd0 : STATUS_STROBE_ERROR, OKAY, STATUS_STROBE_ERROR);
+    end else begin
+      write_check(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, 4'h1);
+      read_check(ADDR_STATUS, STATUS_STROBE_ERROR, OKAY, STATUS_STROBE_ERROR);
+    end
+    axil_random = was_random;
+    if (core) begin
+      stop_source();
+    end else begin
+      wait_source();
+      wait_drain();
+      read_check(ADDR_CTRL, 32'd1);
+      disable_and_wait_idle();
+    end
+    write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
+    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, STATUS_IDLE | STATUS_STROBE_ERROR);
+  endtask
+
   task automatic test_ctrl_reset();
     // The stalls leave gaps between frames, so that control resets also
     // fall while sym_valid is low.
@@ -2398,6 +2662,10 @@
     stream(0, 2 * frame_words, FULL);
     wait_drain();
     disable_and_wait_idle();
+
+    // strobe_error kept, then set again by the first access after the reset
+    strobe_error_across_reset(0, 1);
+    strobe_error_across_reset(0, 0);
   endtask
 
   // MAIN
@@ -2462,6 +2730,21 @@
     ar_addr_taken = '0;
     aw_addr_taken = '0;
     w_data_taken = '0;
+    w_strb_taken = '0;
+    strobe_error_held = 0;
+    strobe_error_unsure = 0;
+    strobe_unsure_reads = 0;
+    strobe_reads = '{0, 0};
+    foreach (strobe_values[i]) strobe_values[i] = 0;
+    foreach (strobe_clears[i]) strobe_clears[i] = 0;
+    strobe_status_partial = 0;
+    strobe_frames = 0;
+    strobe_enables = 0;
+    strobe_resets = '{0, 0};
+    strobe_after = '{0, 0};
+    strobe_watch = '{0, 0};
+    port_reopen = '{0, 0};
+    strobe_first = '{'{0, 0}, '{0, 0}};
     b_last_valid = 0;
     r_last_valid = 0;
     b_last_handshake = 0;
