Release 1.4, CSR unit: STATUS bit 3 strobe_error, sticky, set by every executed
write with partial strobes and cleared by a full write to STATUS with data
bit 3 set. Only the core reset clears it. Assertions check the set, the
clear, the hold, the reset, the read-back and the other registers' bit 3.

--- a/rtl/wpsm_csr.sv
+++ b/rtl/wpsm_csr.sv
@@ -84,6 +84,7 @@
   logic [1:0]           rate_q;
   logic                 busy_error_q;
   logic                 addr_error_q;
+  logic                 strobe_error_q;
   logic                 idle_q;
   logic [3:0]           l1_we_q;
   logic                 lvl_we_q;
@@ -197,6 +198,7 @@
     end
     if (is_status) begin
       register_read[31:16] = frames_q;
+      register_read[3]     = strobe_error_q;
       register_read[2]     = addr_error_q;
       register_read[1]     = busy_error_q;
       register_read[0]     = idle_q;
@@ -342,6 +344,25 @@
     end
   end
 
+  // STROBE ERROR
+  // The register runs on clk, outside the unit's gate, because the spare
+  // flop that holds it in the layout is clocked there.
+  logic strobe_error_set;
+  logic strobe_error_clear;
+
+  assign strobe_error_set   = execute & strobe_fault;
+  assign strobe_error_clear = status_clear & cmd_wdata_q[3];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      strobe_error_q <= 1'b0;
+    end else if (strobe_error_set) begin
+      strobe_error_q <= 1'b1;
+    end else if (strobe_error_clear) begin
+      strobe_error_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       idle_q <= 1'b1;
@@ -453,6 +474,53 @@
     end
   end
 
+  // strobe error
+  // Written from the command registers, not from strobe_error_set or
+  // strobe_error_clear, so that a fault in either term is seen.
+  strobe_error_cleared_by_reset : assert property (
+    @(posedge clk) reset |=> ~strobe_error_q
+  );
+
+  strobe_error_set_by_partial_write : assert property (
+    @(posedge clk)
+    ~reset & cmd_valid_q & (cmd_tag_q != '0) & port_open & cmd_write_q & ~cmd_wstrb_full_q |=> strobe_error_q
+  );
+
+  strobe_error_cleared_by_status_write : assert property (
+    @(posedge clk)
+    ~reset & cmd_valid_q & (cmd_tag_q != '0) & port_open & cmd_write_q & cmd_wstrb_full_q & is_status
+      & cmd_wdata_q[3] |=> ~strobe_error_q
+  );
+
+  strobe_error_held_otherwise : assert property (
+    @(posedge clk)
+    ~reset & ~(cmd_valid_q & (cmd_tag_q != '0) & port_open & cmd_write_q
+               & (~cmd_wstrb_full_q | (is_status & cmd_wdata_q[3])))
+      |=> $stable(strobe_error_q)
+  );
+
+  // Bit 3 of every other register reads as in release 1.3.
+  logic other_read_3;
+
+  always_comb begin
+    other_read_3 = 1'b0;
+    if (is_id)     other_read_3 = ID_VALUE[3];
+    if (is_config) other_read_3 = CONFIG_VALUE[3];
+    if (is_level)  other_read_3 = lvl_rdata[3];
+    if (is_l1)     other_read_3 = l1_read[3];
+  end
+
+  strobe_error_only_in_status : assert property (
+    @(posedge clk)
+    ~reset & read_ok & ~is_status & ~is_sram |=> resp_rdata_q[3] == $past(other_read_3)
+  );
+
+  strobe_error_read_back : assert property (
+    @(posedge clk)
+    ~reset & cmd_valid_q & (cmd_tag_q != '0) & port_open & ~cmd_write_q & is_status
+      |=> resp_rdata_q[3] == $past(strobe_error_q)
+  );
+
   assert property (one_command);
   assert property (one_strobe);
   assert property (strobe_single_cycle);
