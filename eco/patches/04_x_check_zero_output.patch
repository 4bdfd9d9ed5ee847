Release 1.2, four-state check at power-up: x_check_tb also judges sym_data,
which must be known and 0 in every sample in which sym_valid is known low,
and after the 3rd clk edge at the latest. scripts/x_check.py reads its
verdict with --zero-output.

--- a/tests/own/x_check_tb.sv
+++ b/tests/own/x_check_tb.sv
@@ -121,6 +121,27 @@
     end
   end
 
+  // SYMBOL DATA
+  // sym_data reads zeros whenever sym_valid is low, so it must be known and 0
+  // in every sample in which sym_valid is known low, and after the 3rd clk
+  // edge at the latest as sym_valid, also once the pins have risen.
+  int  data_unknown_cycles;
+  real data_first_unknown_ns;
+  int  data_active_cycles;
+  real data_first_active_ns;
+
+  always @(negedge clk) begin
+    if (sym_valid === 1'b0 || clk_edges >= 3) begin
+      if ($isunknown(sym_data)) begin
+        if (data_unknown_cycles == 0) data_first_unknown_ns = $realtime;
+        data_unknown_cycles++;
+      end else if (sym_valid === 1'b0 && sym_data !== '0) begin
+        if (data_active_cycles == 0) data_first_active_ns = $realtime;
+        data_active_cycles++;
+      end
+    end
+  end
+
   // MACRO ENABLES
   // A watcher sits in every macro model, in the RTL and in the netlist alike.
   // Its enables must be known after the 3rd clk edge, and low until the pins
@@ -165,6 +186,8 @@
       unknown_cycles[i] = 0;
       active_cycles[i] = 0;
     end
+    data_unknown_cycles = 0;
+    data_active_cycles = 0;
     if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
     if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 600;
 
@@ -189,6 +212,13 @@
       else
         $display("XCHECK %s known", names[i]);
     end
+    if (data_unknown_cycles != 0)
+      $display("XCHECK sym_data unknown in %0d cycles from %0.3f ns", data_unknown_cycles, data_first_unknown_ns);
+    else if (data_active_cycles != 0)
+      $display("XCHECK sym_data not zero while sym_valid is low in %0d cycles from %0.3f ns", data_active_cycles,
+               data_first_active_ns);
+    else
+      $display("XCHECK sym_data known");
     report = 1'b1;
     #(period_ns / 4.0);
     $display("XCHECK DONE %0d cycles checked", checked_cycles);
