R05 First whole sign-off run
============================

The sign-off command ran whole on the layout of R04 (commit acad62b, flow
files as committed there), every check, all three modes at the slow, typical
and fast corners. It took 38 minutes.

Report lines (excerpt)::

    PASS  lock, design, size, bench (16 items), coverage, grid, antenna, corners,
          macros, exceptions, constrained, sdc, routing, mutants, lvs (11), drc (3)
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist):
          final.v: Cannot add cell `\sram_clock_root' because a signal with the
          same name was already created
    FAIL  placement   legal: check_placement: region placement (651): fanout22874 ...
    FAIL  parasitics  1 of 114715 loaded nets have no or partial parasitics: sram_clock_root
    FAIL  electrical  slew/func/slow: 30 pins over; worst rebuffer7312/A 1.619 ns (at most 1.2)
                      port_buffers: 100 ports meet logic with no buffer or pad between
    FAIL  slack       recovery/shift/slow: -1.3938 ns, core_rst_n to ...tap_we_q/RESET_B
                      hold/shift/slow: -1.5831 ns, u_reg_port.request to u_req_sync.stage1
                      output_hold/shift/slow: -1.4442 ns, u_reg_port.reg_ack to reg_ack
    FAIL  clocks      port_skew/shift/slow/test_clk: 1.9302 ns (at most 1.2), 73 of 907 over
    FAIL  goals       bench_block_cycles: 49530 (at most 26000)
    ERROR record      runs/signoff.csv has no row for ppc_rx
    SIGNOFF FAIL ppc_rx (not signed off): 16 passed

Figures of note: functional setup slack +0.666 ns (slow), hold +0.064 ns (fast);
DRC 0 and router violations 0; core_clk insertion 2.445 ns and reg_clk 0.511 ns
at slow; clock slew 104 ps; 113,809 placed cells, 1.93 mm2.

Causes and fixes, all in the flow and constraints:

- The SRAM clock root buffer and its net had the same name, which Yosys refuses,
  so every check that reads the final netlist stopped. The buffer is renamed.
- The placement strips that hold the SRAM pin registers stayed in the database,
  and later repair buffers landed in them. The regions are removed before the
  tree, once they have served.
- Chains of repair buffers came out up to 1.62 ns in sign-off's extraction. The
  repair on global routes now keeps 20% of the slew and capacitance limits in
  hand.
- No port had a buffer. buffer_ports now runs after the scan chains are
  stitched, and scan_en and test_mode, which sit under case analysis, get one
  by hand.
- In the test modes the reset bypass carried the functional bound of one core
  period onto 16,000 reset pins. That bound now applies in func alone, and in
  the test modes the resets are timed to test_clk.
- In the test modes test_clk drives both trees, and the reg_clk tree was 1.9 ns
  shorter than the core's (review finding R5 foresaw it). Delay cells between
  the reg_clk port and its tree now bring its insertion to the core's, which
  mends the hold misses between the domains, the output hold of reg_ack and the
  port skew.
- The throughput goal is the open item of LANES 6 (R01).
