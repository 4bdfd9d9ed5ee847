// Wrapper of the 128 x 64 two-port register file macro with its clocks gated by the port enables.
module wpsm_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        macro_open,   // low from the 3rd clk edge after rst_n falls: no access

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
  logic macro_wen;
  logic macro_ren;

  // Closed from the 3rd clk edge of a core reset, so that the macro takes no
  // access with an unknown enable at power-up.
  assign macro_wen = wen & macro_open;
  assign macro_ren = ren & macro_open;

  wpsm_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  wpsm_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
