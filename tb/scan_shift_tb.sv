// Scan shift test of the stitched netlist: a known pattern through every chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real TEST_PERIOD = 40.0;              // test_clk, 25 MHz

  // DUT PORTS
  logic              test_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [31:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  // Both clock ports take the test clock, and both resets stay released
  // because test_mode hands them straight to the flops.
  ppc_rx dut (
    .core_clk      (test_clk),
    .core_rst_n    (1'b1),
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .reg_clk       (test_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // CHAINS FROM THE VIEW
  int chains;
  int cycles;
  int pattern;
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("pattern=%d", pattern)) begin
      $fatal(1, "BENCH FAIL +chains, +cycles and +pattern are not given");
    end
    if (chains != CHAINS) begin
      $fatal(1, "BENCH FAIL the view lists %0d chains, the block has %0d", chains, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "BENCH FAIL chain %0d has no +length or +invert", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // Each output is sampled and each input changed at the falling edge, so a
  // bit sent in cycle t appears at scan_out in cycle t + length. Once every
  // chain is full the registers are read a quarter period later, after the
  // clock tree has opened the lockup latch.
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       lfsr [CHAINS];
  int                now;

  initial begin
    #1;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge test_clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[t][chain] = lfsr[chain][0];
      end
      scan_in = sent[t];
      if (t >= longest && t < longest + pattern) begin
        #(TEST_PERIOD / 4);
        now = t;
        read_registers();
      end
    end
    check_chains();
    $finish;
  end

  // REGISTERS FROM THE VIEW
  // In cycle t the register at position p holds the bit sent in cycle
  // t - 1 - p. Reading over pattern cycles tells any two positions apart,
  // because no two 64-bit windows of the LFSR sequence are equal or
  // complementary.
  int listed [CHAINS];
  int wrong_bits [CHAINS];
  int reported;
  bit counted;

  function automatic void check_register(int chain, int position, logic inverted, logic value, string name);
    if (!counted) listed[chain]++;
    if (value !== (sent[now - 1 - position][chain] ^ inverted)) begin
      wrong_bits[chain]++;
      if (reported < 12) begin
        $display("chain %0d: register %0d %s holds %b in cycle %0d, the view predicts %b",
                 chain, position, name, value, now, sent[now - 1 - position][chain] ^ inverted);
        reported++;
      end
    end
  endfunction

  function automatic void check_latch(int chain, int position, logic inverted, logic value, string name);
    if (value !== (sent[now - 1 - position][chain] ^ inverted)) begin
      wrong_bits[chain]++;
      if (reported < 12) begin
        $display("chain %0d: lockup latch %s behind register %0d holds %b in cycle %0d, the view predicts %b",
                 chain, name, position, value, now, sent[now - 1 - position][chain] ^ inverted);
        reported++;
      end
    end
  endfunction

  task automatic read_registers();
`include "scan_registers.svh"
    counted = 1'b1;
  endtask

  // CHECK
  // A chain's measured length is the first cycle in which its output is no
  // longer unknown, since every flop starts at X.
  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      int mismatches = 0;
      int compared = 0;
      for (int t = 0; t < cycles && measured < 0; t++) begin
        if (!$isunknown(seen[t][chain])) measured = t;
      end
      if (measured >= 0) begin
        for (int t = measured; t < cycles; t++) begin
          compared++;
          if (seen[t][chain] !== (sent[t - measured][chain] ^ invert[chain][0])) mismatches++;
        end
      end
      if (measured < 0) begin
        $display("chain %0d: scan_out[%0d] stays unknown for %0d cycles", chain, chain, cycles);
      end else begin
        $display("chain %0d: length %0d in simulation, %0d in the view; %0d of %0d bits differ at scan_out; %0d registers listed, %0d register bits differ",
                 chain, measured, length[chain], mismatches, compared, listed[chain], wrong_bits[chain]);
      end
      if (measured != length[chain] || mismatches != 0 || compared < pattern) begin
        $error("chain %0d does not shift the pattern from scan_in[%0d] to scan_out[%0d]", chain, chain, chain);
        failures++;
      end else if (listed[chain] != length[chain] || wrong_bits[chain] != 0) begin
        $error("chain %0d does not hold the pattern in the order of the view", chain);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d chains", failures, CHAINS);
    end
  endtask

endmodule
