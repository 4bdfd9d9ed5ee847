// Reset synchronizer that closes its ports first and resets the logic behind them later.
module wpsm_reset_sync #(
  parameter int DELAY = 1    // edges from port_open falling to reset asserting
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic port_open,
  output logic reset
);

  // CATCH
  // These are the only asynchronous flops of the slice, and they are not
  // scanned. They hold a pin pulse of any width until the clock has seen it.
  logic stage_q;
  logic caught_n_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q    <= 1'b0;
      caught_n_q <= 1'b0;
    end else begin
      stage_q    <= 1'b1;
      caught_n_q <= stage_q;
    end
  end

  // RESYNCHRONIZER
  // caught_n_q falls between edges, so the assertion is synchronized again
  // and every output changes only at an edge.
  logic meta_q;     // first stage, feeds only the second
  logic settled_q;

  always_ff @(posedge clk) begin
    meta_q    <= caught_n_q;
    settled_q <= meta_q;
  end

  // RESET DELAY
  // Once started, the delay runs to its end even if the pin is already
  // released, so the ports never reopen ahead of a reset of the logic.
  logic [DELAY-1:0] delay_q;
  logic             delay_done;

  assign delay_done = ~delay_q[DELAY-1];

  always_ff @(posedge clk) begin
    delay_q[0] <= settled_q & (delay_q[0] | delay_done);
    for (int k = 1; k < DELAY; k++) begin
      delay_q[k] <= delay_q[k-1] | (settled_q & delay_done);
    end
  end

  // TEST BYPASS
  // The bypasses are kit cells so that synthesis cannot add a consensus term
  // that would let the pin reach the flops past test_mode = 0.
  logic functional;
  logic functional_open;
  logic reset_n;

  assign functional      = ~test_mode;
  assign functional_open = settled_q & delay_q[0] & delay_q[DELAY-1];

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (delay_q[DELAY-1]),
    .Y  (reset_n)
  );

  AO22x1_ASAP7_75t_R u_open_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (functional_open),
    .Y  (port_open)
  );

  assign reset = ~reset_n;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!test_mode && reset_n === 1'b0) begin
      assert (port_open == 1'b0);
    end
  end

endmodule
