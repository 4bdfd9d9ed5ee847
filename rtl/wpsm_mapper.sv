// Mapper that pairs labels with signs and drives each lane's level from the level table.
module wpsm_mapper
  import wpsm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   port_open,     // low from the 2nd clk edge after rst_n falls

  // FETCHED WORD
  input  logic                   fetch_valid,
  input  logic [5:0]             fetch_index,   // symbol word
  input  logic [2*LANES-1:0]     fetch_labels,
  input  logic [LANES-1:0]       fetch_signs,   // uniform signs, words 32 to 63
  input  logic [LANES-1:0]       parity_signs,  // parity signs, words 0 to 31

  // SYMBOLS
  output logic                   sym_valid,
  output logic [SYMBOL_BITS-1:0] sym_data,
  output logic                   frame_done,

  // LEVEL TABLE
  input  logic                   lvl_we,
  input  logic [2:0]             lvl_addr,
  input  logic [7:0]             lvl_wdata,
  output logic [7:0]             lvl_rdata,

  output logic                   busy
);

  localparam int GROUP_BITS   = 64;
  localparam int GROUPS       = SYMBOL_BITS / GROUP_BITS;
  localparam int LEVELS       = 8;

  // CONTROL
  logic map_valid_q;
  logic map_last_q;
  logic sym_valid_q;
  logic frame_done_q;

  // CLOCK GATES
  logic unit_clk;
  logic unit_enable;
  logic label_clk;
  logic sign_clk;

  // Open while the port is closed too, so that sym_valid falls at the 3rd
  // edge of a core reset, and is known from that edge at power-up.
  assign unit_enable = reset | ~port_open | fetch_valid | map_valid_q | sym_valid_q | lvl_we;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      map_valid_q  <= 1'b0;
      map_last_q   <= 1'b0;
      sym_valid_q  <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      map_valid_q  <= fetch_valid;
      map_last_q   <= fetch_valid & (fetch_index == 6'd63);
      sym_valid_q  <= map_valid_q & port_open;
      frame_done_q <= map_valid_q & map_last_q & port_open;
    end
  end

  // MAPPER INPUT REGISTER
  logic [2*LANES-1:0] map_labels_q;
  logic [LANES-1:0]   map_signs_q;

  wpsm_clock_gate u_label_gate (
    .clk_in      (unit_clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .clk_out     (label_clk)
  );

  wpsm_clock_gate u_sign_gate (
    .clk_in      (unit_clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .clk_out     (sign_clk)
  );

  always_ff @(posedge label_clk) begin
    map_labels_q <= fetch_labels;
  end

  always_ff @(posedge sign_clk) begin
    map_signs_q <= fetch_index[5] ? fetch_signs : parity_signs;
  end

  // LEVEL TABLE
  logic [7:0] level [LEVELS];

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    logic       entry_clk;
    logic [7:0] level_q;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (lvl_we & (lvl_addr == 3'(i))),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      level_q <= lvl_wdata;
    end

    assign level[i] = level_q;
  end

  assign lvl_rdata = level[lvl_addr];

  // LEVEL LOOKUP
  // Lane l drives LEVEL[{sign, label}].
  logic [SYMBOL_BITS-1:0] symbols;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      symbols[8*l +: 8] = level[{map_signs_q[l], map_labels_q[2*l +: 2]}];
    end
  end

  // OUTPUT REGISTER
  // Closed once a core reset has closed the port, because sym_valid falls at
  // the next edge and sym_data must not change without it. From the 4th edge
  // the macros take no access, so no later word could be right.
  logic output_load;

  assign output_load = map_valid_q & ~reset & port_open;

  for (genvar g = 0; g < GROUPS; g++) begin : g_output
    logic                  group_clk;
    logic [GROUP_BITS-1:0] sym_data_q;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      sym_data_q <= symbols[GROUP_BITS*g +: GROUP_BITS];
    end

    // The port reads zeros in every cycle in which sym_valid is low, so the
    // held word is masked by sym_valid's own register. A register that loads
    // zeros instead cannot hold the rule from an arbitrary power-up state,
    // where sym_valid_q may start low with a nonzero word.
    assign sym_data[GROUP_BITS*g +: GROUP_BITS] = sym_data_q & {GROUP_BITS{sym_valid_q}};
  end

  assign sym_valid  = sym_valid_q;
  assign frame_done = frame_done_q;
  assign busy       = map_valid_q | sym_valid_q;

  // ASSERTIONS
  // The coarse gate is also open while the core port is closed.
  logic mapper_active;

  assign mapper_active = fetch_valid | map_valid_q | sym_valid_q | lvl_we;

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | ~port_open | mapper_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | ~port_open | mapper_active |-> u_unit_gate.enable
  );

  // input register gates
  label_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_label_gate.enable === fetch_valid
  );

  sign_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_sign_gate.enable === fetch_valid
  );

  input_gates_under_unit_gate : assert property (
    @(posedge clk) disable iff (scan_en)
    u_label_gate.enable | u_sign_gate.enable |-> u_unit_gate.enable
  );

  // level table gates
  for (genvar i = 0; i < LEVELS; i++) begin : g_level_check
    level_gate_follows_strobe : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_level[i].u_gate.enable === (lvl_we & (lvl_addr == 3'(i)))
    );

    level_gate_under_unit_gate : assert property (
      @(posedge clk) disable iff (scan_en)
      g_level[i].u_gate.enable |-> u_unit_gate.enable
    );

    level_held_without_strobe : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      ~lvl_we |=> $stable(level[i])
    );
  end

  // output register gates
  // The output register loads with a mapped word while the port is open, and
  // never once a core reset has closed the port.
  for (genvar g = 0; g < GROUPS; g++) begin : g_output_check
    output_gate_follows_valid : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_output[g].u_gate.enable === (map_valid_q & port_open)
    );

    output_gate_closed_with_port : assert property (
      @(posedge clk) disable iff (scan_en)
      reset | ~port_open |-> ~g_output[g].u_gate.enable
    );

    output_gate_under_unit_gate : assert property (
      @(posedge clk) disable iff (scan_en)
      g_output[g].u_gate.enable |-> u_unit_gate.enable
    );

    word_passes_while_valid : assert property (
      @(posedge clk) disable iff (scan_en)
      sym_valid |-> sym_data[GROUP_BITS*g +: GROUP_BITS] == g_output[g].sym_data_q
    );
  end

  // operands
  inputs_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~fetch_valid |=> $stable({map_labels_q, map_signs_q})
  );

  // symbol port
  // The port reads zeros whenever sym_valid is low, from the edge at which it
  // falls, at power-up as well.
  sym_data_zero_without_valid : assert property (
    @(posedge clk) disable iff (scan_en)
    ~sym_valid |-> sym_data == '0
  );

  // busy
  busy_while_words_held : assert property (
    @(posedge clk) disable iff (reset)
    map_valid_q | sym_valid_q |-> busy
  );

endmodule
