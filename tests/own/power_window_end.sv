`timescale 1ns/1ps

// Ends a testbench run just after its power window, so that the activity
// written covers the window alone.
module power_window_end;

  real end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns + 0.05);
      $display("WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
