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

  // TEST BYPASS
  // The bypass is a kit cell so that synthesis cannot add a consensus term
  // that would let the pin reach the flops past test_mode = 0.
  logic functional;

  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (sync_q),
    .Y  (reset_n)
  );

  assign reset = ~reset_n;

endmodule
