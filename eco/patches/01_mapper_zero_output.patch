Release 1.2, unit mapper: sym_data reads zeros in every cycle in which
sym_valid is low. The output register is unchanged, and its word is masked
after it by sym_valid's register. Assertions state the rule, and that the word
passes unchanged while sym_valid is high.

--- a/rtl/wpsm_mapper.sv
+++ b/rtl/wpsm_mapper.sv
@@ -151,7 +151,9 @@
       sym_data_q <= symbols[GROUP_BITS*g +: GROUP_BITS];
     end
 
-    assign sym_data[GROUP_BITS*g +: GROUP_BITS] = sym_data_q;
+    // From release 1.2 the port reads zeros in every cycle in which
+    // sym_valid is low: the held word is masked after the register.
+    assign sym_data[GROUP_BITS*g +: GROUP_BITS] = sym_data_q & {GROUP_BITS{sym_valid_q}};
   end
 
   assign sym_valid  = sym_valid_q;
@@ -226,6 +228,11 @@
       @(posedge clk) disable iff (scan_en)
       g_output[g].u_gate.enable |-> u_unit_gate.enable
     );
+
+    word_passes_while_valid : assert property (
+      @(posedge clk) disable iff (scan_en)
+      sym_valid |-> sym_data[GROUP_BITS*g +: GROUP_BITS] == g_output[g].sym_data_q
+    );
   end
 
   // operands
@@ -234,6 +241,14 @@
     ~fetch_valid |=> $stable({map_labels_q, map_signs_q})
   );
 
+  // symbol port
+  // The port reads zeros whenever sym_valid is low, from the edge at which it
+  // falls, at power-up as well.
+  sym_data_zero_without_valid : assert property (
+    @(posedge clk) disable iff (scan_en)
+    ~sym_valid |-> sym_data == '0
+  );
+
   // busy
   busy_while_words_held : assert property (
     @(posedge clk) disable iff (reset)
