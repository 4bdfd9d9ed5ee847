// AXI4-Lite slave of the control port, serving one access at a time.
module wpsm_axil_slave
  import wpsm_pkg::*;
(
  input  logic                 ctrl_clk,
  input  logic                 reset,
  input  logic                 port_enable,     // both ports open, seen on ctrl_clk
  input  logic                 core_in_reset,
  input  logic                 scan_en,

  // AXI4-LITE
  input  logic [ADDR_BITS-1:0] s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [DATA_BITS-1:0] s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [ADDR_BITS-1:0] s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [DATA_BITS-1:0] s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // REQUEST TO THE CORE
  output logic                 req_toggle_q,
  output logic [TAG_BITS-1:0]  req_tag_q,
  output logic                 req_write_q,
  output logic [ADDR_BITS-1:0] req_addr_q,
  output logic [DATA_BITS-1:0] req_wdata_q,
  output logic                 req_wstrb_full_q,

  // RESPONSE FROM THE CORE
  input  logic                 resp_toggle,
  input  logic [TAG_BITS-1:0]  resp_tag,
  input  logic                 resp_error,
  input  logic [DATA_BITS-1:0] resp_rdata
);

  // STATE
  logic                 awready_q;
  logic                 wready_q;
  logic                 arready_q;
  logic                 aw_held_q;        // write address taken, write not started
  logic                 w_held_q;         // write data taken, write not started
  logic                 ar_held_q;        // read address queued behind a write
  logic                 launch_q;         // request bundle loaded, toggle flips next
  logic                 wait_q;           // request sent, response not yet seen
  logic                 bvalid_q;
  logic                 rvalid_q;
  logic                 bresp_error_q;
  logic                 rresp_error_q;
  logic                 resp_seen_q;
  logic [ADDR_BITS-1:0] ar_addr_q;
  logic [DATA_BITS-1:0] rdata_q;

  // HANDSHAKES
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;

  // The readies come straight from flops, so that the master and the slave
  // see the same handshake even when a reset pin falls close to an edge.
  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_arready = arready_q;

  assign aw_handshake = s_axil_awvalid & s_axil_awready;
  assign w_handshake  = s_axil_wvalid & s_axil_wready;
  assign ar_handshake = s_axil_arvalid & s_axil_arready;

  // ACCESS START
  logic core_reset_q;   // core reset as seen by the access logic
  logic active;
  logic aw_now;
  logic w_now;
  logic start_write;
  logic start_read;
  logic start;
  logic queued_read;

  assign active = launch_q | wait_q | bvalid_q | rvalid_q;
  assign aw_now = aw_held_q | aw_handshake;
  assign w_now  = w_held_q | w_handshake;

  // A write is served before a read taken in the same cycle. A handshake at
  // the edge where the readies fall still starts its access, and the core
  // reset that follows aborts it. A queued read holds every ready low and
  // waits for the core to leave reset.
  assign start_write = ~active & aw_now & w_now;
  assign start_read  = (~active & ar_handshake & ~aw_now & ~w_now) | queued_read;
  assign start       = start_write | start_read;
  assign queued_read = ar_held_q & ~aw_held_q & ~w_held_q & ~active & ~core_reset_q & port_enable;

  // RESPONSE DETECTION
  logic                resp_sync;
  logic                resp_edge;
  logic                arrived_q;        // a response toggle edge was seen
  logic [TAG_BITS-1:0] arrived_tag_q;
  logic                arrived_error_q;
  logic                take;
  logic                abort;
  logic                finish;

  wpsm_bit_sync u_resp_sync (
    .clk (ctrl_clk),
    .d   (resp_toggle),
    .q   (resp_sync)
  );

  assign resp_edge = resp_sync ^ resp_seen_q;

  // Only a response that echoes the tag of the request in flight is taken.
  // Tag 0 is never sent, so the edges that resets leave on either toggle
  // are ignored.
  assign take   = wait_q & arrived_q & (arrived_tag_q == req_tag_q) & ~core_reset_q & ~reset;
  assign abort  = (launch_q | wait_q) & core_reset_q;
  assign finish = take | abort;

  // NEXT STATE
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic wait_next;
  logic bvalid_next;
  logic rvalid_next;
  logic active_next;

  assign aw_held_next = aw_now & ~start_write;
  assign w_held_next  = w_now & ~start_write;
  assign ar_held_next = (ar_held_q | ar_handshake) & ~start_read;
  assign wait_next    = (launch_q | wait_q) & ~finish;
  assign bvalid_next  = (bvalid_q & ~s_axil_bready) | (finish & req_write_q);
  assign rvalid_next  = (rvalid_q & ~s_axil_rready) | (finish & ~req_write_q);
  assign active_next  = start | wait_next | bvalid_next | rvalid_next;

  // CONTROL FLOPS
  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      aw_held_q     <= 1'b0;
      w_held_q      <= 1'b0;
      ar_held_q     <= 1'b0;
      launch_q      <= 1'b0;
      wait_q        <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
      bresp_error_q <= 1'b0;
      rresp_error_q <= 1'b0;
      req_write_q   <= 1'b0;
    end else begin
      awready_q <= port_enable & ~active_next & ~aw_held_next & (~ar_held_next | w_held_next);
      wready_q  <= port_enable & ~active_next & ~w_held_next & (~ar_held_next | aw_held_next);
      arready_q <= port_enable & ~active_next & ~aw_held_next & ~w_held_next & ~ar_held_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      ar_held_q <= ar_held_next;
      launch_q  <= start;
      wait_q    <= wait_next;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
      if (finish & req_write_q) begin
        bresp_error_q <= abort | arrived_error_q;
      end
      if (finish & ~req_write_q) begin
        rresp_error_q <= abort | arrived_error_q;
      end
      if (start) begin
        req_write_q <= start_write;
      end
    end
  end

  // CORE RESET
  // The abort takes the core reset from this flop, one edge after the toggle
  // and the tag, so that an access started at the edge where the readies
  // fell is aborted too.
  always_ff @(posedge ctrl_clk) begin
    core_reset_q <= core_in_reset;
  end

  // TOGGLE AND TAG
  // Both restart on either reset. The tag runs 1, 2, 3, 1 and so on.
  logic [TAG_BITS-1:0] next_tag;

  assign next_tag = (req_tag_q == 2'd3) ? 2'd1 : req_tag_q + 2'd1;

  always_ff @(posedge ctrl_clk) begin
    if (reset | core_in_reset) begin
      req_toggle_q <= 1'b0;
      req_tag_q    <= '0;
    end else begin
      if (launch_q) begin
        req_toggle_q <= ~req_toggle_q;
      end
      if (start) begin
        req_tag_q <= next_tag;
      end
    end
  end

  // RESPONSE CAPTURE
  // The held response fields are sampled only on the synchronized edge. The
  // read data stays held in the core and is taken one cycle later.
  always_ff @(posedge ctrl_clk) begin
    resp_seen_q <= resp_sync;
    arrived_q   <= resp_edge;
    if (resp_edge) begin
      arrived_tag_q   <= resp_tag;
      arrived_error_q <= resp_error;
    end
  end

  // CLOCK GATES
  logic addr_load;
  logic rdata_load;
  logic coarse_enable;
  logic unit_clk;
  logic addr_clk;
  logic read_addr_clk;
  logic wdata_clk;
  logic rdata_clk;

  // A capture without a handshake is harmless, since the master offers the
  // same payload again.
  logic aw_offer;
  logic w_offer;
  logic ar_offer;

  assign aw_offer      = s_axil_awvalid & awready_q;
  assign w_offer       = s_axil_wvalid & wready_q;
  assign ar_offer      = s_axil_arvalid & arready_q;
  assign addr_load     = aw_offer | ar_offer | queued_read;
  assign rdata_load    = (finish & ~req_write_q) | reset;
  assign coarse_enable = addr_load | w_offer | rdata_load;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (ctrl_clk),
    .enable      (coarse_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  wpsm_clock_gate u_addr_gate (
    .clk_in      (unit_clk),
    .enable      (addr_load),
    .test_enable (scan_en),
    .clk_out     (addr_clk)
  );

  wpsm_clock_gate u_read_addr_gate (
    .clk_in      (unit_clk),
    .enable      (ar_offer),
    .test_enable (scan_en),
    .clk_out     (read_addr_clk)
  );

  wpsm_clock_gate u_wdata_gate (
    .clk_in      (unit_clk),
    .enable      (w_offer),
    .test_enable (scan_en),
    .clk_out     (wdata_clk)
  );

  wpsm_clock_gate u_rdata_gate (
    .clk_in      (unit_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .clk_out     (rdata_clk)
  );

  // CAPTURE REGISTERS
  // The write address has priority over a read address taken with it. A
  // queued read reloads its address once the write has been answered.
  always_ff @(posedge addr_clk) begin
    if (queued_read) begin
      req_addr_q <= ar_addr_q;
    end else if (aw_offer) begin
      req_addr_q <= s_axil_awaddr;
    end else begin
      req_addr_q <= s_axil_araddr;
    end
  end

  always_ff @(posedge read_addr_clk) begin
    ar_addr_q <= s_axil_araddr;
  end

  always_ff @(posedge wdata_clk) begin
    req_wdata_q      <= s_axil_wdata;
    req_wstrb_full_q <= &s_axil_wstrb;
  end

  // READ DATA
  always_ff @(posedge rdata_clk) begin
    if (take) begin
      rdata_q <= resp_rdata;
    end else begin
      rdata_q <= '0;
    end
  end

  // OUTPUTS
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp  = {bresp_error_q, 1'b0};
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp  = {rresp_error_q, 1'b0};
  assign s_axil_rdata  = rdata_q;

  // ASSERTIONS
  // Written as next-cycle checks, so that no check falls on the first edge,
  // before the reset has reached the flops.
  property bundle_held;
    @(posedge ctrl_clk) disable iff (reset | core_in_reset | core_reset_q)
      (launch_q | wait_q) & ~finish |=> $stable({req_addr_q, req_write_q, req_tag_q, req_wdata_q, req_wstrb_full_q});
  endproperty

  property tag_sent;
    @(posedge ctrl_clk) disable iff (reset | core_in_reset)
      start |=> (req_tag_q != '0);
  endproperty

  property write_response_held;
    @(posedge ctrl_clk) disable iff (reset)
      bvalid_q & ~s_axil_bready |=> bvalid_q & $stable(bresp_error_q);
  endproperty

  property read_response_held;
    @(posedge ctrl_clk) disable iff (reset)
      rvalid_q & ~s_axil_rready |=> rvalid_q & $stable({rresp_error_q, rdata_q});
  endproperty

  property one_response;
    @(posedge ctrl_clk) disable iff (reset)
      finish |=> (bvalid_q ^ rvalid_q) & ~launch_q & ~wait_q;
  endproperty

  assert property (bundle_held);
  assert property (tag_sent);
  assert property (write_response_held);
  assert property (read_response_held);
  assert property (one_response);

  // capture gates
  // The capture gates take the port's valid and the registered ready. The
  // address register also reloads a read address held behind a write, and
  // the read data register loads when a read ends and in reset.
  logic aw_offered;
  logic w_offered;
  logic ar_offered;
  logic read_in_flight;

  assign aw_offered     = s_axil_awvalid & s_axil_awready;
  assign w_offered      = s_axil_wvalid & s_axil_wready;
  assign ar_offered     = s_axil_arvalid & s_axil_arready;
  assign read_in_flight = (launch_q | wait_q) & ~req_write_q;

  unit_gate_closed_when_idle : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | aw_offered | w_offered | ar_offered | ar_held_q | read_in_flight
  );

  unit_gate_open_for_fine_gates : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    reset | u_addr_gate.enable | u_read_addr_gate.enable | u_wdata_gate.enable | u_rdata_gate.enable
      |-> u_unit_gate.enable
  );

  addr_gate_closed_without_address : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    u_addr_gate.enable |-> aw_offered | ar_offered | ar_held_q
  );

  addr_gate_open_for_offer : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    aw_offered | ar_offered |-> u_addr_gate.enable
  );

  read_addr_gate_follows_offer : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    u_read_addr_gate.enable === ar_offered
  );

  wdata_gate_follows_offer : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    u_wdata_gate.enable === w_offered
  );

  rdata_gate_open_in_reset : assert property (
    @(posedge ctrl_clk) disable iff (scan_en)
    reset |-> u_rdata_gate.enable
  );

  rdata_gate_sets_rvalid : assert property (
    @(posedge ctrl_clk) disable iff (reset | scan_en)
    u_rdata_gate.enable & ~reset |=> s_axil_rvalid
  );

  rdata_gate_closed_without_rvalid : assert property (
    @(posedge ctrl_clk) disable iff (reset | scan_en)
    ~u_rdata_gate.enable & ~reset & ~s_axil_rvalid |=> ~s_axil_rvalid
  );

endmodule
