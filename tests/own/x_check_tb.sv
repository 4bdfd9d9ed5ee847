`timescale 1ns/1ps

module x_check_tb;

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

  // CLOCKS
  // ctrl_clk toggles on every rising edge of clk, as the integration notes ask.
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 9;

  wire [OUTPUTS-1:0] unknown = {
    $isunknown(s_axis_tready),
    $isunknown(sym_valid),
    $isunknown(s_axil_awready),
    $isunknown(s_axil_wready),
    $isunknown(s_axil_arready),
    $isunknown(s_axil_bvalid),
    $isunknown(s_axil_rvalid),
    $isunknown(s_axil_bresp),
    $isunknown(s_axil_rresp)
  };

  string names [OUTPUTS] = '{
    "s_axil_rresp", "s_axil_bresp", "s_axil_rvalid", "s_axil_bvalid", "s_axil_arready",
    "s_axil_wready", "s_axil_awready", "sym_valid", "s_axis_tready"
  };

  int   unknown_cycles [OUTPUTS];
  real  first_unknown_ns [OUTPUTS];
  bit   checking;
  int   checked_cycles;

  // Outputs are sampled in the middle of each clk cycle, clear of both edges.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) first_unknown_ns[i] = $realtime;
          unknown_cycles[i]++;
        end
      end
    end
  end

  // RESETS, THEN IDLE INPUTS
  int reset_cycles;
  int idle_cycles;

  initial begin
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    checked_cycles = 0;
    for (int i = 0; i < OUTPUTS; i++) unknown_cycles[i] = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 600;

    // The core enters reset at the 11th clk edge, so the check starts after
    // the eight ctrl_clk cycles of power-up reset that the interface note
    // asks for, before the release.
    repeat (8) @(posedge ctrl_clk);
    checking = 1'b1;
    repeat (reset_cycles) @(posedge ctrl_clk);
    #(period_ns / 4.0);
    ctrl_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0)
        $display("XCHECK %s known", names[i]);
      else
        $display("XCHECK %s unknown in %0d cycles from %0.3f ns", names[i], unknown_cycles[i], first_unknown_ns[i]);
    end
    $display("XCHECK DONE %0d cycles checked", checked_cycles);
    $finish;
  end

endmodule
