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

  // ASSERTIONS
  // The output is the input of two edges earlier, from the third edge on.
  // Ones shifted in mark the first two edges without a start value.
  logic [1:0] edges_q;

  always_ff @(posedge clk) begin
    edges_q <= {edges_q[0], 1'b1};
  end

  output_is_input_two_edges_late : assert property (
    @(posedge clk) (&edges_q) |-> (q === $past(d, 2))
  );

endmodule
