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
  // Each output is judged from the edge of its own clock after which the
  // interface note gives it as known, counted from time zero with both
  // reset pins low. Until the pins rise it must also hold its reset value.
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

  wire [OUTPUTS-1:0] active = {
    s_axis_tready !== 1'b0,
    sym_valid !== 1'b0,
    s_axil_awready !== 1'b0,
    s_axil_wready !== 1'b0,
    s_axil_arready !== 1'b0,
    s_axil_bvalid !== 1'b0,
    s_axil_rvalid !== 1'b0,
    s_axil_bresp !== 2'b00,
    s_axil_rresp !== 2'b00
  };

  string names [OUTPUTS] = '{
    "s_axil_rresp", "s_axil_bresp", "s_axil_rvalid", "s_axil_bvalid", "s_axil_arready",
    "s_axil_wready", "s_axil_awready", "sym_valid", "s_axis_tready"
  };

  // edges after which each output is known: on ctrl_clk, else on clk
  int  known_after [OUTPUTS] = '{4, 4, 4, 4, 3, 3, 3, 3, 3};
  bit  on_ctrl_clk [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 0, 0};

  int   unknown_cycles [OUTPUTS];
  real  first_unknown_ns [OUTPUTS];
  int   active_cycles [OUTPUTS];
  real  first_active_ns [OUTPUTS];
  int   clk_edges;
  int   ctrl_clk_edges;
  bit   in_reset;
  bit   report;
  int   checked_cycles;

  always @(posedge clk) clk_edges++;
  always @(posedge ctrl_clk) ctrl_clk_edges++;

  // Outputs are sampled in the middle of each clk cycle, clear of both edges.
  always @(negedge clk) begin
    checked_cycles++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((on_ctrl_clk[i] ? ctrl_clk_edges : clk_edges) >= known_after[i]) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) first_unknown_ns[i] = $realtime;
          unknown_cycles[i]++;
        end else if (in_reset && active[i]) begin
          if (active_cycles[i] == 0) first_active_ns[i] = $realtime;
          active_cycles[i]++;
        end
      end
    end
  end

  // SYMBOL DATA
  // sym_data reads zeros whenever sym_valid is low, so it must be known and 0
  // in every sample in which sym_valid is known low, and after the 3rd clk
  // edge at the latest as sym_valid, also once the pins have risen.
  int  data_unknown_cycles;
  real data_first_unknown_ns;
  int  data_active_cycles;
  real data_first_active_ns;

  always @(negedge clk) begin
    if (sym_valid === 1'b0 || clk_edges >= 3) begin
      if ($isunknown(sym_data)) begin
        if (data_unknown_cycles == 0) data_first_unknown_ns = $realtime;
        data_unknown_cycles++;
      end else if (sym_valid === 1'b0 && sym_data !== '0) begin
        if (data_active_cycles == 0) data_first_active_ns = $realtime;
        data_active_cycles++;
      end
    end
  end

  // MACRO ENABLES
  // A watcher sits in every macro model, in the RTL and in the netlist alike.
  // Its enables must be known after the 3rd clk edge, and low until the pins
  // rise.
  bind fakeram_256x64 x_check_macro_watch u_x_check_watch (
    .clk     (x_check_tb.clk),
    .enables ({ce_in, we_in})
  );

`ifdef WPSM_MEMORY_1P
  bind fakeram7_128x64 x_check_macro_watch u_x_check_watch (
    .clk     (x_check_tb.clk),
    .enables ({ce_in, we_in})
  );

  bind fakeram_32x46 x_check_macro_watch u_x_check_watch (
    .clk     (x_check_tb.clk),
    .enables ({ce_in, we_in})
  );
`else
  bind fakeregfile_128x64 x_check_macro_watch u_x_check_watch (
    .clk     (x_check_tb.clk),
    .enables ({wen_in, ren_in})
  );
`endif

  // STATUS READ
  // One read of STATUS once the idle window is over. Inputs change a quarter
  // of a clk cycle after a ctrl_clk edge, and a ready or valid seen then is
  // taken at the next edge.
  localparam int STATUS_TIMEOUT = 100;   // ctrl_clk cycles for each handshake

  logic [31:0] status_data;
  logic [1:0]  status_resp;
  bit          status_known;

  task automatic read_status();
    int count;
    @(posedge ctrl_clk);
    #(period_ns / 4.0);
    s_axil_araddr = 16'h0008;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (count = 0; count < STATUS_TIMEOUT && s_axil_arready !== 1'b1; count++) begin
      @(posedge ctrl_clk);
      #(period_ns / 4.0);
    end
    if (count == STATUS_TIMEOUT) begin
      $display("XCHECK STATUS read: address not taken");
      return;
    end
    @(posedge ctrl_clk);
    #(period_ns / 4.0);
    s_axil_arvalid = 1'b0;
    for (count = 0; count < STATUS_TIMEOUT && s_axil_rvalid !== 1'b1; count++) begin
      @(posedge ctrl_clk);
      #(period_ns / 4.0);
    end
    if (count == STATUS_TIMEOUT) begin
      $display("XCHECK STATUS read: no response");
      return;
    end
    status_data = s_axil_rdata;
    status_resp = s_axil_rresp;
    @(posedge ctrl_clk);
    #(period_ns / 4.0);
    s_axil_rready = 1'b0;
    status_known = !$isunknown({status_resp, status_data});
    $display("XCHECK STATUS read data %s: 0x%08h, response %b", status_known ? "known" : "unknown",
             status_data, status_resp);
  endtask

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
    in_reset = 1'b1;
    report = 1'b0;
    checked_cycles = 0;
    clk_edges = 0;
    ctrl_clk_edges = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
      active_cycles[i] = 0;
    end
    data_unknown_cycles = 0;
    data_active_cycles = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 600;

    // The pins rise after the power-up reset that the interface note asks
    // for, and the core reset has acted at the 11th clk edge.
    repeat (reset_cycles) @(posedge ctrl_clk);
    #(period_ns / 4.0);
    in_reset = 1'b0;
    ctrl_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    status_known = 1'b0;
    read_status();
    @(negedge clk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0)
        $display("XCHECK %s unknown in %0d cycles from %0.3f ns", names[i], unknown_cycles[i], first_unknown_ns[i]);
      else if (active_cycles[i] != 0)
        $display("XCHECK %s not at its reset value in %0d cycles from %0.3f ns", names[i], active_cycles[i],
                 first_active_ns[i]);
      else
        $display("XCHECK %s known", names[i]);
    end
    if (data_unknown_cycles != 0)
      $display("XCHECK sym_data unknown in %0d cycles from %0.3f ns", data_unknown_cycles, data_first_unknown_ns);
    else if (data_active_cycles != 0)
      $display("XCHECK sym_data not zero while sym_valid is low in %0d cycles from %0.3f ns", data_active_cycles,
               data_first_active_ns);
    else
      $display("XCHECK sym_data known");
    report = 1'b1;
    #(period_ns / 4.0);
    $display("XCHECK DONE %0d cycles checked", checked_cycles);
    $finish;
  end

endmodule

module x_check_macro_watch (
  input logic       clk,
  input logic [1:0] enables
);

  int  clk_edges;
  int  unknown_cycles;
  real first_unknown_ns;
  int  active_cycles;
  real first_active_ns;

  initial begin
    clk_edges = 0;
    unknown_cycles = 0;
    active_cycles = 0;
  end

  always @(posedge clk) clk_edges++;

  always @(negedge clk) begin
    if (clk_edges >= 3) begin
      if ($isunknown(enables)) begin
        if (unknown_cycles == 0) first_unknown_ns = $realtime;
        unknown_cycles++;
      end else if (x_check_tb.in_reset && enables != 2'b00) begin
        if (active_cycles == 0) first_active_ns = $realtime;
        active_cycles++;
      end
    end
  end

  always @(posedge x_check_tb.report) begin
    if (unknown_cycles != 0)
      $display("XCHECK macro %m enables unknown in %0d cycles from %0.3f ns", unknown_cycles, first_unknown_ns);
    else if (active_cycles != 0)
      $display("XCHECK macro %m enables active in reset in %0d cycles from %0.3f ns", active_cycles, first_active_ns);
    else
      $display("XCHECK macro %m enables known");
  end

endmodule
