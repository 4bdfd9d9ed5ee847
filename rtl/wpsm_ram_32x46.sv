// Wrapper of the 32 x 46 single-port SRAM macro with its clock gated by the chip enable.
module wpsm_ram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        macro_open,   // low from the 3rd clk edge after rst_n falls: no access
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic macro_clk;
  logic macro_ce;
  logic macro_we;

  // Closed from the 3rd clk edge of a core reset, so that the macro takes no
  // access with an unknown enable at power-up.
  assign macro_ce = ce & macro_open;
  assign macro_we = we & macro_open;

  wpsm_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .clk_out     (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ASSERTIONS
  // The macro clock runs only with the chip enable, and never once macro_open is low.
  macro_gate_follows_enable : assert property (
    @(posedge clk) disable iff (scan_en)
    u_clock_gate.enable === (ce & macro_open)
  );

endmodule
