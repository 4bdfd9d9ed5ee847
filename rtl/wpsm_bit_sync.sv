// Two-flop synchronizer for a level or toggle that crosses between clocks.
module wpsm_bit_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;   // first stage, feeds only the second
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
