// Wrapper of the 256 x 64 single-port SRAM macro with its clock gated by the chip enable.
module wpsm_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  wpsm_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .clk_out     (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
