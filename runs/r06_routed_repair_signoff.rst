R06 Routed repair and the fourth whole sign-off run
===================================================

The layout of commit 5eb829f, built from a clean flow stage by stage
(``make gds picture``), went through one whole sign-off run: every check, all
three modes at the slow, typical and fast corners, ``-j 10``, with
``--record``. It took 46 minutes and ended ``SIGNOFF OPEN``: 28 checks pass and
the throughput goal stays open (signoff/pending).

Report lines (excerpt)::

    PASS  lock, design, size, bench (16 items), placement, coverage, structure,
          grid, antenna, equiv, crossings, parasitics, electrical (28 items),
          slack (57 items), corners, macros, exceptions, constrained, clocks,
          sdc, gatesim, power, rtl, ir, routing, mutants, lvs (11), drc (3)
    slack   setup/func/slow_1p08V_125C    +0.579 ns  scan_in[7] to u_reg_port.reg_rdata[4]/SCD
            hold/func/fast_1p32V_m40C     +0.076 ns  reg_addr[1] to u_reg_port.held_addr[1]/D
            hold/shift/fast_1p32V_m40C    +0.100 ns  scan_in[4] to u_sample_in.inst_data[596]/SCD
            recovery/func/slow_1p08V_125C +1.608 ns
    electrical slew/func/slow_1p08V_125C  0 pins over; worst 1.073 ns (at most 1.2)
    clocks  slew/func/typ_1p20V_25C       89.3 ps (at most 150)
    ir      drop/VDD 0.039 % (0.469 mV), drop/VSS 0.041 % (0.491 mV), at most 2 %
    drc     590 KLayout rules run, clean; extra rules not run (decks.extra_rules false)
    lvs     262,257 instances, 126,745 nets, 201 ports compared; 0 opens, 0 shorts
    OPEN  goals  bench_block_cycles: 49530 (at most 26000) [pending]
    SIGNOFF OPEN ppc_rx (not signed off): 28 passed; open: goals

Figures (runs/signoff.csv): power 151.9 mW on the workload run at typical;
cell area 2.0045 mm2; wire length 6.92 m; 93,784 cells without buffers and
ties; 111,359 timed endpoints.

What changed since R05, and why:

- The flow timed its layout on its own extraction, which priced a via at
  2 ohm where the technology LEF and sign-off's extraction count 20. Sign-off
  then found 32 pins over the slew limit that the flow read as met. OpenROAD's
  OpenRCX now extracts the routed DEF with the kit's rules (tools/README.rst
  says why), and reproduces sign-off's parasitics net for net. The slow
  corner's SPEF takes 1.12 times the nominal capacitance and the fast 0.88.
- A new stage, ``repair``, mends slew, capacitance and hold on those extracted
  wires as an ECO on the routed database: new and resized cells are legalized
  with every other cell locked, and only their nets are routed again.
- The estimates now price a via at the LEF's 20 ohm too.
- The one tie cell that synthesis left for 12,567 reset pins became a buffered
  net whose slews broke the limit (45 pins, up to 1.40 ns in the second check
  run). Each tied pin now has its own tie cell (15,368 in all).
- Scan chain 7 ended on whichever reg_clk flop lay last, which the crossings
  check refused. The register-port flops now open chain 7, ahead of the lockup
  latch, and every chain ends on a core flop.
- Tree branches that route round an SRAM came out up to 0.14 ns late once
  extracted (core clock group 230 ps against 150). The repair stage resizes
  28 tree buffers on the extracted wires: 137 ps at slow and 128 ps at fast.
  Bounding the tree's wires to 160 um instead was tried first and dropped:
  insertion rose from 2.3 to 3.5 ns, setup went to -0.55 ns at the repair
  stage, and the skew stayed over.
- The scan and test enables sit under case analysis in the functional
  constraints, so the flow's timer read no slew on their trees, where sign-off
  found 21 pins over. They are repaired and reported with the case analysis
  lifted.

The project's own checks on this layout (``make signoff`` runs them after the
command): layout gate 0 misses; hold buffers 84 cells, 610 um2 of 2,004,522
um2 (0.03%); utilization over the L 62.0% at the floorplan, 68.8% after
placement and 69.9% routed (cells and SRAMs over 5,653,231 um2); no pin on the
notch or east edges; no TopMetal2 at all (TM2.bR clean); core clock group skew
137.4 ps at slow and 128.4 ps at fast, reg_clk 14.0 and 11.7 ps, from the
flow's clock report on the extracted final layout.
