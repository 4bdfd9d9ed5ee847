// Reset synchronizer with asynchronous assertion and synchronous release.
module wpsm_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset
);

  logic stage_q;
  logic sync_q;

  // These are the only asynchronous flops of the slice, and they are not
  // scanned. In scan modes the pin drives the reset directly.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q  <= stage_q;
    end
  end

  assign reset_n = test_mode ? arst_n : sync_q;
  assign reset   = ~reset_n;

endmodule
