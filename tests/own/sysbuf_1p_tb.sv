`timescale 1ns/1ps

module sysbuf_1p_tb;

  import wpsm_pkg::*;

  localparam realtime PERIOD        = 1.0;
  localparam realtime DRIVE_DELAY   = 0.2;   // inputs change this long after the edge
  localparam realtime MONITOR_DELAY = 0.6;   // outputs are sampled this long after the edge
  localparam int      WORDS         = FRAME_WORDS;
  localparam int      CLOSING       = 8;     // cycles of macro_open low before the reset
  localparam int      RING          = 8;
  localparam longint  WATCHDOG      = 200000;

  // Last word's cycle to the first fetch. Only a bad input that delays the
  // reader sets it otherwise, so that the single-port assertion alone judges it.
  int fetch_latency = 3;

  // DEVICE
  logic                 clk;
  logic                 reset;
  logic                 scan_en;
  logic                 macro_open;
  logic                 sw_valid;
  logic [63:0]          sw_labels;
  logic [SIGN_BITS-1:0] sw_signs;
  logic                 sw_abort;
  wire                  word_valid;
  wire                  word_first;
  wire                  word_last;
  wire                  word_abort;
  wire  [SYS_BITS-1:0]  word_data;
  wire                  read_valid;
  wire  [5:0]           read_index;
  wire                  fetch_valid;
  wire  [5:0]           fetch_index;
  wire  [63:0]          fetch_labels;
  wire  [LANES-1:0]     fetch_signs;
  wire                  busy;

  wpsm_sysbuf dut (.*);

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  // RESULTS
  string  test_name;
  int     seed;
  int     errors;
  string  first_reason;
  longint cycle;
  int     frames_written;
  int     frames_checked;
  int     fetches_checked;
  int     frames_cut;
  int     frames_dropped;                     // complete frames cut before their last fetch

  task automatic fail(input string reason);
    errors++;
    if (errors == 1) first_reason = reason;
    $error("SYSBUF cycle %0d: %s", cycle, reason);
    if (errors >= 10) finish();
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("SYSBUF test %s seed %0d: %0d frames written, %0d checked (%0d fetches), %0d cut by a reset,",
               test_name, seed, frames_written, frames_checked, fetches_checked, frames_cut,
               " %0d cycles, %0d macro clock edges", cycle, macro_edges);
      $display("SYSBUF PASS");
      $finish;
    end
    $display("SYSBUF FAIL: %s", first_reason);
    $fatal(1, "SYSBUF test %s seed %0d failed with %0d errors", test_name, seed, errors);
  endtask

  // SCOREBOARD STATE
  // Complete frames wait in a ring until the reader has fetched them. The
  // frame being written is built in the entry at the tail.
  logic [63:0]          ring_labels [RING][WORDS];
  logic [SIGN_BITS-1:0] ring_signs  [RING][WORDS];
  longint               ring_due    [RING];   // cycle of the first fetch
  int                   ring_number [RING];
  int                   head;
  int                   tail;
  int                   write_count;          // words of the frame being written
  bit                   reading;
  int                   read_word;
  bit                   closing = 1'b1;       // fetches unchecked until the next reset
  bit                   word_unchecked = 1'b1;
  bit                   hold_unchecked;       // set by a test across a scan window
  bit                   macro_open_last;
  bit                   expect_word_valid;
  bit                   expect_word_first;
  bit                   expect_word_last;
  bit                   expect_word_abort;
  logic [SYS_BITS-1:0]  expect_word_data;
  bit                   read_valid_last;
  logic [5:0]           read_index_last;
  bit                   read_checked_last;

  function automatic int transpose(int symbol);
    return 8 * (symbol % 8) + symbol / 8;
  endfunction

  function automatic string locate(logic [63:0] labels);
    for (int entry = 0; entry < RING; entry++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (ring_labels[entry][word] === labels) begin
          return $sformatf("labels of word %0d of frame %0d", word, ring_number[entry]);
        end
      end
    end
    return "labels of no recent word";
  endfunction

  // OUTPUT CHECKS
  task automatic check_fetch();
    bit expect_fetch;
    int entry;
    int word;
    logic [LANES-1:0] signs;

    if (closing) begin
      read_checked_last = 1'b0;
      return;
    end

    expect_fetch = reading || (head != tail && ring_due[head] == cycle);
    if (reading && head != tail && ring_due[(head + 1) % RING] == cycle && (head + 1) % RING != tail) begin
      fail("two frames due at once");
    end

    if (read_checked_last) begin
      if (read_valid_last !== expect_fetch) begin
        fail($sformatf("read_valid was %b in the cycle before a fetch that is %0sexpected", read_valid_last,
                       expect_fetch ? "" : "not "));
      end else if (expect_fetch && read_index_last !== 6'(reading ? read_word : 0)) begin
        fail($sformatf("read_index %0d before fetch %0d", read_index_last, reading ? read_word : 0));
      end
    end
    read_valid_last = read_valid;
    read_index_last = read_index;
    read_checked_last = 1'b1;

    if (!expect_fetch) begin
      if (fetch_valid !== 1'b0) fail($sformatf("fetch_valid is %b with no frame due", fetch_valid));
      return;
    end
    if (!reading) begin
      reading = 1'b1;
      read_word = 0;
    end
    entry = head;
    word = transpose(read_word);
    signs = {ring_signs[entry][(2 * read_word + 1) % WORDS], ring_signs[entry][(2 * read_word) % WORDS]};

    if (fetch_valid !== 1'b1) begin
      fail($sformatf("fetch_valid is %b at symbol word %0d of frame %0d", fetch_valid, read_word, ring_number[entry]));
    end else if (fetch_index !== 6'(read_word)) begin
      fail($sformatf("fetch_index %0d at symbol word %0d of frame %0d", fetch_index, read_word, ring_number[entry]));
    end else if (fetch_labels !== ring_labels[entry][word]) begin
      fail($sformatf("frame %0d symbol word %0d: labels %h, expected %h (word %0d); they are the %s",
                     ring_number[entry], read_word, fetch_labels, ring_labels[entry][word], word, locate(fetch_labels)));
    end else if (read_word >= WORDS / 2 && fetch_signs !== signs) begin
      fail($sformatf("frame %0d symbol word %0d: signs %h, expected %h (words %0d and %0d)", ring_number[entry],
                     read_word, fetch_signs, signs, 2 * read_word - WORDS + 1, 2 * read_word - WORDS));
    end else begin
      fetches_checked++;
    end

    read_word++;
    if (read_word == WORDS) begin
      reading = 1'b0;
      frames_checked++;
      head = (head + 1) % RING;
    end
  endtask

  task automatic check_word();
    if (word_unchecked) return;
    if (word_valid !== expect_word_valid || word_abort !== expect_word_abort) begin
      fail($sformatf("word_valid is %b and word_abort %b, expected %b and %b", word_valid, word_abort,
                     expect_word_valid, expect_word_abort));
    end else if (expect_word_valid && word_data !== expect_word_data) begin
      fail($sformatf("word_data %h, expected %h", word_data, expect_word_data));
    end else if (expect_word_valid && (word_first !== expect_word_first || word_last !== expect_word_last)) begin
      fail($sformatf("word_first %b and word_last %b, expected %b and %b", word_first, word_last,
                     expect_word_first, expect_word_last));
    end
  endtask

  // MODEL UPDATE
  // The inputs seen here are those that the edge ending this cycle takes.
  task automatic update();
    expect_word_valid = sw_valid === 1'b1 && reset !== 1'b1;
    expect_word_abort = sw_abort === 1'b1 && reset !== 1'b1;
    expect_word_first = write_count == 0;
    expect_word_last = write_count == WORDS - 1;
    expect_word_data = {sw_signs, sw_labels};

    if (reset === 1'b1) begin
      if (!closing && (reading || head != tail || write_count != 0)) frames_cut++;
      if (!closing) frames_dropped += (tail - head + RING) % RING;
      head = 0;
      tail = 0;
      reading = 1'b0;
      write_count = 0;
      closing = hold_unchecked;
      word_unchecked = hold_unchecked;
      read_checked_last = 1'b0;
      macro_open_last = macro_open;
      return;
    end

    if (!closing && (hold_unchecked || (!macro_open && macro_open_last))) begin
      closing = 1'b1;
      if (reading || head != tail || write_count != 0) frames_cut++;
      frames_dropped += (tail - head + RING) % RING;
      head = tail;
      reading = 1'b0;
    end
    if (hold_unchecked) word_unchecked = 1'b1;
    macro_open_last = macro_open;

    if (sw_abort === 1'b1 && sw_valid === 1'b1 && !hold_unchecked) fail("bench fault: sw_abort with sw_valid");
    if (sw_valid === 1'b1 && macro_open !== 1'b1 && !closing) fail("bench fault: a word while macro_open is low");

    if (sw_abort === 1'b1) begin
      write_count = 0;
    end
    if (sw_valid === 1'b1) begin
      ring_labels[tail][write_count] = sw_labels;
      ring_signs[tail][write_count] = sw_signs;
      write_count++;
      if (write_count == WORDS) begin
        write_count = 0;
        if (!closing) begin
          ring_due[tail] = cycle + fetch_latency;
          ring_number[tail] = frames_written;
          frames_written++;
          tail = (tail + 1) % RING;
          if (tail == head) fail("bench fault: the scoreboard ring overflowed");
        end
      end
    end
  endtask

  // MONITOR
  bit idle_window;
  int idle_toggles;
  int macro_edges;

  always @(posedge clk) begin
    #(MONITOR_DELAY);
    if (!closing && (write_count != 0 || reading || head != tail) && busy !== 1'b1) begin
      fail($sformatf("busy is %b while a frame is held", busy));
    end
    check_fetch();
    check_word();
    if (idle_window && (fetch_valid !== 1'b0 || busy !== 1'b0 || word_valid !== 1'b0)) begin
      fail($sformatf("activity while idle: fetch_valid %b, busy %b, word_valid %b", fetch_valid, busy, word_valid));
    end
    update();
    cycle++;
    if (cycle >= WATCHDOG) fail("watchdog: the test did not end");
  end

  // MACRO CLOCKS
  // The macro clocks are gated by their enables, so none may toggle while
  // the buffer is idle.
  function automatic void macro_edge();
    macro_edges++;
    if (idle_window) idle_toggles++;
  endfunction

`ifdef WPSM_MEMORY_1P
  always @(posedge dut.u_banks.u_label_bank0.u_macro.clk) macro_edge();
  always @(posedge dut.u_banks.u_label_bank1.u_macro.clk) macro_edge();
  always @(posedge dut.u_banks.u_sign_bank0.u_macro.clk) macro_edge();
  always @(posedge dut.u_banks.u_sign_bank1.u_macro.clk) macro_edge();
`else
  always @(posedge dut.u_label_buffer.u_macro.wclk) macro_edge();
  always @(posedge dut.u_label_buffer.u_macro.rclk) macro_edge();
  always @(posedge dut.u_sign_buffer.u_macro.wclk) macro_edge();
  always @(posedge dut.u_sign_buffer.u_macro.rclk) macro_edge();
`endif

  // DRIVER
  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      sw_valid = 1'b0;
      sw_abort = 1'b0;
      sw_labels = next_random();
      sw_signs = next_random();
      step();
    end
  endtask

  task automatic send_word();
    sw_valid = 1'b1;
    sw_abort = 1'b0;
    sw_labels = next_random();
    sw_signs = next_random();
    step();
    sw_valid = 1'b0;
  endtask

  task automatic send_words(input int count);
    repeat (count) send_word();
  endtask

  task automatic send_abort();
    sw_valid = 1'b0;
    sw_abort = 1'b1;
    sw_labels = next_random();
    sw_signs = next_random();
    step();
    sw_abort = 1'b0;
  endtask

  // A stall of the given length goes before the word at the given position.
  task automatic send_frame(input int stall_position = -1, input int stall_length = 0);
    for (int word = 0; word < WORDS; word++) begin
      if (word == stall_position) idle(stall_length);
      send_word();
    end
  endtask

  task automatic drain();
    int waited = 0;
    sw_valid = 1'b0;
    sw_abort = 1'b0;
    while ((reading || head != tail) && waited < 4 * WORDS) begin
      step();
      waited++;
    end
    idle(8);
    if (reading || head != tail) fail("frames were still due after the drain");
    if (frames_checked + frames_dropped != frames_written) begin
      fail($sformatf("%0d frames written, %0d checked and %0d cut", frames_written, frames_checked, frames_dropped));
    end
  endtask

  // A core reset as the top gives it: macro_open falls, the words already in
  // flight keep coming for eight cycles (one bit of the pattern a cycle,
  // earliest first), the reset holds for the given cycles with a word in its
  // first cycle if asked, and macro_open rises two cycles after the reset.
  task automatic core_reset(input logic [CLOSING-1:0] closing_words, input int reset_cycles,
                            input bit word_in_reset = 1'b0);
    macro_open = 1'b0;
    for (int position = 0; position < CLOSING; position++) begin
      if (closing_words[position]) send_word();
      else idle(1);
    end

    reset = 1'b1;
    hold_unchecked = 1'b0;
    if (word_in_reset) send_word();
    else idle(1);
    idle(reset_cycles - 1);

    reset = 1'b0;
    idle(2);
    macro_open = 1'b1;
    idle(4 + below(4));
  endtask

  task automatic power_up();
    reset = 1'b1;
    macro_open = 1'b0;
    scan_en = 1'b0;
    sw_valid = 1'b0;
    sw_abort = 1'b0;
    sw_labels = '0;
    sw_signs = '0;
    #(DRIVE_DELAY);
    idle(6);
    reset = 1'b0;
    idle(2);
    macro_open = 1'b1;
    idle(4);
  endtask

  // TESTS
  task automatic back_to_back();
    repeat (8) send_frame();
    drain();
    if (frames_checked != 8) fail($sformatf("%0d frames checked, expected 8", frames_checked));
  endtask

  task automatic stall_frame_end();
    int positions [16] = '{56, 57, 58, 59, 60, 61, 62, 63, 0, 1, 2, 3, 4, 5, 6, 7};

    send_frame();
    foreach (positions[index]) begin
      send_frame(positions[index], 1 + index % 3);
    end
    send_frame();
    drain();
    if (frames_checked != 18) fail($sformatf("%0d frames checked, expected 18", frames_checked));
  endtask

  task automatic stall_pair();
    for (int position = 1; position <= WORDS; position++) begin
      for (int word = 0; word < WORDS; word++) begin
        send_word();
        if (word + 1 == position) idle(1 + position % 3);
      end
    end

    for (int word = 0; word < WORDS; word++) begin
      send_word();
      if (word % 2 == 0) idle(1 + word % 3);
    end
    for (int word = 0; word < WORDS; word++) begin
      send_word();
      idle(1);
    end
    send_frame();
    drain();
    if (frames_checked != WORDS + 3) fail($sformatf("%0d frames checked, expected %0d", frames_checked, WORDS + 3));
  endtask

  // Each case writes a frame, then the given number of words of the next
  // before macro_open falls, and resets with the given words in flight.
  task automatic reset_case(input int words_before, input logic [CLOSING-1:0] closing_words,
                            input int reset_cycles, input bit word_in_reset);
    int checked_before = frames_checked;

    send_frame();
    send_words(words_before);
    core_reset(closing_words, reset_cycles, word_in_reset);
    repeat (2) send_frame();
    drain();
    if (frames_checked != checked_before + 2) begin
      fail($sformatf("%0d frames checked after the reset, expected 2", frames_checked - checked_before));
    end
  endtask

  task automatic reset_mid_pair();
    int targets [8] = '{1, 3, 9, 21, 33, 47, 61, 63};

    // The reset takes the even word of a pair with the odd word not yet sent.
    foreach (targets[index]) begin
      if (targets[index] >= CLOSING) reset_case(targets[index] - CLOSING, '1, 1 + index % 4, 1'b0);
      else reset_case(0, ~(CLOSING'('1) >> targets[index]), 1 + index % 4, 1'b0);
    end

    // The odd word arrives in the reset's first cycle.
    reset_case(13, '1, 2, 1'b1);
    reset_case(0, 8'b1000_0000, 3, 1'b1);
  endtask

  task automatic reset_mid_frame();
    int targets [6] = '{0, 16, 32, 40, 56, 62};

    foreach (targets[index]) begin
      if (targets[index] >= CLOSING) reset_case(targets[index] - CLOSING, '1, 1 + index % 4, 1'b0);
      else reset_case(0, '0, 1 + index % 4, 1'b0);
    end

    // The last word in the reset's first cycle, and a frame that completes
    // while macro_open is low, so that its read starts before the reset.
    reset_case(WORDS - 1 - CLOSING, '1, 1, 1'b1);
    reset_case(WORDS - 3, 8'b0000_0111, 2, 1'b0);
    reset_case(WORDS, '0, 3, 1'b0);
  endtask

  task automatic abort();
    int expected;

    // Mid-frame while the frame before is read, then mid-pair.
    send_frame();
    send_words(37);
    send_abort();
    send_frame();
    send_words(21);
    send_abort();
    send_frame();
    expected = 3;

    // One word, all but the last word, and every pair position in turn.
    send_words(1);
    send_abort();
    send_frame();
    send_words(WORDS - 1);
    send_abort();
    idle(2);
    send_frame();
    expected += 2;
    for (int count = 2; count < 12; count++) begin
      send_words(count);
      if (count % 3 == 0) idle(1);
      send_abort();
      send_frame();
      expected++;
    end

    // With no frame in progress the abort voids nothing.
    send_frame();
    send_abort();
    send_frame();
    send_abort();
    send_abort();
    send_words(5);
    send_abort();
    send_abort();
    idle(3);
    send_frame();
    expected += 3;
    drain();
    if (frames_checked != expected) fail($sformatf("%0d frames checked, expected %0d", frames_checked, expected));
  endtask

  task automatic scan_shift();
    for (int round = 0; round < 2; round++) begin
      send_frame();
      send_words(20 + 17 * round);

      // The flops behind the buffer's inputs shift too, so every input takes
      // arbitrary values while scan_en is high.
      hold_unchecked = 1'b1;
      scan_en = 1'b1;
      repeat (40 + 50 * round) begin
        sw_valid = next_random() % 2;
        sw_abort = next_random() % 2;
        sw_labels = next_random();
        sw_signs = next_random();
        reset = next_random() % 2;
        macro_open = next_random() % 2;
        step();
      end
      scan_en = 1'b0;
      reset = 1'b0;
      core_reset(8'b1011_0110, 3);
      repeat (3) send_frame();
      drain();
    end
    if (frames_checked != 6) fail($sformatf("%0d frames checked, expected 6", frames_checked));
  endtask

  task automatic idle_check(input int cycles);
    idle_toggles = 0;
    idle_window = 1'b1;
    idle(cycles);
    idle_window = 1'b0;
    if (idle_toggles != 0) fail($sformatf("%0d macro clock edges while idle", idle_toggles));
  endtask

  task automatic idle_test();
    idle_check(3000);
    repeat (2) send_frame();
    drain();
    idle_check(3000);
    send_words(30);
    send_abort();
    idle(8);
    idle_check(1000);
    send_frame();
    drain();
    if (frames_checked != 3) fail($sformatf("%0d frames checked, expected 3", frames_checked));
    if (macro_edges == 0) fail("no macro clock edge in the whole test, so the probes see nothing");
  endtask

  // Valid in runs and gaps of random lengths, with a rare abort and a rare
  // reset.
  task automatic random_test();
    int density = 1 + below(4);
    int frames = 60;

    while (frames_written < frames) begin
      int run = 1 + below(24);
      int gap = below(density) == 0 ? below(4) : 0;
      send_words(run);
      if (below(40) == 0) send_abort();
      idle(gap);
      if (below(400) == 0) begin
        logic [CLOSING-1:0] flight = next_random();
        core_reset(flight, 1 + below(4), next_random() % 2);
      end
    end
    drain();
    if (frames_checked < frames / 2) begin
      fail($sformatf("%0d frames checked, expected at least %0d", frames_checked, frames / 2));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "back_to_back";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("fetch_latency=%d", fetch_latency));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(next_random());

    power_up();

    case (test_name)
      "back_to_back":    back_to_back();
      "stall_frame_end": stall_frame_end();
      "stall_pair":      stall_pair();
      "reset_mid_pair":  reset_mid_pair();
      "reset_mid_frame": reset_mid_frame();
      "abort":           abort();
      "scan_shift":      scan_shift();
      "idle":            idle_test();
      "random":          random_test();
      default:           fail($sformatf("no test %s", test_name));
    endcase

    finish();
  end

endmodule
