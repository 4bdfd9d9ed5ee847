// Distribution matcher: two-level lookup of one chunk into eight amplitude labels.
module wpsm_matcher
  import wpsm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  macro_open,   // low from the 3rd clk edge after rst_n falls
  input  logic [1:0]            cfg_rate,

  // ALLOTMENT
  input  logic                  alloc_valid,
  input  logic [CHUNK_MAX-1:0]  alloc_chunk,

  // LABELS
  output logic                  label_valid,
  output logic [LABEL_BITS-1:0] label_data,

  // LEVEL-1 TABLE ACCESS
  input  logic                  l1_we,
  input  logic [5:0]            l1_addr,
  input  logic [7:0]            l1_wdata,
  output logic [7:0]            l1_rdata,

  // SRAM ACCESS
  input  logic                  ram_ce,
  input  logic                  ram_we,
  input  logic [7:0]            ram_addr,
  input  logic [63:0]           ram_wdata,
  output logic [63:0]           ram_rdata,

  output logic                  busy
);

  localparam int ENTRIES     = 64;
  localparam int ENTRY_BITS  = 8;
  localparam int FIELD_BITS  = 8;
  localparam int HALF_LABELS = LABEL_BITS / 2;

  logic                  lookup_valid_q;
  logic                  select_valid_q;
  logic                  label_valid_q;
  logic [CHUNK_MAX-1:0]  chunk_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [LABEL_BITS-1:0] label_q;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] level1_table;

  // CLOCK GATES
  logic unit_clk;
  logic chunk_clk;
  logic entry_clk;
  logic label_clk;
  logic table_clk;
  logic unit_enable;

  assign unit_enable = reset | alloc_valid | lookup_valid_q | select_valid_q | label_valid_q | l1_we;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  wpsm_clock_gate u_chunk_gate (
    .clk_in      (unit_clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .clk_out     (chunk_clk)
  );

  wpsm_clock_gate u_entry_gate (
    .clk_in      (unit_clk),
    .enable      (lookup_valid_q),
    .test_enable (scan_en),
    .clk_out     (entry_clk)
  );

  wpsm_clock_gate u_label_gate (
    .clk_in      (unit_clk),
    .enable      (select_valid_q),
    .test_enable (scan_en),
    .clk_out     (label_clk)
  );

  wpsm_clock_gate u_table_gate (
    .clk_in      (unit_clk),
    .enable      (l1_we),
    .test_enable (scan_en),
    .clk_out     (table_clk)
  );

  // VALIDS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      label_valid_q  <= 1'b0;
    end else begin
      lookup_valid_q <= alloc_valid;
      select_valid_q <= lookup_valid_q;
      label_valid_q  <= select_valid_q;
    end
  end

  // CHUNK REGISTER
  always_ff @(posedge chunk_clk) begin
    chunk_q <= alloc_chunk;
  end

  // LEVEL-1 TABLE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_write_clk;

    wpsm_clock_gate u_gate (
      .clk_in      (table_clk),
      .enable      (l1_we & (l1_addr == 6'(e))),
      .test_enable (scan_en),
      .clk_out     (entry_write_clk)
    );

    logic [ENTRY_BITS-1:0] level1_q;

    always_ff @(posedge entry_write_clk) begin
      level1_q <= l1_wdata;
    end

    assign level1_table[e] = level1_q;
  end

  // One read port serves the lookup and the control read, which only comes
  // while the slice is idle and no lookup is in flight.
  logic [5:0]            level1_index;
  logic [ENTRY_BITS-1:0] level1_entry;

  assign level1_index = lookup_valid_q ? chunk_q[CHUNK_MAX-1:8] : l1_addr;
  assign level1_entry = level1_table[level1_index];
  assign l1_rdata     = level1_entry;

  always_ff @(posedge entry_clk) begin
    entry_q <= level1_entry;
  end

  // SRAM
  logic [63:0] ram_word;

  wpsm_ram_256x64 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .ce         (lookup_valid_q | ram_ce),
    .we         (ram_ce & ram_we),
    .addr       (lookup_valid_q ? chunk_q[7:0] : ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_word)
  );

  assign ram_rdata = ram_word;

  // FIELD SELECT
  logic [2:0]             select_a;
  logic [2:0]             select_b;
  logic                   reverse_a;
  logic                   reverse_b;
  logic [FIELD_BITS-1:0]  field_a;
  logic [FIELD_BITS-1:0]  field_b;
  logic [HALF_LABELS-1:0] labels_a;
  logic [HALF_LABELS-1:0] labels_b;

  assign select_a  = entry_q[7:5];
  assign reverse_a = entry_q[4];
  assign select_b  = entry_q[3:1];
  assign reverse_b = entry_q[0];

  assign field_a = ram_word[select_a*FIELD_BITS +: FIELD_BITS];
  assign field_b = ram_word[select_b*FIELD_BITS +: FIELD_BITS];

  assign labels_a = reverse_a ? {field_a[1:0], field_a[3:2], field_a[5:4], field_a[7:6]} : field_a;
  assign labels_b = reverse_b ? {field_b[1:0], field_b[3:2], field_b[5:4], field_b[7:6]} : field_b;

  // LABEL REGISTER
  always_ff @(posedge label_clk) begin
    label_q <= {labels_b, labels_a};
  end

  assign label_valid = label_valid_q;
  assign label_data  = label_q;
  assign busy        = lookup_valid_q | select_valid_q | label_valid_q;

  // CHECKS
  logic [3:0] chunk_bits;

  assign chunk_bits = 4'd11 + {2'd0, cfg_rate};

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ram_ce && lookup_valid_q));
      assert (!(l1_we && lookup_valid_q));
      assert (!alloc_valid || ((alloc_chunk >> chunk_bits) == '0));
    end
  end

  // ASSERTIONS
  // coarse gate
  logic matcher_active;

  assign matcher_active = alloc_valid | lookup_valid_q | select_valid_q | label_valid_q | l1_we;

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | matcher_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | matcher_active |-> u_unit_gate.enable
  );

  fine_gates_under_unit_gate : assert property (
    @(posedge clk) disable iff (scan_en)
    u_chunk_gate.enable | u_entry_gate.enable | u_label_gate.enable | u_table_gate.enable
      |-> u_unit_gate.enable
  );

  // stage gates
  chunk_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_chunk_gate.enable === alloc_valid
  );

  entry_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_entry_gate.enable === lookup_valid_q
  );

  label_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_label_gate.enable === select_valid_q
  );

  // table gates
  table_gate_follows_strobe : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_table_gate.enable === l1_we
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    entry_write_gate_follows_strobe : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_entry[e].u_gate.enable === (l1_we & (l1_addr == 6'(e)))
    );
  end

  // macro gate
  // One read a lookup and the control accesses, all cut by macro_open.
  macro_gate_follows_access : assert property (
    @(posedge clk) disable iff (scan_en)
    u_ram.u_clock_gate.enable === ((lookup_valid_q | ram_ce) & macro_open)
  );

  // operands
  chunk_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~alloc_valid |=> $stable(chunk_q)
  );

  entry_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~lookup_valid_q |=> $stable(entry_q)
  );

  labels_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~select_valid_q |=> $stable(label_q)
  );

  table_held_without_strobe : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~l1_we |=> $stable(level1_table)
  );

  // busy
  busy_while_lookup_held : assert property (
    @(posedge clk) disable iff (reset)
    lookup_valid_q | select_valid_q | label_valid_q |-> busy
  );

endmodule
