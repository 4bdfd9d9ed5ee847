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

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_CLOSE,     // enable cleared, the last accepted word is being counted
    STATE_DISCARD
  } state_t;

  // RATE
  logic [7:0] allot_bits;
  logic [5:0] frame_words;
  logic [9:0] allot_double;
  logic [9:0] allot_triple;

  assign allot_bits   = 8'd60 + {4'd0, cfg_rate, 2'd0};
  assign frame_words  = 6'd30 + {3'd0, cfg_rate, 1'd0};
  assign allot_double = {1'b0, allot_bits, 1'b0};
  assign allot_triple = allot_double + {2'd0, allot_bits};

  // STATE
  state_t                        state_q;
  logic                          enable_q;
  logic [7:0]                    remain_q;        // bits left after this cycle's allotment
  logic                          allot_q;         // this cycle allots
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
      word_count_q  <= 6'd0;
      alloc_valid_q <= 1'b0;
      alloc_abort_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      enable_q      <= cfg_enable;
      remain_q      <= remain_next;
      allot_q       <= allot_next;
      word_count_q  <= word_count_next;
      alloc_valid_q <= allot;
      alloc_abort_q <= discard;
    end
  end

  // BUFFER
  logic [BUFFER_BITS-1:0] shifted [RATES];
  logic [ALLOT_MAX-1:0]   field   [RATES];   // {signs, chunk 3, .., chunk 0} at each rate
  logic [BUFFER_BITS-1:0] kept;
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
  assign kept        = allot_q ? shifted[cfg_rate] : buffer_q;
  assign kept_mask   = ~({BUFFER_BITS{1'b1}} << remain_q);
  assign inserted    = BUFFER_BITS'(word_data) << remain_q;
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

  always_ff @(posedge chunk_clk) begin
    alloc_chunk_q <= field[cfg_rate][MATCHERS*CHUNK_MAX-1:0];
  end

  always_ff @(posedge sign_clk) begin
    alloc_sign_q <= field[cfg_rate][MATCHERS*CHUNK_MAX +: SIGN_BITS];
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

endmodule
