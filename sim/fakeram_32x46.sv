// Simulation model of the 32 x 46 single-port SRAM macro.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [32];
  logic [45:0] scramble_q = 46'h2a5c_93e1_7b06;   // LFSR, taps 46, 45, 26, 25
  logic [45:0] scramble_next;

  assign scramble_next = {scramble_q[44:0], scramble_q[45] ^ scramble_q[44] ^ scramble_q[25] ^ scramble_q[24]};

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
