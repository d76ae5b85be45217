// Self-checking top-level testbench of the ppc_rx array receiver.
`timescale 1ns/1ps

module ppc_rx_tb;

  // SIZES AND LIMITS
  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 8192;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int CORE_RESET_MIN = 4;               // core_clk cycles
  localparam int REG_RESET_MIN = 4;                // reg_clk cycles
  localparam int SYNC_EDGES = 2;
  localparam int READY_EDGE = 3;                   // s_axis_tready rises on this edge after release
  localparam int ACK_TIMEOUT = 600;                // reg_clk cycles
  localparam int SWEEP_CYCLES = 48;                // core cycles spanned by one register access
  localparam int FILL_TIMEOUT = 20000;
  localparam real REG_PERIOD = 31.25;
  localparam real EDGE_GUARD = 0.3;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_MASK = 8'h02;
  localparam logic [7:0] ADDR_GAIN0 = 8'h03;
  localparam logic [7:0] ADDR_GAIN1 = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_BLOCKS = 8'h06;
  localparam logic [7:0] ADDR_PLL_FREQ = 8'h07;
  localparam logic [7:0] ADDR_CONFIG = 8'h08;
  localparam int REGISTER_COUNT = 9;
  localparam logic [31:0] ID_VALUE = 32'h5050_4331;
  localparam logic [31:0] STATUS_FRAMING = 32'h0000_0004;
  localparam logic [31:0] STATUS_RING_FULL = 32'h0000_0008;
  localparam logic [31:0] STATUS_ACTIVE = 32'h0000_0030;
  localparam logic [31:0] CTRL_ACQ_BLOCKS = 32'h0000_03F0;
  localparam logic [31:0] GAIN0_ACQUISITION = 32'h1F00_1F00;   // ACQ_SHIFT and MU_ACQ

  // LANE COUNT
  // The lane count is a build parameter, read from CONFIG at the start of a
  // run. It sets the block and input bounds.
  int lanes = 0;
  int block_cycles_limit = 0;
  int tready_low_limit = 0;

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      ADDR_ID:    return ID_VALUE;
      ADDR_CONFIG: return 32'(lanes);
      ADDR_CTRL:  return 32'h0000_0200;
      ADDR_MASK:  return 32'h00FF_FFFF;
      ADDR_GAIN0: return 32'h0809_080C;
      ADDR_GAIN1: return 32'h0702_0B07;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input logic [7:0] addr);
    case (addr)
      ADDR_CTRL:  return 32'h0000_03F3;
      ADDR_MASK:  return 32'h00FF_FFFF;
      ADDR_GAIN0: return 32'h1F1F_1F3F;
      ADDR_GAIN1: return 32'h1F1F_1F1F;
      default:    return 32'h0;
    endcase
  endfunction

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  // PIN DRIVERS
  // Clocked inputs reach the pins 1 ns after the bench sets them on a clock
  // edge. A netlist or a Yosys-read design may see its clock a delta later
  // than the bench, and would otherwise take the new value on the same edge.
  logic [63:0] s_axis_tdata_pin;
  logic        s_axis_tvalid_pin;
  logic        s_axis_tlast_pin;
  logic        m_axis_tready_pin;
  logic        reg_req_pin;
  logic        reg_we_pin;
  logic [7:0]  reg_addr_pin;
  logic [31:0] reg_wdata_pin;

  assign #1 s_axis_tdata_pin = s_axis_tdata;
  assign #1 s_axis_tvalid_pin = s_axis_tvalid;
  assign #1 s_axis_tlast_pin = s_axis_tlast;
  assign #1 m_axis_tready_pin = m_axis_tready;
  assign #1 reg_req_pin = reg_req;
  assign #1 reg_we_pin = reg_we;
  assign #1 reg_addr_pin = reg_addr;
  assign #1 reg_wdata_pin = reg_wdata;

  ppc_rx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata_pin),
    .s_axis_tvalid (s_axis_tvalid_pin),
    .s_axis_tlast  (s_axis_tlast_pin),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready_pin),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req_pin),
    .reg_we        (reg_we_pin),
    .reg_addr      (reg_addr_pin),
    .reg_wdata     (reg_wdata_pin),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string  test_name = "workload";
  string  case_name = "";
  int     seed = 1;
  real    core_period = 7.843;
  real    reg_phase = 1.0;
  longint watchdog_cycles = 0;
  bit     checks_on = 1'b0;
  longint core_cycle = 0;

  // FAILURE AND RANDOM NUMBERS
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("%0.3f ns, core cycle %0d: %s", $realtime, core_cycle, reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  // CLOCK EDGES
  realtime last_core_posedge = 0.0;
  realtime last_core_edge = 0.0;
  realtime last_reg_posedge = 0.0;
  realtime last_reg_edge = 0.0;

  always @(posedge core_clk or negedge core_clk)
    last_core_edge = $realtime;

  always @(posedge reg_clk or negedge reg_clk)
    last_reg_edge = $realtime;

  // Resets are moved off every clock edge, so that a release never races a
  // synchronizer flop and the edge counts below stay exact.
  function automatic bit near_edge();
    realtime core_gap;
    realtime reg_gap;
    core_gap = $realtime - last_core_edge;
    reg_gap = $realtime - last_reg_edge;
    return core_gap < EDGE_GUARD || core_period / 2.0 - core_gap < EDGE_GUARD ||
           reg_gap < EDGE_GUARD || REG_PERIOD / 2.0 - reg_gap < EDGE_GUARD;
  endfunction

  task automatic leave_edges();
    while (near_edge())
      #(2.0 * EDGE_GUARD);
  endtask

  // CASE FILES
  logic [67:0]  stim [STIM_DEPTH];
  logic [35:0]  expect_data [EXPECT_DEPTH];
  logic [127:0] script [SCRIPT_DEPTH];
  int stim_length = 0;
  int expect_length = 0;
  string active_case = "";
  int script_pc = 0;

  task automatic load_case(input string name);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_data[i] = '1;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '1;
    $readmemh($sformatf("tests/cases/%s/stim.hex", name), stim);
    $readmemh($sformatf("tests/cases/%s/expect.hex", name), expect_data);
    $readmemh($sformatf("tests/cases/%s/script.hex", name), script);

    stim_length = 0;
    while (stim_length < STIM_DEPTH && !$isunknown(stim[stim_length]) && stim[stim_length][67:65] == 3'b000)
      stim_length++;
    expect_length = 0;
    while (expect_length < EXPECT_DEPTH && !$isunknown(expect_data[expect_length]) &&
           expect_data[expect_length][35:33] == 3'b000)
      expect_length++;
    active_case = name;
    if (script[0] === '1)
      fail($sformatf("case %s has no tests/cases/%s/script.hex", name, name));
    $display("case %s: %0d beats, %0d symbols", name, stim_length, expect_length);
  endtask

  // STREAM SENDER
  typedef enum logic [1:0] {SEND_IDLE, SEND_STIM, SEND_FILL} send_mode_t;

  send_mode_t  send_mode = SEND_IDLE;
  int          send_index = 0;
  int          send_credit = 0;
  int          send_pace = 0;
  int          pace_count = 0;
  int          fill_beat = 0;
  logic [63:0] fill_data = '0;
  bit          backlogged = 1'b0;
  longint      last_accept_cycle = 0;
  longint      last_progress_cycle = 0;
  longint      tready_low_max = 0;
  longint      beats_accepted = 0;

  // SYMBOL CHECKER
  typedef enum logic [1:0] {CHECK_OFF, CHECK_EXACT, CHECK_DROPS} check_mode_t;

  check_mode_t check_mode = CHECK_OFF;
  int          expect_next = 0;
  logic [32:0] group [8];
  int          group_fill = 0;
  int          position_in_block = 0;
  int          symbols_received = 0;
  int          blocks_received = 0;
  int          blocks_dropped = 0;
  bit          measure_blocks = 1'b0;
  bit          last_tlast_valid = 1'b0;
  longint      last_tlast_cycle = 0;
  bit          output_stalled = 1'b0;
  longint      block_cycles_max = 0;
  bit          tready_request = 1'b1;

  function automatic void match_group();
    int first;
    bit same;
    first = (expect_next + 7) / 8;
    for (int block = first; block < expect_length / 8; block++) begin
      same = 1'b1;
      for (int i = 0; i < 8; i++)
        if (group[i] !== expect_data[8 * block + i][32:0])
          same = 1'b0;
      if (same) begin
        blocks_dropped += block - first;
        expect_next = 8 * block + 8;
        group_fill = 0;
        return;
      end
    end
    fail($sformatf("received block %0d (first symbol %h) matches no expected block from %0d on",
                   blocks_received, group[0], first));
  endfunction

  function automatic void receive_symbol(input logic last, input logic [31:0] data);
    if (last !== (position_in_block == 7))
      fail($sformatf("m_axis_tlast is %b on symbol %0d of a block", last, position_in_block));
    position_in_block = last ? 0 : position_in_block + 1;
    symbols_received++;
    last_progress_cycle = core_cycle;

    case (check_mode)
      CHECK_EXACT: begin
        if (expect_next >= expect_length)
          fail($sformatf("symbol %0d (%h) is beyond the %0d expected", expect_next, {last, data}, expect_length));
        else if ({last, data} !== expect_data[expect_next][32:0])
          fail($sformatf("symbol %0d: got %h expected %h", expect_next, {last, data}, expect_data[expect_next][32:0]));
        expect_next++;
      end
      CHECK_DROPS: begin
        group[group_fill] = {last, data};
        group_fill++;
        if (last)
          match_group();
      end
      default: ;
    endcase

    if (last) begin
      if (measure_blocks && last_tlast_valid && !output_stalled && core_cycle - last_tlast_cycle > block_cycles_max)
        block_cycles_max = core_cycle - last_tlast_cycle;
      last_tlast_valid = 1'b1;
      last_tlast_cycle = core_cycle;
      output_stalled = 1'b0;
      blocks_received++;
    end
  endfunction

  // CORE CLOCK SIDE
  // With test_mode at 1 the synchronizers are bypassed, and the edge counts
  // that the reset checks expect become 0 and 1.
  int          sync_edges = SYNC_EDGES;
  int          ready_edge = READY_EDGE;
  int          core_edges_since_release = 0;
  logic        held_valid = 1'b0;
  logic        held_ready = 1'b0;
  logic        held_last = 1'b0;
  logic [31:0] held_data = '0;

  always @(posedge core_clk) begin : core_side
    bit accepted;
    bit offer;
    bit core_in_reset;

    core_cycle++;
    last_core_posedge = $realtime;
    core_in_reset = !core_rst_n || core_edges_since_release < sync_edges;

    // stream levels around a core reset
    if (checks_on && core_in_reset) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while the core is in reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while the core is in reset");
    end
    if (checks_on && core_rst_n && core_edges_since_release < ready_edge && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready high before edge %0d after core reset", ready_edge));
    if (checks_on && core_rst_n && core_edges_since_release == ready_edge && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready did not rise on edge %0d after core reset", ready_edge));

    // symbol stream
    if (checks_on && !core_in_reset) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
        fail("unknown value on m_axis_tvalid or s_axis_tready");
      if (core_edges_since_release > sync_edges && held_valid && !held_ready &&
          (m_axis_tvalid !== 1'b1 || m_axis_tlast !== held_last || m_axis_tdata !== held_data))
        fail($sformatf("m_axis changed while stalled: tvalid %b tlast %b tdata %h, held %b %h",
                       m_axis_tvalid, m_axis_tlast, m_axis_tdata, held_last, held_data));
      if (m_axis_tready !== 1'b1)
        output_stalled = 1'b1;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if ($isunknown({m_axis_tlast, m_axis_tdata}) && check_mode != CHECK_OFF)
          fail($sformatf("unknown symbol %h", {m_axis_tlast, m_axis_tdata}));
        receive_symbol(m_axis_tlast, m_axis_tdata);
      end
    end
    held_valid = m_axis_tvalid;
    held_ready = m_axis_tready;
    held_last = m_axis_tlast;
    held_data = m_axis_tdata;
    m_axis_tready <= tready_request;

    // sample stream
    accepted = !core_in_reset && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (accepted) begin
      if (backlogged && core_cycle - last_accept_cycle > tready_low_max)
        tready_low_max = core_cycle - last_accept_cycle;
      last_accept_cycle = core_cycle;
      last_progress_cycle = core_cycle;
      backlogged = 1'b1;
      beats_accepted++;
      pace_count = send_pace;
      if (send_mode == SEND_STIM) begin
        send_index++;
        send_credit--;
      end
      fill_beat = fill_beat == 11 ? 0 : fill_beat + 1;
      fill_data = {random32(), random32()};
    end else if (s_axis_tvalid !== 1'b1 && pace_count > 0) begin
      pace_count--;
    end

    if (!core_rst_n) begin
      backlogged = 1'b0;
      fill_beat = 0;
      position_in_block = 0;
      last_tlast_valid = 1'b0;
    end

    case (send_mode)
      SEND_STIM: offer = send_credit > 0 && send_index < stim_length && pace_count == 0;
      SEND_FILL: offer = pace_count == 0;
      default:   offer = 1'b0;
    endcase
    if (send_mode == SEND_STIM && send_credit > 0 && send_index >= stim_length)
      fail($sformatf("credit of %0d beats left past the end of stim.hex", send_credit));

    if (offer) begin
      s_axis_tvalid <= 1'b1;
      if (send_mode == SEND_STIM) begin
        s_axis_tlast <= stim[send_index][64];
        s_axis_tdata <= stim[send_index][63:0];
      end else begin
        s_axis_tlast <= fill_beat == 11;
        s_axis_tdata <= fill_data;
      end
    end else begin
      s_axis_tvalid <= 1'b0;
      backlogged = 1'b0;
    end

    core_edges_since_release = !core_rst_n ? 0 :
                               core_edges_since_release < 1000 ? core_edges_since_release + 1 : 1000;
  end

  // REGISTER CLOCK SIDE
  int          reg_edges_since_release = 0;
  logic        seen_req = 1'b0;
  logic        seen_ack = 1'b0;
  logic [31:0] seen_rdata = '0;

  always @(posedge reg_clk) begin : reg_side
    last_reg_posedge = $realtime;
    if (checks_on) begin
      if (!reg_rst_n || reg_edges_since_release < sync_edges) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack is not low while the register port is in reset");
      end else begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        if (reg_ack === 1'b1 && !seen_req)
          fail("reg_ack is high although reg_req was low in the cycle before");
        if (seen_ack && seen_req && reg_ack !== 1'b1)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          fail("reg_rdata is unknown while reg_ack is high");
        if (seen_ack && reg_ack === 1'b1 && reg_rdata !== seen_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", seen_rdata, reg_rdata));
      end
    end
    seen_req = reg_req_pin;
    seen_ack = reg_ack === 1'b1;
    seen_rdata = reg_rdata;
    reg_edges_since_release = !reg_rst_n ? 0 :
                              reg_edges_since_release < 1000 ? reg_edges_since_release + 1 : 1000;
  end

  // REGISTER HOST
  bit      host_busy = 1'b0;
  bit      host_reset_seen = 1'b0;
  realtime host_edge_time = -1.0;
  int      request_count = 0;

  task automatic host_lock();
    while (host_busy)
      @(posedge reg_clk);
    host_busy = 1'b1;
  endtask

  task automatic host_unlock();
    host_busy = 1'b0;
  endtask

  // The host belongs to the register domain, so a register reset ends its
  // access at once and it raises no request until the first edge after release.
  task automatic reg_transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked, output bit cut);
    int cycles;
    int hold;
    acked = 1'b0;
    cut = 1'b0;
    rdata = 'x;

    if (!reg_rst_n) begin
      while (!reg_rst_n)
        @(posedge reg_clk);
    end else if ($realtime != host_edge_time) begin
      @(posedge reg_clk);
    end
    host_reset_seen = 1'b0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    request_count++;

    cycles = 0;
    while (!acked && !cut) begin
      @(posedge reg_clk);
      cycles++;
      if (host_reset_seen)
        cut = 1'b1;
      else if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end else if (cycles > ACK_TIMEOUT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles (%s of address %h)", ACK_TIMEOUT,
                       write ? "write" : "read", addr));
    end

    hold = random_range(0, 3);
    while (!cut && hold > 0) begin
      @(posedge reg_clk);
      hold--;
      cut = host_reset_seen;
    end
    if (!cut)
      reg_req <= 1'b0;

    cycles = 0;
    while (!cut) begin
      @(posedge reg_clk);
      cycles++;
      if (host_reset_seen)
        cut = 1'b1;
      else if (reg_ack === 1'b0)
        break;
      else if (cycles > ACK_TIMEOUT)
        fail("reg_ack stays high after reg_req fell");
    end
    host_edge_time = $realtime;
  endtask

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit acked;
    bit cut;
    host_lock();
    reg_transfer(write, addr, wdata, rdata, acked, cut);
    host_unlock();
    if (cut)
      fail($sformatf("register access to %h cut by a register reset", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] old;
    reg_access(1'b1, addr, data, old);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  // RESET DRIVERS
  int core_resets_at[3] = '{0, 0, 0};              // port idle, request waiting, reg_ack high
  int reg_resets_at[3] = '{0, 0, 0};

  function automatic int port_phase();
    return reg_ack === 1'b1 ? 2 : reg_req === 1'b1 ? 1 : 0;
  endfunction

  task automatic core_reset_pulse(input int cycles);
    realtime phase;
    leave_edges();
    phase = $realtime - last_core_posedge;
    core_resets_at[port_phase()]++;
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    realtime phase;
    leave_edges();
    phase = $realtime - last_reg_posedge;
    reg_resets_at[port_phase()]++;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    host_reset_seen = 1'b1;
    repeat (cycles)
      @(posedge reg_clk);
    #(phase);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse(input int core_cycles, input int reg_cycles);
    leave_edges();
    fork
      core_reset_pulse(core_cycles);
      reg_reset_pulse(reg_cycles);
    join
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values(input logic [7:0] skip, input string what);
    for (int addr = 0; addr < REGISTER_COUNT; addr++) begin
      if (addr[7:0] == skip)
        continue;
      if (addr[7:0] == ADDR_STATUS)
        reg_check(ADDR_STATUS, 32'h0, ~STATUS_RING_FULL, what);
      else
        reg_check(addr[7:0], reset_value(addr[7:0]), 32'hFFFF_FFFF, what);
    end
  endtask

  // Sweep values leave CTRL.MODE idle (0 or 3), so that no block starts on
  // the fill traffic and the block never rewrites CTRL under the check.
  function automatic logic [31:0] pick_value(input logic [7:0] addr, input logic [31:0] avoid);
    logic [31:0] value;
    do begin
      value = random32() & writable_bits(addr);
      if (addr == ADDR_CTRL)
        value[1:0] = {2{value[0]}};
    end while (value == avoid || value == reset_value(addr) || value == ID_VALUE);
    return value;
  endfunction

  function automatic logic [7:0] sweep_register(input int index);
    case (index % 4)
      0:       return ADDR_GAIN1;
      1:       return ADDR_MASK;
      2:       return ADDR_GAIN0;
      default: return ADDR_CTRL;
    endcase
  endfunction

  task automatic restore_registers();
    reg_write(ADDR_CTRL, reset_value(ADDR_CTRL));
    reg_write(ADDR_MASK, reset_value(ADDR_MASK));
    reg_write(ADDR_GAIN0, reset_value(ADDR_GAIN0));
    reg_write(ADDR_GAIN1, reset_value(ADDR_GAIN1));
  endtask

  // The register map alone, before any stream: defaults, writable bits,
  // read-only and unlisted addresses, and W1C of STATUS.FRAMING.
  task automatic check_register_map();
    logic [31:0] data;
    logic [7:0]  addr;

    check_reset_values(8'hFF, "default");

    for (int index = 0; index < 4; index++) begin
      addr = sweep_register(index);
      reg_write(addr, 32'hFFFF_FFFF);
      reg_check(addr, writable_bits(addr), 32'hFFFF_FFFF, "all ones written");
      reg_write(addr, 32'h0);
      reg_check(addr, 32'h0, 32'hFFFF_FFFF, "zero written");
      data = random32();
      reg_write(addr, data);
      reg_check(addr, data & writable_bits(addr), 32'hFFFF_FFFF, "pattern written");
    end
    restore_registers();

    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_BLOCKS, 32'hFFFF_FFFF);
    reg_write(ADDR_PLL_FREQ, 32'hFFFF_FFFF);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 12; index++) begin
      case (index)
        0:       addr = 8'h09;
        1:       addr = 8'h80;
        2:       addr = 8'hFF;
        default: addr = 8'(random_range(9, 254));
      endcase
      reg_write(addr, random32() | 32'h1);
      reg_check(addr, 32'h0, 32'hFFFF_FFFF, "unlisted address");
    end
    check_reset_values(8'hFF, "after writes to read-only and unlisted addresses");

    // early tlast, then a beat 11 without tlast
    for (int beat = 0; beat < 4; beat++)
      stim[beat] = {4'(beat == 3), random32(), random32()};
    for (int beat = 4; beat < 19; beat++)
      stim[beat] = {4'(beat == 18), random32(), random32()};
    stim_length = 19;
    send_index = 0;
    send_credit = 4;
    send_mode = SEND_STIM;
    while (send_credit > 0)
      @(posedge core_clk);
    wait_core(8);
    reg_check(ADDR_STATUS, STATUS_FRAMING, 32'hFFFF_FFFF, "early tlast");
    reg_write(ADDR_STATUS, ~STATUS_FRAMING);
    reg_check(ADDR_STATUS, STATUS_FRAMING, 32'hFFFF_FFFF, "STATUS written with FRAMING at 0");
    reg_write(ADDR_STATUS, STATUS_FRAMING);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS.FRAMING cleared");
    send_credit = 15;
    while (send_credit > 0)
      @(posedge core_clk);
    wait_core(8);
    reg_check(ADDR_STATUS, STATUS_FRAMING, 32'hFFFF_FFFF, "beat 11 without tlast");
    reg_write(ADDR_STATUS, STATUS_FRAMING);
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS.FRAMING cleared again");
    send_mode = SEND_IDLE;
  endtask

  // SCRIPT ENGINE
  bit case_done = 1'b0;

  // END lets the symbols still due arrive while the streams keep moving.
  task automatic end_case();
    while (check_mode == CHECK_EXACT && expect_next < expect_length &&
           core_cycle - last_progress_cycle < 2 * block_cycles_limit)
      @(posedge core_clk);
    if (check_mode == CHECK_EXACT && expect_next != expect_length)
      fail($sformatf("END with %0d of %0d expected symbols received", expect_next, expect_length));
    if (check_mode == CHECK_DROPS && group_fill != 0)
      fail($sformatf("END inside a block (%0d symbols of it received)", group_fill));
    $display("case %s: %0d symbols, %0d blocks received, %0d blocks dropped, %0d beats sent",
             active_case, symbols_received, blocks_received, blocks_dropped, send_index);
    check_mode = CHECK_OFF;
  endtask

  task automatic run_script();
    logic [127:0] line;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [31:0]  data;
    longint       start;
    int           count;

    for (script_pc = 0; script_pc < SCRIPT_DEPTH; script_pc++) begin
      line = script[script_pc];
      {op, a, b, c, d} = line;
      case (op)
        8'h01: send_credit += int'(a);
        8'h02: reg_write(a[7:0], b);
        8'h03: begin
          reg_read(a[7:0], data);
          if ((data & c) !== (b & c))
            fail($sformatf("script line %0d: READ %h got %h, expected %h under mask %h",
                           script_pc, a[7:0], data, b, c));
        end
        8'h04: wait_core(int'(a));
        8'h05: while (send_credit > 0) @(posedge core_clk);
        8'h06: while (blocks_received < int'(a)) @(posedge core_clk);
        8'h07: begin
          start = core_cycle;
          reg_read(a[7:0], data);
          while ((data & c) !== (b & c)) begin
            if (core_cycle - start > longint'(d))
              fail($sformatf("script line %0d: POLL %h still %h after %0d cycles, waiting for %h under mask %h",
                             script_pc, a[7:0], data, d, b, c));
            reg_read(a[7:0], data);
          end
        end
        8'h08: tready_request = a[0];
        8'h09: send_pace = int'(a);
        8'h0A: check_mode = a[0] ? CHECK_DROPS : CHECK_EXACT;
        8'h0B: begin
          count = blocks_received;
          while (blocks_received == count)
            @(posedge core_clk);
          wait_core(int'(a));
        end
        8'h00: begin
          end_case();
          return;
        end
        default: fail($sformatf("script line %0d: unknown operation %h", script_pc, op));
      endcase
    end
    fail("script has no END");
  endtask

  task automatic run_case(input string name);
    load_case(name);
    if (expect_length % 8 != 0)
      fail($sformatf("expect.hex of %s holds %0d symbols, not whole blocks", name, expect_length));
    check_mode = CHECK_EXACT;
    expect_next = 0;
    group_fill = 0;
    symbols_received = 0;
    blocks_received = 0;
    blocks_dropped = 0;
    tready_request = 1'b1;
    send_pace = 0;
    send_credit = 0;
    send_index = 0;
    send_mode = SEND_STIM;
    case_done = 1'b0;
    run_script();
    case_done = 1'b1;
  endtask

  // RESETS DURING A REGISTER ACCESS
  // A write of a known non-reset value comes first, so that every outcome of
  // the cut write can be told apart from the others.
  task automatic core_reset_in_transfer(input int index, input int delay, input int length, input bit access_right_after);
    logic [7:0]  addr;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] now;
    bit          acked;
    bit          cut;
    int          requests;

    addr = sweep_register(index);
    previous = pick_value(addr, reset_value(addr));
    value = pick_value(addr, previous);
    host_lock();
    reg_transfer(1'b1, addr, previous, old, acked, cut);
    requests = request_count;
    fork
      reg_transfer(1'b1, addr, value, old, acked, cut);
      begin
        wait (request_count != requests);
        wait_core(delay);
        #(core_period * real'(random_range(10, 40)) / 100.0);
        core_reset_pulse(length);
      end
    join
    if (access_right_after)
      reg_transfer(1'b0, ADDR_ID, 32'h0, now, acked, cut);
    host_unlock();
    if (access_right_after && now !== ID_VALUE)
      fail($sformatf("first read after core reset returned %h, not ID", now));

    reg_read(addr, now);
    if (old === previous) begin
      if (now !== reset_value(addr))
        fail($sformatf("core reset %0d cycles into a write: the write returned %h, so it was performed first, but %h reads %h, not its reset value",
                       delay, old, addr, now));
    end else if (old === reset_value(addr)) begin
      if (now !== value)
        fail($sformatf("core reset %0d cycles into a write: the write returned the reset value, so it was performed after the reset, but %h reads %h, not %h",
                       delay, addr, now, value));
    end else begin
      fail($sformatf("core reset %0d cycles into a write to %h: it returned %h, neither %h nor the reset value",
                     delay, addr, old, previous));
    end
    check_reset_values(addr, $sformatf("after core reset %0d cycles into an access", delay));
  endtask

  task automatic reg_reset_in_transfer(input int index, input int delay, input int length, input bit is_write);
    logic [7:0]  addr;
    logic [7:0]  other;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] old;
    logic [31:0] now;
    logic [31:0] scratch;
    bit          acked;
    bit          cut;
    bit          first_acked;
    int          requests;

    addr = sweep_register(index);
    other = sweep_register(index + 1);
    previous = pick_value(addr, reset_value(addr));
    value = pick_value(addr, previous);
    other_value = pick_value(other, reset_value(other));
    host_lock();
    reg_transfer(1'b1, addr, previous, old, acked, cut);
    requests = request_count;
    fork
      reg_transfer(is_write, addr, value, old, first_acked, cut);
      begin
        wait (request_count != requests);
        wait_core(delay);
        #(core_period * real'(random_range(10, 40)) / 100.0);
        reg_reset_pulse(length);
      end
    join

    // The next access starts in the first cycle after release and must
    // return its own data, not that of the cut one.
    if (index % 2 == 0) begin
      reg_transfer(1'b0, ADDR_ID, 32'h0, now, acked, cut);
      if (now !== ID_VALUE)
        fail($sformatf("first read after register reset returned %h, not ID", now));
    end else begin
      reg_transfer(1'b1, other, other_value, scratch, acked, cut);
      reg_transfer(1'b0, other, 32'h0, now, acked, cut);
      if (now !== other_value)
        fail($sformatf("write in the first cycle after register reset: %h reads %h, not %h", other, now, other_value));
    end
    reg_transfer(1'b0, addr, 32'h0, now, acked, cut);
    host_unlock();

    if (first_acked && old !== previous)
      fail($sformatf("register reset %0d cycles into an access of %h: it returned %h, not %h", delay, addr, old, previous));
    if (!is_write && now !== previous)
      fail($sformatf("register reset cut a read of %h, which then reads %h, not %h", addr, now, previous));
    if (is_write && first_acked && now !== value)
      fail($sformatf("register reset after a write was acknowledged: %h reads %h, not %h", addr, now, value));
    if (is_write && now !== previous && now !== value)
      fail($sformatf("register reset %0d cycles into a write of %h to %h left %h, neither old nor new",
                     delay, value, addr, now));
  endtask

  // Cut accesses on fields that tracking does not use, so that the symbols
  // stay exact. The original value is restored before the lock is released.
  task automatic reg_resets_in_tracking(input int count, input int length, output int done);
    logic [7:0]  addr;
    logic [31:0] field;
    logic [31:0] ctrl;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] now;
    bit          acked;
    bit          cut;
    bit          first_acked;
    int          requests;
    int          delay;

    done = 0;
    while (symbols_received < 1 && !case_done)
      @(posedge core_clk);
    while (done < count && !case_done) begin
      wait_core(random_range(100, 800));
      if (case_done)
        break;
      host_lock();
      reg_transfer(1'b0, ADDR_CTRL, 32'h0, ctrl, acked, cut);
      if (ctrl[1:0] != 2'd2) begin
        host_unlock();
        continue;
      end
      addr = done % 2 == 0 ? ADDR_CTRL : ADDR_GAIN0;
      field = addr == ADDR_CTRL ? CTRL_ACQ_BLOCKS : GAIN0_ACQUISITION;
      reg_transfer(1'b0, addr, 32'h0, previous, acked, cut);
      do
        value = (previous & ~field) | (random32() & field);
      while (value == previous);
      delay = random_range(0, SWEEP_CYCLES - 1);
      requests = request_count;
      fork
        reg_transfer(1'b1, addr, value, old, first_acked, cut);
        begin
          wait (request_count != requests);
          wait_core(delay);
          #(core_period * real'(random_range(10, 40)) / 100.0);
          reg_reset_pulse(length);
        end
      join
      reg_transfer(1'b0, ADDR_ID, 32'h0, now, acked, cut);
      if (now !== ID_VALUE)
        fail($sformatf("first read after register reset in tracking returned %h, not ID", now));
      reg_transfer(1'b0, addr, 32'h0, now, acked, cut);
      if (first_acked && old !== previous)
        fail($sformatf("register reset in tracking: write to %h returned %h, not %h", addr, old, previous));
      if (now !== previous && now !== value)
        fail($sformatf("register reset in tracking %0d cycles into a write: %h reads %h, neither %h nor %h",
                       delay, addr, now, previous, value));
      if (first_acked && now !== value)
        fail($sformatf("register reset after an acknowledged write in tracking: %h reads %h, not %h", addr, now, value));
      reg_transfer(1'b1, addr, previous, old, acked, cut);
      host_unlock();
      done++;
    end
    $display("%0d register resets in tracking", done);
  endtask

  // TESTS
  task automatic report_port_phases();
    $display("core resets with the port idle %0d, with a request waiting %0d, with reg_ack high %0d",
             core_resets_at[0], core_resets_at[1], core_resets_at[2]);
    $display("register resets with the port idle %0d, with a request waiting %0d, with reg_ack high %0d",
             reg_resets_at[0], reg_resets_at[1], reg_resets_at[2]);
    if (test_name == "core_reset" && (core_resets_at[1] == 0 || core_resets_at[2] == 0))
      fail("the core resets missed a phase of the register handshake");
    if (test_name == "reg_reset" && (reg_resets_at[1] == 0 || reg_resets_at[2] == 0))
      fail("the register resets missed a phase of the register handshake");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    bit          acked;
    bit          cut;

    // every core cycle of a write, stream running
    send_mode = SEND_FILL;
    for (int delay = 0; delay < SWEEP_CYCLES; delay++)
      core_reset_in_transfer(delay, delay, random_range(CORE_RESET_MIN, 10), delay % 2 == 1);

    // requests made during the reset and in the first cycle after it
    for (int index = 0; index < 4; index++) begin
      value = pick_value(sweep_register(index), reset_value(sweep_register(index)));
      host_lock();
      fork
        core_reset_pulse(random_range(8, 16));
        begin
          wait (core_rst_n === 1'b0);
          if (index % 2 == 0)
            wait_core(2);
          else
            wait (core_rst_n === 1'b1);
          reg_transfer(1'b1, sweep_register(index), value, old, acked, cut);
        end
      join
      host_unlock();
      if (old !== reset_value(sweep_register(index)))
        fail($sformatf("write requested %s core reset returned %h, not the reset value",
                       index % 2 == 0 ? "during" : "right after", old));
      reg_check(sweep_register(index), value, 32'hFFFF_FFFF, "write requested around a core reset");
    end

    // reset with symbols waiting and the source backlogged
    core_reset_pulse(random_range(CORE_RESET_MIN, 10));
    reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after core reset");
    begin : fill_ring
      longint start;
      start = core_cycle;
      do begin
        reg_read(ADDR_STATUS, data);
        if (core_cycle - start > FILL_TIMEOUT)
          fail("STATUS.RING_FULL not set after 256 instants of fill");
      end while ((data & STATUS_RING_FULL) == 0);
    end
    reg_write(ADDR_CTRL, reset_value(ADDR_CTRL) | 32'h2);
    begin : first_symbols
      longint start;
      int     baseline;
      start = core_cycle;
      baseline = symbols_received;
      while (symbols_received < baseline + 3) begin
        @(posedge core_clk);
        if (core_cycle - start > 3 * block_cycles_limit)
          fail("no symbols from a tracking block started from idle");
      end
    end
    tready_request = 1'b0;
    begin : symbol_waiting
      longint start;
      start = core_cycle;
      while (m_axis_tvalid !== 1'b1) begin
        @(posedge core_clk);
        if (core_cycle - start > block_cycles_limit)
          fail("no further symbol from the tracking block");
      end
    end
    wait_core(random_range(1, 1500));
    reg_check(ADDR_STATUS, 32'h0000_0028, STATUS_ACTIVE | STATUS_RING_FULL, "STATUS in tracking");
    if (m_axis_tvalid !== 1'b1)
      fail("no symbol waiting before the core reset");
    if (s_axis_tvalid !== 1'b1)
      fail("no beat waiting before the core reset");
    fork
      core_reset_pulse(random_range(CORE_RESET_MIN, 10));
      begin
        wait (core_rst_n === 1'b0);
        send_mode = SEND_IDLE;
        tready_request = 1'b1;
      end
    join
    check_reset_values(8'hFF, "after core reset in tracking");

    run_case("short");
    report_port_phases();
  endtask

  task automatic test_reg_reset();
    int done;

    send_mode = SEND_FILL;
    for (int delay = 0; delay < SWEEP_CYCLES; delay++)
      reg_reset_in_transfer(delay, delay, random_range(REG_RESET_MIN, 8), delay % 3 != 2);

    // reset with the port idle
    for (int index = 0; index < 3; index++) begin
      wait_core(random_range(1, 40));
      reg_reset_pulse(random_range(REG_RESET_MIN, 8));
      reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after an idle register reset");
    end
    restore_registers();

    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        wait (core_rst_n === 1'b0);
        send_mode = SEND_IDLE;
      end
    join
    fork
      run_case("short");
      reg_resets_in_tracking(12, random_range(REG_RESET_MIN, 8), done);
    join
    if (done == 0)
      fail("the short case ended before any register reset in tracking");
    report_port_phases();
  endtask

  task automatic test_both_resets();
    logic [7:0]  addr;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] now;
    logic [31:0] scratch;
    bit          acked;
    bit          read_acked;
    bit          cut;
    int          requests;
    int          delay;

    send_mode = SEND_FILL;
    for (int index = 0; index < 16; index++) begin
      addr = sweep_register(index);
      previous = pick_value(addr, reset_value(addr));
      value = pick_value(addr, previous);
      delay = random_range(0, SWEEP_CYCLES + 8);
      host_lock();
      reg_transfer(1'b1, addr, previous, scratch, acked, cut);
      requests = request_count;
      fork
        reg_transfer(1'b1, addr, value, old, acked, cut);
        begin
          wait (request_count != requests);
          wait_core(delay);
          #(core_period * real'(random_range(10, 40)) / 100.0);
          both_resets_pulse(CORE_RESET_MIN, REG_RESET_MIN);
        end
      join
      reg_transfer(1'b0, ADDR_ID, 32'h0, now, read_acked, cut);
      host_unlock();
      if (now !== ID_VALUE)
        fail($sformatf("first read after both resets returned %h, not ID", now));
      if (acked && old !== previous)
        fail($sformatf("write cut by both resets returned %h, not %h", old, previous));
      reg_read(addr, now);
      if (acked && now !== reset_value(addr))
        fail($sformatf("both resets after an acknowledged write: %h reads %h, not its reset value", addr, now));
      if (now !== reset_value(addr) && now !== value)
        fail($sformatf("both resets %0d cycles into a write of %h to %h left %h", delay, value, addr, now));
      check_reset_values(addr, "after both resets");
    end

    wait_core(random_range(1, 200));
    fork
      both_resets_pulse(CORE_RESET_MIN, REG_RESET_MIN);
      begin
        wait (core_rst_n === 1'b0);
        send_mode = SEND_IDLE;
      end
    join
    check_reset_values(8'hFF, "after both resets at minimum length");

    // both resets again with the synchronizers bypassed
    // Registers are checked only after test_mode is back at 0, because the
    // function in test mode is not specified. Both synchronizers have long
    // released by then, so the switch makes no reset edge.
    reg_write(ADDR_MASK, pick_value(ADDR_MASK, reset_value(ADDR_MASK)));
    test_mode = 1'b1;
    sync_edges = 0;
    ready_edge = 1;
    wait_core(random_range(4, 40));
    both_resets_pulse(CORE_RESET_MIN, REG_RESET_MIN);
    wait_core(16);
    test_mode = 1'b0;
    sync_edges = SYNC_EDGES;
    ready_edge = READY_EDGE;
    check_reset_values(8'hFF, "after both resets with test_mode at 1");
    run_case("short");
    report_port_phases();
  endtask

  task automatic test_reset_min();
    int done;

    send_mode = SEND_FILL;
    wait_core(random_range(100, 3000));
    core_reset_in_transfer(random_range(0, 3), random_range(0, SWEEP_CYCLES - 1), CORE_RESET_MIN, 1'b1);
    wait_core(random_range(100, 3000));
    reg_reset_in_transfer(random_range(0, 3), random_range(0, SWEEP_CYCLES - 1), REG_RESET_MIN, 1'b1);
    restore_registers();

    wait_core(random_range(1, 200));
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        wait (core_rst_n === 1'b0);
        send_mode = SEND_IDLE;
      end
    join
    fork
      run_case("short");
      reg_resets_in_tracking(2, REG_RESET_MIN, done);
    join
    if (done == 0)
      fail("the short case ended before the register reset in tracking");
    report_port_phases();
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    wait (watchdog_cycles > 0);
    limit = watchdog_cycles;
    while (core_cycle < limit)
      @(posedge core_clk);
    fail($sformatf("watchdog after %0d core cycles (case %s, script line %0d, %0d symbols, %0d beats sent)",
                   limit, active_case, script_pc, symbols_received, send_index));
  end

  // MAIN
  initial begin : main
    bit min_reset;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = 4_000_000;
    if (case_name == "")
      case_name = test_name;
    rng_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (rng_state == 0)
      rng_state = 32'h1;
    reg_phase = 1.0 + real'(random_range(0, 13500)) / 1000.0;
    $display("run test=%s case=%s seed=%0d core_clk %0.3f ns, reg_clk phase %0.3f ns",
             test_name, case_name, seed, core_period, reg_phase);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // Power-up reset of both domains before any clock edge. The reset_min
    // run uses exactly the minimum lengths from whatever state the simulator gives.
    min_reset = test_name == "reset_min";
    #0.5;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.1;
    checks_on = 1'b1;
    fork
      begin
        repeat (min_reset ? CORE_RESET_MIN : 16)
          @(posedge core_clk);
        #(0.6);
        core_rst_n = 1'b1;
      end
      begin
        repeat (min_reset ? REG_RESET_MIN : 6)
          @(posedge reg_clk);
        #(0.6);
        reg_rst_n = 1'b1;
      end
    join
    wait_core(4);

    begin : read_lanes
      logic [31:0] config_word;
      reg_read(ADDR_CONFIG, config_word);
      lanes = int'(config_word);
      if (lanes != 6 && lanes != 12)
        fail($sformatf("CONFIG reads %h, not 6 or 12 lanes", config_word));
      block_cycles_limit = lanes == 12 ? 26000 : 52000;
      tready_low_limit = lanes == 12 ? 17600 : 34700;
      $display("%0d lanes: block limit %0d, tready limit %0d core cycles", lanes, block_cycles_limit, tready_low_limit);
    end

    case (test_name)
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "both_resets": test_both_resets();
      "reset_min":   test_reset_min();
      "regs": begin
        check_register_map();
        run_case(case_name);
      end
      "workload": begin
        measure_blocks = 1'b1;
        run_case(case_name);
      end
      default: run_case(case_name);
    endcase

    if (tready_low_max > tready_low_limit)
      fail($sformatf("s_axis_tready low for %0d cycles with a beat waiting, over %0d", tready_low_max, tready_low_limit));
    if (test_name == "workload") begin
      if (block_cycles_max == 0)
        fail("no interval between two tracking blocks measured");
      if (block_cycles_max > block_cycles_limit)
        fail($sformatf("block took %0d cycles, over %0d", block_cycles_max, block_cycles_limit));
      $display("FIGURE block_cycles %0d", block_cycles_max);
      $display("FIGURE tready_low_cycles %0d", tready_low_max);
    end
    $display("%0d core cycles, %0d beats accepted, longest tready low %0d cycles", core_cycle, beats_accepted, tready_low_max);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
