// Single-port label and sign banks of the systematic buffer, one of each for every frame slot.
module wpsm_sysbanks
  import wpsm_pkg::*;
(
  input  logic                             clk,          // unit clock of the systematic buffer
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             macro_open,   // low from the 3rd clk edge after rst_n falls

  // WRITE
  input  logic                             write,        // systematic word written at the next edge
  input  logic                             write_slot,
  input  logic [5:0]                       write_index,
  input  logic [MATCHERS*LABEL_BITS-1:0]   write_labels,
  input  logic [SIGN_BITS-1:0]             write_signs,

  // READ
  input  logic                             read,         // symbol word read at the next edge
  input  logic                             read_slot,
  input  logic [5:0]                       read_count,

  // READ DATA
  output logic [MATCHERS*LABEL_BITS-1:0]   fetch_labels,
  output logic [LANES-1:0]                 fetch_signs   // uniform signs, second half of the frame
);

  localparam int LABEL_WIDTH = MATCHERS * LABEL_BITS;

  logic [1:0]                  label_write;   // by slot
  logic [1:0]                  label_read;
  logic [1:0]                  sign_write;
  logic [1:0]                  sign_read;
  logic                        stage_load;
  logic [6:0]                  label_write_addr;
  logic [6:0]                  label_read_addr;
  logic [1:0][LABEL_WIDTH-1:0] label_rdata;
  logic [1:0][45:0]            sign_rdata;
  logic [SIGN_BITS-1:0]        sign_stage_q;
  logic                        fetch_slot_q;  // slot of the read data

  // BANK ENABLES
  // A bank is never written and read in one cycle. That holds only because the
  // reader starts on the edge after a frame's last write (L = 1), and so
  // leaves the slot one edge before the frame after next can write it.
  assign label_write = {write & write_slot, write & ~write_slot};
  assign label_read  = {read & read_slot, read & ~read_slot};

  // Sign row r holds words 2r and 2r+1, is written with the odd word and is
  // read once, for symbol word 32+r.
  assign sign_write = label_write & {2{write_index[0]}};
  assign sign_read  = label_read & {2{read_count[5]}};
  assign stage_load = write & ~write_index[0];

  // LABEL BANKS
  // Row t holds the labels of word t, read in the transposed order.
  assign label_write_addr = {1'b0, write_index};
  assign label_read_addr  = {1'b0, read_count[2:0], read_count[5:3]};

  wpsm_ram_128x64 u_label_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .ce         (label_write[0] | label_read[0]),
    .we         (label_write[0]),
    .addr       (label_write[0] ? label_write_addr : label_read_addr),
    .wdata      (write_labels),
    .rdata      (label_rdata[0])
  );

  wpsm_ram_128x64 u_label_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .ce         (label_write[1] | label_read[1]),
    .we         (label_write[1]),
    .addr       (label_write[1] ? label_write_addr : label_read_addr),
    .wdata      (write_labels),
    .rdata      (label_rdata[1])
  );

  // SIGN STAGING
  logic stage_clk;

  wpsm_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (reset | stage_load),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      sign_stage_q <= '0;
    end else begin
      sign_stage_q <= write_signs;
    end
  end

  // SIGN BANKS
  // Row r holds the signs of word 2r in bits 15:0 and of word 2r+1 in bits 31:16.
  wpsm_ram_32x46 u_sign_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .ce         (sign_write[0] | sign_read[0]),
    .we         (sign_write[0]),
    .addr       (sign_write[0] ? write_index[5:1] : read_count[4:0]),
    .wdata      ({14'd0, write_signs, sign_stage_q}),
    .rdata      (sign_rdata[0])
  );

  wpsm_ram_32x46 u_sign_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .ce         (sign_write[1] | sign_read[1]),
    .we         (sign_write[1]),
    .addr       (sign_write[1] ? write_index[5:1] : read_count[4:0]),
    .wdata      ({14'd0, write_signs, sign_stage_q}),
    .rdata      (sign_rdata[1])
  );

  // READ DATA
  // The slot is registered with the read, so that a write into the other slot
  // never selects the data.
  always_ff @(posedge clk) begin
    if (read) begin
      fetch_slot_q <= read_slot;
    end
  end

  assign fetch_labels = label_rdata[fetch_slot_q];
  assign fetch_signs  = sign_rdata[fetch_slot_q][LANES-1:0];

  // ASSERTIONS
  // single port
  label_bank_read_and_write_apart : assert property (
    @(posedge clk) disable iff (reset)
    write |-> ~|(label_write & label_read)
  );

  sign_bank_read_and_write_apart : assert property (
    @(posedge clk) disable iff (reset)
    write |-> ~|(sign_write & sign_read)
  );

  // bank gates
  label_bank0_gate_follows_access : assert property (
    @(posedge clk) disable iff (scan_en)
    u_label_bank0.u_clock_gate.enable === ((write & ~write_slot | read & ~read_slot) & macro_open)
  );

  label_bank1_gate_follows_access : assert property (
    @(posedge clk) disable iff (scan_en)
    u_label_bank1.u_clock_gate.enable === ((write & write_slot | read & read_slot) & macro_open)
  );

  sign_bank0_gate_follows_access : assert property (
    @(posedge clk) disable iff (scan_en)
    u_sign_bank0.u_clock_gate.enable
      === ((write & ~write_slot & write_index[0] | read & ~read_slot & read_count[5]) & macro_open)
  );

  sign_bank1_gate_follows_access : assert property (
    @(posedge clk) disable iff (scan_en)
    u_sign_bank1.u_clock_gate.enable
      === ((write & write_slot & write_index[0] | read & read_slot & read_count[5]) & macro_open)
  );

  // staging
  // The row of the staged signs is kept for the check alone.
  logic [4:0] stage_row_q;

  always_ff @(posedge stage_clk) begin
    stage_row_q <= write_index[5:1];
  end

  stage_gate_follows_even_write : assert property (
    @(posedge clk) disable iff (scan_en)
    u_stage_gate.enable === (reset | write & ~write_index[0])
  );

  sign_stage_loaded_before_pair : assert property (
    @(posedge clk) disable iff (reset)
    |sign_write |-> stage_row_q == write_index[5:1]
  );

  sign_stage_emptied_by_reset : assert property (
    @(posedge clk) disable iff (scan_en)
    reset |=> sign_stage_q == '0
  );

endmodule
