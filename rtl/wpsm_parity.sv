// Parity encoder with a rotating syndrome accumulator, the syndrome hold register and the dual-diagonal solve.
module wpsm_parity
  import wpsm_pkg::*;
  import wpsm_code_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // SYSTEMATIC WORD
  input  logic                word_valid,
  input  logic                word_first,
  input  logic                word_last,
  input  logic                word_abort,
  input  logic [SYS_BITS-1:0] word_data,

  // PARITY SIGNS
  input  logic                read_valid,
  input  logic [5:0]          read_index,    // symbol word read from the buffers
  output logic [LANES-1:0]    parity_signs,  // for the symbol word read on the edge before

  output logic                busy
);

  localparam int GROUP_BITS      = 64;
  localparam int ROW_GROUPS      = Z / GROUP_BITS;
  localparam int GROUPS          = BASE_ROWS * ROW_GROUPS;
  localparam int BITS_PER_COLUMN = 4;

  logic open_q;            // a partial frame is in the accumulator
  logic syndrome_valid_q;  // the accumulator holds a whole frame's syndromes

  // CLOCK GATES
  logic unit_clk;
  logic unit_enable;

  assign unit_enable = reset | word_valid | word_abort | syndrome_valid_q | read_valid;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // CONTROL
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      open_q           <= 1'b0;
      syndrome_valid_q <= 1'b0;
    end else begin
      syndrome_valid_q <= word_valid & word_last;
      if (word_valid) begin
        open_q <= ~word_last;
      end else if (word_abort) begin
        open_q <= 1'b0;
      end
    end
  end

  // INPUT BITS
  // Physical bit q of row r holds position q + 4(t+1) once word t is in, so bit 4c+j of every word lands on
  // the fixed bit (j - s - 4) mod 256. The shifts of a row are at least 4 apart, so no bit takes two.
  logic [BASE_ROWS-1:0][Z-1:0] landing;

  always_comb begin
    landing = '0;
    for (int r = 0; r < BASE_ROWS; r++) begin
      for (int c = 0; c < SYS_COLUMNS; c++) begin
        if (SHIFT[r][c] >= 0) begin
          for (int j = 0; j < BITS_PER_COLUMN; j++) begin
            landing[r][(j - SHIFT[r][c] - 4) & (Z - 1)] ^= word_data[BITS_PER_COLUMN*c + j];
          end
        end
      end
    end
  end

  // ACCUMULATOR
  logic [BASE_ROWS-1:0][Z-1:0] accumulator;
  logic [BASE_ROWS-1:0][Z-1:0] accumulator_next;

  always_comb begin
    for (int r = 0; r < BASE_ROWS; r++) begin
      accumulator_next[r] = landing[r];
      if (!word_first) begin
        accumulator_next[r] ^= {accumulator[r][3:0], accumulator[r][Z-1:4]};
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_accumulator
    logic                  group_clk;
    logic [GROUP_BITS-1:0] accumulator_q;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (word_valid),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      accumulator_q <= accumulator_next[g / ROW_GROUPS][GROUP_BITS*(g % ROW_GROUPS) +: GROUP_BITS];
    end

    assign accumulator[g / ROW_GROUPS][GROUP_BITS*(g % ROW_GROUPS) +: GROUP_BITS] = accumulator_q;
  end

  // SYNDROME HOLD REGISTER
  // After word 63 the accumulator holds the syndromes in natural order, and the hold register takes them
  // on the edge after. The solve below reads the hold register, not the accumulator: its 1,024 outputs
  // then change once a frame, where the accumulator changes with every word.
  logic [BASE_ROWS-1:0][Z-1:0] syndrome_held;

  for (genvar g = 0; g < GROUPS; g++) begin : g_hold
    logic                  group_clk;
    logic [GROUP_BITS-1:0] syndrome_q;

    wpsm_clock_gate u_gate (
      .clk_in      (unit_clk),
      .enable      (syndrome_valid_q),
      .test_enable (scan_en),
      .clk_out     (group_clk)
    );

    always_ff @(posedge group_clk) begin
      syndrome_q <= accumulator[g / ROW_GROUPS][GROUP_BITS*(g % ROW_GROUPS) +: GROUP_BITS];
    end

    assign syndrome_held[g / ROW_GROUPS][GROUP_BITS*(g % ROW_GROUPS) +: GROUP_BITS] = syndrome_q;
  end

  // DUAL-DIAGONAL SOLVE
  logic [Z-1:0] p0;
  logic [Z-1:0] p0_shifted;  // P^1 p0
  logic [Z-1:0] p1;
  logic [Z-1:0] p2;
  logic [Z-1:0] p3;
  logic [BASE_ROWS*Z-1:0] parity_held;

  assign p0          = syndrome_held[0] ^ syndrome_held[1] ^ syndrome_held[2] ^ syndrome_held[3];
  assign p0_shifted  = {p0[0], p0[Z-1:1]};
  assign p1          = syndrome_held[0] ^ p0_shifted;
  assign p2          = syndrome_held[1] ^ p1;
  // row 3 alone, the same as s2 + p0 + p2 but one level shallower
  assign p3          = syndrome_held[3] ^ p0_shifted;
  assign parity_held = {p3, p2, p1, p0};

  // SIGN SELECT
  // Symbol word m < 32 takes sign bits 32m to 32m+31, p0 bit 0 first. The select is decoded into its own
  // register beside the hold register, so that no binary select fans out to all 1,024 bits.
  localparam int PARITY_WORDS = BASE_ROWS * Z / LANES;

  logic                    select_clk;
  logic [PARITY_WORDS-1:0] select_q;

  wpsm_clock_gate u_select_gate (
    .clk_in      (unit_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_out     (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int m = 0; m < PARITY_WORDS; m++) begin
      select_q[m] <= read_index == 6'(m);
    end
  end

  always_comb begin
    parity_signs = '0;
    for (int m = 0; m < PARITY_WORDS; m++) begin
      parity_signs |= parity_held[LANES*m +: LANES] & {LANES{select_q[m]}};
    end
  end

  assign busy = open_q | syndrome_valid_q;

  // ASSERTIONS
  // coarse gate
  logic parity_active;

  assign parity_active = word_valid | word_abort | read_valid | syndrome_valid_q;

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | parity_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | parity_active |-> u_unit_gate.enable
  );

  // sign select gate
  select_gate_follows_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    u_select_gate.enable === read_valid
  );

  select_gate_under_unit_gate : assert property (
    @(posedge clk) disable iff (scan_en)
    u_select_gate.enable |-> u_unit_gate.enable
  );

  // accumulator and hold register gates
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
    accumulator_gate_follows_valid : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_accumulator[g].u_gate.enable === word_valid
    );

    hold_gate_follows_valid : assert property (
      @(posedge clk) disable iff (reset | scan_en)
      g_hold[g].u_gate.enable === syndrome_valid_q
    );

    group_gates_under_unit_gate : assert property (
      @(posedge clk) disable iff (scan_en)
      g_accumulator[g].u_gate.enable | g_hold[g].u_gate.enable |-> u_unit_gate.enable
    );
  end

  // operands
  // The word register loads on the edge that raises word_valid, so it is
  // compared within the cycle. A reset edge clears word_valid alone, so the
  // cycle after one is left out.
  word_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~word_valid & ~$past(reset) |-> $stable(word_data)
  );

  accumulator_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~word_valid |=> $stable(accumulator)
  );

  syndrome_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~syndrome_valid_q |=> $stable(syndrome_held)
  );

  select_held_without_valid : assert property (
    @(posedge clk) disable iff (reset | scan_en)
    ~read_valid |=> $stable(select_q)
  );

  // busy
  busy_while_frame_held : assert property (
    @(posedge clk) disable iff (reset)
    open_q | syndrome_valid_q |-> busy
  );

endmodule
