// Delay line that carries the sign bits and the abort marker in step with the matchers' labels.
module wpsm_sign_pipe
  import wpsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // ALLOTMENT
  input  logic                 alloc_valid,
  input  logic [SIGN_BITS-1:0] alloc_sign,
  input  logic                 alloc_abort,

  // SYSTEMATIC WORD
  output logic                 sw_valid,
  output logic [SIGN_BITS-1:0] sw_signs,
  output logic                 sw_abort,

  output logic                 busy
);

  // chunk register, SRAM read, label register
  localparam int STAGES = 3;

  logic [STAGES-1:0]    valid_q;
  logic [STAGES-1:0]    abort_q;
  logic [STAGES-1:0][SIGN_BITS-1:0] sign_out;
  logic [STAGES-1:0]    valid_in;
  logic [STAGES-1:0]    abort_in;
  logic [STAGES-1:0][SIGN_BITS-1:0] sign_in;

  // STAGE INPUTS
  assign valid_in = {valid_q[STAGES-2:0], alloc_valid};
  assign abort_in = {abort_q[STAGES-2:0], alloc_abort};

  // CLOCK GATES
  logic unit_clk;
  logic unit_enable;

  assign unit_enable = reset | alloc_valid | alloc_abort | (|valid_q) | (|abort_q);

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // VALIDS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_q <= '0;
      abort_q <= '0;
    end else begin
      valid_q <= valid_in;
      abort_q <= abort_in;
    end
  end

  // SIGN STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clk;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (valid_in[s]),
      .test_enable (scan_en),
      .clk_out     (stage_clk)
    );

    if (s == 0) begin : g_first
      assign sign_in[s] = alloc_sign;
    end else begin : g_later
      assign sign_in[s] = sign_out[s-1];
    end

    logic [SIGN_BITS-1:0] sign_q;

    always_ff @(posedge stage_clk) begin
      sign_q <= sign_in[s];
    end

    assign sign_out[s] = sign_q;
  end

  assign sw_valid = valid_q[STAGES-1];
  assign sw_signs = sign_out[STAGES-1];
  assign sw_abort = abort_q[STAGES-1];
  assign busy     = (|valid_q) | (|abort_q);

  // ASSERTIONS
  // coarse gate
  logic sign_pipe_active;

  assign sign_pipe_active = alloc_valid | alloc_abort | (|valid_q) | (|abort_q);

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | sign_pipe_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | sign_pipe_active |-> u_unit_gate.enable
  );

  // stage gates
  for (genvar s = 0; s < STAGES; s++) begin : g_stage_check
    logic stage_valid;   // valid of the stage ahead

    if (s == 0) begin : g_first
      assign stage_valid = alloc_valid;
    end else begin : g_later
      assign stage_valid = valid_q[s-1];
    end

    stage_gate_follows_valid : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_stage[s].u_gate.enable === stage_valid
    );

    stage_gate_under_unit_gate : assert property (
      @(posedge clk) disable iff (scan_en)
      g_stage[s].u_gate.enable |-> u_unit_gate.enable
    );
  end

  // busy
  busy_while_signs_held : assert property (
    @(posedge clk) disable iff (reset)
    (|valid_q) | (|abort_q) |-> busy
  );

endmodule
