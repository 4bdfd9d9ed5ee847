`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 4096;

  // PORTS
  logic         clk;
  logic         ctrl_clk;
  logic         rst_n;
  logic         ctrl_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [255:0] sym_data;
  wire          sym_valid;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  witherite_psm dut (.*);

  // SHIFT CLOCKS
  // Both clocks run at 5 ns and in phase, since no chain mixes them.
  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #2.5;
      clk = !clk;
      ctrl_clk = !ctrl_clk;
    end
  end

  // PATTERN
  // Word n goes on scan_in before rising edge n + 1, and scan_out is printed
  // after rising edge n, at the falling edge that follows it.
  logic [15:0] pattern [MAX_CYCLES];
  string       pattern_file;
  int          cycles;

  initial begin
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;

    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SHIFT ERROR no +pattern=FILE");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR +cycles=N missing or out of range");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    scan_in = pattern[0];
    for (int n = 1; n < cycles; n++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", n, scan_out);
      scan_in = pattern[n];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
