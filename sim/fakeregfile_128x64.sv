// Simulation model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE
  // A mask bit of 1 writes its data bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read on the edge of a write to the same row returns the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // CHECKS
  always_ff @(posedge wclk) begin
    assert (!$isunknown(wen_in));
    if (wen_in) begin
      assert (!$isunknown({waddr_in, wmask_in}));
    end
  end

  always_ff @(posedge rclk) begin
    assert (!$isunknown(ren_in));
    if (ren_in) begin
      assert (!$isunknown(raddr_in));
    end
  end

endmodule
