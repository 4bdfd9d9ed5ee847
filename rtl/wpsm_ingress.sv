// Payload input register with a ready flop that the gearbox's room decides.
module wpsm_ingress
  import wpsm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    port_open,        // low from the 2nd edge after rst_n falls
  input  logic                    cfg_enable,

  // PAYLOAD PORT
  input  logic [PAYLOAD_BITS-1:0] s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // GEARBOX
  input  logic                    room_if_idle,     // room for a word next cycle if none is accepted now
  input  logic                    room_if_accept,   // the same if a word is accepted now
  output logic                    word_valid,
  output logic [PAYLOAD_BITS-1:0] word_data,

  output logic                    busy
);

  localparam int GROUP_BITS = PAYLOAD_BITS / 2;

  logic                    tready_q;
  logic                    word_valid_q;
  logic [PAYLOAD_BITS-1:0] word_q;
  logic                    accept;
  logic                    unit_clk;

  // HANDSHAKE
  assign s_axis_tready = tready_q;
  assign accept        = s_axis_tvalid & s_axis_tready;

  // The gearbox takes every word the cycle after its handshake, because the
  // ready flop is set from the gearbox's room two cycles ahead. No skid
  // register is needed behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      tready_q     <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      tready_q     <= port_open & cfg_enable & (accept ? room_if_accept : room_if_idle);
      word_valid_q <= accept;
    end
  end

  // CLOCK GATES
  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (s_axis_tvalid),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // WORD REGISTER
  for (genvar g = 0; g < 2; g++) begin : g_word
    logic group_clk;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (accept),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      word_q[g*GROUP_BITS +: GROUP_BITS] <= s_axis_tdata[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  assign word_valid = word_valid_q;
  assign word_data  = word_q;
  assign busy       = word_valid_q;

  // ASSERTIONS
  // The interface gates take the port's valid and the registered ready.
  // coarse gate
  unit_gate_closed_without_valid : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> s_axis_tvalid
  );

  // word register gates
  for (genvar g = 0; g < 2; g++) begin : g_word_check
    word_gate_follows_handshake : assert property (
      @(posedge clk) disable iff (scan_en)
      g_word[g].u_gate.enable === (s_axis_tvalid & s_axis_tready)
    );

    word_gate_under_unit_gate : assert property (
      @(posedge clk) disable iff (scan_en)
      g_word[g].u_gate.enable |-> u_unit_gate.enable
    );
  end

  // busy
  busy_while_word_held : assert property (
    @(posedge clk) disable iff (reset)
    word_valid_q |-> busy
  );

endmodule
