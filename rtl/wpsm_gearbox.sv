// Bit buffer that cuts the payload stream into one allotment of four chunks and 16 sign bits a cycle.
module wpsm_gearbox
  import wpsm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          cfg_enable,
  input  logic [1:0]                    cfg_rate,

  // INGRESS
  input  logic                          word_valid,
  input  logic [PAYLOAD_BITS-1:0]       word_data,
  output logic                          room_if_idle,
  output logic                          room_if_accept,

  // ALLOTMENT
  output logic                          alloc_valid,
  output logic [MATCHERS*CHUNK_MAX-1:0] alloc_chunk,
  output logic [SIGN_BITS-1:0]          alloc_sign,
  output logic                          alloc_abort,

  output logic                          busy
);

  localparam int RATES       = 4;
  localparam int CHUNK_MIN   = 11;
  localparam int ALLOT_MAX   = MATCHERS * CHUNK_MAX + SIGN_BITS;
  localparam int BUFFER_BITS = ALLOT_MAX - 1 + PAYLOAD_BITS;   // largest fill after a word is taken
  localparam int GROUPS      = 4;
  localparam int GROUP_BITS  = (BUFFER_BITS + GROUPS - 1) / GROUPS;
  localparam int SHIFT_BYTES = (ALLOT_MAX + 7) / 8;               // remain_q / 8 when a word is taken
  localparam int FINE_BITS   = PAYLOAD_BITS + 7;

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_CLOSE,     // enable cleared, the last accepted word is being counted
    STATE_DISCARD
  } state_t;

  // RATE
  // Local copies keep the wire from the register block off the selects of
  // the wide multiplexers. RATE only changes while the slice is idle.
  logic [1:0]       rate_q;
  logic [RATES-1:0] rate_select_q;
  logic [7:0]       allot_bits;
  logic [5:0]       frame_words;
  logic [9:0]       allot_double;
  logic [9:0]       allot_triple;

  always_ff @(posedge clk) begin
    rate_q        <= cfg_rate;
    rate_select_q <= RATES'(1) << cfg_rate;
  end

  assign allot_bits   = 8'd60 + {4'd0, rate_q, 2'd0};
  assign frame_words  = 6'd30 + {3'd0, rate_q, 1'd0};
  assign allot_double = {1'b0, allot_bits, 1'b0};
  assign allot_triple = allot_double + {2'd0, allot_bits};

  // STATE
  state_t                        state_q;
  logic                          enable_q;
  logic [7:0]                    remain_q;        // bits left after this cycle's allotment
  logic                          allot_q;         // this cycle allots
  logic [RATES:0]                kept_select_q;   // shift by one allotment of rate r, or keep at RATES
  logic [7:0]                    shift_low_q;     // one-hot remain_q[2:0]
  logic [SHIFT_BYTES-1:0]        shift_high_q;    // one-hot remain_q[7:3]
  logic [5:0]                    word_count_q;    // words taken of the frame in progress
  logic                          alloc_valid_q;
  logic                          alloc_abort_q;
  logic [BUFFER_BITS-1:0]        buffer_q;
  logic [MATCHERS*CHUNK_MAX-1:0] alloc_chunk_q;
  logic [SIGN_BITS-1:0]          alloc_sign_q;

  state_t                        state_next;
  logic [7:0]                    fill_next;
  logic                          allot_next;
  logic [7:0]                    remain_next;
  logic [RATES:0]                kept_select_next;
  logic [7:0]                    shift_low_next;
  logic [SHIFT_BYTES-1:0]        shift_high_next;
  logic [5:0]                    word_count_next;
  logic                          word_last;
  logic                          discard;
  logic                          allot;
  logic                          hold;
  logic [9:0]                    fill_wide;
  logic [9:0]                    fill_after_word;

  // FILL AND THROTTLE
  assign hold    = state_q != STATE_RUN;
  assign discard = state_q == STATE_DISCARD;
  assign allot   = allot_q & ~discard;

  assign fill_next   = remain_q + (word_valid ? 8'd128 : 8'd0);
  assign allot_next  = ~discard & (fill_next >= allot_bits);
  assign remain_next = discard ? 8'd0 : (allot_next ? fill_next - allot_bits : fill_next);

  // Decoded copies of allot_next and remain_next drive the buffer's
  // multiplexers straight from flops.
  assign kept_select_next = allot_next ? (RATES+1)'(rate_select_q) : (RATES+1)'(1) << RATES;
  assign shift_low_next   = 8'd1 << remain_next[2:0];
  assign shift_high_next  = SHIFT_BYTES'(1) << remain_next[7:3];

  // A word accepted next cycle enters the buffer the cycle after, where the
  // bits left after that cycle's allotment must be fewer than one allotment.
  assign fill_wide       = {2'd0, fill_next};
  assign fill_after_word = fill_wide + 10'd128;
  assign room_if_idle    = ~hold & (fill_wide < allot_triple);
  assign room_if_accept  = ~hold & (((fill_next >= allot_bits) & (fill_after_word < allot_triple)) | (fill_after_word < allot_double));

  // FRAME TRACKING
  assign word_last = word_count_q == frame_words - 6'd1;

  always_comb begin
    word_count_next = word_count_q;
    if (discard) begin
      word_count_next = 6'd0;
    end else if (word_valid) begin
      word_count_next = word_last ? 6'd0 : word_count_q + 6'd1;
    end
  end

  // ENABLE CLEARED
  // A word enters the buffer only when the bits left after that cycle's
  // allotment are fewer than one allotment. Frames are whole allotments, so
  // by then the frame ahead has been allotted in full, and one cycle after
  // the close every held bit belongs to the partial frame.
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_RUN: begin
        if (enable_q & ~cfg_enable) begin
          state_next = STATE_CLOSE;
        end
      end
      STATE_CLOSE: begin
        state_next = (word_count_next != 6'd0) ? STATE_DISCARD : STATE_RUN;
      end
      default: begin
        state_next = STATE_RUN;
      end
    endcase
  end

  // CLOCK GATES
  logic unit_clk;
  logic unit_enable;
  logic buffer_load;

  assign unit_enable = reset | word_valid | allot_q | alloc_valid_q | alloc_abort_q | hold | (enable_q ^ cfg_enable);
  assign buffer_load = allot_q | word_valid;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // CONTROL REGISTERS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state_q       <= STATE_RUN;
      enable_q      <= 1'b0;
      remain_q      <= 8'd0;
      allot_q       <= 1'b0;
      kept_select_q <= (RATES+1)'(1) << RATES;
      shift_low_q   <= 8'd1;
      shift_high_q  <= SHIFT_BYTES'(1);
      word_count_q  <= 6'd0;
      alloc_valid_q <= 1'b0;
      alloc_abort_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      enable_q      <= cfg_enable;
      remain_q      <= remain_next;
      allot_q       <= allot_next;
      kept_select_q <= kept_select_next;
      shift_low_q   <= shift_low_next;
      shift_high_q  <= shift_high_next;
      word_count_q  <= word_count_next;
      alloc_valid_q <= allot;
      alloc_abort_q <= discard;
    end
  end

  // BUFFER
  logic [BUFFER_BITS-1:0] shifted [RATES];
  logic [ALLOT_MAX-1:0]   field   [RATES];   // {signs, chunk 3, .., chunk 0} at each rate
  logic [ALLOT_MAX-1:0]   allotment;
  logic [BUFFER_BITS-1:0] kept;
  logic [FINE_BITS-1:0]   word_fine;
  logic [BUFFER_BITS-1:0] inserted;
  logic [BUFFER_BITS-1:0] kept_mask;
  logic [BUFFER_BITS-1:0] buffer_next;

  for (genvar r = 0; r < RATES; r++) begin : g_rate
    localparam int CHUNK = CHUNK_MIN + r;
    localparam int ALLOT = MATCHERS * CHUNK + SIGN_BITS;

    assign shifted[r] = buffer_q >> ALLOT;

    for (genvar j = 0; j < MATCHERS; j++) begin : g_chunk
      assign field[r][j*CHUNK_MAX +: CHUNK_MAX] = CHUNK_MAX'(buffer_q[j*CHUNK +: CHUNK]);
    end
    assign field[r][MATCHERS*CHUNK_MAX +: SIGN_BITS] = buffer_q[MATCHERS*CHUNK +: SIGN_BITS];
  end

  // Bits below remain_q stay, the word lands on top of them.
  always_comb begin
    kept = {BUFFER_BITS{kept_select_q[RATES]}} & buffer_q;
    for (int r = 0; r < RATES; r++) begin
      kept = kept | ({BUFFER_BITS{kept_select_q[r]}} & shifted[r]);
    end
  end

  always_comb begin
    word_fine = '0;
    for (int l = 0; l < 8; l++) begin
      word_fine = word_fine | ({FINE_BITS{shift_low_q[l]}} & (FINE_BITS'(word_data) << l));
    end
  end

  always_comb begin
    inserted = '0;
    for (int h = 0; h < SHIFT_BYTES; h++) begin
      inserted = inserted | ({BUFFER_BITS{shift_high_q[h]}} & (BUFFER_BITS'(word_fine) << (8 * h)));
    end
  end

  assign kept_mask   = ~({BUFFER_BITS{1'b1}} << remain_q);
  assign buffer_next = (kept & kept_mask) | inserted;

  for (genvar g = 0; g < GROUPS; g++) begin : g_buffer
    localparam int LOW  = g * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < BUFFER_BITS) ? LOW + GROUP_BITS : BUFFER_BITS;
    logic group_clk;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      buffer_q[HIGH-1:LOW] <= buffer_next[HIGH-1:LOW];
    end
  end

  // ALLOTMENT REGISTER
  logic chunk_clk;
  logic sign_clk;

  wpsm_clock_gate u_chunk_gate (
    .clk_in      (unit_clk),
    .enable      (allot),
    .test_enable (scan_en),
    .clk_out     (chunk_clk)
  );

  wpsm_clock_gate u_sign_gate (
    .clk_in      (unit_clk),
    .enable      (allot),
    .test_enable (scan_en),
    .clk_out     (sign_clk)
  );

  always_comb begin
    allotment = '0;
    for (int r = 0; r < RATES; r++) begin
      allotment = allotment | ({ALLOT_MAX{rate_select_q[r]}} & field[r]);
    end
  end

  always_ff @(posedge chunk_clk) begin
    alloc_chunk_q <= allotment[MATCHERS*CHUNK_MAX-1:0];
  end

  always_ff @(posedge sign_clk) begin
    alloc_sign_q <= allotment[MATCHERS*CHUNK_MAX +: SIGN_BITS];
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_chunk = alloc_chunk_q;
  assign alloc_sign  = alloc_sign_q;
  assign alloc_abort = alloc_abort_q;
  assign busy        = allot_q | (remain_q != 8'd0) | alloc_valid_q | alloc_abort_q | hold | (word_count_q != 6'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!word_valid || (remain_q < allot_bits));
      assert (!word_valid || !discard);
      assert (!(alloc_valid_q && alloc_abort_q));
      assert (allot_q || (remain_q < allot_bits));
    end
  end

  // ASSERTIONS
  // The coarse gate also opens when CTRL.enable changes, because the enable
  // copy must follow it for the unit to close a frame.
  logic gearbox_active;

  assign gearbox_active = word_valid | allot_q | alloc_valid_q | alloc_abort_q
                        | (state_q != STATE_RUN) | (enable_q != cfg_enable);

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | gearbox_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | gearbox_active |-> u_unit_gate.enable
  );

  // buffer gates
  for (genvar g = 0; g < GROUPS; g++) begin : g_buffer_check
    buffer_gate_follows_word_or_allotment : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_buffer[g].u_gate.enable === (word_valid | allot_q)
    );

    buffer_gate_under_unit_gate : assert property (
      @(posedge clk) disable iff (scan_en)
      g_buffer[g].u_gate.enable |-> u_unit_gate.enable
    );
  end

  // allotment register gates
  // The register loads exactly on the edges that set alloc_valid. A core
  // reset can last one cycle, so the antecedents sample the reset too.
  chunk_gate_sets_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_chunk_gate.enable & ~reset |=> alloc_valid_q
  );

  chunk_gate_closed_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~u_chunk_gate.enable & ~reset |=> ~alloc_valid_q
  );

  sign_gate_sets_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_sign_gate.enable & ~reset |=> alloc_valid_q
  );

  sign_gate_closed_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~u_sign_gate.enable & ~reset |=> ~alloc_valid_q
  );

  allotment_gates_under_unit_gate : assert property (
    @(posedge clk) disable iff (scan_en)
    u_chunk_gate.enable | u_sign_gate.enable |-> u_unit_gate.enable
  );

  // busy
  busy_while_frame_held : assert property (
    @(posedge clk) disable iff (reset)
    allot_q | (remain_q != 8'd0) | (word_count_q != 6'd0) | alloc_valid_q | alloc_abort_q
      | (state_q != STATE_RUN) |-> busy
  );

endmodule
