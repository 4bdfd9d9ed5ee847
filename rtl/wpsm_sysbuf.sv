// Systematic buffer that writes each frame's words in arrival order and reads them back interleaved.
module wpsm_sysbuf
  import wpsm_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             macro_open,   // low from the 3rd clk edge after rst_n falls

  // SYSTEMATIC WORD
  input  logic                             sw_valid,
  input  logic [MATCHERS*LABEL_BITS-1:0]   sw_labels,
  input  logic [SIGN_BITS-1:0]             sw_signs,
  input  logic                             sw_abort,

  // TO THE PARITY ENCODER
  output logic                             word_valid,
  output logic                             word_first,
  output logic                             word_last,
  output logic                             word_abort,
  output logic [SYS_BITS-1:0]              word_data,

  // READER
  output logic                             read_valid,
  output logic [5:0]                       read_index,       // symbol word read at the next edge

  // TO THE MAPPER
  output logic                             fetch_valid,
  output logic [5:0]                       fetch_index,      // symbol word
  output logic [MATCHERS*LABEL_BITS-1:0]   fetch_labels,
  output logic [LANES-1:0]                 fetch_signs,      // uniform signs, second half of the frame

  output logic                             busy
);

  localparam int LABEL_WIDTH = MATCHERS * LABEL_BITS;
  localparam int INDEX_BITS  = $clog2(FRAME_WORDS);
  localparam logic [INDEX_BITS-1:0] LAST_WORD = INDEX_BITS'(FRAME_WORDS - 1);

  // WRITER
  logic [INDEX_BITS-1:0]  count_q;
  logic                   slot_q;
  logic                   word_valid_q;
  logic                   word_abort_q;
  logic [LABEL_WIDTH-1:0] word_labels_q;
  logic [SIGN_BITS-1:0]   word_signs_q;
  logic [INDEX_BITS-1:0]  word_index_q;
  logic                   word_slot_q;
  logic                   word_first_q;
  logic                   word_last_q;
  logic                   frame_written;

  // READER
  logic                   read_active_q;
  logic [INDEX_BITS-1:0]  read_count_q;    // symbol word read at the next edge
  logic                   read_slot_q;
  logic                   fetch_valid_q;
  logic [INDEX_BITS-1:0]  fetch_index_q;
  logic                   buffer_write;
  logic                   label_read;
`ifndef WPSM_MEMORY_1P
  logic                   sign_read;
  logic [63:0]            sign_rdata;
`endif

  // CLOCK GATES
  logic unit_clk;
  logic unit_enable;
  logic word_clk;
  logic label_clk;

  assign unit_enable = reset | sw_valid | sw_abort | word_valid_q | word_abort_q | read_active_q | fetch_valid_q;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  wpsm_clock_gate u_label_gate (
    .clk_in      (unit_clk),
    .enable      (sw_valid),
    .test_enable (scan_en),
    .clk_out     (label_clk)
  );

  wpsm_clock_gate u_word_gate (
    .clk_in      (unit_clk),
    .enable      (sw_valid),
    .test_enable (scan_en),
    .clk_out     (word_clk)
  );

  // WORD COUNT AND SLOT
  // An abort voids the partial frame: the count restarts and the slot is reused.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      count_q      <= '0;
      slot_q       <= 1'b0;
      word_valid_q <= 1'b0;
      word_abort_q <= 1'b0;
    end else begin
      word_valid_q <= sw_valid;
      word_abort_q <= sw_abort;
      if (sw_abort) begin
        count_q <= '0;
      end else if (sw_valid) begin
        count_q <= count_q + 1'b1;
      end
      if (sw_valid && count_q == LAST_WORD) begin
        slot_q <= ~slot_q;
      end
    end
  end

  // SYSTEMATIC WORD REGISTER
  always_ff @(posedge label_clk) begin
    word_labels_q <= sw_labels;
  end

  always_ff @(posedge word_clk) begin
    word_signs_q <= sw_signs;
    word_index_q <= count_q;
    word_slot_q  <= slot_q;
    word_first_q <= count_q == '0;
    word_last_q  <= count_q == LAST_WORD;
  end

  assign frame_written = word_valid_q & word_last_q;

  // BUFFER PORT ENABLES
  // The macro clocks stay off in reset, so that the first edge of a reset sees no enable that is still unknown.
  assign buffer_write = word_valid_q & ~reset;
  assign label_read   = read_active_q & ~reset;
`ifdef WPSM_MEMORY_1P

  // SYSTEMATIC BANKS
  wpsm_sysbanks u_banks (
    .clk          (unit_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .macro_open   (macro_open),
    .write        (buffer_write),
    .write_slot   (word_slot_q),
    .write_index  (word_index_q),
    .write_labels (word_labels_q),
    .write_signs  (word_signs_q),
    .read         (label_read),
    .read_slot    (read_slot_q),
    .read_count   (read_count_q),
    .fetch_labels (fetch_labels),
    .fetch_signs  (fetch_signs)
  );
`else

  // Each sign row serves two symbol words and is read once, for the first of them.
  assign sign_read    = label_read & read_count_q[5] & ~read_count_q[0];

  // LABEL BUFFER
  // Row {slot, t} holds the labels of word t.
  wpsm_regfile_128x64 u_label_buffer (
    .clk        (unit_clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .wen        (buffer_write),
    .waddr      ({word_slot_q, word_index_q}),
    .wdata      (word_labels_q),
    .wmask      ('1),
    .ren        (label_read),
    .raddr      ({read_slot_q, read_count_q[2:0], read_count_q[5:3]}),
    .rdata      (fetch_labels)
  );

  // SIGN BUFFER
  // Row {slot, t/4} holds the signs of words 4(t/4) to 4(t/4)+3, word t in bits [16(t%4)+15:16(t%4)].
  logic [63:0] sign_wmask;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sign_wmask[16*w +: 16] = {16{word_index_q[1:0] == 2'(w)}};
    end
  end

  wpsm_regfile_128x64 u_sign_buffer (
    .clk        (unit_clk),
    .scan_en    (scan_en),
    .macro_open (macro_open),
    .wen        (buffer_write),
    .waddr      ({word_slot_q, 2'b00, word_index_q[5:2]}),
    .wdata      ({4{word_signs_q}}),
    .wmask      (sign_wmask),
    .ren        (sign_read),
    .raddr      ({read_slot_q, 2'b00, read_count_q[4:1]}),
    .rdata      (sign_rdata)
  );
`endif

  // INTERLEAVED READER
  // Reading starts on the edge after the frame's last write, so L = 1.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
      read_count_q  <= '0;
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= read_active_q;
      if (frame_written) begin
        read_active_q <= 1'b1;
        read_count_q  <= '0;
      end else if (read_active_q) begin
        read_count_q <= read_count_q + 1'b1;
        if (read_count_q == LAST_WORD) begin
          read_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (frame_written) begin
      read_slot_q <= word_slot_q;
    end
    if (read_active_q) begin
      fetch_index_q <= read_count_q;
    end
  end
`ifndef WPSM_MEMORY_1P

  assign fetch_signs = fetch_index_q[0] ? sign_rdata[63:32] : sign_rdata[31:0];
`endif

  // OUTPUTS
  assign word_valid  = word_valid_q;
  assign word_first  = word_first_q;
  assign word_last   = word_last_q;
  assign word_abort  = word_abort_q;
  assign word_data   = {word_signs_q, word_labels_q};
  assign read_valid  = read_active_q;
  assign read_index  = read_count_q;
  assign fetch_valid = fetch_valid_q;
  assign fetch_index = fetch_index_q;
  assign busy        = (count_q != '0) | word_valid_q | read_active_q | fetch_valid_q;

  // SLOT OVERTAKING
  // Frame f+2 writes into the slot that frame f is read from. A write into the slot under the reader must
  // hit a row that has already been read, on an earlier edge.
  logic [INDEX_BITS-1:0] label_read_index;
  logic [INDEX_BITS-1:0] sign_read_index;
  logic                  slot_under_reader;

  assign label_read_index  = {word_index_q[2:0], word_index_q[5:3]};
`ifdef WPSM_MEMORY_1P
  assign sign_read_index   = {1'b1, word_index_q[5:1]};
`else
  assign sign_read_index   = {1'b1, word_index_q[5:2], 1'b0};
`endif
  assign slot_under_reader = word_valid_q & read_active_q & (word_slot_q == read_slot_q);

  label_row_read_before_rewrite : assert property (
    @(posedge clk) disable iff (reset)
    slot_under_reader |-> label_read_index < read_count_q
  );

  sign_row_read_before_rewrite : assert property (
    @(posedge clk) disable iff (reset)
    slot_under_reader |-> sign_read_index < read_count_q
  );

  // The syndrome hold register is reloaded on the edge after a restart, so this also keeps the parity signs
  // of the frame being read.
  reader_restart_after_last_read : assert property (
    @(posedge clk) disable iff (reset)
    frame_written |-> !read_active_q || read_count_q == LAST_WORD
  );

  // ASSERTIONS
  // coarse gate
  logic sysbuf_active;

  assign sysbuf_active = sw_valid | sw_abort | word_valid_q | word_abort_q | read_active_q | fetch_valid_q;

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | sysbuf_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | sysbuf_active |-> u_unit_gate.enable
  );

  fine_gates_under_unit_gate : assert property (
    @(posedge clk) disable iff (scan_en)
    u_label_gate.enable | u_word_gate.enable |-> u_unit_gate.enable
  );

  // word register gates
  label_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_label_gate.enable === sw_valid
  );

  word_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_word_gate.enable === sw_valid
  );

`ifndef WPSM_MEMORY_1P
  // macro gates
  // A write for every word, a label read for every symbol word, and a sign
  // read for every other symbol word of the second half, all cut by
  // macro_open. The wrappers run on the unit clock, so they are checked here.
  label_write_gate_follows_word : assert property (
    @(posedge clk) disable iff (scan_en)
    u_label_buffer.u_write_gate.enable === (word_valid_q & ~reset & macro_open)
  );

  sign_write_gate_follows_word : assert property (
    @(posedge clk) disable iff (scan_en)
    u_sign_buffer.u_write_gate.enable === (word_valid_q & ~reset & macro_open)
  );

  label_read_gate_follows_reader : assert property (
    @(posedge clk) disable iff (scan_en)
    u_label_buffer.u_read_gate.enable === (read_active_q & ~reset & macro_open)
  );

  sign_read_gate_follows_reader : assert property (
    @(posedge clk) disable iff (scan_en)
    u_sign_buffer.u_read_gate.enable
      === (read_active_q & read_count_q[5] & ~read_count_q[0] & ~reset & macro_open)
  );
`endif

  // busy
  busy_while_frame_held : assert property (
    @(posedge clk) disable iff (reset)
    (count_q != '0) | word_valid_q | read_active_q | fetch_valid_q |-> busy
  );

endmodule
