Release 1.4, four-state check: after the idle window the bench reads STATUS
once and reports whether every bit of the read data and the response is
known; scripts/x_check.py judges that line.

--- a/tests/own/x_check_tb.sv
+++ b/tests/own/x_check_tb.sv
@@ -156,6 +156,52 @@
     .enables ({wen_in, ren_in})
   );
 
+  // STATUS READ
+  // One read of STATUS once the idle window is over. Inputs change a quarter
+  // of a clk cycle after a ctrl_clk edge, and a ready or valid seen then is
+  // taken at the next edge.
+  localparam int STATUS_TIMEOUT = 100;   // ctrl_clk cycles for each handshake
+
+  logic [31:0] status_data;
+  logic [1:0]  status_resp;
+  bit          status_known;
+
+  task automatic read_status();
+    int count;
+    @(posedge ctrl_clk);
+    #(period_ns / 4.0);
+    s_axil_araddr = 16'h0008;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b1;
+    for (count = 0; count < STATUS_TIMEOUT && s_axil_arready !== 1'b1; count++) begin
+      @(posedge ctrl_clk);
+      #(period_ns / 4.0);
+    end
+    if (count == STATUS_TIMEOUT) begin
+      $display("XCHECK STATUS read: address not taken");
+      return;
+    end
+    @(posedge ctrl_clk);
+    #(period_ns / 4.0);
+    s_axil_arvalid = 1'b0;
+    for (count = 0; count < STATUS_TIMEOUT && s_axil_rvalid !== 1'b1; count++) begin
+      @(posedge ctrl_clk);
+      #(period_ns / 4.0);
+    end
+    if (count == STATUS_TIMEOUT) begin
+      $display("XCHECK STATUS read: no response");
+      return;
+    end
+    status_data = s_axil_rdata;
+    status_resp = s_axil_rresp;
+    @(posedge ctrl_clk);
+    #(period_ns / 4.0);
+    s_axil_rready = 1'b0;
+    status_known = !$isunknown({status_resp, status_data});
+    $display("XCHECK STATUS read data %s: 0x%08h, response %b", status_known ? "known" : "unknown",
+             status_data, status_resp);
+  endtask
+
   // RESETS, THEN IDLE INPUTS
   int reset_cycles;
   int idle_cycles;
@@ -201,6 +247,8 @@
     #(period_ns / 4.0);
     rst_n = 1'b1;
     repeat (idle_cycles) @(posedge clk);
+    status_known = 1'b0;
+    read_status();
     @(negedge clk);
 
     for (int i = 0; i < OUTPUTS; i++) begin
