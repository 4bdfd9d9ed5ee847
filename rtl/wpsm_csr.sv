// Control and status registers, executing the control port's requests on clk.
module wpsm_csr
  import wpsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ctrl_in_reset,
  input  logic                 port_open,       // low from the 2nd clk edge after rst_n falls
  input  logic                 scan_en,

  // REQUEST FROM THE CONTROL PORT
  input  logic                 req_toggle,
  input  logic [TAG_BITS-1:0]  req_tag,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [DATA_BITS-1:0] req_wdata,
  input  logic                 req_wstrb_full,

  // RESPONSE TO THE CONTROL PORT
  output logic                 resp_toggle_q,
  output logic [TAG_BITS-1:0]  resp_tag_q,
  output logic                 resp_error_q,
  output logic [DATA_BITS-1:0] resp_rdata_q,

  // CONFIGURATION
  output logic                 cfg_enable,
  output logic [1:0]           cfg_rate,

  // LEVEL-1 TABLES
  output logic [3:0]           l1_we,
  output logic [5:0]           l1_addr,
  output logic [7:0]           l1_wdata,
  input  logic [7:0]           l1_rdata_0,
  input  logic [7:0]           l1_rdata_1,
  input  logic [7:0]           l1_rdata_2,
  input  logic [7:0]           l1_rdata_3,

  // LEVEL TABLE
  output logic                 lvl_we,
  output logic [2:0]           lvl_addr,
  output logic [7:0]           lvl_wdata,
  input  logic [7:0]           lvl_rdata,

  // SRAM WINDOW
  output logic [3:0]           ram_ce,
  output logic                 ram_we,
  output logic [7:0]           ram_addr,
  output logic [63:0]          ram_wdata,
  input  logic [63:0]          ram_rdata_0,
  input  logic [63:0]          ram_rdata_1,
  input  logic [63:0]          ram_rdata_2,
  input  logic [63:0]          ram_rdata_3,

  // DATA PATH STATUS
  input  logic                 front_busy,
  input  logic                 back_busy,
  input  logic                 frame_done
);

  localparam logic [DATA_BITS-1:0] CONFIG_VALUE = DATA_BITS'(LANES);

  // REQUEST DETECTION
  logic req_sync;
  logic req_seen_q;   // third synchronizer flop, follows without reset
  logic req_edge;

  wpsm_bit_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    req_seen_q <= req_sync;
  end

  assign req_edge = req_sync ^ req_seen_q;

  // STATE
  logic                 cmd_valid_q;
  logic [2:0]           ram_read_q;     // SRAM read, access cycle to data cycle
  logic                 resp_pending_q;
  logic                 enable_q;
  logic [1:0]           rate_q;
  logic                 busy_error_q;
  logic                 addr_error_q;
  logic                 strobe_error_q;
  logic                 idle_q;
  logic [3:0]           l1_we_q;
  logic                 lvl_we_q;
  logic [3:0]           ram_ce_q;
  logic                 ram_we_q;
  logic [15:0]          frames_q;
  logic [DATA_BITS-1:0] staging_q;

  // COMMAND REGISTERS
  logic [ADDR_BITS-1:2] cmd_addr_q;
  logic                 cmd_write_q;
  logic                 cmd_wstrb_full_q;
  logic [TAG_BITS-1:0]  cmd_tag_q;
  logic [DATA_BITS-1:0] cmd_wdata_q;

  // DECODE
  logic       in_registers;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_rate;
  logic       is_config;
  logic       is_level;
  logic       is_l1;
  logic       is_sram;
  logic       sram_high;
  logic [1:0] l1_select;
  logic [1:0] ram_select;
  logic       mapped;
  logic       idle_only;

  assign in_registers = (cmd_addr_q[15:5] == 11'h000);
  assign is_id        = in_registers & (cmd_addr_q[4:2] == 3'd0);
  assign is_ctrl      = in_registers & (cmd_addr_q[4:2] == 3'd1);
  assign is_status    = in_registers & (cmd_addr_q[4:2] == 3'd2);
  assign is_rate      = in_registers & (cmd_addr_q[4:2] == 3'd3);
  assign is_config    = in_registers & (cmd_addr_q[4:2] == 3'd4);
  assign is_level     = (cmd_addr_q[15:5] == 11'h008);
  assign is_l1        = (cmd_addr_q[15:10] == 6'h04);
  assign is_sram      = (cmd_addr_q[15:13] == 3'h4);
  assign sram_high    = cmd_addr_q[2];
  assign l1_select    = cmd_addr_q[9:8];
  assign ram_select   = cmd_addr_q[12:11];
  assign mapped       = is_id | is_ctrl | is_status | is_rate | is_config | is_level | is_l1 | is_sram;
  assign idle_only    = is_rate | is_level | is_l1 | is_sram;

  // ACCESS CHECKS
  // Tag 0 marks the edge that a reset leaves on the request toggle.
  // A request that arrives once a core reset has closed the port is not
  // executed: the macros take no access from the 3rd clk edge of the reset,
  // and the control port answers the request with SLVERR.
  logic execute;
  logic addr_fault;
  logic busy_fault;
  logic strobe_fault;
  logic fault;
  logic access_ok;
  logic write_ok;
  logic read_ok;
  logic sram_read;
  logic sram_access;
  logic staging_load;
  logic status_clear;
  logic resp_load;

  assign execute      = cmd_valid_q & (cmd_tag_q != '0) & port_open;
  assign addr_fault   = ~mapped;
  assign busy_fault   = idle_only & ~idle_q;
  assign strobe_fault = cmd_write_q & ~cmd_wstrb_full_q;
  assign fault        = addr_fault | busy_fault | strobe_fault;
  assign access_ok    = execute & ~fault;
  assign write_ok     = access_ok & cmd_write_q;
  assign read_ok      = access_ok & ~cmd_write_q;
  assign sram_read    = read_ok & is_sram;
  assign sram_access  = access_ok & is_sram & (sram_high | ~cmd_write_q);
  assign staging_load = write_ok & is_sram & ~sram_high;
  assign status_clear = write_ok & is_status;
  assign resp_load    = (execute & ~sram_read) | ram_read_q[2];

  // READ DATA
  logic [7:0]           l1_read;
  logic [63:0]          ram_read;
  logic [DATA_BITS-1:0] register_read;
  logic [DATA_BITS-1:0] read_data;

  always_comb begin
    case (l1_select)
      2'd0:    l1_read = l1_rdata_0;
      2'd1:    l1_read = l1_rdata_1;
      2'd2:    l1_read = l1_rdata_2;
      default: l1_read = l1_rdata_3;
    endcase
  end

  always_comb begin
    case (ram_select)
      2'd0:    ram_read = ram_rdata_0;
      2'd1:    ram_read = ram_rdata_1;
      2'd2:    ram_read = ram_rdata_2;
      default: ram_read = ram_rdata_3;
    endcase
  end

  always_comb begin
    register_read = '0;
    if (is_id) begin
      register_read = ID_VALUE;
    end
    if (is_ctrl) begin
      register_read[0] = enable_q;
    end
    if (is_status) begin
      register_read[31:16] = frames_q;
      register_read[3]     = strobe_error_q;
      register_read[2]     = addr_error_q;
      register_read[1]     = busy_error_q;
      register_read[0]     = idle_q;
    end
    if (is_rate) begin
      register_read[1:0] = rate_q;
    end
    if (is_config) begin
      register_read = CONFIG_VALUE;
    end
    if (is_level) begin
      register_read[7:0] = lvl_rdata;
    end
    if (is_l1) begin
      register_read[7:0] = l1_read;
    end
  end

  // The SRAM word is valid from the second cycle after the access cycle,
  // the cycle of ram_read_q[2]. The command registers still hold the
  // access, so they select the matcher and the half.
  always_comb begin
    if (ram_read_q[2]) begin
      read_data = sram_high ? ram_read[63:32] : ram_read[31:0];
    end else if (read_ok) begin
      read_data = register_read;
    end else begin
      read_data = '0;
    end
  end

  // CLOCK GATES
  logic coarse_enable;
  logic command_enable;
  logic resp_enable;
  logic staging_enable;
  logic frames_enable;
  logic unit_clk;
  logic command_clk;
  logic resp_clk;
  logic staging_clk;
  logic frames_clk;

  assign coarse_enable  = req_edge | cmd_valid_q | (|ram_read_q) | resp_pending_q
                        | (|l1_we_q) | lvl_we_q | (|ram_ce_q) | frame_done | reset;
  assign command_enable = req_edge;
  assign resp_enable    = resp_load;
  assign staging_enable = staging_load;
  assign frames_enable  = frame_done | reset;

  wpsm_clock_gate u_unit_gate (
    .clk_in      (clk),
    .enable      (coarse_enable),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  wpsm_clock_gate u_command_gate (
    .clk_in      (unit_clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .clk_out     (command_clk)
  );

  wpsm_clock_gate u_resp_gate (
    .clk_in      (unit_clk),
    .enable      (resp_enable),
    .test_enable (scan_en),
    .clk_out     (resp_clk)
  );

  wpsm_clock_gate u_staging_gate (
    .clk_in      (unit_clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .clk_out     (staging_clk)
  );

  wpsm_clock_gate u_frames_gate (
    .clk_in      (unit_clk),
    .enable      (frames_enable),
    .test_enable (scan_en),
    .clk_out     (frames_clk)
  );

  // COMMAND CAPTURE
  // The held request bundle is sampled only on the synchronized toggle edge.
  always_ff @(posedge command_clk) begin
    cmd_addr_q       <= req_addr[ADDR_BITS-1:2];
    cmd_write_q      <= req_write;
    cmd_wstrb_full_q <= req_wstrb_full;
    cmd_tag_q        <= req_tag;
    cmd_wdata_q      <= req_wdata;
  end

  // SEQUENCE
  // A control reset flushes the command in flight, so its response is
  // never sent.
  always_ff @(posedge unit_clk) begin
    if (reset | ctrl_in_reset) begin
      cmd_valid_q    <= 1'b0;
      ram_read_q     <= '0;
      resp_pending_q <= 1'b0;
    end else begin
      cmd_valid_q    <= req_edge;
      ram_read_q     <= {ram_read_q[1:0], sram_read};
      resp_pending_q <= resp_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      resp_toggle_q <= 1'b0;
    end else if (resp_pending_q & ~ctrl_in_reset) begin
      resp_toggle_q <= ~resp_toggle_q;
    end
  end

  // REGISTERS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      enable_q     <= 1'b0;
      rate_q       <= '0;
      busy_error_q <= 1'b0;
      addr_error_q <= 1'b0;
    end else begin
      if (write_ok & is_ctrl) begin
        enable_q <= cmd_wdata_q[0];
      end
      if (write_ok & is_rate) begin
        rate_q <= cmd_wdata_q[1:0];
      end
      if (execute & busy_fault) begin
        busy_error_q <= 1'b1;
      end else if (status_clear & cmd_wdata_q[1]) begin
        busy_error_q <= 1'b0;
      end
      if (execute & addr_fault) begin
        addr_error_q <= 1'b1;
      end else if (status_clear & cmd_wdata_q[2]) begin
        addr_error_q <= 1'b0;
      end
    end
  end

  // STROBE ERROR
  // The register runs on the ungated clk, where release 1.4's metal-only
  // change built it, and keeps that clock so that the netlist is unchanged.
  logic strobe_error_set;
  logic strobe_error_clear;

  assign strobe_error_set   = execute & strobe_fault;
  assign strobe_error_clear = status_clear & cmd_wdata_q[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_error_q <= 1'b0;
    end else if (strobe_error_set) begin
      strobe_error_q <= 1'b1;
    end else if (strobe_error_clear) begin
      strobe_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~enable_q & ~front_busy & ~back_busy;
    end
  end

  // The staging register has no reset: like the tables, it keeps its
  // contents through either reset, so that a .hi write after a core reset
  // stores the .lo half written before it.
  always_ff @(posedge staging_clk) begin
    staging_q <= cmd_wdata_q;
  end

  always_ff @(posedge frames_clk) begin
    if (reset) begin
      frames_q <= '0;
    end else begin
      frames_q <= frames_q + 16'd1;
    end
  end

  // TABLE STROBES
  // Each strobe is high for exactly one cycle.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      l1_we_q  <= '0;
      lvl_we_q <= 1'b0;
      ram_ce_q <= '0;
      ram_we_q <= 1'b0;
    end else begin
      for (int j = 0; j < MATCHERS; j++) begin
        l1_we_q[j]  <= write_ok & is_l1 & (l1_select == 2'(j));
        ram_ce_q[j] <= sram_access & (ram_select == 2'(j));
      end
      lvl_we_q <= write_ok & is_level;
      ram_we_q <= write_ok & is_sram & sram_high;
    end
  end

  // RESPONSE BUNDLE
  // Loaded one cycle before its toggle flips and held until the next one.
  // The data has no reset, so a core reset cannot change a response that
  // the control port may be taking.
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      resp_tag_q <= '0;
    end else if (resp_load) begin
      resp_tag_q <= cmd_tag_q;
    end
  end

  always_ff @(posedge resp_clk) begin
    resp_error_q <= fault & ~ram_read_q[2];
    resp_rdata_q <= read_data;
  end

  // OUTPUTS
  assign cfg_enable = enable_q;
  assign cfg_rate   = rate_q;
  assign l1_we      = l1_we_q;
  assign l1_addr    = cmd_addr_q[7:2];
  assign l1_wdata   = cmd_wdata_q[7:0];
  assign lvl_we     = lvl_we_q;
  assign lvl_addr   = cmd_addr_q[4:2];
  assign lvl_wdata  = cmd_wdata_q[7:0];
  assign ram_ce     = ram_ce_q;
  assign ram_we     = ram_we_q;
  assign ram_addr   = cmd_addr_q[10:3];
  assign ram_wdata  = {cmd_wdata_q, staging_q};

  // ASSERTIONS
  // Written as next-cycle checks, so that no check falls on the first edge,
  // before the reset has reached the flops.
  property one_command;
    @(posedge clk) disable iff (reset | ctrl_in_reset)
      cmd_valid_q | (|ram_read_q) | resp_pending_q |=> ~cmd_valid_q;
  endproperty

  property one_strobe;
    @(posedge clk) disable iff (reset)
      execute |=> $onehot0({l1_we_q, lvl_we_q, ram_ce_q});
  endproperty

  property strobe_single_cycle;
    @(posedge clk) disable iff (reset)
      (|{l1_we_q, lvl_we_q, ram_ce_q}) |=> ~(|{l1_we_q, lvl_we_q, ram_ce_q});
  endproperty

  // A core reset can last a single cycle, and the attempt at its last edge
  // is not disabled, so the antecedent samples the reset too.
  property response_held;
    @(posedge clk) disable iff (reset)
      ~resp_load & ~reset |=> $stable({resp_tag_q, resp_error_q, resp_rdata_q});
  endproperty

  // Tags run 1, 2, 3, 1 from either reset, so an access executed twice or
  // left out breaks the sequence.
  logic [TAG_BITS-1:0] executed_tag_q;

  always_ff @(posedge clk) begin
    if (reset | ctrl_in_reset) begin
      executed_tag_q <= '0;
    end else if (execute) begin
      executed_tag_q <= cmd_tag_q;
      assert (cmd_tag_q == ((executed_tag_q == 2'd3) ? 2'd1 : executed_tag_q + 2'd1));
    end
  end

  // strobe error
  // Written from the command registers, not from strobe_error_set or
  // strobe_error_clear, so that a fault in either term is seen.
  strobe_error_cleared_by_reset : assert property (
    @(posedge clk) reset |=> ~strobe_error_q
  );

  strobe_error_set_by_partial_write : assert property (
    @(posedge clk)
    ~reset & cmd_valid_q & (cmd_tag_q != '0) & port_open & cmd_write_q & ~cmd_wstrb_full_q |=> strobe_error_q
  );

  strobe_error_cleared_by_status_write : assert property (
    @(posedge clk)
    ~reset & cmd_valid_q & (cmd_tag_q != '0) & port_open & cmd_write_q & cmd_wstrb_full_q & is_status
      & cmd_wdata_q[3] |=> ~strobe_error_q
  );

  strobe_error_held_otherwise : assert property (
    @(posedge clk)
    ~reset & ~(cmd_valid_q & (cmd_tag_q != '0) & port_open & cmd_write_q
               & (~cmd_wstrb_full_q | (is_status & cmd_wdata_q[3])))
      |=> $stable(strobe_error_q)
  );

  // Bit 3 of every other register reads as in release 1.3.
  logic other_read_3;

  always_comb begin
    other_read_3 = 1'b0;
    if (is_id)     other_read_3 = ID_VALUE[3];
    if (is_config) other_read_3 = CONFIG_VALUE[3];
    if (is_level)  other_read_3 = lvl_rdata[3];
    if (is_l1)     other_read_3 = l1_read[3];
  end

  strobe_error_only_in_status : assert property (
    @(posedge clk)
    ~reset & read_ok & ~is_status & ~is_sram |=> resp_rdata_q[3] == $past(other_read_3)
  );

  strobe_error_read_back : assert property (
    @(posedge clk)
    ~reset & cmd_valid_q & (cmd_tag_q != '0) & port_open & ~cmd_write_q & is_status
      |=> resp_rdata_q[3] == $past(strobe_error_q)
  );

  assert property (one_command);
  assert property (one_strobe);
  assert property (strobe_single_cycle);
  assert property (response_held);

  // coarse gate
  logic request_edge;
  logic csr_active;

  assign request_edge = req_sync ^ req_seen_q;
  assign csr_active   = request_edge | cmd_valid_q | (|ram_read_q) | resp_pending_q
                      | (|l1_we_q) | lvl_we_q | (|ram_ce_q) | frame_done;

  unit_gate_closed_when_idle : assert property (
    @(posedge clk) disable iff (scan_en)
    u_unit_gate.enable |-> reset | csr_active
  );

  unit_gate_open_when_active : assert property (
    @(posedge clk) disable iff (scan_en)
    reset | csr_active |-> u_unit_gate.enable
  );

  fine_gates_under_unit_gate : assert property (
    @(posedge clk) disable iff (scan_en)
    u_command_gate.enable | u_resp_gate.enable | u_staging_gate.enable | u_frames_gate.enable
      |-> u_unit_gate.enable
  );

  // command, response, staging and frame count gates
  // The request bundle is taken only on the synchronized toggle edge.
  command_gate_follows_request_edge : assert property (
    @(posedge clk) disable iff (scan_en)
    u_command_gate.enable === request_edge
  );

  // The response bundle loads exactly on the edge before its toggle flips.
  response_gate_sets_pending : assert property (
    @(posedge clk) disable iff (reset | ctrl_in_reset | scan_en)
    u_resp_gate.enable & ~reset & ~ctrl_in_reset |=> resp_pending_q
  );

  response_gate_closed_without_pending : assert property (
    @(posedge clk) disable iff (reset | ctrl_in_reset | scan_en)
    ~u_resp_gate.enable & ~reset & ~ctrl_in_reset |=> ~resp_pending_q
  );

  // The staging register is loaded only by a write of the SRAM window's low
  // word that the core executes, and keeps its contents through a reset.
  staging_gate_closed_without_write : assert property (
    @(posedge clk) disable iff (scan_en)
    u_staging_gate.enable |-> cmd_valid_q & cmd_write_q & is_sram & ~sram_high
  );

  staging_kept_through_reset : assert property (
    @(posedge clk) disable iff (scan_en)
    reset & ~$isunknown(staging_q) |=> $stable(staging_q)
  );

  frames_gate_follows_frame_done : assert property (
    @(posedge clk) disable iff (scan_en)
    u_frames_gate.enable === (frame_done | reset)
  );

endmodule
