`timescale 1ns/1ps

module witherite_psm_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CTRL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_RATE   = 16'h000C;
  localparam logic [15:0] ADDR_CONFIG = 16'h0010;
  localparam logic [15:0] ADDR_LEVEL  = 16'h0100;
  localparam logic [15:0] ADDR_L1     = 16'h1000;
  localparam logic [15:0] ADDR_SRAM   = 16'h8000;

  localparam logic [31:0] ID_VALUE     = 32'h5750534D;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0020;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;
  localparam logic [31:0] STATUS_IDLE       = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY_ERROR = 32'h0000_0002;
  localparam logic [31:0] STATUS_ADDR_ERROR = 32'h0000_0004;
  localparam logic [31:0] STATUS_STROBE_ERROR = 32'h0000_0008;
  localparam logic [31:0] STATUS_STICKY     = STATUS_BUSY_ERROR | STATUS_ADDR_ERROR | STATUS_STROBE_ERROR;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // BENCH LIMITS
  localparam int LANES         = 32;
  localparam int MAX_LATENCY   = 24;
  localparam int MAX_WORDS     = 4096;
  localparam int MAX_SYMBOLS   = 8192;
  localparam int AXIL_TIMEOUT  = 400;   // ctrl_clk cycles for one handshake
  localparam int IDLE_TIMEOUT  = 4000;  // clk cycles for STATUS.idle to rise
  localparam int DRAIN_TIMEOUT = 3000;  // clk cycles for the last frame to leave
  localparam int MAX_ERRORS    = 20;
  localparam int SLVERR_EDGE   = 5;     // ctrl_clk edge of a core reset that issues SLVERR

  // stream patterns
  localparam int FULL   = 0;
  localparam int HALF   = 1;
  localparam int RANDOM = 2;
  localparam int SWEEP  = 3;     // a gap before each frame, one cycle longer every frame

  // PORTS
  logic         clk;
  logic         ctrl_clk;
  logic         rst_n;
  logic         ctrl_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [255:0] sym_data;
  wire          sym_valid;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  witherite_psm dut (.*);

  // RUN SETTINGS
  real     period_ns;
  string   test_name;
  string   case_root;
  int      seed;
  longint  cycle;
  longint  watchdog_cycles;
  int      errors;

  // CLOCKS
  // ctrl_clk toggles on every rising edge of clk, so its rising edges line up
  // with every other clk rising edge. The time of each rising edge is kept
  // before the edge is driven, so that a ready changed by that edge finds it.
  realtime clk_rise_time = -1.0;
  realtime ctrl_rise_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      if (!ctrl_clk) ctrl_rise_time = $realtime;
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // $finish would let the calling process run on to its next delay
  function automatic void fatal(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "bench stopped");
  endfunction

  // RANDOM NUMBERS
  // Own generators keep each run repeatable whatever the simulator does with
  // $urandom. Stream 0 is the payload source, 1 the control master, 2 the test.
  logic [31:0] random_state [3];

  function automatic logic [31:0] random_next(input int stream);
    logic [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random_next(stream) % limit);
  endfunction

  // CASE FILES
  logic [127:0] payload_mem [MAX_WORDS];
  logic [255:0] symbol_mem [MAX_SYMBOLS];
  logic [31:0]  meta_mem [3];
  int           case_rate;
  int           case_words;
  int           case_frames;
  int           frame_words;

  localparam logic [127:0] PAYLOAD_MARK = 128'h5a3c_0f96_a5c3_f069_1e2d_4b78_8796_e1d2;
  localparam logic [255:0] SYMBOL_MARK  = {2{128'h69f0_c3a5_960f_3c5a_d2e1_9687_784b_2d1e}};

  task automatic load_case(input string name);
    string path;
    int symbols;
    path = {case_root, "/", name};
    meta_mem[0] = '1;
    meta_mem[1] = '1;
    meta_mem[2] = '1;
    $readmemh({path, "/meta.hex"}, meta_mem);
    if (meta_mem[0] > 3) fatal({"no readable meta.hex in ", path});
    case_rate = int'(meta_mem[0]);
    case_words = int'(meta_mem[1]);
    symbols = int'(meta_mem[2]);
    frame_words = 2 * (11 + case_rate) + 8;
    if (case_words < frame_words || case_words > MAX_WORDS || symbols != case_words / frame_words * 64)
      fatal($sformatf("%s: %0d payload words do not give %0d symbol words", path, case_words, symbols));
    case_frames = case_words / frame_words;
    payload_mem[case_words - 1] = PAYLOAD_MARK;
    symbol_mem[symbols - 1] = SYMBOL_MARK;
    $readmemh({path, "/payload.hex"}, payload_mem, 0, case_words - 1);
    $readmemh({path, "/symbols.hex"}, symbol_mem, 0, symbols - 1);
    if (payload_mem[case_words - 1] === PAYLOAD_MARK || symbol_mem[symbols - 1] === SYMBOL_MARK)
      fatal({path, ": payload.hex or symbols.hex is short"});
    $display("case %s: rate %0d, %0d frames of %0d words", name, case_rate, case_frames, frame_words);
  endtask

  // TABLES
  logic [7:0]  level_file [8];
  logic [7:0]  l1_file [256];
  logic [63:0] sram_file [1024];
  // what the slice holds, as far as the bench wrote it
  logic [7:0]  level_held [8];
  logic [7:0]  l1_held [256];
  logic [63:0] sram_held [1024];
  logic [31:0] staging_held;       // unknown from power-up until the first .lo write

  // A short or missing file leaves the last entry as it was, so every file
  // is read twice, with a different mark in that entry each time.
  task automatic load_table_files(input int rate);
    string path;
    bit level_read, l1_read, sram_read;
    path = $sformatf("%s/tables/rate%0d", case_root, rate);
    level_read = 0;
    l1_read = 0;
    sram_read = 0;
    for (int pass = 0; pass < 2; pass++) begin
      level_file[7] = pass == 0 ? 8'hA5 : 8'h5A;
      l1_file[255] = pass == 0 ? 8'hA5 : 8'h5A;
      sram_file[1023] = pass == 0 ? 64'hA5A5_A5A5_A5A5_A5A5 : 64'h5A5A_5A5A_5A5A_5A5A;
      $readmemh({case_root, "/tables/level.hex"}, level_file);
      $readmemh({path, "/l1.hex"}, l1_file);
      $readmemh({path, "/sram.hex"}, sram_file);
      if (level_file[7] !== (pass == 0 ? 8'hA5 : 8'h5A)) level_read = 1;
      if (l1_file[255] !== (pass == 0 ? 8'hA5 : 8'h5A)) l1_read = 1;
      if (sram_file[1023] !== (pass == 0 ? 64'hA5A5_A5A5_A5A5_A5A5 : 64'h5A5A_5A5A_5A5A_5A5A)) sram_read = 1;
    end
    if (!(level_read && l1_read && sram_read)) fatal({"short or missing table files under ", path});
  endtask

  function automatic logic [15:0] level_addr(input int index);
    return ADDR_LEVEL + 16'(4 * index);
  endfunction

  function automatic logic [15:0] l1_addr(input int matcher, input int entry);
    return ADDR_L1 + 16'(256 * matcher + 4 * entry);
  endfunction

  function automatic logic [15:0] sram_addr(input int matcher, input int word, input bit high);
    return ADDR_SRAM + 16'(2048 * matcher + 8 * word + (high ? 4 : 0));
  endfunction

  // CONTROL MASTER
  bit axil_random;       // random delays on valid and ready
  bit axil_abandon;      // a control reset dropped the access in progress
  int force_aw_wait;     // next write only, -1 when unused
  int force_w_wait;
  int force_b_wait;
  int force_r_wait;      // next read only

  function automatic int axil_delay();
    if (!axil_random) return 0;
    case (random_below(1, 6))
      0, 1, 2: return 0;
      3: return 1;
      4: return 2 + random_below(1, 3);
      default: return 4 + random_below(1, 12);
    endcase
  endfunction

  // Inputs change a tenth of a cycle after the clock edge. Verilator commits
  // a nonblocking drive made at the edge itself before the design's flops
  // take that edge, which would make the bench and the design disagree on
  // the handshake cycle.
  task automatic skew();
    #(period_ns / 10.0);
  endtask

  // The write and read channels each have a server process, so tests post a
  // request and wait, and a read can be offered in the same cycle as a write.
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_resp;
  logic [1:0]  write_expected;
  bit          write_checked;      // compare the response with write_expected
  bit          write_completed;
  int          write_posted = 0;
  int          write_served = 0;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [1:0]  read_expected_resp;
  bit          read_checked;
  bit          read_completed;
  int          read_posted = 0;
  int          read_served = 0;

  initial begin : write_server
    int aw_wait, w_wait, b_wait, count;
    bit aw_done, w_done;
    forever begin
      wait (write_posted != write_served);
      aw_wait = force_aw_wait >= 0 ? force_aw_wait : axil_delay();
      w_wait = force_w_wait >= 0 ? force_w_wait : axil_delay();
      b_wait = force_b_wait >= 0 ? force_b_wait : axil_delay();
      force_aw_wait = -1;
      force_w_wait = -1;
      force_b_wait = -1;
      write_resp = 2'bxx;
      write_completed = 0;
      aw_done = 0;
      w_done = 0;
      count = 0;

      // address and data, in either order
      while (!(aw_done && w_done) && !axil_abandon) begin
        skew();
        s_axil_awaddr <= write_addr;
        s_axil_wdata <= write_data;
        s_axil_wstrb <= write_strb;
        s_axil_awvalid <= !aw_done && count >= aw_wait;
        s_axil_wvalid <= !w_done && count >= w_wait;
        @(posedge ctrl_clk);
        if (axil_abandon) break;
        if (s_axil_awvalid && s_axil_awready) aw_done = 1;
        if (s_axil_wvalid && s_axil_wready) w_done = 1;
        if (++count > AXIL_TIMEOUT + aw_wait + w_wait) begin
          fail($sformatf("write 0x%04h: address or data not accepted", write_addr));
          break;
        end
      end
      skew();
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;

      // response
      count = 0;
      while (aw_done && w_done && !axil_abandon) begin
        s_axil_bready <= count >= b_wait;
        @(posedge ctrl_clk);
        if (axil_abandon) break;
        if (s_axil_bvalid && s_axil_bready) begin
          write_resp = s_axil_bresp;
          write_completed = 1;
          if (write_checked && write_resp !== write_expected)
            fail($sformatf("write 0x%04h = 0x%08h strobe %h: response %b, expected %b",
                           write_addr, write_data, write_strb, write_resp, write_expected));
          break;
        end
        if (++count > AXIL_TIMEOUT + b_wait) begin
          fail($sformatf("write 0x%04h: no response", write_addr));
          break;
        end
        skew();
      end
      skew();
      s_axil_bready <= 1'b0;
      write_served++;
    end
  end

  initial begin : read_server
    int ar_wait, r_wait, count;
    bit ar_done;
    forever begin
      wait (read_posted != read_served);
      ar_wait = axil_delay();
      r_wait = force_r_wait >= 0 ? force_r_wait : axil_delay();
      force_r_wait = -1;
      read_data = 'x;
      read_resp = 2'bxx;
      read_completed = 0;
      ar_done = 0;
      count = 0;

      // address
      while (!ar_done && !axil_abandon) begin
        skew();
        s_axil_araddr <= read_addr;
        s_axil_arvalid <= count >= ar_wait;
        @(posedge ctrl_clk);
        if (axil_abandon) break;
        if (s_axil_arvalid && s_axil_arready) ar_done = 1;
        else if (++count > AXIL_TIMEOUT + ar_wait) begin
          fail($sformatf("read 0x%04h: address not accepted", read_addr));
          break;
        end
      end
      skew();
      s_axil_arvalid <= 1'b0;

      // response
      count = 0;
      while (ar_done && !axil_abandon) begin
        s_axil_rready <= count >= r_wait;
        @(posedge ctrl_clk);
        if (axil_abandon) break;
        if (s_axil_rvalid && s_axil_rready) begin
          read_data = s_axil_rdata;
          read_resp = s_axil_rresp;
          read_completed = 1;
          if (read_checked && (read_resp !== read_expected_resp
                               || (read_data & read_mask) !== (read_expected & read_mask)))
            fail($sformatf("read 0x%04h: 0x%08h %b, expected 0x%08h %b (mask 0x%08h)", read_addr,
                           read_data, read_resp, read_expected, read_expected_resp, read_mask));
          break;
        end
        if (++count > AXIL_TIMEOUT + r_wait) begin
          fail($sformatf("read 0x%04h: no response", read_addr));
          break;
        end
        skew();
      end
      skew();
      s_axil_rready <= 1'b0;
      read_served++;
    end
  end

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, output bit completed);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_checked = 0;
    write_posted++;
    wait (write_served == write_posted);
    resp = write_resp;
    completed = write_completed;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output bit completed);
    read_addr = addr;
    read_checked = 0;
    read_posted++;
    wait (read_served == read_posted);
    data = read_data;
    resp = read_resp;
    completed = read_completed;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data,
                             input logic [1:0] expected = OKAY, input logic [3:0] strb = 4'hF);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_expected = expected;
    write_checked = 1;
    write_posted++;
    wait (write_served == write_posted);
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [1:0] expected_resp = OKAY, input logic [31:0] mask = '1);
    read_addr = addr;
    read_expected = expected;
    read_expected_resp = expected_resp;
    read_mask = mask;
    read_checked = 1;
    read_posted++;
    wait (read_served == read_posted);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    read_check(addr, 32'd0, OKAY, 32'd0);
    data = read_data;
  endtask

  // table writes that keep the bench's copy
  task automatic write_level(input int index, input logic [7:0] value);
    write_check(level_addr(index), {24'd0, value});
    level_held[index] = value;
  endtask

  task automatic write_l1(input int index, input logic [7:0] value);
    write_check(l1_addr(index / 64, index % 64), {24'd0, value});
    l1_held[index] = value;
  endtask

  task automatic write_sram(input int index, input logic [63:0] value);
    write_check(sram_addr(index / 256, index % 256, 0), value[31:0]);
    write_check(sram_addr(index / 256, index % 256, 1), value[63:32]);
    sram_held[index] = value;
    staging_held = value[31:0];
  endtask

  // PAYLOAD SOURCE
  typedef struct packed {
    int     index;        // frame of the case
    longint last_cycle;   // handshake of its last word
    bit     stall_free;
  } frame_t;

  frame_t       expected_frames [$];
  logic [255:0] expected_words [$];
  bit           source_busy;
  bit           source_stop;
  int           source_words;     // words accepted by the last stream call
  int           stall_level;      // 0 to 3, how often the random pattern stalls
  bit           payload_flushed;  // words taken from here on belong to frames that a core reset flushes

  function automatic int source_gap(input int pattern, input int word_in_frame, input int word,
                                    input bit burst);
    if (pattern == HALF) return (word_in_frame == 0 && word != 0) ? 64 : 0;
    if (pattern == SWEEP) return word_in_frame == 0 ? word / frame_words : 0;
    if (pattern != RANDOM || (burst && word_in_frame != 0)) return 0;
    if (random_below(0, 8) >= 2 + stall_level) return 0;
    case (random_below(0, 4))
      0: return 1;
      1: return 1 + random_below(0, 3);
      2: return 1 + random_below(0, 8);
      default: return 8 + random_below(0, 24);
    endcase
  endfunction

  task automatic push_frame(input int index, input longint last_cycle, input bit stall_free);
    frame_t frame;
    frame.index = index;
    frame.last_cycle = last_cycle;
    frame.stall_free = stall_free;
    expected_frames.push_back(frame);
    quiet = 0;
    for (int m = 64 * index; m < 64 * index + 64; m++) expected_words.push_back(symbol_mem[m]);
  endtask

  // The source is a server process too. It sends source_count words from
  // frame source_first of the loaded case, wrapping round the case, and puts
  // every frame whose last word is accepted on the scoreboard. A case with a
  // partial frame at its end is never wrapped.
  int source_first;
  int source_count;
  int source_pattern;
  int source_posted = 0;
  int source_served = 0;

  initial begin : source_server
    int word, gap, frame, index;
    bit stall_free, burst;
    forever begin
      wait (source_posted != source_served);
      source_words = 0;
      stall_free = 1;
      burst = 0;
      for (word = 0; word < source_count && !source_stop; ) begin
        index = (source_first * frame_words + word) % case_words;
        frame = index / frame_words;
        if (word % frame_words == 0) burst = random_below(0, 3) == 0;
        gap = source_gap(source_pattern, word % frame_words, word, burst);
        skew();
        if (gap > 0) begin
          s_axis_tvalid <= 1'b0;
          if (word % frame_words != 0) stall_free = 0;
          repeat (gap) @(posedge clk);
          skew();
        end
        if (source_stop) break;
        if (word % frame_words == 0) stall_free = 1;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= payload_mem[index];
        do @(posedge clk); while (!(s_axis_tvalid && s_axis_tready) && !source_stop);
        if (!(s_axis_tvalid && s_axis_tready)) break;
        source_words++;
        if (word % frame_words == frame_words - 1 && !payload_flushed) push_frame(frame, cycle, stall_free);
        word++;
      end
      skew();
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      source_busy = 0;
      source_served++;
    end
  end

  task automatic stream_background(input int first_frame, input int num_words, input int pattern);
    source_first = first_frame;
    source_count = num_words;
    source_pattern = pattern;
    source_stop = 0;
    source_busy = 1;
    source_words = 0;
    payload_flushed = 0;
    source_posted++;
  endtask

  task automatic wait_source();
    wait (source_served == source_posted);
  endtask

  task automatic stream(input int first_frame, input int num_words, input int pattern);
    stream_background(first_frame, num_words, pattern);
    wait_source();
  endtask

  task automatic stop_source();
    source_stop = 1;
    wait_source();
    source_stop = 0;
  endtask

  // RESET EPISODES
  // An episode runs from the fall of a reset pin until the readies behind it
  // may be high again. The counts are of rising edges since the pin fell or
  // rose, -1 outside an episode. The monitor at edge n sees what the ports
  // held after edge n - 1, so "low after the 3rd edge" is judged from edge 4.
  // Both pins are low from time 0, so the power-up reset is an episode too.
  int  core_fall_clk = 0;        // rst_n, on clk
  int  core_rise_clk = -1;
  int  core_fall_ctrl = 0;       // rst_n, on ctrl_clk
  int  core_rise_ctrl = -1;
  int  ctrl_fall_ctrl = 0;       // ctrl_rst_n, on ctrl_clk
  int  ctrl_rise_ctrl = -1;
  bit  reset_watch;              // the power-up reset has been long enough to judge the readies

  always @(negedge rst_n) begin
    enable_held = 0;
    if (core_fall_clk < 0) core_fall_clk = 0;
    core_rise_clk = -1;
    if (core_fall_ctrl < 0) begin
      core_fall_ctrl = 0;
      mark_core_reset();
    end
    core_rise_ctrl = -1;
    payload_flushed = 1;
    if (monitor_on && strobe_error_held && source_busy) begin
      strobe_resets[0]++;
      strobe_watch[0] = 1;
    end
    strobe_error_held = 0;
    strobe_error_unsure = 0;
  end

  always @(posedge rst_n) begin
    core_rise_clk = 0;
    core_rise_ctrl = 0;
    port_reopen[0] = 1;
  end

  always @(negedge ctrl_rst_n) begin
    if (ctrl_fall_ctrl < 0) ctrl_fall_ctrl = 0;
    ctrl_rise_ctrl = -1;
    if (monitor_on && strobe_error_held && source_busy) begin
      strobe_resets[1]++;
      strobe_watch[1] = 1;
    end
  end

  always @(posedge ctrl_rst_n) begin
    ctrl_rise_ctrl = 0;
    port_reopen[1] = 1;
  end

  function automatic string episode(input string pin, input string clock, input int fall, input int rise);
    if (rise < 0) return $sformatf("after %s edge %0d since %s fell", clock, fall - 1, pin);
    return $sformatf("after %s edge %0d since %s fell and %0d since it rose", clock, fall - 1, pin, rise - 1);
  endfunction

  // READY TIMING
  // Every ready comes straight from a flop, so it may change only at a rising
  // edge of its own clock, also when a reset pin falls.
  always @(s_axis_tready)
    if (clk_rise_time >= 0.0 && $realtime != clk_rise_time)
      fail($sformatf("s_axis_tready changed to %b at %0.3f ns, %0.3f ns after the last clk edge",
                     s_axis_tready, $realtime, $realtime - clk_rise_time));

  always @(s_axil_awready or s_axil_wready or s_axil_arready)
    if (ctrl_rise_time >= 0.0 && $realtime != ctrl_rise_time)
      fail($sformatf("control port readies changed to aw %b w %b ar %b at %0.3f ns, %0.3f ns after the last ctrl_clk edge",
                     s_axil_awready, s_axil_wready, s_axil_arready, $realtime, $realtime - ctrl_rise_time));

  // SCOREBOARD
  bit          monitor_on;
  int          out_word;           // words of the current frame seen so far
  longint      frames_out;         // frames out since the last core reset
  longint      frames_run;         // frames out in the run
  int          max_latency;
  int          stall_free_frames;
  longint      throughput_first;   // cycle of the first word of the second frame
  longint      throughput_last;
  bit          tready_allowed;     // CTRL.enable may be 1
  bit          watch_disable;      // the write in flight clears CTRL.enable
  bit          require_tready;     // idle window: tready must stay high

  // SYMBOL PORT AT REST
  // sym_data must read zeros in every clk cycle in which sym_valid is low,
  // from power-up on. The runs count the cases that they carry, since the
  // check passes unexercised on a stream that never meets them.
  localparam int GAP_BINS = 129;    // the last bin holds gaps of 128 cycles and more
  bit          last_valid;          // sym_valid at the last clk edge
  int          gap_cycles;          // low cycles since a frame ended, -1 within or before a frame
  int          gap_counts [GAP_BINS];
  int          words_after_gap;     // first words of a frame after a gap
  bit          powerup_over;        // a symbol word has left since power-up
  int          powerup_low [2];     // power-up edges with sym_valid low, before and after the monitor turned on
  longint      powerup_first_low;   // first clk edge with sym_valid low
  bit          cut_watch;           // a core reset cut a frame at the 3rd clk edge
  int          cut_falls;           // of them, sym_valid low with zeros at the 4th
  bit          discard_watch;       // enable cleared with a partial frame taken and frames still due
  int          discard_falls;       // of them, sym_valid low with zeros after the last due frame
  int          ctrl_reset_words;    // symbol words during a control reset alone
  int          ctrl_reset_gaps;     // low cycles between two frames during a control reset alone
  int          ctrl_reset_changes;  // changes of sym_valid during a control reset alone

  function automatic string lane_diff(input logic [255:0] got, input logic [255:0] expected);
    for (int lane = 0; lane < LANES; lane++)
      if (got[8 * lane +: 8] !== expected[8 * lane +: 8])
        return $sformatf("lane %0d 0x%02h, expected 0x%02h", lane, got[8 * lane +: 8],
                         expected[8 * lane +: 8]);
    return "no lane differs";
  endfunction

  always @(posedge clk) begin
    bit handshake;
    int latency;
    if (cycle > watchdog_cycles) fatal($sformatf("watchdog: test %s still running", test_name));
    if (core_fall_clk >= 0) core_fall_clk++;
    if (core_rise_clk >= 0) core_rise_clk++;

    // symbol port at rest, also before the monitor turns on
    if (sym_valid === 1'b0 && sym_data !== '0)
      fail($sformatf("sym_data 0x%064h while sym_valid was low", sym_data));
    if (!powerup_over && sym_valid === 1'b0) begin
      if (powerup_first_low < 0) powerup_first_low = cycle + 1;
      powerup_low[monitor_on]++;
    end

    // s_axis_tready low after the 3rd clk edge of a core reset
    if (reset_watch && core_fall_clk >= 4 && s_axis_tready)
      fail({"s_axis_tready high ", episode("rst_n", "clk", core_fall_clk, core_rise_clk)});

    if (monitor_on) begin
      if ($isunknown({s_axis_tready, sym_valid})) fail("s_axis_tready or sym_valid unknown");

      // payload port
      handshake = s_axis_tvalid && s_axis_tready;
      if (watch_disable && s_axil_bvalid && tready_allowed)
        discard_watch = source_words % frame_words != 0 && expected_frames.size() != 0;
      if (watch_disable && s_axil_bvalid) tready_allowed = 0;
      if (!tready_allowed && s_axis_tready) fail("s_axis_tready high while CTRL.enable is 0");
      if (require_tready && !s_axis_tready) fail("s_axis_tready low while enabled and empty");

      // symbol port
      if (core_fall_clk >= 4 && sym_valid)
        fail({"sym_valid high ", episode("rst_n", "clk", core_fall_clk, core_rise_clk)});
      if (sym_valid) begin
        if (quiet && $realtime > quiet_time) begin
          fail({"symbol word after ", quiet_cause});
          quiet = 0;
        end
        if (expected_frames.size() == 0) begin
          fail($sformatf("symbol word 0x%064h with no frame due", sym_data));
        end else begin
          if (out_word == 0) begin
            if (gap_cycles > 0) begin
              gap_counts[gap_cycles < GAP_BINS ? gap_cycles : GAP_BINS - 1]++;
              words_after_gap++;
            end
            gap_cycles = -1;
            latency = int'(cycle - expected_frames[0].last_cycle);
            if (expected_frames[0].stall_free) begin
              stall_free_frames++;
              if (latency > max_latency) max_latency = latency;
              if (latency > MAX_LATENCY)
                fail($sformatf("frame %0d: latency %0d cycles", expected_frames[0].index, latency));
            end
            if (frames_run == 1) throughput_first = cycle;
          end
          if (sym_data !== expected_words[0])
            fail($sformatf("frame %0d word %0d: %s", expected_frames[0].index, out_word,
                           lane_diff(sym_data, expected_words[0])));
          void'(expected_words.pop_front());
          out_word++;
          if (out_word == 64) begin
            void'(expected_frames.pop_front());
            out_word = 0;
            frames_out++;
            frames_run++;
            if (strobe_error_held) strobe_frames++;
            throughput_last = cycle;
            gap_cycles = 0;
          end
        end
        powerup_over = 1;
      end else begin
        if (out_word != 0) begin
          fail($sformatf("frame %0d: sym_valid fell after %0d words", expected_frames[0].index, out_word));
          for (int m = out_word; m < 64; m++) void'(expected_words.pop_front());
          void'(expected_frames.pop_front());
          out_word = 0;
        end
        if (gap_cycles >= 0) gap_cycles++;
        if (last_valid && discard_watch && expected_frames.size() == 0) begin
          if (sym_data === '0) discard_falls++;
          discard_watch = 0;
        end
      end

      // symbol port during a control reset alone
      if (ctrl_fall_ctrl >= 0 && core_fall_clk < 0) begin
        if (sym_valid) ctrl_reset_words++;
        else if (gap_cycles >= 0 && expected_frames.size() != 0) ctrl_reset_gaps++;
        if (sym_valid != last_valid) ctrl_reset_changes++;
      end

      // The core stops at the 3rd edge, so frames in flight go on leaving
      // up to that edge and are then flushed. STATUS.frames clears with the
      // core's reset at the 11th.
      if (core_fall_clk == 4 && cut_watch) begin
        if (!sym_valid && sym_data === '0) cut_falls++;
        cut_watch = 0;
      end
      if (core_fall_clk == 3) begin
        if (out_word != 0) frames_cut++;
        cut_watch = out_word != 0;
        discard_watch = 0;
        gap_cycles = -1;
        tready_allowed = 0;
        enable_held = 0;
        expected_frames.delete();
        expected_words.delete();
        out_word = 0;
      end
      if (core_fall_clk == 11) frames_out = 0;
    end
    last_valid = sym_valid;
    if (core_fall_clk >= 12 && rst_n && core_rise_clk >= 7) begin
      core_fall_clk = -1;
      core_rise_clk = -1;
    end
  end

  // CONTROL PORT MONITOR
  bit         aw_taken;
  bit         w_taken;
  bit         r_taken;
  bit         r_queued;           // the read was taken with part of a write
  int         b_hit_edges;        // ctrl_clk edges since rst_n fell on a write that the reset meets, else -1
  int         r_hit_edges;
  bit         core_reset_hit;     // the last core reset met an access
  bit         core_reset_own;     // which then took its own response

  // what the reset episodes met
  int         core_hits [4];      // accesses met by a core reset, outstanding at the fall or taken at edge 1 to 3
  int         core_own [8];       // of them, own responses by the edge they were issued at
  int         core_slverr;        // SLVERR issued at the 5th edge
  int         core_voided;        // dropped by a control reset at the same time
  int         frames_cut;         // frames with words leaving at the 3rd clk edge
  int         ctrl_resets;
  int         ctrl_in_progress;   // an access accepted, or half of a write, at the 4th edge
  int         ctrl_half_writes;
  int         ctrl_held;          // a response valid held up to the 4th edge
  int         ctrl_fields;        // response fields not 0 up to the 4th edge
  int         short_rounds [2];   // SRAM reads taken at the 1st edge of a short core or control reset
  int         short_reopened [2]; // of them, the next access taken as the port opened
  bit         b_last_valid;
  bit         r_last_valid;
  bit         b_last_handshake;
  bit         r_last_handshake;
  logic [1:0] b_last_resp;
  logic [1:0] r_last_resp;
  logic [31:0] r_last_data;

  // IDLE WATCH
  // STATUS read as idle, or an idle-only access that completes with OKAY,
  // means that the core found CTRL.enable at 0 and no frame in the slice
  // when it executed the access. So by the response every frame on the
  // scoreboard has left, and no symbol word may follow until the source
  // completes a new frame.
  bit          enable_held;        // CTRL.enable as last written with OKAY
  bit          quiet;              // no symbol word is due
  realtime     quiet_time;
  string       quiet_cause;
  logic [15:0] ar_addr_taken;
  logic [15:0] aw_addr_taken;
  logic [31:0] w_data_taken;
  logic [3:0]  w_strb_taken;

  // STROBE ERROR WATCH
  // The bench keeps STATUS.strobe_error as the core must hold it, from the
  // responses of the writes that the core executed, and checks it in every
  // STATUS read that completes with OKAY. A core reset clears it. A write
  // that a control reset voids once both halves are taken may or may not
  // have been executed, so the next STATUS read is then taken as it comes.
  bit          strobe_error_held;
  bit          strobe_error_unsure;
  int          strobe_unsure_reads;   // STATUS reads taken as they came
  int          strobe_reads [2];      // STATUS reads checked, with the bit 0 and 1
  int          strobe_values [8];     // STATUS reads checked, by bits 3:1
  int          strobe_clears [8];     // full writes of STATUS with the bit set, by data bits 3:1
  int          strobe_status_partial; // partial writes of STATUS with data bit 3 set
  int          strobe_frames;         // frames out with the bit set
  int          strobe_enables;        // writes of CTRL with OKAY with the bit set
  int          strobe_resets [2];     // core and control resets that fell with the bit set and the source running
  int          strobe_after [2];      // of them, the next STATUS read shows 0 after a core reset, 1 after a control reset
  bit          strobe_watch [2];
  int          port_reopen [2];       // 1 once the pin rose, 2 once the reset held the readies low
  int          strobe_first [2][2];   // taken at the edge that the port opens after a core or control reset: STATUS reads, partial writes

  function automatic bit idle_only(input logic [15:0] addr);
    return addr[15:2] == ADDR_RATE[15:2] || addr[15:5] == ADDR_LEVEL[15:5]
           || addr[15:10] == ADDR_L1[15:10] || addr[15:13] == ADDR_SRAM[15:13];
  endfunction

  function automatic void idle_seen(input string cause);
    if (enable_held) fail({cause, " while CTRL.enable is 1"});
    if (expected_frames.size() != 0)
      fail($sformatf("%s with %0d frames due, %0d words of frame %0d out", cause,
                     expected_frames.size(), out_word, expected_frames[0].index));
    quiet = 1;
    quiet_time = $realtime;
    quiet_cause = cause;
  endfunction

  // An access outstanding when rst_n falls, or accepted by the 3rd edge,
  // keeps its own response only if that is issued by the 4th edge.
  function automatic void mark_core_reset();
    core_reset_hit = 0;
    core_reset_own = 0;
    if (aw_taken && w_taken && !s_axil_bvalid) begin
      b_hit_edges = 0;
      core_reset_hit = 1;
      core_hits[0]++;
    end
    if (r_taken && !r_queued && !s_axil_rvalid) begin
      r_hit_edges = 0;
      core_reset_hit = 1;
      core_hits[0]++;
    end
  endfunction

  always @(posedge ctrl_clk) begin
    bit aw_hs, w_hs, ar_hs, b_hs, r_hs, b_new, r_new, slave_reset;
    if (core_fall_ctrl >= 0) core_fall_ctrl++;
    if (core_rise_ctrl >= 0) core_rise_ctrl++;
    if (ctrl_fall_ctrl >= 0) ctrl_fall_ctrl++;
    if (ctrl_rise_ctrl >= 0) ctrl_rise_ctrl++;

    // readies may be high again from the 6th edge after the pin rises
    if (rst_n && core_rise_ctrl >= 7) begin
      core_fall_ctrl = -1;
      core_rise_ctrl = -1;
    end
    if (ctrl_rst_n && ctrl_rise_ctrl >= 7) begin
      ctrl_fall_ctrl = -1;
      ctrl_rise_ctrl = -1;
    end

    // readies low after the 3rd ctrl_clk edge of either reset
    if (reset_watch && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      if (core_fall_ctrl >= 4)
        fail({"control port ready high ", episode("rst_n", "ctrl_clk", core_fall_ctrl, core_rise_ctrl)});
      if (ctrl_fall_ctrl >= 4)
        fail({"control port ready high ", episode("ctrl_rst_n", "ctrl_clk", ctrl_fall_ctrl, ctrl_rise_ctrl)});
    end

    if (monitor_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("control port handshake signal unknown");
      aw_hs = s_axil_awvalid && s_axil_awready;
      w_hs = s_axil_wvalid && s_axil_wready;
      ar_hs = s_axil_arvalid && s_axil_arready;
      b_hs = s_axil_bvalid && s_axil_bready;
      r_hs = s_axil_rvalid && s_axil_rready;

      // the first access taken once the port opens after a reset
      for (int pin = 0; pin < 2; pin++) begin
        if (port_reopen[pin] == 1 && (pin == 0 ? core_fall_ctrl : ctrl_fall_ctrl) >= 4
            && !(s_axil_awready || s_axil_wready || s_axil_arready))
          port_reopen[pin] = 2;
        if (port_reopen[pin] == 2 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
          if (ar_hs && s_axil_araddr[15:2] == ADDR_STATUS[15:2]) strobe_first[pin][0]++;
          if (aw_hs && w_hs && s_axil_wstrb != 4'hF) strobe_first[pin][1]++;
          port_reopen[pin] = 0;
        end
      end

      // The slave is in reset from the 4th edge of a control reset. Up to
      // then it holds any response as usual, which the checks below see.
      if (ctrl_fall_ctrl == 4) begin
        ctrl_resets++;
        if (aw_taken || w_taken || r_taken) ctrl_in_progress++;
        if (aw_taken != w_taken) ctrl_half_writes++;
        if (s_axil_bvalid || s_axil_rvalid) ctrl_held++;
        if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00 || s_axil_rdata !== '0) ctrl_fields++;
      end
      slave_reset = ctrl_fall_ctrl >= 5;
      if (slave_reset) begin
        if (b_hit_edges >= 0 || r_hit_edges >= 0) core_voided++;
        if (aw_taken && w_taken && !b_last_valid && b_hit_edges < 0
            && (w_strb_taken != 4'hF || (aw_addr_taken[15:2] == ADDR_STATUS[15:2] && w_data_taken[3])))
          strobe_error_unsure = 1;
        if (aw_taken && w_taken && aw_addr_taken[15:2] == ADDR_CTRL[15:2]) enable_held = 0;
        if (s_axil_bvalid || s_axil_rvalid)
          fail({"response valid ", episode("ctrl_rst_n", "ctrl_clk", ctrl_fall_ctrl, ctrl_rise_ctrl)});
        if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00 || s_axil_rdata !== '0)
          fail({"bresp, rresp or rdata not 0 ", episode("ctrl_rst_n", "ctrl_clk", ctrl_fall_ctrl, ctrl_rise_ctrl)});
        aw_taken = 0;
        w_taken = 0;
        r_taken = 0;
        r_queued = 0;
        b_hit_edges = -1;
        r_hit_edges = -1;
        b_last_valid = 0;
        r_last_valid = 0;
        b_last_handshake = 0;
        r_last_handshake = 0;
      end else begin
        // one access at a time, and a read taken with part of a write waits
        if (s_axil_awready && (aw_taken || (r_taken && !r_queued)))
          fail("awready high with an access in progress");
        if (s_axil_wready && (w_taken || (r_taken && !r_queued)))
          fail("wready high with an access in progress");
        if (s_axil_arready && (aw_taken || w_taken || r_taken))
          fail("arready high with an access in progress");
        if (s_axil_bvalid && !(aw_taken && w_taken)) fail("bvalid without an accepted write");
        if (s_axil_rvalid && !r_taken) fail("rvalid without an accepted read");

        // a read taken in the same cycle as a write is served after it
        if (s_axil_rvalid && (aw_taken || w_taken)) fail("read answered before the write taken with it");

        // responses are held until taken and change only when issued
        b_new = s_axil_bvalid && (!b_last_valid || b_last_handshake);
        r_new = s_axil_rvalid && (!r_last_valid || r_last_handshake);
        if (!b_new && s_axil_bresp !== b_last_resp) fail("bresp changed without a new response");
        if (!r_new && (s_axil_rresp !== r_last_resp || s_axil_rdata !== r_last_data))
          fail("rresp or rdata changed without a new response");
        if (b_last_valid && !b_last_handshake && !s_axil_bvalid) fail("bvalid fell before its handshake");
        if (r_last_valid && !r_last_handshake && !s_axil_rvalid) fail("rvalid fell before its handshake");

        // STATUS.strobe_error. An access that a core reset meets is left
        // out, since the reset clears the bit whether it ran or not.
        if (b_new && b_hit_edges < 0) begin
          if (w_strb_taken != 4'hF) begin
            if (s_axil_bresp !== SLVERR)
              fail($sformatf("write 0x%04h strobe %h: response %b", aw_addr_taken, w_strb_taken, s_axil_bresp));
            if (aw_addr_taken[15:2] == ADDR_STATUS[15:2] && w_data_taken[3]) strobe_status_partial++;
            strobe_error_held = 1;
            strobe_error_unsure = 0;
            strobe_watch = '{0, 0};
          end else if (aw_addr_taken[15:2] == ADDR_STATUS[15:2] && s_axil_bresp === OKAY) begin
            if (strobe_error_held && !strobe_error_unsure) strobe_clears[w_data_taken[3:1]]++;
            if (w_data_taken[3]) begin
              strobe_error_held = 0;
              strobe_error_unsure = 0;
              strobe_watch = '{0, 0};
            end
          end
        end
        if (r_new && r_hit_edges < 0 && s_axil_rresp === OKAY && ar_addr_taken[15:2] == ADDR_STATUS[15:2]) begin
          if (strobe_error_unsure) begin
            strobe_error_held = s_axil_rdata[3];
            strobe_error_unsure = 0;
            strobe_unsure_reads++;
          end else if (s_axil_rdata[3] !== strobe_error_held) begin
            fail($sformatf("STATUS read 0x%08h: strobe_error %b, expected %b", s_axil_rdata, s_axil_rdata[3],
                           strobe_error_held));
          end else begin
            strobe_reads[strobe_error_held]++;
            strobe_values[s_axil_rdata[3:1]]++;
            if (strobe_watch[0] && !s_axil_rdata[3]) strobe_after[0]++;
            if (strobe_watch[1] && s_axil_rdata[3]) strobe_after[1]++;
          end
          strobe_watch = '{0, 0};
        end
        if (b_hs && s_axil_bresp === OKAY && aw_addr_taken[15:2] == ADDR_CTRL[15:2] && strobe_error_held)
          strobe_enables++;

        // An access that a core reset meets keeps its own response if that
        // is issued by the 4th edge after rst_n falls, seen here by edge 5.
        // Otherwise SLVERR is issued at exactly the 5th edge.
        if (b_hit_edges >= 0) b_hit_edges++;
        if (r_hit_edges >= 0) r_hit_edges++;
        if (b_hit_edges >= 0 && (b_new || b_hit_edges == SLVERR_EDGE + 1)) begin
          core_reset_own = b_new && b_hit_edges <= SLVERR_EDGE;
          if (core_reset_own) core_own[b_hit_edges - 1]++;
          else if (!b_new)
            fail($sformatf("write 0x%04h met by a core reset: no response issued at ctrl_clk edge %0d",
                           aw_addr_taken, SLVERR_EDGE));
          else if (s_axil_bresp !== SLVERR)
            fail($sformatf("write 0x%04h met by a core reset: bresp %b at ctrl_clk edge %0d",
                           aw_addr_taken, s_axil_bresp, SLVERR_EDGE));
          else core_slverr++;
          b_hit_edges = -1;
        end
        if (r_hit_edges >= 0 && (r_new || r_hit_edges == SLVERR_EDGE + 1)) begin
          core_reset_own = r_new && r_hit_edges <= SLVERR_EDGE;
          if (core_reset_own) core_own[r_hit_edges - 1]++;
          else if (!r_new)
            fail($sformatf("read 0x%04h met by a core reset: no response issued at ctrl_clk edge %0d",
                           ar_addr_taken, SLVERR_EDGE));
          else if (s_axil_rresp !== SLVERR || s_axil_rdata !== '0)
            fail($sformatf("read 0x%04h met by a core reset: rresp %b rdata 0x%08h at ctrl_clk edge %0d",
                           ar_addr_taken, s_axil_rresp, s_axil_rdata, SLVERR_EDGE));
          else core_slverr++;
          r_hit_edges = -1;
        end

        // responses that show the slice idle
        if (r_hs && s_axil_rresp === OKAY) begin
          if (ar_addr_taken[15:2] == ADDR_STATUS[15:2] && s_axil_rdata[0] === 1'b1)
            idle_seen("STATUS read as idle");
          else if (idle_only(ar_addr_taken))
            idle_seen($sformatf("read 0x%04h with OKAY", ar_addr_taken));
        end
        if (b_hs && s_axil_bresp === OKAY) begin
          if (aw_addr_taken[15:2] == ADDR_CTRL[15:2]) enable_held = w_data_taken[0];
          else if (idle_only(aw_addr_taken))
            idle_seen($sformatf("write 0x%04h with OKAY", aw_addr_taken));
        end

        if (aw_hs) begin
          aw_taken = 1;
          aw_addr_taken = s_axil_awaddr;
        end
        if (w_hs) begin
          w_taken = 1;
          w_data_taken = s_axil_wdata;
          w_strb_taken = s_axil_wstrb;
        end
        if (ar_hs) begin
          r_taken = 1;
          r_queued = aw_hs || w_hs;
          ar_addr_taken = s_axil_araddr;
        end

        // an access accepted by the 3rd edge after rst_n falls is met too
        if (core_fall_ctrl >= 1 && core_fall_ctrl <= 3) begin
          if ((aw_hs || w_hs) && aw_taken && w_taken) begin
            b_hit_edges = core_fall_ctrl;
            core_reset_hit = 1;
            core_reset_own = 0;
            core_hits[core_fall_ctrl]++;
          end
          if (ar_hs && !r_queued) begin
            r_hit_edges = core_fall_ctrl;
            core_reset_hit = 1;
            core_reset_own = 0;
            core_hits[core_fall_ctrl]++;
          end
        end

        if (b_hs) begin
          aw_taken = 0;
          w_taken = 0;
          r_queued = 0;
        end
        if (r_hs) r_taken = 0;
        b_last_valid = s_axil_bvalid;
        r_last_valid = s_axil_rvalid;
        b_last_handshake = b_hs;
        r_last_handshake = r_hs;
      end
      b_last_resp = s_axil_bresp;
      r_last_resp = s_axil_rresp;
      r_last_data = s_axil_rdata;
    end
  end

  // RESET CONTROL
  // Edges of the reset pins fall between 5% and 95% of a clk cycle after a
  // rising edge, so they never coincide with a clock edge. One edge in three
  // comes a tenth to a half of a clk cycle ahead of a ctrl_clk edge.
  task automatic random_phase();
    if (random_below(2, 3) == 0) begin
      before_ctrl_edge();
    end else begin
      @(posedge clk);
      #(period_ns * (0.05 + 0.9 * real'(random_below(2, 1000)) / 1000.0));
    end
  endtask

  task automatic before_ctrl_edge();
    realtime lead, delay;
    lead = period_ns * (0.1 + 0.4 * real'(random_below(2, 1000)) / 1000.0);
    delay = ctrl_rise_time + 2.0 * period_ns - lead - $realtime;
    if (delay < 0.02 * period_ns) delay += 2.0 * period_ns;
    #(delay);
  endtask

  task automatic assert_core_reset();
    random_phase();
    rst_n = 1'b0;
  endtask

  // An access posted after this returns is offered once the readies are
  // low, so it comes after the reset and is served normally.
  task automatic release_core_reset();
    random_phase();
    rst_n = 1'b1;
    wait (core_fall_ctrl < 0 || core_fall_ctrl >= 3);
  endtask

  // The master abandons its access at the next ctrl_clk edge, so the valids
  // it drives are still high when the pin falls.
  task automatic assert_ctrl_reset();
    random_phase();
    ctrl_rst_n = 1'b0;
    axil_abandon = 1;
  endtask

  task automatic release_ctrl_reset();
    random_phase();
    ctrl_rst_n = 1'b1;
    wait (ctrl_fall_ctrl < 0 || ctrl_fall_ctrl >= 3);
    axil_abandon = 0;
  endtask

  // A pulse shorter than a clk cycle, between two edges or across one
  task automatic short_pulse(input bit core);
    realtime width;
    width = period_ns * (0.1 + 0.8 * real'(random_below(2, 1000)) / 1000.0);
    random_phase();
    if (core) rst_n = 1'b0;
    else begin
      ctrl_rst_n = 1'b0;
      axil_abandon = 1;
    end
    #(width);
    if (core) begin
      rst_n = 1'b1;
      wait (core_fall_ctrl < 0 || core_fall_ctrl >= 3);
    end else begin
      ctrl_rst_n = 1'b1;
      wait (ctrl_fall_ctrl < 0 || ctrl_fall_ctrl >= 3);
      axil_abandon = 0;
    end
  endtask

  // Both pins low together for more than eight ctrl_clk cycles, as at
  // power-up, so every request toggle starts again from 0.
  task automatic reset_both();
    random_phase();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    axil_abandon = 1;
    repeat (9) @(posedge ctrl_clk);
    release_ctrl_reset();
    release_core_reset();
    wait_ctrl_ready();
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ctrl_ready();
    int count;
    count = 0;
    while (!(s_axil_awready && s_axil_wready && s_axil_arready)) begin
      @(posedge ctrl_clk);
      if (++count > 100) begin
        fail("control port readies did not return after reset");
        return;
      end
    end
  endtask

  // CONFIGURATION
  task automatic set_enable(input bit value);
    if (value) begin
      tready_allowed = 1;
      write_check(ADDR_CTRL, 32'd1);
    end else begin
      watch_disable = 1;
      write_check(ADDR_CTRL, 32'd0);
      tready_allowed = 0;
      watch_disable = 0;
    end
  endtask

  // Polls STATUS until idle. Idle must not come while a frame is still due.
  task automatic wait_idle();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_value(ADDR_STATUS, status);
      if (status[0]) break;
      if (cycle - start > IDLE_TIMEOUT) begin
        fail("STATUS.idle did not rise");
        return;
      end
      wait_clk(4);
    end
    if (expected_frames.size() != 0)
      fail($sformatf("STATUS.idle high with %0d frames still due", expected_frames.size()));
    if (status[31:16] !== 16'(frames_out))
      fail($sformatf("STATUS.frames %0d, expected %0d", status[31:16], 16'(frames_out)));
  endtask

  task automatic disable_and_wait_idle();
    set_enable(0);
    wait_idle();
  endtask

  task automatic wait_drain();
    longint start;
    start = cycle;
    while (expected_frames.size() != 0) begin
      @(posedge clk);
      if (cycle - start > DRAIN_TIMEOUT + 64 * expected_frames.size()) begin
        fail($sformatf("%0d frames did not leave", expected_frames.size()));
        expected_frames.delete();
        expected_words.delete();
        out_word = 0;
        return;
      end
    end
  endtask

  task automatic program_level();
    for (int i = 0; i < 8; i++) write_level(i, level_file[i]);
  endtask

  task automatic program_l1();
    for (int i = 0; i < 256; i++) write_l1(i, l1_file[i]);
  endtask

  // Only the words that differ from the slice's copy are written, so a rate
  // change costs nothing when the rates share their level-2 contents.
  task automatic program_sram(input bit all);
    for (int i = 0; i < 1024; i++)
      if (all || sram_held[i] !== sram_file[i]) write_sram(i, sram_file[i]);
  endtask

  // Loads the rate's tables and RATE while the slice is idle.
  task automatic configure(input int rate, input bit all);
    bit random_was;
    random_was = axil_random;
    if (all) axil_random = 0;
    load_table_files(rate);
    if (all) program_level();
    program_l1();
    program_sram(all);
    write_check(ADDR_RATE, rate);
    read_check(ADDR_RATE, rate);
    axil_random = random_was;
  endtask

  task automatic reset_values_check();
    read_check(ADDR_CTRL, 32'd0);
    read_check(ADDR_RATE, 32'd0);
    read_check(ADDR_STATUS, STATUS_RESET);
  endtask

  // First reset and configuration of every run. Gate-level runs start from
  // random state, so nothing is judged before this reset and every table is
  // loaded before use. Both pins stay low together for more than eight
  // ctrl_clk cycles, which the interface note asks for at power-up.
  task automatic start_run(input string name);
    logic [31:0] config_value;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (9) @(posedge ctrl_clk);
    reset_watch = 1;
    release_ctrl_reset();
    release_core_reset();
    wait_clk(2);
    monitor_on = 1;
    wait_ctrl_ready();
    read_check(ADDR_ID, ID_VALUE);
    read_value(ADDR_CONFIG, config_value);
    if (config_value !== CONFIG_VALUE) fatal($sformatf("CONFIG 0x%08h: the bench is for 32 lanes", config_value));
    reset_values_check();
    load_case(name);
    configure(case_rate, 1);
  endtask

  // The reset runs must meet every case that the reset checks judge, or
  // those checks would pass unseen.
  function automatic void reset_summary();
    int met;
    met = core_hits[0] + core_hits[1] + core_hits[2] + core_hits[3];
    if (test_name == "core_reset" || met > 0)
      $display({$sformatf("core resets: %0d accesses met (%0d outstanding at the fall, %0d, %0d and %0d taken at ctrl_clk edges 1, 2 and 3), ",
                          met, core_hits[0], core_hits[1], core_hits[2], core_hits[3]),
                $sformatf("%0d ended with SLVERR at the 5th edge, %0d with their own response (%0d, %0d, %0d and %0d at edges 1 to 4), ",
                          core_slverr, core_own[1] + core_own[2] + core_own[3] + core_own[4],
                          core_own[1], core_own[2], core_own[3], core_own[4]),
                $sformatf("%0d voided by a control reset, %0d frames cut at the 3rd clk edge",
                          core_voided, frames_cut)});
    if (ctrl_resets > 0)
      $display("control resets: %0d, %0d with an access in progress at the 4th ctrl_clk edge, %0d with half of a write, %0d with a response held, %0d with response fields not 0",
               ctrl_resets, ctrl_in_progress, ctrl_half_writes, ctrl_held, ctrl_fields);
    if (short_rounds[0] + short_rounds[1] > 0)
      $display("short resets on an SRAM read taken at their 1st ctrl_clk edge: %0d control and %0d core, the next access taken as the port opened after %0d and %0d",
               short_rounds[1], short_rounds[0], short_reopened[1], short_reopened[0]);
    if (test_name == "core_reset") begin
      if (core_hits[0] == 0) fail("no access outstanding when rst_n fell");
      for (int n = 1; n <= 3; n++)
        if (core_hits[n] == 0) fail($sformatf("no access taken at ctrl_clk edge %0d of a core reset", n));
      if (core_slverr == 0) fail("no SLVERR after a core reset");
      if (core_own[4] == 0) fail("no own response issued at the 4th ctrl_clk edge of a core reset");
      if (frames_cut == 0) fail("no frame cut by a core reset");
      if (short_rounds[0] == 0 || short_reopened[0] != short_rounds[0])
        fail("a short core reset on a read was not followed by an access taken as the port opened");
    end
    if (test_name == "ctrl_reset") begin
      if (ctrl_in_progress == 0) fail("no access in progress at a control reset");
      if (ctrl_half_writes == 0) fail("no half of a write taken at a control reset");
      if (ctrl_held == 0) fail("no response held at a control reset");
      if (ctrl_fields == 0) fail("no response field other than 0 at a control reset");
      if (short_rounds[1] == 0 || short_reopened[1] != short_rounds[1])
        fail("a short control reset on a read was not followed by an access taken as the port opened");
    end
  endfunction

  // Power-up is met by every run. The other cases each have their run.
  function automatic void rest_summary();
    string lengths;
    int half_gaps;
    lengths = "";
    for (int n = 1; n < GAP_BINS - 1; n++)
      if (gap_counts[n] != 0) lengths = {lengths, $sformatf(" %0d:%0d", n, gap_counts[n])};
    if (gap_counts[GAP_BINS - 1] != 0) lengths = {lengths, $sformatf(" %0d+:%0d", GAP_BINS - 1, gap_counts[GAP_BINS - 1])};
    $display("symbol port at rest: sym_valid first low at clk edge %0d, %0d power-up edges checked before the monitor and %0d after",
             powerup_first_low, powerup_low[0], powerup_low[1]);
    $display("symbol port at rest: %0d frames after a gap, gaps by length:%s", words_after_gap, lengths);
    $display("symbol port at rest: %0d frames cut by a core reset seen at rest, %0d drains after a partial frame was discarded, %0d words, %0d gap cycles and %0d changes of sym_valid during control resets alone",
             cut_falls, discard_falls, ctrl_reset_words, ctrl_reset_gaps, ctrl_reset_changes);
    if (powerup_low[0] == 0) fail("sym_valid never read 0 at power-up before the monitor turned on");
    if (powerup_low[1] == 0) fail("sym_valid never read 0 at power-up after the monitor turned on");

    // every gap from 1 to 64 cycles, so every duty down to one half
    if (test_name == "stalls") begin
      lengths = "";
      for (int n = 1; n <= 64; n++) if (gap_counts[n] == 0) lengths = {lengths, $sformatf(" %0d", n)};
      if (lengths != "") fail({"no gap between two frames of these lengths:", lengths});
    end

    // half duty: every frame but the first after a gap of about 64 cycles
    if (test_name == "half") begin
      half_gaps = 0;
      for (int n = 56; n <= 72; n++) half_gaps += gap_counts[n];
      if (frames_run < 2 || half_gaps != frames_run - 1)
        fail($sformatf("%0d of %0d frames after a gap of 56 to 72 cycles", half_gaps, frames_run));
    end

    if (test_name == "core_reset" && cut_falls == 0)
      fail("no frame cut by a core reset was followed by sym_valid low with zeros");
    if (test_name == "disable" && discard_falls == 0)
      fail("no drain after a discarded partial frame ended with sym_valid low and zeros");
    if (test_name == "ctrl_reset") begin
      if (ctrl_reset_words == 0) fail("no symbol word during a control reset");
      if (ctrl_reset_gaps == 0) fail("no gap between two frames during a control reset");
      if (ctrl_reset_changes == 0) fail("sym_valid never changed during a control reset");
    end
  endfunction

  // The runs that carry a case of STATUS.strobe_error must meet it.
  function automatic void strobe_error_summary();
    string values, clears;
    values = "";
    clears = "";
    for (int n = 0; n < 8; n++) begin
      values = {values, $sformatf(" %b:%0d", 3'(n), strobe_values[n])};
      clears = {clears, $sformatf(" %b:%0d", 3'(n), strobe_clears[n])};
    end
    $display("strobe_error: %0d STATUS reads checked with it 0 and %0d with it 1, %0d taken as they came after a voided write",
             strobe_reads[0], strobe_reads[1], strobe_unsure_reads);
    $display("strobe_error: STATUS reads by bits 3:1:%s, full writes of STATUS with it set by data bits 3:1:%s",
             values, clears);
    $display("strobe_error: %0d partial writes of STATUS with data bit 3 set, %0d frames out and %0d writes of CTRL with it set",
             strobe_status_partial, strobe_frames, strobe_enables);
    $display({$sformatf("strobe_error: %0d core resets in traffic with it set (%0d read 0 after), %0d control resets (%0d read 1 after), ",
                        strobe_resets[0], strobe_after[0], strobe_resets[1], strobe_after[1]),
              $sformatf("taken as the port opened: %0d STATUS reads and %0d partial writes after a core reset, %0d and %0d after a control reset",
                        strobe_first[0][0], strobe_first[0][1], strobe_first[1][0], strobe_first[1][1])});
    if (test_name == "tables") begin
      for (int n = 0; n < 8; n++) begin
        if (strobe_values[n] == 0) fail($sformatf("STATUS bits 3:1 never read as %b", 3'(n)));
        if (strobe_clears[n] == 0) fail($sformatf("strobe_error set at no write of STATUS with data bits 3:1 %b", 3'(n)));
      end
      if (strobe_status_partial == 0) fail("no partial write of STATUS with data bit 3 set");
    end
    if (test_name == "tables" || test_name == "disable") begin
      if (strobe_reads[1] == 0) fail("strobe_error never read as 1");
      if (strobe_frames == 0) fail("no frame out with strobe_error set");
      if (strobe_enables == 0) fail("CTRL never written with strobe_error set");
    end
    if (test_name == "core_reset") begin
      if (strobe_after[0] == 0) fail("no core reset in traffic was seen to clear strobe_error");
      if (strobe_first[0][0] == 0) fail("no STATUS read taken as the port opened after a core reset");
      if (strobe_first[0][1] == 0) fail("no partial write taken as the port opened after a core reset");
    end
    if (test_name == "ctrl_reset") begin
      if (strobe_after[1] == 0) fail("no control reset in traffic was seen to keep strobe_error");
      if (strobe_first[1][0] == 0) fail("no STATUS read taken as the port opened after a control reset");
      if (strobe_first[1][1] == 0) fail("no partial write taken as the port opened after a control reset");
    end
  endfunction

  task automatic finish_run();
    wait_drain();
    if (source_busy) fail("payload source still running at the end");
    $display("test %s: %0d frames checked, %0d stall-free, largest latency %0d cycles, %0d cycles",
             test_name, frames_run, stall_free_frames, max_latency, cycle);
    if (frames_run == 0 && test_name != "idle") fail("no frame was checked");
    reset_summary();
    rest_summary();
    strobe_error_summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    real start_ns, window_ns, throughput;
    set_enable(1);
    start_ns = $realtime;
    stream(0, case_words, FULL);
    wait_drain();
    $display("FIGURE power_window_start_ns %0.1f", start_ns);
    $display("FIGURE power_window_end_ns %0.1f", $realtime);
    disable_and_wait_idle();
    if (frames_run != case_frames) fail($sformatf("%0d of %0d frames out", frames_run, case_frames));
    if (stall_free_frames != case_frames) fail("workload frames not all stall-free");
    window_ns = real'(throughput_last - throughput_first + 1) * period_ns;
    throughput = real'(64 * (frames_run - 1) * LANES) / window_ns;
    $display("FIGURE throughput_gdps %0.3f", throughput);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE frame_latency_cycles %0d", max_latency);
  endtask

  task automatic test_half();
    real start_ns;
    set_enable(1);
    start_ns = $realtime;
    stream(0, 20 * frame_words, HALF);
    wait_drain();
    $display("FIGURE power_window_start_ns %0.1f", start_ns);
    $display("FIGURE power_window_end_ns %0.1f", $realtime);
    disable_and_wait_idle();
  endtask

  task automatic test_idle();
    set_enable(1);
    read_check(ADDR_STATUS, 32'd0);
    wait_clk(8);
    require_tready = 1;
    $display("FIGURE power_window_start_ns %0.1f", $realtime);
    wait_clk(3000);
    $display("FIGURE power_window_end_ns %0.1f", $realtime);
    require_tready = 0;
    read_check(ADDR_STATUS, 32'd0);
    stream(0, 2 * frame_words, FULL);
    wait_drain();
    disable_and_wait_idle();
  endtask

  task automatic test_rates();
    int sequence_of_rates [5] = '{0, 1, 2, 3, 0};
    axil_random = 1;
    foreach (sequence_of_rates[i]) begin
      if (i > 0) begin
        load_case($sformatf("rate%0d", sequence_of_rates[i]));
        configure(sequence_of_rates[i], 0);
      end
      set_enable(1);
      stream(0, 2 * frame_words, FULL);
      stream(2, 2 * frame_words, RANDOM);
      wait_drain();
      disable_and_wait_idle();
    end
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    string names [$];
    if (seed % 2 == 1) names = '{"long_rate0"};
    else names = '{"rate3", "zeros_rate3", "ones_rate3", "partial_rate1", "rate2"};
    axil_random = 1;
    foreach (names[i]) begin
      if (i > 0) load_case(names[i]);
      configure(case_rate, 0);
      set_enable(1);

      // frames after gaps of 1 to 66 cycles, then random stalls
      if (i == 0) stream(0, 67 * frame_words, SWEEP);
      stream_background(0, case_words, RANDOM);
      // status reads while the payload flows
      while (source_busy) begin
        read_value(ADDR_STATUS, status);
        if (status[0]) fail("STATUS.idle high while enabled");
        wait_clk(random_below(2, 200));
      end
      wait_drain();
      disable_and_wait_idle();
    end
  endtask

  task automatic readback_level();
    for (int i = 0; i < 8; i++) read_check(level_addr(i), {24'd0, level_held[i]});
  endtask

  task automatic readback_l1();
    for (int i = 0; i < 256; i++) read_check(l1_addr(i / 64, i % 64), {24'd0, l1_held[i]});
  endtask

  task automatic readback_sram(input int index);
    read_check(sram_addr(index / 256, index % 256, 0), sram_held[index][31:0]);
    read_check(sram_addr(index / 256, index % 256, 1), sram_held[index][63:32]);
  endtask

  task automatic test_tables();
    logic [15:0] unmapped [] = '{16'h0014, 16'h0018, 16'h00FC, 16'h0120, 16'h0200, 16'h0FFC, 16'h1400,
                                 16'h2000, 16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC};
    logic [3:0] strobes [] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
    int walk [] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    logic [31:0] low, high;
    int index;
    axil_random = 1;

    // readback of everything loaded
    readback_level();
    readback_l1();
    for (int i = 0; i < 1024; i++) readback_sram(i);

    // fixed registers and unused bits
    write_check(ADDR_ID, ~ID_VALUE);
    read_check(ADDR_ID, ID_VALUE);
    write_check(ADDR_CONFIG, 32'hFFFF_FFFF);
    read_check(ADDR_CONFIG, CONFIG_VALUE);
    write_check(ADDR_CTRL, 32'hFFFF_FFFE);
    read_check(ADDR_CTRL, 32'd0);
    write_check(ADDR_RATE, 32'hFFFF_FFFE);
    read_check(ADDR_RATE, 32'd2);
    write_check(ADDR_RATE, 32'hFFFF_FFFD);
    read_check(ADDR_RATE, 32'd1);
    write_check(ADDR_STATUS, 32'hFFFF_FFF9);
    read_check(ADDR_STATUS, STATUS_IDLE);
    write_check(level_addr(2), 32'hFFFF_FF3C);
    level_held[2] = 8'h3C;
    write_check(l1_addr(3, 63), 32'hABCD_EF12);
    l1_held[255] = 8'h12;
    read_check(level_addr(2), 32'h3C);
    read_check(l1_addr(3, 63), 32'h12);

    // byte address bits 1:0 are ignored
    read_check(ADDR_ID + 16'd1, ID_VALUE);
    read_check(ADDR_ID + 16'd2, ID_VALUE);
    read_check(ADDR_CONFIG + 16'd3, CONFIG_VALUE);
    write_check(level_addr(1) + 16'd3, 32'h5A);
    level_held[1] = 8'h5A;
    read_check(level_addr(1) + 16'd2, 32'h5A);

    // unmapped addresses
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'd0, SLVERR);
      read_check(ADDR_STATUS, STATUS_IDLE | STATUS_ADDR_ERROR);
      write_check(ADDR_STATUS, STATUS_BUSY_ERROR);
      write_check(ADDR_STATUS, STATUS_ADDR_ERROR);
      read_check(ADDR_STATUS, STATUS_IDLE);
      write_check(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      read_check(ADDR_STATUS, STATUS_IDLE | STATUS_ADDR_ERROR);
      write_check(ADDR_STATUS, STATUS_ADDR_ERROR);
    end
    read_check(ADDR_CTRL, 32'd0);
    read_check(ADDR_RATE, 32'd1);

    // write strobes other than 4'hF
    foreach (strobes[i]) begin
      write_check(ADDR_CTRL, 32'd1, SLVERR, strobes[i]);
      write_check(ADDR_RATE, 32'd3, SLVERR, strobes[i]);
      write_check(level_addr(i), {24'd0, ~level_held[i]}, SLVERR, strobes[i]);
      write_check(l1_addr(i % 4, 7 * i), {24'd0, ~l1_held[64 * (i % 4) + 7 * i]}, SLVERR, strobes[i]);
      write_check(sram_addr(i % 4, 31 * i, 0), ~staging_held, SLVERR, strobes[i]);
      write_check(sram_addr(i % 4, 31 * i, 1), ~sram_held[256 * (i % 4) + 31 * i][63:32], SLVERR, strobes[i]);
    end
    read_check(ADDR_CTRL, 32'd0);
    read_check(ADDR_RATE, 32'd1);
    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_STROBE_ERROR);
    write_check(16'h0020, 32'd1, SLVERR, 4'h3);
    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_ADDR_ERROR | STATUS_STROBE_ERROR);
    write_check(ADDR_STATUS, STATUS_ADDR_ERROR);
    readback_level();
    foreach (strobes[i]) begin
      read_check(l1_addr(i % 4, 7 * i), {24'd0, l1_held[64 * (i % 4) + 7 * i]});
      readback_sram(256 * (i % 4) + 31 * i);
    end

    // a .hi write stores the staging register that the last good .lo write left
    index = 3 * 256 + 99;
    high = random_next(2);
    write_check(sram_addr(3, 99, 1), high);
    sram_held[index] = {high, staging_held};
    readback_sram(index);

    // one staging register for all four matchers
    low = random_next(2);
    write_check(sram_addr(0, 5, 0), low);
    readback_sram(5);
    readback_sram(256 + 9);
    high = random_next(2);
    write_check(sram_addr(3, 200, 1), high);
    sram_held[3 * 256 + 200] = {high, low};
    high = random_next(2);
    write_check(sram_addr(2, 17, 1), high);
    sram_held[2 * 256 + 17] = {high, low};
    staging_held = low;
    readback_sram(3 * 256 + 200);
    readback_sram(2 * 256 + 17);
    readback_sram(5);

    // random contents at every level and level-1 entry and walking SRAM addresses
    for (int i = 0; i < 8; i++) write_level(i, 8'(random_next(2)));
    for (int i = 0; i < 256; i++) write_l1(i, 8'(random_next(2)));
    for (int j = 0; j < 4; j++)
      foreach (walk[k]) write_sram(256 * j + walk[k], {random_next(2), random_next(2)});
    readback_level();
    readback_l1();
    for (int j = 0; j < 4; j++)
      foreach (walk[k]) readback_sram(256 * j + walk[k]);

    // restore
    program_level();
    program_l1();
    program_sram(0);

    // every idle-only register refuses access while busy
    set_enable(1);
    read_check(ADDR_STATUS, STATUS_STROBE_ERROR);
    stream_background(0, 2 * case_words, RANDOM);
    write_check(ADDR_RATE, 32'd3, SLVERR);
    busy_error_check(1);
    read_check(ADDR_RATE, 32'd0, SLVERR);
    busy_error_check(0);
    write_check(level_addr(6), {24'd0, ~level_held[6]}, SLVERR);
    busy_error_check(1);
    read_check(level_addr(6), 32'd0, SLVERR);
    busy_error_check(0);
    write_check(l1_addr(2, 33), {24'd0, ~l1_held[2 * 64 + 33]}, SLVERR);
    busy_error_check(1);
    read_check(l1_addr(2, 33), 32'd0, SLVERR);
    busy_error_check(0);
    write_check(sram_addr(1, 100, 0), ~staging_held, SLVERR);
    busy_error_check(1);
    read_check(sram_addr(1, 100, 0), 32'd0, SLVERR);
    busy_error_check(0);
    write_check(sram_addr(1, 100, 1), ~sram_held[256 + 100][63:32], SLVERR);
    busy_error_check(1);
    write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
    read_check(ADDR_STATUS, 32'd0, OKAY, STATUS_IDLE | STATUS_STICKY);
    write_check(level_addr(6), {24'd0, ~level_held[6]}, SLVERR, 4'h1);
    busy_error_check(0);
    read_check(sram_addr(1, 100, 1), 32'd0, SLVERR);
    busy_error_check(0);
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_CONFIG, CONFIG_VALUE);
    read_check(ADDR_CTRL, 32'd1);
    wait_source();
    wait_drain();
    disable_and_wait_idle();

    // nothing changed
    read_check(ADDR_RATE, 32'd1);
    read_check(level_addr(6), {24'd0, level_held[6]});
    read_check(l1_addr(2, 33), {24'd0, l1_held[2 * 64 + 33]});
    readback_sram(256 + 100);
    high = random_next(2);
    write_check(sram_addr(0, 77, 1), high);
    sram_held[77] = {high, staging_held};
    readback_sram(77);
    write_sram(77, sram_file[77]);

    // a read and a write offered together: the write goes first
    axil_random = 0;
    fork
      write_check(level_addr(5), 32'h77);
      read_check(level_addr(5), 32'h77);
    join
    fork
      read_check(level_addr(5), 32'h77);
      begin
        @(posedge ctrl_clk);
        write_check(level_addr(5), 32'h11);
      end
    join
    read_check(level_addr(5), 32'h11);

    // a read taken with either half of a write waits for the whole write
    for (int i = 0; i < 2; i++) begin
      force_aw_wait = i == 0 ? 6 : 0;
      force_w_wait = i == 0 ? 0 : 6;
      fork
        write_check(level_addr(5), 32'h22 + i);
        read_check(level_addr(5), 32'h22 + i);
      join
    end
    write_level(5, level_file[5]);

    // the restored tables still map bit-exactly
    set_enable(1);
    stream(0, case_words, FULL);
    wait_drain();
    disable_and_wait_idle();

    // strobe_error set by the partial write while busy, held since
    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_STROBE_ERROR, OKAY, 32'h0000_FFFF);
    strobe_error_subsets();
  endtask

  // STATUS.strobe_error with every subset of the other two sticky bits,
  // then every subset of the three cleared by one write. CTRL.enable is 1
  // with no traffic, so the slice is busy and an idle-only access sets
  // busy_error. A partial write to an idle-only register sets bits 1 and
  // 3 at once, and one to an unmapped address bits 2 and 3.
  task automatic strobe_error_subsets();
    logic [3:0] strobes [] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
    logic [31:0] bits;
    set_enable(1);
    write_check(ADDR_STATUS, STATUS_STICKY);
    read_check(ADDR_STATUS, 32'd0, OKAY, 32'h0000_FFFF);

    // each subset set from none
    for (int subset = 0; subset < 8; subset++) begin
      bits = 32'(subset) << 1;
      case (bits)
        STATUS_BUSY_ERROR: write_check(level_addr(3), {24'd0, ~level_held[3]}, SLVERR);
        STATUS_ADDR_ERROR: read_check(16'h0300, 32'd0, SLVERR);
        STATUS_BUSY_ERROR | STATUS_ADDR_ERROR: begin
          write_check(16'h0300, 32'hFFFF_FFFF, SLVERR);
          read_check(ADDR_RATE, 32'd0, SLVERR);
        end
        STATUS_STROBE_ERROR: write_check(ADDR_CTRL, 32'd0, SLVERR, 4'hE);
        STATUS_STROBE_ERROR | STATUS_BUSY_ERROR: write_check(ADDR_RATE, 32'd3, SLVERR, 4'h3);
        STATUS_STROBE_ERROR | STATUS_ADDR_ERROR: write_check(16'hA000, 32'hFFFF_FFFF, SLVERR, 4'h8);
        STATUS_STICKY: begin
          write_check(l1_addr(1, 20), {24'd0, ~l1_held[64 + 20]}, SLVERR, 4'h7);
          read_check(16'h0300, 32'd0, SLVERR);
        end
        default: ;
      endcase
      read_check(ADDR_STATUS, bits, OKAY, 32'h0000_FFFF);
      write_check(ADDR_STATUS, STATUS_STICKY);
    end

    // each subset cleared from all three, with every other data bit set
    for (int subset = 0; subset < 8; subset++) begin
      bits = 32'(subset) << 1;
      write_check(sram_addr(2, 60, 1), ~sram_held[2 * 256 + 60][63:32], SLVERR, 4'h7);
      write_check(16'h0300, 32'd0, SLVERR, 4'h1);
      read_check(ADDR_STATUS, STATUS_STICKY, OKAY, 32'h0000_FFFF);
      write_check(ADDR_STATUS, ~STATUS_STICKY | bits);
      read_check(ADDR_STATUS, STATUS_STICKY & ~bits, OKAY, 32'h0000_FFFF);
    end

    // a partial write of STATUS with every data bit set sets strobe_error
    // and clears nothing
    write_check(ADDR_RATE, 32'd3, SLVERR);
    read_check(16'h0300, 32'd0, SLVERR);
    foreach (strobes[i]) begin
      write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
      read_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_ADDR_ERROR, OKAY, 32'h0000_FFFF);
      write_check(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, strobes[i]);
      read_check(ADDR_STATUS, STATUS_STICKY, OKAY, 32'h0000_FFFF);
    end
    write_check(ADDR_STATUS, STATUS_STICKY);
    read_check(ADDR_STATUS, 32'd0, OKAY, 32'h0000_FFFF);
    read_check(ADDR_CTRL, 32'd1);
    disable_and_wait_idle();
    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, 32'h0000_FFFF);
    read_check(ADDR_RATE, 32'd1);
  endtask

  // Reads STATUS.busy_error as expected, then clears it. A write of 0 must
  // not clear it. STATUS.strobe_error is set throughout and stays.
  task automatic busy_error_check(input bit zero_first);
    read_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_STROBE_ERROR, OKAY,
               STATUS_BUSY_ERROR | STATUS_STROBE_ERROR | STATUS_IDLE);
    if (zero_first) begin
      write_check(ADDR_STATUS, 32'd0);
      read_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_STROBE_ERROR, OKAY, STATUS_BUSY_ERROR | STATUS_STROBE_ERROR);
    end
    write_check(ADDR_STATUS, STATUS_BUSY_ERROR);
    read_check(ADDR_STATUS, STATUS_STROBE_ERROR, OKAY, STATUS_STICKY);
  endtask

  task automatic test_enable();
    int stop_words [4];
    int next_rate [4] = '{1, 2, 3, 0};
    axil_random = 1;

    // payload stopped at the first, a middle and the last word of a frame,
    // and just after a frame
    foreach (next_rate[i]) begin
      stop_words = '{1, frame_words / 2, frame_words - 1, 0};
      set_enable(1);
      stream(0, frame_words * (1 + i % 2) + stop_words[i], i % 2 ? RANDOM : FULL);
      wait_clk(random_below(2, 3) == 0 ? 0 : random_below(2, 150));
      disable_and_wait_idle();
      load_case($sformatf("rate%0d", next_rate[i]));
      configure(next_rate[i], 0);
      set_enable(1);
      stream(1, 2 * frame_words, FULL);
      wait_drain();
    end

    // enable cleared while the source still offers words
    stream_background(0, 100 * frame_words, RANDOM);
    wait_clk(150 + random_below(2, 300));
    set_enable(0);
    wait_clk(30);
    stop_source();
    wait_idle();
    set_enable(1);
    stream(2, 2 * frame_words, FULL);
    wait_drain();

    // enable set again while complete frames drain
    stream(0, 2 * frame_words + frame_words / 3, FULL);
    set_enable(0);
    set_enable(1);
    stream(2, 2 * frame_words, FULL);
    wait_drain();
    disable_and_wait_idle();
  endtask

  // Clears CTRL.enable with the source always valid, so that the last word
  // taken walks through every position of a frame. Each round streams two
  // whole frames from a frame boundary first, so every clearing is followed
  // by two bit-exact frames. The write is posted a number of words ahead of
  // the target, learnt from the last round on the same clk phase, and the
  // stream starts on either phase because the write is taken on ctrl_clk.
  task automatic disable_sweep();
    int reached [64];
    int lag [2];
    int drain_positions [3];
    int posted, accepted, missing, phase, rounds;
    lag = '{4, 4};
    foreach (reached[p]) reached[p] = 0;

    // the first and second word after an enable, with no whole frame before
    for (int delay = 14; delay >= 0 && (reached[0] == 0 || reached[1] == 0); delay--) begin
      set_enable(1);
      fork
        set_enable(0);
        begin
          wait_clk(delay);
          stream_background(0, 1000 * frame_words, FULL);
        end
      join
      wait_clk(8);
      stop_source();
      if (source_words == 1 || source_words == 2) reached[source_words - 1]++;
      wait_idle();
      set_enable(1);
      stream(1, 2 * frame_words, FULL);
      wait_drain();
      disable_and_wait_idle();
    end
    if (reached[0] == 0 || reached[1] == 0) fail("enable was never cleared after the first or second word");
    foreach (reached[p]) reached[p] = 0;

    // every position after two whole frames, the first position still missing first
    for (rounds = 0; rounds < 3 * frame_words; rounds++) begin
      missing = -1;
      for (int p = frame_words - 1; p >= 0; p--) if (reached[p] == 0) missing = p;
      if (missing < 0) break;
      phase = rounds % 2;
      set_enable(1);
      wait_clk(phase);
      stream_background(rounds % case_frames, 1000 * frame_words, FULL);
      while (source_words < 2 * frame_words + missing + 1 - lag[phase]) @(posedge clk);
      posted = source_words;
      set_enable(0);
      wait_clk(8);
      stop_source();
      accepted = source_words;
      lag[phase] = accepted - posted;
      reached[(accepted - 1) % frame_words]++;
      wait_idle();
    end
    for (int p = 0; p < frame_words; p++)
      if (reached[p] == 0) fail($sformatf("enable was never cleared after word %0d of a frame", p));
    $display("disable sweep at rate %0d: %0d rounds for %0d word positions", case_rate, rounds, frame_words);

    // Enable set again while frames drain, after a partial frame, after a
    // whole frame whose last allotments are still in the gearbox, and after
    // the first word of a frame. The source drops valid for one cycle to
    // start again at a frame boundary.
    drain_positions = '{frame_words / 2, frame_words - 1, 0};
    foreach (drain_positions[i]) begin
      set_enable(1);
      stream_background(i, 1000 * frame_words, FULL);
      while (source_words < 2 * frame_words + drain_positions[i] + 1 - lag[0]) @(posedge clk);
      set_enable(0);
      stop_source();
      $display("enable set again while draining, %0d words taken", source_words);
      wait_clk(1);
      stream_background(i + 1, 2 * frame_words, FULL);
      if (expected_frames.size() == 0) fail("no frame left to drain when enable was set again");
      set_enable(1);
      wait_source();
      wait_drain();
      disable_and_wait_idle();
    end
  endtask

  // With the source always valid the throttle takes words back to back at
  // k = 112 and never at k = 88
  task automatic test_disable();
    axil_random = 0;

    // strobe_error is set here and must hold through both sweeps
    write_check(ADDR_CTRL, 32'd1, SLVERR, 4'hE);
    disable_sweep();
    load_case("rate3");
    configure(3, 0);
    disable_sweep();
    read_check(ADDR_STATUS, STATUS_IDLE | STATUS_STROBE_ERROR, OKAY, 32'h0000_FFFF);
    write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, 32'h0000_FFFF);
  endtask

  // Clears CTRL.enable just after the last word of a frame with the source
  // always valid, so that one or two whole frames drain, then offers STATUS
  // reads and idle-only writes back to back until an idle-only access
  // completes with OKAY. The writes store what the slice already holds, so a
  // correct slice maps the draining frames unchanged. The first access comes
  // 0 to 40 cycles after the disable write, at 0 together with it so that the
  // slave queues it behind the write, and in every other group of four rounds
  // it reads a LEVEL entry instead of STATUS.
  task automatic drain_probe(input int rate, input int rounds);
    int lag [2];
    int posted, phase, whole, delay, accesses, refused, boundaries, index;
    logic [31:0] data;
    logic [1:0] resp;
    bit completed, idle_read, taken;
    lag = '{4, 4};
    boundaries = 0;
    for (int round = 0; round < rounds; round++) begin
      phase = round % 2;
      whole = 1 + round / 2 % 2;
      delay = (7 * round + 5 * rate) % 41;
      set_enable(1);
      wait_clk(phase);
      stream_background(round % case_frames, 1000 * frame_words, FULL);
      while (source_words < whole * frame_words - lag[phase]) @(posedge clk);
      posted = source_words;
      idle_read = 0;
      refused = 0;
      taken = 0;
      fork
        begin
          set_enable(0);
          source_stop = 1;
        end
        begin
          wait_clk(delay);
          for (accesses = 0; accesses < 60 && !taken; accesses++) begin
            index = accesses / 2;
            if (accesses % 2 == 0 && !(accesses == 0 && round / 4 % 2 == 1)) begin
              axil_read(ADDR_STATUS, data, resp, completed);
              if (resp !== OKAY) fail($sformatf("STATUS read while draining: response %b", resp));
              else if (data[0]) idle_read = 1;
            end else begin
              if (accesses == 0) begin
                axil_read(level_addr(round % 8), data, resp, completed);
                if (data !== (resp === OKAY ? {24'd0, level_held[round % 8]} : 32'd0))
                  fail($sformatf("LEVEL[%0d] read while draining: 0x%08h %b", round % 8, data, resp));
              end else begin
                case (index % 3)
                  0: axil_write(level_addr(index % 8), {24'd0, level_held[index % 8]}, 4'hF, resp, completed);
                  1: axil_write(ADDR_RATE, rate, 4'hF, resp, completed);
                  default: axil_write(l1_addr(index % 4, 5 * index % 64),
                                      {24'd0, l1_held[64 * (index % 4) + 5 * index % 64]}, 4'hF, resp, completed);
                endcase
              end
              if (resp === OKAY) taken = 1;
              else if (resp !== SLVERR) fail($sformatf("idle-only access while draining: response %b", resp));
              else if (idle_read) fail("idle-only access refused after STATUS read as idle");
              else refused++;
            end
          end
          if (!taken) fail("no idle-only access taken after the drain");
        end
      join
      wait_source();
      source_stop = 0;
      lag[phase] = source_words - posted;
      if (source_words % frame_words == 0) boundaries++;
      wait_drain();
      read_check(ADDR_STATUS, refused > 0 ? STATUS_IDLE | STATUS_BUSY_ERROR : STATUS_IDLE, OKAY, 32'h0000_FFFF);
      if (refused > 0) write_check(ADDR_STATUS, STATUS_BUSY_ERROR);
    end
    $display("drain probe at rate %0d: %0d rounds, %0d cleared at a frame boundary", rate, rounds, boundaries);
    if (2 * boundaries < rounds) fail("enable cleared at a frame boundary in fewer than half the rounds");
  endtask

  task automatic test_drain();
    axil_random = 0;
    for (int rate = 0; rate < 4; rate++) begin
      if (rate > 0) begin
        load_case($sformatf("rate%0d", rate));
        configure(rate, 0);
      end
      drain_probe(rate, 32);
    end
    set_enable(1);
    stream(0, 2 * frame_words, FULL);
    wait_drain();
    disable_and_wait_idle();
  endtask

  // Starts an access and asserts rst_n at a random phase, mostly while the
  // access is outstanding. Readies may return only after the reset, and the
  // next access is offered before they do. An access that the reset meets
  // ends with SLVERR unless its own response came by the 4th edge, which the
  // monitor judges.
  task automatic core_reset_across_access(input int kind, input int sweep = -1);
    logic [31:0] data;
    logic [1:0] resp, own, own_before;
    bit completed, was_random;

    // RATE is refused while CTRL.enable is 1 and served once a reset clears it
    own = kind == 2 ? SLVERR : OKAY;
    own_before = kind >= 6 && enable_held ? SLVERR : own;
    fork
      begin
        case (kind)
          0: axil_read(ADDR_STATUS, data, resp, completed);
          1: axil_write(ADDR_STATUS, 32'd0, 4'hF, resp, completed);
          2: axil_read(16'h0024, data, resp, completed);
          3: axil_write(ADDR_ID, 32'd0, 4'hF, resp, completed);
          4: axil_write(sram_addr(2, 77, 1), sram_held[2 * 256 + 77][63:32], 4'hF, resp, completed);
          5: axil_read(sram_addr(3, 200, 0), data, resp, completed);
          6: axil_read(ADDR_RATE, data, resp, completed);
          default: axil_write(ADDR_RATE, 32'd3, 4'hF, resp, completed);
        endcase
      end
      begin
        // Kinds 6 and 7 offer the access in the cycle in which rst_n falls.
        // Valid rises a tenth of a cycle after a clk edge, so this falls
        // before the next ctrl_clk edge, and sweep -2 puts it a tenth to a
        // half of a clk cycle before that edge.
        if (kind >= 6) begin
          wait (s_axil_arvalid || s_axil_awvalid);
          if (sweep == -2 || random_below(2, 2) == 0) before_ctrl_edge();
          else #(period_ns * (0.05 + 0.75 * real'(random_below(2, 1000)) / 1000.0));
          rst_n = 1'b0;
        end else if (sweep >= 0) begin
          // a quarter or three quarters of a cycle after a clk edge
          wait (r_taken || (aw_taken && w_taken));
          wait_clk(sweep / 2);
          #(period_ns * (sweep % 2 == 1 ? 0.75 : 0.25));
          rst_n = 1'b0;
        end else begin
          wait (r_taken || (aw_taken && w_taken));
          wait_clk(random_below(2, 4) == 0 ? 4 + random_below(2, 10) : random_below(2, 3));
          assert_core_reset();
        end
        wait_clk(3 + random_below(2, 12));
        source_stop = 1;
        release_core_reset();
      end
    join
    if (!completed) fail($sformatf("access %0d across a core reset did not complete", kind));
    else if (!core_reset_hit && resp !== own)
      fail($sformatf("access %0d served after a core reset: response %b", kind, resp));
    else if (core_reset_hit && resp !== (core_reset_own ? own_before : SLVERR))
      fail($sformatf("access %0d met by a core reset: response %b, expected %b", kind, resp,
                     core_reset_own ? own_before : SLVERR));
    else if (kind == 5 && resp === OKAY && data !== sram_held[3 * 256 + 200][31:0])
      fail($sformatf("SRAM read before a core reset: 0x%08h", data));
    else if (kind == 6 && data !== 32'd0 && !core_reset_own)
      fail($sformatf("RATE read across a core reset: 0x%08h", data));
    was_random = axil_random;
    axil_random = 0;
    if (kind == 4 || kind == 5) readback_sram(123);
    else read_check(ADDR_STATUS, STATUS_RESET);
    axil_random = was_random;
    read_check(ADDR_STATUS, STATUS_RESET);
    read_check(ADDR_CTRL, 32'd0);

    // a write of RATE that the reset met is void once the core is out of reset
    read_check(ADDR_RATE, kind == 7 && !core_reset_hit ? 32'd3 : 32'd0);
    stop_source();
  endtask

  // Offers an access just after ctrl_clk edge `edges` of a core reset, so
  // that it is taken at the next edge while the readies are still high, or
  // after the reset once they have fallen. Kind 2 is a write whose address
  // is taken before the fall and whose data is offered likewise. Taken by
  // the 3rd edge, the access must end with SLVERR issued at the 5th.
  task automatic access_in_core_reset(input int kind, input int edges);
    logic [31:0] data;
    logic [1:0] resp, expected;
    bit completed, offer;
    offer = 0;
    fork
      begin
        if (kind == 2) begin
          force_aw_wait = 0;
          force_w_wait = edges;
        end else begin
          wait (offer);
        end
        if (kind == 0) axil_read(ADDR_ID, data, resp, completed);
        else axil_write(ADDR_STATUS, 32'd0, 4'hF, resp, completed);
      end
      begin
        if (kind == 2) wait (aw_taken);
        assert_core_reset();
        if (kind != 2) begin
          repeat (edges) @(posedge ctrl_clk);
          offer = 1;
        end
        wait_clk(2 + random_below(2, 12));
        release_core_reset();
      end
    join
    expected = core_reset_hit && !core_reset_own ? SLVERR : OKAY;
    if (!completed || resp !== expected || (kind == 0 && data !== (resp === OKAY ? ID_VALUE : 32'd0)))
      fail($sformatf("access %0d offered after ctrl_clk edge %0d of a core reset: response %b, expected %b",
                     kind, edges, resp, expected));
    read_check(ADDR_CTRL, 32'd0);
  endtask

  // The slice must be idle. Every reset here comes after a different number
  // of requests, so each value of a request tag meets one.
  task automatic reset_storm(input bit core);
    bit was_random;
    was_random = axil_random;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < i % 4; k++) read_check(ADDR_ID, ID_VALUE);
      if (i % 2 == 1) readback_sram(64 * i + 3);
      if (i == 3 || i == 6) begin
        short_pulse(core);
      end else begin
        if (core) assert_core_reset();
        else assert_ctrl_reset();
        wait_clk(1 + i % 3);
        if (core) release_core_reset();
        else release_ctrl_reset();
      end
      axil_random = 0;
      if (i % 2 == 0) read_check(ADDR_CONFIG, CONFIG_VALUE);
      else readback_sram(64 * i + 300);
      axil_random = was_random;
    end
    if (core) reset_values_check();
  endtask

  // After a reset of both domains the request toggle starts from 0, so an
  // odd count of accesses leaves it at 1. The last access sets CTRL.enable,
  // and the core reset alone must not make the core take it again: CTRL and
  // RATE read their reset values, and the payload that the source offers
  // from the reset on is never taken.
  task automatic no_repeat_after_core_reset(input int rate, input bit odd, input bit traffic);
    int taken;
    reset_both();
    write_check(ADDR_RATE, rate);
    read_check(ADDR_RATE, rate);
    if (!odd) read_check(ADDR_ID, ID_VALUE);
    set_enable(1);
    if (traffic) begin
      stream_background(0, 100 * frame_words, FULL);
      wait_clk(40 + random_below(2, 200));
    end else begin
      wait_clk(random_below(2, 40));
    end
    assert_core_reset();
    wait_clk(random_below(2, 6));
    release_core_reset();
    if (!traffic) stream_background(0, 100 * frame_words, FULL);
    taken = source_words;

    // the first access after the reset is offered before the readies return
    read_check(ADDR_CTRL, 32'd0);
    read_check(ADDR_RATE, 32'd0);
    read_check(ADDR_STATUS, STATUS_RESET);
    wait_clk(150);
    if (source_words != taken)
      fail($sformatf("%0d payload words taken after a core reset", source_words - taken));
    stop_source();
  endtask

  task automatic test_core_reset();
    int rate;
    logic [31:0] high;
    rate = 2;
    axil_random = 1;

    // sticky errors and a frame count, to see them cleared
    set_enable(1);
    stream(0, 2 * frame_words, FULL);
    wait_drain();
    write_check(l1_addr(0, 0), 32'd0, SLVERR);
    read_check(16'h0020, 32'd0, SLVERR);
    write_check(ADDR_CTRL, 32'd0, SLVERR, 4'h7);
    read_check(ADDR_STATUS, 32'h0002_000E);

    // resets in mid-traffic with an access outstanding or just offered,
    // each with strobe_error set
    for (int i = 0; i < 6; i++) begin
      if (i > 0) begin
        write_check(ADDR_RATE, rate);
        set_enable(1);
        write_check(ADDR_CTRL, 32'd0, SLVERR, 4'h7);
      end
      stream_background(i, 50 * frame_words, i % 2 ? RANDOM : FULL);
      wait_clk(100 + random_below(2, 400));
      core_reset_across_access(i < 4 ? i : i + 2);
    end

    // reset with the payload stopped mid-frame and every clock gate closed
    for (int i = 0; i < 2; i++) begin
      write_check(ADDR_RATE, rate);
      set_enable(1);
      stream(0, frame_words + 1 + random_below(2, frame_words - 1), FULL);
      wait_drain();
      wait_clk(40);
      assert_core_reset();
      wait_clk(1 + random_below(2, 4));
      release_core_reset();
      wait_ctrl_ready();
      reset_values_check();
      write_check(ADDR_RATE, rate);
      set_enable(1);
      stream(1, 2 * frame_words, FULL);
      wait_drain();
      disable_and_wait_idle();
    end

    // resets swept across the life of one access, from its acceptance to
    // well after its response, after an odd and an even number of requests
    axil_random = 0;
    for (int sweep = 0; sweep < 36; sweep++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (parity == 1) read_check(ADDR_ID, ID_VALUE);
        core_reset_across_access(sweep % 4 < 2 ? 0 : 3, sweep);
      end
    end

    // rst_n falls shortly before the ctrl_clk edge that takes an access
    for (int i = 0; i < 6; i++) core_reset_across_access(6 + i % 2, -2);

    // strobe_error cleared, then set by the first access after the reset
    strobe_error_across_reset(1, 1);
    strobe_error_across_reset(1, 0);

    // accesses taken at the 1st to 3rd edge of a core reset, and just after
    for (int edges = 0; edges < 4; edges++)
      for (int kind = 0; kind < 3; kind++)
        if (kind < 2 || edges > 0) access_in_core_reset(kind, edges);
    access_in_core_reset(2, 4);
    axil_random = 1;

    // the staging register keeps its contents
    write_check(sram_addr(1, 9, 0), 32'hA5C3_5A3C);
    staging_held = 32'hA5C3_5A3C;
    assert_core_reset();
    wait_clk(3);
    release_core_reset();
    wait_ctrl_ready();
    high = random_next(2);
    write_check(sram_addr(1, 9, 1), high);
    sram_held[256 + 9] = {high, staging_held};
    readback_sram(256 + 9);
    write_sram(256 + 9, sram_file[256 + 9]);

    // SRAM accesses outstanding at a reset while idle
    core_reset_across_access(4);
    write_sram(2 * 256 + 77, sram_file[2 * 256 + 77]);
    readback_sram(2 * 256 + 77);
    core_reset_across_access(5);

    // the last request before a reset is not taken again after it, whatever
    // the number of requests before
    for (int i = 0; i < 2; i++) begin
      if (i == 1) read_check(ADDR_ID, ID_VALUE);
      write_check(ADDR_RATE, 32'd3);
      assert_core_reset();
      wait_clk(3);
      release_core_reset();
      wait_ctrl_ready();
      reset_values_check();
    end

    // an odd and an even count of accesses after a reset of both domains,
    // then the core reset alone in mid-traffic and while idle
    for (int i = 0; i < 4; i++) no_repeat_after_core_reset(rate, i % 2 == 0, i < 2);

    // short resets after a varying number of requests, each followed at once
    // by a read that must take its own response
    reset_storm(1);

    // a read queued behind a write is not sent before the write ends, so it
    // is served normally after a reset that hits the write
    axil_random = 0;
    fork
      begin
        logic [1:0] resp;
        bit completed;
        force_b_wait = 40;
        axil_write(level_addr(4), {24'd0, ~level_held[4]}, 4'hF, resp, completed);
        if (resp !== (core_reset_own || !core_reset_hit ? OKAY : SLVERR))
          fail($sformatf("write with a queued read at a core reset: response %b", resp));
      end
      begin
        logic [31:0] data;
        logic [1:0] resp;
        bit completed;
        axil_read(level_addr(4), data, resp, completed);
        if (resp !== OKAY || (data !== {24'd0, level_held[4]} && data !== {24'd0, ~level_held[4]}))
          fail($sformatf("read queued at a core reset: 0x%08h %b", data, resp));
        level_held[4] = data[7:0];
      end
      begin
        for (int n = 0; n < 50 && !(r_taken && aw_taken && w_taken); n++) @(posedge ctrl_clk);
        if (!(r_taken && aw_taken && w_taken)) fail("a read offered with a write was not taken with it");
        assert_core_reset();
        wait_clk(4);
        release_core_reset();
      end
    join
    axil_random = 1;
    write_level(4, level_file[4]);

    // half of a write taken before the reset completes after it
    for (int i = 0; i < 2; i++) begin
      force_aw_wait = i == 0 ? 0 : 40;
      force_w_wait = i == 0 ? 40 : 0;
      fork
        write_check(ADDR_RATE, 32'd1 + i);
        begin
          wait (aw_taken || w_taken);
          wait_clk(1);
          assert_core_reset();
          wait_clk(4);
          release_core_reset();
        end
      join
      read_check(ADDR_RATE, 32'd1 + i);
    end

    // tables survive
    readback_level();
    readback_l1();
    for (int i = 0; i < 32; i++) readback_sram(random_below(2, 1024));
    write_check(ADDR_RATE, rate);
    set_enable(1);
    stream(0, case_words, RANDOM);
    wait_drain();
    disable_and_wait_idle();

    // short core resets on an SRAM read
    axil_random = 0;
    for (int earlier = 0; earlier < 3; earlier++)
      for (int shape = 0; shape < 10; shape++) short_core_reset_on_read(earlier, shape);

    // a core reset between the .lo and .hi writes
    staging_across_core_reset();

    // tables and mapping unchanged
    readback_level();
    write_check(ADDR_RATE, rate);
    set_enable(1);
    stream(0, 2 * frame_words, FULL);
    wait_drain();
    disable_and_wait_idle();
  endtask

  // Asserts ctrl_rst_n before, at or after the acceptance of an access. The
  // next access, offered before the readies return, must take its own
  // response and never the stale one.
  task automatic ctrl_reset_across_access(input int kind, input bit ahead = 0);
    logic [31:0] data;
    logic [1:0] resp;
    bit completed, was_random;
    fork
      begin
        case (kind)
          0: axil_read(ADDR_ID, data, resp, completed);
          1: axil_read(16'h0040, data, resp, completed);
          2: axil_write(16'h0044, 32'hFFFF_FFFF, 4'hF, resp, completed);
          3: axil_write(ADDR_STATUS, 32'd0, 4'hF, resp, completed);
          4: axil_read(sram_addr(1, 10, 0), data, resp, completed);
          default: axil_read(l1_addr(3, 7), data, resp, completed);
        endcase
      end
      begin
        if (ahead || random_below(2, 4) == 0) begin
          // the pin falls shortly before the edge that takes the request
          wait (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid);
          before_ctrl_edge();
          ctrl_rst_n = 1'b0;
          axil_abandon = 1;
        end else begin
          if (random_below(2, 3) != 0) wait (r_taken || aw_taken || w_taken);
          wait_clk(random_below(2, 8));
          assert_ctrl_reset();
        end
        wait_clk(3 + random_below(2, 8));
        release_ctrl_reset();
      end
    join
    if (completed) begin
      case (kind)
        0: if (resp !== OKAY || data !== ID_VALUE) fail("read of ID before a control reset");
        1: if (resp !== SLVERR || data !== 0) fail("unmapped read before a control reset");
        2: if (resp !== SLVERR) fail("unmapped write before a control reset");
        3: if (resp !== OKAY) fail("write of STATUS before a control reset");
        4: if (resp !== OKAY || data !== sram_held[256 + 10][31:0]) fail("SRAM read before a control reset");
        default: if (resp !== OKAY || data !== {24'd0, l1_held[3 * 64 + 7]}) fail("level-1 read before a control reset");
      endcase
    end
    was_random = axil_random;
    axil_random = 0;
    case (kind)
      0: read_check(ADDR_CONFIG, CONFIG_VALUE);
      1: read_check(ADDR_ID, ID_VALUE);
      2: write_check(ADDR_STATUS, 32'd0);
      3: read_check(ADDR_CTRL, 32'd1);
      4: readback_sram(2 * 256 + 50);
      default: read_check(level_addr(3), {24'd0, level_held[3]});
    endcase
    axil_random = was_random;
  endtask

  // The master holds off the response handshake, so the slave still holds
  // the response when ctrl_rst_n falls. The monitor sees it held up to the
  // 4th edge and gone from there, with the response fields at 0. The slice
  // must be idle.
  task automatic ctrl_reset_on_held_response(input int kind);
    logic [31:0] data;
    logic [1:0] resp;
    bit completed;
    write_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_ADDR_ERROR);
    fork
      begin
        case (kind)
          0: begin
            force_r_wait = 60;
            axil_read(ADDR_ID, data, resp, completed);
          end
          1: begin
            force_r_wait = 60;
            axil_read(16'h0040, data, resp, completed);
          end
          2: begin
            force_b_wait = 60;
            axil_write(16'h0044, 32'hFFFF_FFFF, 4'hF, resp, completed);
          end
          default: begin
            force_b_wait = 60;
            axil_write(ADDR_STATUS, 32'd0, 4'hF, resp, completed);
          end
        endcase
      end
      begin
        wait (s_axil_rvalid || s_axil_bvalid);
        wait_clk(random_below(2, 6));
        assert_ctrl_reset();
        wait_clk(3 + random_below(2, 8));
        release_ctrl_reset();
      end
    join
    if (completed) fail($sformatf("held response %0d taken across a control reset", kind));

    // the first access after the reset, which sees what the core executed
    case (kind)
      0: read_check(ADDR_CONFIG, CONFIG_VALUE);
      3: read_check(ADDR_STATUS, STATUS_IDLE, OKAY, 32'h0000_FFFF);
      default: begin
        read_check(ADDR_STATUS, STATUS_IDLE | STATUS_ADDR_ERROR, OKAY, 32'h0000_FFFF);
        write_check(ADDR_STATUS, STATUS_ADDR_ERROR);
      end
    endcase
  endtask

  // The mirror on the control side: after a reset of both domains, an odd
  // or even count of accesses ending with CTRL.enable = 1, then the control
  // reset alone. The data path runs on and CTRL still reads 1.
  task automatic no_repeat_after_ctrl_reset(input bit odd);
    reset_both();
    write_check(ADDR_STATUS, STATUS_BUSY_ERROR | STATUS_ADDR_ERROR);
    read_check(ADDR_ID, ID_VALUE);
    if (!odd) read_check(ADDR_CONFIG, CONFIG_VALUE);
    set_enable(1);
    stream_background(0, 6 * frame_words, FULL);
    wait_clk(50 + random_below(2, 150));
    assert_ctrl_reset();
    wait_clk(2 + random_below(2, 10));
    release_ctrl_reset();
    read_check(ADDR_CTRL, 32'd1);
    read_check(ADDR_STATUS, 32'd0, OKAY, STATUS_IDLE | STATUS_STICKY);
    wait_source();
    wait_drain();
    disable_and_wait_idle();
  endtask

  // Every access in the register map gives the same result when it is
  // repeated at once, except one that meets the slice busy and would find
  // it idle later. So the last access before the control reset writes RATE
  // while the last frame drains and ends with SLVERR. Taken again once the
  // slice is idle, it would set RATE, so RATE must still read 0.
  task automatic no_repeat_visible(input bit odd, input int ahead, input int hold);
    logic [1:0] resp;
    bit completed, was_random;
    was_random = axil_random;
    axil_random = 0;
    reset_both();
    if (!odd) read_check(ADDR_ID, ID_VALUE);
    set_enable(1);
    stream(0, 2 * frame_words, FULL);
    set_enable(0);
    while (expected_frames.size() > 1 || (expected_frames.size() == 1 && out_word < 64 - ahead))
      @(posedge clk);
    if (expected_frames.size() == 0) fail("the last frame left before the write of RATE");
    axil_write(ADDR_RATE, 32'd3, 4'hF, resp, completed);
    if (resp !== SLVERR) fail($sformatf("write of RATE while the last frame drained: response %b", resp));
    assert_ctrl_reset();
    wait_clk(hold);
    release_ctrl_reset();
    wait_idle();
    read_check(ADDR_RATE, 32'd0);
    write_check(ADDR_STATUS, STATUS_BUSY_ERROR);
    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, 32'h0000_FFFF);
    axil_random = was_random;
  endtask

  // Sets STATUS.strobe_error with a partial write of CTRL and then applies
  // one reset in traffic. A core reset clears the bit and a control reset
  // alone leaves it. The first access after the reset is posted before the
  // readies return, so that it is taken at the edge that the port opens. It
  // reads STATUS, or writes STATUS with partial strobes and every data bit
  // set, which sets the bit again.
  task automatic strobe_error_across_reset(input bit core, input bit read_first);
    bit was_random;
    if (core) write_check(ADDR_RATE, case_rate);
    set_enable(1);
    stream_background(0, 10 * frame_words, RANDOM);
    write_check(ADDR_CTRL, 32'd0, SLVERR, 4'hB);
    wait_clk(20 + random_below(2, 120));
    was_random = axil_random;
    axil_random = 0;
    if (core) begin
      assert_core_reset();
      wait_clk(3 + random_below(2, 12));
      source_stop = 1;
      release_core_reset();
    end else begin
      assert_ctrl_reset();
      wait_clk(2 + random_below(2, 10));
      release_ctrl_reset();
    end
    if (read_first) begin
      read_check(ADDR_STATUS, core ? 32'd0 : STATUS_STROBE_ERROR, OKAY, STATUS_STROBE_ERROR);
    end else begin
      write_check(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, 4'h1);
      read_check(ADDR_STATUS, STATUS_STROBE_ERROR, OKAY, STATUS_STROBE_ERROR);
    end
    axil_random = was_random;
    if (core) begin
      stop_source();
    end else begin
      wait_source();
      wait_drain();
      read_check(ADDR_CTRL, 32'd1);
      disable_and_wait_idle();
    end
    write_check(ADDR_STATUS, STATUS_STROBE_ERROR);
    read_check(ADDR_STATUS, STATUS_IDLE, OKAY, STATUS_IDLE | STATUS_STROBE_ERROR);
  endtask

  task automatic test_ctrl_reset();
    // The stalls leave gaps between frames, so that control resets also
    // fall while sym_valid is low.
    axil_random = 1;
    set_enable(1);
    stream_background(0, case_words, RANDOM);
    for (int i = 0; i < 12 && source_busy; i++) begin
      wait_clk(20 + random_below(2, 150));
      ctrl_reset_across_access(i % 4);
    end
    wait_source();
    wait_drain();
    read_check(ADDR_CTRL, 32'd1);
    disable_and_wait_idle();
    read_check(ADDR_RATE, 32'd0);

    // idle-only accesses across control resets, and resets that fall
    // shortly before the ctrl_clk edge that takes an access
    for (int i = 0; i < 4; i++) ctrl_reset_across_access(4 + i % 2);
    for (int i = 0; i < 6; i++) ctrl_reset_across_access(i == 3 ? 0 : i, 1);
    for (int i = 0; i < 8; i++) ctrl_reset_on_held_response(i % 4);
    reset_storm(0);

    // no access taken twice after a control reset alone
    for (int i = 0; i < 2; i++) no_repeat_after_ctrl_reset(i == 0);
    for (int i = 0; i < 4; i++) no_repeat_visible(i % 2 == 0, 8 + 6 * i, i < 2 ? 2 : 60);

    // the staging register and the tables keep their contents
    write_check(sram_addr(2, 40, 0), 32'h3C5A_A5C3);
    assert_ctrl_reset();
    wait_clk(4);
    release_ctrl_reset();
    wait_ctrl_ready();
    write_check(sram_addr(2, 40, 1), 32'h0F1E_2D3C);
    sram_held[2 * 256 + 40] = 64'h0F1E_2D3C_3C5A_A5C3;
    readback_sram(2 * 256 + 40);
    write_sram(2 * 256 + 40, sram_file[2 * 256 + 40]);
    readback_level();
    set_enable(1);
    stream(0, 2 * frame_words, FULL);
    wait_drain();
    disable_and_wait_idle();

    // strobe_error kept, then set again by the first access after the reset
    strobe_error_across_reset(0, 1);
    strobe_error_across_reset(0, 0);

    // short control resets on an SRAM read
    // A reset of both domains comes first and clears STATUS.frames, which a
    // control reset alone keeps, so that each round can check STATUS whole.
    axil_random = 0;
    reset_both();
    for (int earlier = 0; earlier < 3; earlier++)
      for (int shape = 0; shape < 10; shape++) short_ctrl_reset_on_read(earlier, shape);

    // tables and mapping unchanged
    readback_level();
    set_enable(1);
    stream(0, 2 * frame_words, FULL);
    wait_drain();
    disable_and_wait_idle();
  endtask

  // SHORT RESETS ON A READ
  // Each round first resets one domain, so that the request tag starts
  // again, then makes `earlier` accesses. A read of an SRAM .lo half is
  // offered after ctrl_clk edge 0 and taken at edge 1 of a pulse on the same
  // domain's pin that is shorter than a ctrl_clk cycle. Shape 0 falls 10 ps
  // after edge 0 and rises 10 ps later, shapes 1 to 6 move the fall and the
  // width across both clk cycles after edge 0, and shapes from 7 on are
  // random, with both pin edges kept off the clk edges.
  function automatic bit near_clk_edge(input realtime offset);
    real cycles, distance;
    cycles = offset / period_ns;
    distance = cycles - real'($rtoi(cycles + 0.5));
    return distance < 0.05 && distance > -0.05;
  endfunction

  task automatic pulse_shape(input int shape, output realtime fall, output realtime width);
    case (shape)
      0: begin fall = 0.010; width = 0.010; end
      1: begin fall = 0.010; width = 0.5 * period_ns; end
      2: begin fall = 0.010; width = 1.9 * period_ns; end
      3: begin fall = 0.5 * period_ns; width = 0.3 * period_ns; end
      4: begin fall = 1.25 * period_ns; width = 0.5 * period_ns; end
      5: begin fall = 1.5 * period_ns; width = 1.0 * period_ns; end
      6: begin fall = 1.9 * period_ns; width = 1.9 * period_ns; end
      default: begin
        do begin
          fall = period_ns * (0.05 + 1.9 * real'(random_below(2, 1000)) / 1000.0);
          width = period_ns * (0.01 + 1.97 * real'(random_below(2, 1000)) / 1000.0);
        end while (near_clk_edge(fall) || near_clk_edge(fall + width));
      end
    endcase
  endtask

  // The master abandons the read, as it must at a control reset. The core
  // must neither execute nor answer it, so the STATUS read that follows,
  // taken as the port opens, returns its own value. With `earlier` at 0 both
  // reads carry tag 1, so a stale answer would be taken as the new one.
  task automatic short_ctrl_reset_on_read(input int earlier, input int shape);
    realtime fall, width;
    logic [31:0] data;
    logic [1:0] resp;
    bit completed, taken;
    int index, opened;
    index = 256 * (shape % 4) + (37 * shape + 11 * earlier) % 256;
    pulse_shape(shape, fall, width);

    // tag restart
    assert_ctrl_reset();
    wait_clk(4);
    release_ctrl_reset();
    wait_ctrl_ready();
    wait (ctrl_fall_ctrl < 0 && core_fall_ctrl < 0);
    for (int k = 0; k < earlier; k++) read_check(ADDR_ID, ID_VALUE);

    @(posedge ctrl_clk);
    fork
      axil_read(sram_addr(index / 256, index % 256, 0), data, resp, completed);
      begin
        #(fall);
        ctrl_rst_n = 1'b0;
        #(width);
        ctrl_rst_n = 1'b1;
      end
      begin
        @(posedge ctrl_clk);
        taken = s_axil_arvalid && s_axil_arready;
        axil_abandon = 1;
      end
    join
    wait (ctrl_fall_ctrl >= 3);
    axil_abandon = 0;
    if (!taken || completed)
      fail($sformatf("SRAM read at a short control reset (%0d earlier, shape %0d): taken %b, completed %b",
                     earlier, shape, taken, completed));

    // the next access, taken as the port opens
    opened = strobe_first[1][0];
    read_check(ADDR_STATUS, STATUS_IDLE);
    short_rounds[1]++;
    if (strobe_first[1][0] != opened) short_reopened[1]++;
    readback_sram(index);
  endtask

  // A core reset does not abandon the read: it ends with SLVERR issued at
  // the 5th ctrl_clk edge, which the monitor times, and the next access is
  // served normally.
  task automatic short_core_reset_on_read(input int earlier, input int shape);
    realtime fall, width;
    logic [31:0] data;
    logic [1:0] resp;
    bit completed, taken;
    int index, opened;
    index = 256 * ((shape + 2) % 4) + (41 * shape + 13 * earlier) % 256;
    pulse_shape(shape, fall, width);

    // tag restart
    assert_core_reset();
    wait_clk(4);
    release_core_reset();
    wait_ctrl_ready();
    wait (ctrl_fall_ctrl < 0 && core_fall_ctrl < 0 && core_fall_clk < 0);
    for (int k = 0; k < earlier; k++) read_check(ADDR_ID, ID_VALUE);

    @(posedge ctrl_clk);
    fork
      axil_read(sram_addr(index / 256, index % 256, 0), data, resp, completed);
      begin
        #(fall);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
      end
      begin
        @(posedge ctrl_clk);
        taken = s_axil_arvalid && s_axil_arready;
      end
    join
    if (!taken || !completed || resp !== SLVERR || data !== 32'd0)
      fail($sformatf("SRAM read at a short core reset (%0d earlier, shape %0d): taken %b, completed %b, 0x%08h %b",
                     earlier, shape, taken, completed, data, resp));

    // the next access, taken as the port opens
    opened = strobe_first[0][0];
    read_check(ADDR_STATUS, STATUS_RESET);
    short_rounds[0]++;
    if (strobe_first[0][0] != opened) short_reopened[0]++;
    readback_sram(index);
  endtask

  // STAGING REGISTER ACROSS A CORE RESET
  // A core reset falls between the .lo and the .hi write of one SRAM word:
  // first with the .hi address taken and its data held back until the port
  // opens again, then before the whole .hi write, then as a short pulse.
  task automatic staging_across_core_reset();
    logic [31:0] low [3] = '{32'h5A5A_072E, 32'hA5A5_F8D1, 32'h0F0F_C3A5};
    logic [31:0] high;
    int index;
    bit taken;
    index = 256 + 193;

    foreach (low[round]) begin
      write_check(sram_addr(1, 193, 0), low[round]);
      staging_held = low[round];
      high = random_next(2);
      if (round == 0) begin
        // rst_n falls 5 ps after the address handshake and stays low for
        // four clk cycles; the data is offered only once the readies are low
        force_aw_wait = 0;
        force_w_wait = 6;
        fork
          write_check(sram_addr(1, 193, 1), high);
          begin
            wait (s_axil_awvalid);
            @(posedge ctrl_clk);
            taken = s_axil_awvalid && s_axil_awready && !s_axil_wvalid;
            #(0.005);
            rst_n = 1'b0;
            #(4.0 * period_ns);
            rst_n = 1'b1;
          end
        join
        if (!taken) fail("SRAM .hi address not taken alone before the core reset");
      end else begin
        if (round == 1) begin
          assert_core_reset();
          wait_clk(4);
          release_core_reset();
        end else begin
          short_pulse(1);
        end
        wait_ctrl_ready();
        write_check(sram_addr(1, 193, 1), high);
      end
      sram_held[index] = {high, staging_held};
      readback_sram(index);
    end
    reset_values_check();
    write_sram(index, sram_file[index]);
    readback_sram(index);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    monitor_on = 0;
    out_word = 0;
    frames_out = 0;
    frames_run = 0;
    last_valid = 0;
    gap_cycles = -1;
    foreach (gap_counts[i]) gap_counts[i] = 0;
    words_after_gap = 0;
    powerup_over = 0;
    powerup_low = '{0, 0};
    powerup_first_low = -1;
    cut_watch = 0;
    cut_falls = 0;
    discard_watch = 0;
    discard_falls = 0;
    ctrl_reset_words = 0;
    ctrl_reset_gaps = 0;
    ctrl_reset_changes = 0;
    max_latency = 0;
    stall_free_frames = 0;
    throughput_first = 0;
    throughput_last = 0;
    tready_allowed = 0;
    watch_disable = 0;
    require_tready = 0;
    aw_taken = 0;
    w_taken = 0;
    r_taken = 0;
    r_queued = 0;
    b_hit_edges = -1;
    r_hit_edges = -1;
    core_reset_hit = 0;
    core_reset_own = 0;
    reset_watch = 0;
    payload_flushed = 0;
    enable_held = 0;
    quiet = 0;
    quiet_time = 0.0;
    quiet_cause = "";
    ar_addr_taken = '0;
    aw_addr_taken = '0;
    w_data_taken = '0;
    w_strb_taken = '0;
    strobe_error_held = 0;
    strobe_error_unsure = 0;
    strobe_unsure_reads = 0;
    strobe_reads = '{0, 0};
    foreach (strobe_values[i]) strobe_values[i] = 0;
    foreach (strobe_clears[i]) strobe_clears[i] = 0;
    strobe_status_partial = 0;
    strobe_frames = 0;
    strobe_enables = 0;
    strobe_resets = '{0, 0};
    strobe_after = '{0, 0};
    strobe_watch = '{0, 0};
    port_reopen = '{0, 0};
    strobe_first = '{'{0, 0}, '{0, 0}};
    b_last_valid = 0;
    r_last_valid = 0;
    b_last_handshake = 0;
    r_last_handshake = 0;
    b_last_resp = 0;
    r_last_resp = 0;
    r_last_data = 0;
    axil_random = 0;
    axil_abandon = 0;
    force_aw_wait = -1;
    force_w_wait = -1;
    force_b_wait = -1;
    force_r_wait = -1;
    foreach (core_hits[i]) core_hits[i] = 0;
    foreach (core_own[i]) core_own[i] = 0;
    core_slverr = 0;
    core_voided = 0;
    frames_cut = 0;
    ctrl_resets = 0;
    ctrl_in_progress = 0;
    ctrl_half_writes = 0;
    ctrl_held = 0;
    ctrl_fields = 0;
    short_rounds = '{0, 0};
    short_reopened = '{0, 0};
    source_busy = 0;
    source_stop = 0;
    stall_level = 1;
    staging_held = 'x;
    for (int i = 0; i < 8; i++) level_held[i] = 'x;
    for (int i = 0; i < 256; i++) l1_held[i] = 'x;
    for (int i = 0; i < 1024; i++) sram_held[i] = 'x;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    random_state[0] = 32'h9E37_79B9 ^ seed;
    random_state[1] = 32'h7F4A_7C15 ^ (seed << 8);
    random_state[2] = 32'h2545_F491 ^ (seed << 16);
    watchdog_cycles = 400000;

    stall_level = seed % 4;
    case (test_name)
      "workload", "half", "ctrl_reset": start_run("long_rate0");
      "stalls":     start_run(seed % 2 == 1 ? "long_rate0" : "rate3");
      "tables":     start_run("rate1");
      "core_reset": start_run("rate2");
      default:      start_run("rate0");
    endcase
    case (test_name)
      "workload":   test_workload();
      "half":       test_half();
      "idle":       test_idle();
      "rates":      test_rates();
      "stalls":     test_stalls();
      "tables":     test_tables();
      "enable":     test_enable();
      "disable":    test_disable();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "drain":      test_drain();
      default:      fatal({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
