// Simulation model of the 128 x 64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];
  logic [63:0] scramble_q = 64'h9e37_79b9_7f4a_7c15;   // LFSR, taps 64, 63, 61, 60
  logic [63:0] scramble_next;

  assign scramble_next = {scramble_q[62:0], scramble_q[63] ^ scramble_q[62] ^ scramble_q[60] ^ scramble_q[59]};

  // A write stores the whole word and scrambles rd_out, so that logic that
  // still uses the read data after a write fails.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        scramble_q      <= scramble_next;
        rd_out          <= scramble_next;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown({we_in, addr_in}));
    end
  end

endmodule
