// Wrapper of the 128 x 64 two-port register file macro with its clocks gated by the port enables.
module wpsm_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,   // 1 writes the bit

  // READ PORT
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata    // held while ren is low
);

  logic write_clk;
  logic read_clk;

  wpsm_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  wpsm_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
