`timescale 1ns/1ps

module strobe_error_resets_tb;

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
  // ctrl_clk toggles on every rising edge of clk.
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

  // ERRORS
  int cycle;
  int errors;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // CONTROL MASTER
  // Inputs change a quarter of a clk cycle after a ctrl_clk edge, and a ready
  // or valid seen then is taken at the next edge. bready and rready stay
  // high, so every response is taken at the edge after it is issued.
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [31:0] STROBE_ERROR  = 32'h0000_0008;
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;
  localparam int          TIMEOUT       = 200;   // ctrl_clk cycles for a handshake or a response

  string write_kind [2] = '{"partial", "clearing"};

  task automatic after_ctrl_edge();
    @(posedge ctrl_clk);
    #(period_ns / 4.0);
  endtask

  // The eighth keeps a pin's fall off every clock edge, where the simulator
  // may skip the watch below for that edge.
  task automatic quarters(input int count);
    repeat (count) #(period_ns / 4.0);
    #(period_ns / 8.0);
  endtask

  // Offers both halves of a write at once and returns a quarter cycle after
  // the edge that took them.
  task automatic offer_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output bit taken);
    int count;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (count = 0; count < TIMEOUT && !(s_axil_awready === 1'b1 && s_axil_wready === 1'b1); count++)
      after_ctrl_edge();
    taken = count < TIMEOUT;
    if (taken) after_ctrl_edge();
    else fail($sformatf("write 0x%04h not taken", addr));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] expected);
    int count;
    bit taken;
    offer_write(addr, data, strb, taken);
    if (!taken) return;
    for (count = 0; count < TIMEOUT && s_axil_bvalid !== 1'b1; count++) after_ctrl_edge();
    if (count == TIMEOUT) fail($sformatf("write 0x%04h: no response", addr));
    else if (s_axil_bresp !== expected)
      fail($sformatf("write 0x%04h strobe %h: response %b, expected %b", addr, strb, s_axil_bresp, expected));
    after_ctrl_edge();
  endtask

  task automatic read_status(output logic [31:0] data);
    int count;
    data = 'x;
    s_axil_araddr = ADDR_STATUS;
    s_axil_arvalid = 1'b1;
    for (count = 0; count < TIMEOUT && s_axil_arready !== 1'b1; count++) after_ctrl_edge();
    if (count == TIMEOUT) begin
      fail("STATUS read not taken");
      s_axil_arvalid = 1'b0;
      return;
    end
    after_ctrl_edge();
    s_axil_arvalid = 1'b0;
    for (count = 0; count < TIMEOUT && s_axil_rvalid !== 1'b1; count++) after_ctrl_edge();
    if (count == TIMEOUT) begin
      fail("STATUS read: no response");
      return;
    end
    if (s_axil_rresp !== OKAY) fail($sformatf("STATUS read: response %b", s_axil_rresp));
    data = s_axil_rdata;
    after_ctrl_edge();
  endtask

  task automatic strobe_error_check(input bit expected, input string episode);
    logic [31:0] data;
    read_status(data);
    if (data[3] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, strobe_error expected %b", episode, data, expected));
  endtask

  // Both resets end with the readies of the control port high again.
  task automatic wait_ready();
    int count;
    for (count = 0; count < TIMEOUT && !(s_axil_awready === 1'b1 && s_axil_wready === 1'b1
                                         && s_axil_arready === 1'b1); count++)
      after_ctrl_edge();
    if (count == TIMEOUT) fail("readies not back after a reset");
  endtask

  // CORE WATCH
  // What the control registers did with the write of each episode, sampled
  // in the middle of each clk cycle.
  bit watch;
  bit executed;           // executed out of the core reset
  bit executed_in_ctrl;   // executed while the core saw the control reset
  bit executed_pin_low;   // executed after rst_n fell, before the port closed
  bit port_closed;        // reached the core with its port closed, before the reset

  wire strobe_write = dut.u_csr.cmd_write_q
                    & (~dut.u_csr.cmd_wstrb_full_q | (dut.u_csr.is_status & dut.u_csr.cmd_wdata_q[3]));

  always @(negedge clk) begin
    if (watch) begin
      if (dut.u_csr.execute && strobe_write && !dut.u_csr.reset) begin
        executed = 1;
        if (dut.u_csr.ctrl_in_reset) executed_in_ctrl = 1;
        if (!rst_n) executed_pin_low = 1;
      end
      if (dut.u_csr.cmd_valid_q && dut.u_csr.cmd_tag_q != '0 && !dut.u_csr.port_open && !dut.u_csr.reset
          && strobe_write)
        port_closed = 1;
    end
  end

  task automatic watch_start();
    executed = 0;
    executed_in_ctrl = 0;
    executed_pin_low = 0;
    port_closed = 0;
    watch = 1;
  endtask

  // CONTROL RESET AFTER BOTH HALVES
  // A partial write of CTRL, or a write of STATUS that clears the bit, is
  // taken whole, and ctrl_rst_n falls 1 to 64 quarters of a clk cycle after
  // the edge that took it: before the request reaches the core, while the
  // core executes it and after its response. The core may or may not have
  // executed it, and the bit must show which.
  int ctrl_kept [2];      // write executed ahead of the reset, by partial and clearing
  int ctrl_during [2];    // executed while the core saw the reset
  int ctrl_voided [2];    // never executed

  task automatic ctrl_reset_after_write(input bit clearing, input int delay);
    bit taken, prior;
    string episode;
    episode = $sformatf("%s write, control reset %0d quarters after it", write_kind[clearing], delay);
    if (clearing) write_check(ADDR_CTRL, 32'd0, 4'h1, SLVERR);
    else write_check(ADDR_STATUS, STROBE_ERROR, 4'hF, OKAY);
    prior = clearing;
    watch_start();
    if (clearing) offer_write(ADDR_STATUS, STROBE_ERROR, 4'hF, taken);
    else offer_write(ADDR_CTRL, 32'd0, 4'h3, taken);
    quarters(delay);
    ctrl_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns / 3.0);
    ctrl_rst_n = 1'b1;
    wait_ready();
    watch = 0;
    if (executed_in_ctrl) ctrl_during[clearing]++;
    else if (executed) ctrl_kept[clearing]++;
    else ctrl_voided[clearing]++;
    strobe_error_check(executed ? !clearing : prior, episode);
  endtask

  // CORE RESET WITH A PARTIAL WRITE IN FLIGHT
  // A partial write of CTRL is taken whole and rst_n falls 1 to 64 quarters
  // of a clk cycle after the edge that took it, or rst_n falls first and the
  // write is offered after ctrl_clk edge 0 to 3 of the fall. The reset
  // clears the bit whatever the write did, unless the write was taken after
  // the reset, which sets it.
  int core_executed;      // executed ahead of the fall
  int core_pin_low;       // executed after the fall, with the port still open
  int core_port_closed;   // reached the core with the port closed
  int core_after;         // taken once the core was out of reset

  task automatic core_reset_episode(input bit write_first, input int delay);
    bit taken;
    string episode;
    episode = write_first ? $sformatf("core reset %0d quarters after a partial write", delay)
                          : $sformatf("partial write after ctrl_clk edge %0d of a core reset", delay);
    write_check(ADDR_STATUS, STROBE_ERROR, 4'hF, OKAY);
    watch_start();
    if (write_first) begin
      offer_write(ADDR_CTRL, 32'd0, 4'h3, taken);
      quarters(delay);
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      rst_n = 1'b1;
    end else begin
      fork
        begin
          after_ctrl_edge();
          rst_n = 1'b0;
          repeat (20) @(posedge clk);
          rst_n = 1'b1;
        end
        begin
          after_ctrl_edge();
          repeat (delay) after_ctrl_edge();
          offer_write(ADDR_CTRL, 32'd0, 4'h3, taken);
        end
      join
    end
    wait_ready();
    repeat (30) after_ctrl_edge();
    watch = 0;
    if (port_closed) core_port_closed++;
    if (executed_pin_low) core_pin_low++;
    else if (executed && write_first) core_executed++;
    if (!write_first && executed && !executed_pin_low) core_after++;
    strobe_error_check(!write_first && executed && !executed_pin_low, episode);
  endtask

  // RUN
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
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    watch = 0;

    repeat (9) @(posedge ctrl_clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_ready();

    for (int delay = 1; delay <= 64; delay++) begin
      ctrl_reset_after_write(0, delay);
      ctrl_reset_after_write(1, delay);
    end
    for (int delay = 1; delay <= 64; delay++) core_reset_episode(1, delay);
    for (int edges = 0; edges < 4; edges++) core_reset_episode(0, edges);

    $display("control reset after a partial write: %0d executed ahead of it, %0d executed in it, %0d voided",
             ctrl_kept[0], ctrl_during[0], ctrl_voided[0]);
    $display("control reset after a clearing write: %0d executed ahead of it, %0d executed in it, %0d voided",
             ctrl_kept[1], ctrl_during[1], ctrl_voided[1]);
    $display({$sformatf("core reset and a partial write: %0d executed ahead of the fall, %0d after it, ",
                        core_executed, core_pin_low),
              $sformatf("%0d reached the core with its port closed, %0d taken after the reset",
                        core_port_closed, core_after)});
    for (int kind = 0; kind < 2; kind++) begin
      if (ctrl_kept[kind] == 0 || ctrl_during[kind] == 0 || ctrl_voided[kind] == 0)
        fail($sformatf("a case of the control reset after a %s write never occurred", write_kind[kind]));
    end
    if (core_executed == 0 || core_pin_low == 0 || core_port_closed == 0 || core_after == 0)
      fail("a case of the core reset and a partial write never occurred");
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
