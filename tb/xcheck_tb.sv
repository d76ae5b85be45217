// Four-state reset check: no control output stays unknown once the resets have acted.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.843;
  localparam real REG_PERIOD = 31.25;
  localparam int CORE_RESET_MIN = 4;               // core_clk cycles
  localparam int REG_RESET_MIN = 4;                // reg_clk cycles
  localparam int RUN_CYCLES = 256;                 // core cycles after both releases
  localparam int REPORT_LIMIT = 10;

  // DUT PORTS
  // Data inputs are unknown throughout, so that no control output may
  // depend on data that nothing has qualified.
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'bx;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  ppc_rx dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // RESETS
  // Both resets fall together just after power-up and each is released
  // after its minimum length, on a falling edge of its own clock.
  logic checking = 1'b0;

  initial begin
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(negedge core_clk);
        checking = 1'b1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_MIN) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(negedge core_clk);
    finish_check();
  end

  // CONTROL OUTPUTS
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string clock);
    logic [4:0] control;
    control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, $isunknown(scan_out)};
    samples++;
    if ($isunknown(control[4:1]) || control[0]) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $error("unknown control output at %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b reg_ack %b scan_out %b",
               clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample("core_clk");
  always @(negedge reg_clk) if (checking) sample("reg_clk");

  task automatic finish_check();
    $display("xcheck: %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0 && samples > RUN_CYCLES) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

endmodule
