// One transmit slice of the probabilistic-shaping mapper.
module witherite_psm
  import wpsm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ctrl_clk,
  input  logic                    ctrl_rst_n,

  input  logic [PAYLOAD_BITS-1:0] s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  output logic [SYMBOL_BITS-1:0]  sym_data,
  output logic                    sym_valid,

  input  logic [ADDR_BITS-1:0]    s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [DATA_BITS-1:0]    s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [ADDR_BITS-1:0]    s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [DATA_BITS-1:0]    s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,    // stitched after placement
  output logic [15:0]             scan_out
);

  // RESETS
  // Each synchronizer closes its ports before it resets the logic behind
  // them. The core waits eight edges, because the AXI4-Lite readies take the
  // core reset too and fall on ctrl_clk, at most six clk edges after the pin.
  logic core_port_open;
  logic core_reset;
  logic ctrl_port_open;
  logic ctrl_reset;
  logic core_open_on_ctrl;
  logic core_reset_on_ctrl;
  logic ctrl_reset_on_core;

  wpsm_reset_sync #(.DELAY(8)) u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .port_open (core_port_open),
    .reset     (core_reset)
  );

  wpsm_reset_sync #(.DELAY(1)) u_ctrl_reset_sync (
    .clk       (ctrl_clk),
    .arst_n    (ctrl_rst_n),
    .test_mode (test_mode),
    .port_open (ctrl_port_open),
    .reset     (ctrl_reset)
  );

  wpsm_reset_sync #(.DELAY(1)) u_core_reset_ctrl_sync (
    .clk       (ctrl_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .port_open (core_open_on_ctrl),
    .reset     (core_reset_on_ctrl)
  );

  logic ctrl_reset_core_caught;

  wpsm_reset_sync #(.DELAY(1)) u_ctrl_reset_core_sync (
    .clk       (clk),
    .arst_n    (ctrl_rst_n),
    .test_mode (test_mode),
    .port_open (),
    .reset     (ctrl_reset_core_caught)
  );

  // CORE VIEW OF THE CONTROL RESET
  // The core's view asserts at the 4th clk edge after ctrl_rst_n falls and
  // is held for eight more clk edges after its synchronizer releases it. The
  // control side takes its reset at the 4th ctrl_clk edge, the 8th clk edge,
  // and the last request toggle that it launched before then, or the edge
  // that its reset leaves on the toggle, reaches the command register by the
  // 11th clk edge. The core so drops every request launched before the
  // control side's reset acted, and sends no response for it, however short
  // the pulse and at whatever phase.
  localparam int CTRL_RESET_HOLD = 8;

  logic [CTRL_RESET_HOLD-1:0] ctrl_reset_hold_q;

  always_ff @(posedge clk) begin
    ctrl_reset_hold_q <= {ctrl_reset_hold_q[CTRL_RESET_HOLD-2:0], ctrl_reset_core_caught};
  end

  assign ctrl_reset_on_core = ctrl_reset_core_caught | (|ctrl_reset_hold_q);

  // MACRO ENABLES
  // Every macro enable is cut one edge after the core port closes, so that
  // from the 3rd clk edge after rst_n falls no macro takes an access, and at
  // power-up none sees an unknown enable from that edge on. The edge between
  // lets an access that the control registers started before the port
  // closed reach its macro.
  logic macro_open_q;

  always_ff @(posedge clk) begin
    macro_open_q <= core_port_open;
  end

  // CONFIGURATION AND TABLE ACCESS
  logic                          cfg_enable;
  logic [1:0]                    cfg_rate;
  logic [3:0]                    l1_we;
  logic [5:0]                    l1_addr;
  logic [7:0]                    l1_wdata;
  logic [7:0]                    l1_rdata [MATCHERS];
  logic                          lvl_we;
  logic [2:0]                    lvl_addr;
  logic [7:0]                    lvl_wdata;
  logic [7:0]                    lvl_rdata;
  logic [3:0]                    ram_ce;
  logic                          ram_we;
  logic [7:0]                    ram_addr;
  logic [63:0]                   ram_wdata;
  logic [63:0]                   ram_rdata [MATCHERS];
  logic                          front_busy;
  logic                          back_busy;
  logic                          frame_done;

  // CONTROL CROSSING
  logic                          req_toggle;
  logic [TAG_BITS-1:0]           req_tag;
  logic                          req_write;
  logic [ADDR_BITS-1:0]          req_addr;
  logic [DATA_BITS-1:0]          req_wdata;
  logic                          req_wstrb_full;
  logic                          resp_toggle;
  logic [TAG_BITS-1:0]           resp_tag;
  logic                          resp_error;
  logic [DATA_BITS-1:0]          resp_rdata;

  wpsm_axil_slave u_axil (
    .ctrl_clk         (ctrl_clk),
    .reset            (ctrl_reset),
    .port_enable      (ctrl_port_open & core_open_on_ctrl),
    .core_in_reset    (core_reset_on_ctrl),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .req_toggle_q     (req_toggle),
    .req_tag_q        (req_tag),
    .req_write_q      (req_write),
    .req_addr_q       (req_addr),
    .req_wdata_q      (req_wdata),
    .req_wstrb_full_q (req_wstrb_full),
    .resp_toggle      (resp_toggle),
    .resp_tag         (resp_tag),
    .resp_error       (resp_error),
    .resp_rdata       (resp_rdata)
  );

  wpsm_csr u_csr (
    .clk            (clk),
    .reset          (core_reset),
    .ctrl_in_reset  (ctrl_reset_on_core),
    .port_open      (core_port_open),
    .scan_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_tag        (req_tag),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb_full (req_wstrb_full),
    .resp_toggle_q  (resp_toggle),
    .resp_tag_q     (resp_tag),
    .resp_error_q   (resp_error),
    .resp_rdata_q   (resp_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_rate       (cfg_rate),
    .l1_we          (l1_we),
    .l1_addr        (l1_addr),
    .l1_wdata       (l1_wdata),
    .l1_rdata_0     (l1_rdata[0]),
    .l1_rdata_1     (l1_rdata[1]),
    .l1_rdata_2     (l1_rdata[2]),
    .l1_rdata_3     (l1_rdata[3]),
    .lvl_we         (lvl_we),
    .lvl_addr       (lvl_addr),
    .lvl_wdata      (lvl_wdata),
    .lvl_rdata      (lvl_rdata),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_rdata_0    (ram_rdata[0]),
    .ram_rdata_1    (ram_rdata[1]),
    .ram_rdata_2    (ram_rdata[2]),
    .ram_rdata_3    (ram_rdata[3]),
    .front_busy     (front_busy),
    .back_busy      (back_busy),
    .frame_done     (frame_done)
  );

  // INGRESS AND GEARBOX
  logic                          word_valid;
  logic [PAYLOAD_BITS-1:0]       word_data;
  logic                          room_if_idle;
  logic                          room_if_accept;
  logic                          ingress_busy;
  logic                          gearbox_busy;
  logic                          alloc_valid;
  logic [MATCHERS*CHUNK_MAX-1:0] alloc_chunk;
  logic [SIGN_BITS-1:0]          alloc_sign;
  logic                          alloc_abort;

  wpsm_ingress u_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .port_open      (core_port_open),
    .cfg_enable     (cfg_enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .room_if_idle   (room_if_idle),
    .room_if_accept (room_if_accept),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .busy           (ingress_busy)
  );

  wpsm_gearbox u_gearbox (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_rate       (cfg_rate),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .room_if_idle   (room_if_idle),
    .room_if_accept (room_if_accept),
    .alloc_valid    (alloc_valid),
    .alloc_chunk    (alloc_chunk),
    .alloc_sign     (alloc_sign),
    .alloc_abort    (alloc_abort),
    .busy           (gearbox_busy)
  );

  // MATCHERS
  logic [MATCHERS-1:0]           matcher_busy;
  logic [MATCHERS*LABEL_BITS-1:0] sw_labels;

  for (genvar j = 0; j < MATCHERS; j++) begin : g_matcher
    wpsm_matcher u_matcher (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .macro_open  (macro_open_q),
      .cfg_rate    (cfg_rate),
      .alloc_valid (alloc_valid),
      .alloc_chunk (alloc_chunk[j*CHUNK_MAX +: CHUNK_MAX]),
      .label_valid (),
      .label_data  (sw_labels[j*LABEL_BITS +: LABEL_BITS]),
      .l1_we       (l1_we[j]),
      .l1_addr     (l1_addr),
      .l1_wdata    (l1_wdata),
      .l1_rdata    (l1_rdata[j]),
      .ram_ce      (ram_ce[j]),
      .ram_we      (ram_we),
      .ram_addr    (ram_addr),
      .ram_wdata   (ram_wdata),
      .ram_rdata   (ram_rdata[j]),
      .busy        (matcher_busy[j])
    );
  end

  // SIGN PIPE
  logic                          sw_valid;
  logic [SIGN_BITS-1:0]          sw_signs;
  logic                          sw_abort;
  logic                          sign_pipe_busy;

  wpsm_sign_pipe u_sign_pipe (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_sign  (alloc_sign),
    .alloc_abort (alloc_abort),
    .sw_valid    (sw_valid),
    .sw_signs    (sw_signs),
    .sw_abort    (sw_abort),
    .busy        (sign_pipe_busy)
  );

  assign front_busy = ingress_busy | gearbox_busy | (|matcher_busy) | sign_pipe_busy;


  // SYSTEMATIC BUFFER, PARITY ENCODER AND MAPPER
  logic                          word_valid_back;
  logic                          word_first;
  logic                          word_last;
  logic                          word_abort;
  logic [SYS_BITS-1:0]           word_data_back;
  logic                          read_valid;
  logic [5:0]                    read_index;
  logic                          fetch_valid;
  logic [5:0]                    fetch_index;
  logic [63:0]                   fetch_labels;
  logic [31:0]                   fetch_signs;
  logic [31:0]                   parity_signs;
  logic                          sysbuf_busy;
  logic                          parity_busy;
  logic                          mapper_busy;

  wpsm_sysbuf u_sysbuf (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .macro_open   (macro_open_q),
    .sw_valid     (sw_valid),
    .sw_labels    (sw_labels),
    .sw_signs     (sw_signs),
    .sw_abort     (sw_abort),
    .word_valid   (word_valid_back),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_abort   (word_abort),
    .word_data    (word_data_back),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .fetch_valid  (fetch_valid),
    .fetch_index  (fetch_index),
    .fetch_labels (fetch_labels),
    .fetch_signs  (fetch_signs),
    .busy         (sysbuf_busy)
  );

  wpsm_parity u_parity (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .word_valid   (word_valid_back),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_abort   (word_abort),
    .word_data    (word_data_back),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .parity_signs (parity_signs),
    .busy         (parity_busy)
  );

  wpsm_mapper u_mapper (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .port_open    (core_port_open),
    .fetch_valid  (fetch_valid),
    .fetch_index  (fetch_index),
    .fetch_labels (fetch_labels),
    .fetch_signs  (fetch_signs),
    .parity_signs (parity_signs),
    .lvl_we       (lvl_we),
    .lvl_addr     (lvl_addr),
    .lvl_wdata    (lvl_wdata),
    .lvl_rdata    (lvl_rdata),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .frame_done   (frame_done),
    .busy         (mapper_busy)
  );

  assign back_busy = sysbuf_busy | parity_busy | mapper_busy;

  // RESET ORDER
  // No port takes a transfer while the logic behind it is in reset.
  property stream_closed_in_reset;
    @(posedge clk) disable iff (test_mode)
      core_reset |-> ~s_axis_tready;
  endproperty

  property control_closed_in_core_reset;
    @(posedge clk) disable iff (test_mode)
      core_reset |-> ~(s_axil_awready | s_axil_wready | s_axil_arready);
  endproperty

  // The core drops every request that the control side launched before its
  // reset acted: its view of the control reset covers the control side's
  // reset and the three clk edges after it, by which the edge that the reset
  // leaves on the request toggle has reached the command register.
  property core_holds_ctrl_reset;
    @(posedge clk) disable iff (test_mode)
      ctrl_reset | $past(ctrl_reset) | $past(ctrl_reset, 2) | $past(ctrl_reset, 3) |-> ctrl_reset_on_core;
  endproperty

  property control_closed_in_ctrl_reset;
    @(posedge ctrl_clk) disable iff (test_mode)
      ctrl_reset | core_reset_on_ctrl |-> ~(s_axil_awready | s_axil_wready | s_axil_arready);
  endproperty

  assert property (stream_closed_in_reset);
  assert property (control_closed_in_core_reset);
  assert property (control_closed_in_ctrl_reset);
  assert property (core_holds_ctrl_reset);

  // SCAN
  assign scan_out = '0;

  // ASSERTIONS
  // The control registers see the OR of the units' busy outputs.
  front_busy_is_or_of_units : assert property (
    @(posedge clk)
    front_busy === (ingress_busy | gearbox_busy | (|matcher_busy) | sign_pipe_busy)
  );

  back_busy_is_or_of_units : assert property (
    @(posedge clk)
    back_busy === (sysbuf_busy | parity_busy | mapper_busy)
  );

endmodule
