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

  // CHAINS FROM THE NETLIST
  int cycles;
  int pattern;
  int length [CHAINS];
  int invert [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%d", pattern)) begin
      $fatal(1, "BENCH FAIL +cycles and +pattern are not given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "BENCH FAIL chain %0d has no +length or +invert", chain);
      end
    end
  end

  // SHIFT
  // Each output is sampled and each input changed at the falling edge, so a
  // bit sent in cycle t appears at scan_out in cycle t + length.
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       lfsr [CHAINS];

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
    end
    check_chains();
    $finish;
  end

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
        $display("chain %0d: length %0d in simulation, %0d in the netlist; %0d of %0d bits differ",
                 chain, measured, length[chain], mismatches, compared);
      end
      if (measured != length[chain] || mismatches != 0 || compared < pattern) begin
        $error("chain %0d does not shift the pattern from scan_in[%0d] to scan_out[%0d]", chain, chain, chain);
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
