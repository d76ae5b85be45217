Runs
====

One line per run of the flow that decided something. Slack is at the slow
corner with 5% OCV and 235 ps of setup uncertainty unless noted; hold at the
fast corner. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - r01_first_synthesis
     - cda64d4
     - synthesis
     - +0.21 (estimate)
     - 0
     - 
     - 
     - 
     - 2.352 (12 lanes), 1.52 (6 lanes)
   * - r02_place_12_lanes
     - cda64d4
     - placement
     - +0.231
     - 0
     - not run
     - 18,927 (estimate)
     - not run
     - 2.79 (after scan and repair)
   * - r04_six_lanes_to_gds
     - acad62b
     - GDS
     - +0.730 (flow extraction)
     - 0
     - +0.092
     - 5 edges, 1 track each
     - 0 (router)
     - 1.93
   * - r06_routed_repair_signoff
     - 5eb829f
     - GDS, whole sign-off (OPEN: throughput goal only)
     - +0.579 (sign-off, func)
     - 0
     - +0.076 (sign-off, func)
     - 14 edges over the adjusted capacity, none over the physical
     - 0 (router), 0 (KLayout deck)
     - 2.00
   * - r09_cold_eco (E1, one round)
     - 0dd0ac4 (10% margin)
     - cold ECO, routed
     - +0.598 (flow extraction, cold)
     - 0
     - +0.055 at 60 ps
     - 66 edges over the adjusted capacity, none over the physical
     - 0 (router); 15 pins over 0.8 ns
     - 407 cells touched
   * - r09_cold_eco (E2, two rounds)
     - 0dd0ac4
     - cold ECO, routed, frozen/slack/electrical sign-off
     - +0.357 (sign-off, func)
     - 0
     - +0.056 at 60 ps (sign-off, func)
     - 121 edges over the adjusted capacity in round 1, none over the physical
     - 0 (router); 0 pins over 0.8 ns
     - 2.01; 710 cells added or resized
   * - r10_clean_signoff_base
     - 9fef8ef
     - GDS from a clean checkout, whole sign-off (PASS)
     - +0.579 (sign-off, func)
     - 0
     - +0.076 (sign-off, func)
     - as r06 (same layout)
     - 0 (router), 0 (KLayout deck)
     - 2.00
   * - r11_clean_signoff_cold
     - f9bff6b
     - cold ECO from a clean checkout, whole sign-off (PASS)
     - +0.357 (sign-off, func)
     - 0
     - +0.056 at 60 ps (sign-off, func)
     - as r09 E2 (same layout)
     - 0 (router), 0 (KLayout deck)
     - 2.01; 710 cells added or resized
   * - r13_timer_correlation
     - ea78922, 304e2d2
     - flow's timer against sign-off on the base
     - +0.580 flow, +0.579 sign-off (func)
     - 0
     - -0.006 flow, +0.098 sign-off (test modes, output)
     - 
     - 
     - 
   * - r14_cold_skew
     - 481f33c
     - cold ECO with the tree's wires held, on base 1.0
     - +0.365 (flow, func)
     - 0
     - +0.055 at 60 ps (flow)
     - 
     - 0 (router); core_clk skew 133.0 ps
     - 710 cells added or resized
   * - r15_metal_eco (M2)
     - 39427ab
     - metal-only ECO, whole sign-off (all but record passed)
     - +0.579 (sign-off, func)
     - 0
     - +0.076 (sign-off, func); +0.170 shift at the rewired scan inputs (flow)
     - 19 nets routed again
     - 0 (router), 0 (KLayout deck)
     - 2.00; 0 cells changed
   * - r16_cold_11_eco (C2)
     - f44b971
     - cold ECO on base 1.1, three rounds, frozen/slack/electrical sign-off
     - +0.347 (sign-off, func)
     - 0
     - +0.056 at 60 ps (sign-off, func)
     - 
     - 0 (router); core_clk skew 125.4 ps
     - 2.01; 726 cells added or resized
   * - r17_clean_signoff_11
     - f44b971
     - both 1.1 revisions from a clean checkout, whole sign-off (base PASS, cold FAIL on grid)
     - +0.579 / +0.347 (sign-off, func)
     - 0
     - +0.076 / +0.056 (sign-off, func)
     - as r15 and r16 (same layouts)
     - 0 (router), 0 (KLayout deck)
     - 
   * - r18_release_11
     - eae9e0e
     - both 1.1 revisions from a clean checkout, whole sign-off under the release bars (PASS)
     - +0.579 / +0.347 (sign-off, func)
     - 0
     - +0.076 / +0.056 (sign-off, func)
     - as r15 and r16 (same layouts)
     - 0 (router), 0 (KLayout deck)
     - 2.00 / 2.01; 0 / 726 cells changed
   * - r19_base_12 (F1 to F4)
     - 5118d55, bfe3192, 6deb8ed
     - base 1.2 to the final stage, four times; F2 and F3 stopped on fast-corner skew
     - +0.753 (flow, F4)
     - 0
     - +0.075 (flow, func); +0.078 test modes (flow, corrected)
     - 0 (global route)
     - 0 (router); core_clk skew 145.0 / 123.8 ps
     - 1.95; 153 spare clusters, 3,062 tie cells
   * - r20_cold_12_eco
     - 6deb8ed
     - cold ECO on base 1.2, three rounds, flow reports and own checks
     - +0.751 (flow, func)
     - 0
     - +0.054 at 60 ps (flow, func)
     - 
     - 0 (router); core_clk skew 147.2 ps
     - 1.96; 818 cells added or resized
   * - r21_spare_trial
     - 6deb8ed
     - metal-only spare trial on base 1.2, layer comparison and equivalence
     - +0.753 (flow, func)
     - 0
     - +0.075 (flow, func)
     - 6 nets routed again
     - 0 (router); Metal1 to Metal4 and Via1 to Via3 changed
     - 1.95; 0 cells changed
   * - r22_release_12
     - d8a33a5, 777d916
     - both 1.2 revisions from a clean checkout, whole sign-off under the release bars (29 passed each)
     - +0.753 / +0.750 (sign-off, func)
     - 0
     - +0.076 / +0.056 (sign-off, func); +0.080 / +0.065 test modes
     - as r19 and r20 (same layouts)
     - 0 (router), 0 (KLayout deck)
     - 1.95 / 1.96; 0 / 818 cells changed; FAIL: parasitics (tool), record
   * - r23_releases_rebuilt
     - 88fa25e
     - releases 1.0 and 1.1 rebuilt, four DEFs compared
     - 
     - 
     - 
     - 
     - 
     - four DEFs byte-identical
   * - r24_wire_order
     - 43c1ea1, 1428a88
     - final DEFs of both 1.2 revisions with the wire order; flow extraction and sign-off parasitics (--only)
     - as r22 (same layouts)
     - 0
     - as r22
     - as r22
     - as r22 (same shapes)
     - 1.95 / 1.96; parasitics 3 of 3 on both (0 split nets)
   * - r25_release_12
     - 43c1ea1, 1428a88
     - both 1.2 revisions from a clean checkout, whole sign-off under the release bars: SIGNOFF PASS each (31 passed)
     - +0.753 / +0.750 (sign-off, func)
     - 0
     - +0.076 / +0.056 (sign-off, func); +0.080 / +0.065 test modes
     - as r19 and r20 (same shapes)
     - 0 (router), 0 (KLayout deck)
     - 1.95 / 1.96; 0 / 818 cells changed; parasitics 0 split nets
   * - r26_power_breakdown
     - 70ad94b (inputs of r25)
     - sign-off power of both 1.2 revisions broken down by unit and class; sums equal ``power_mw``
     - 
     - 
     - 
     - 
     - 
     - 154.9 / 154.9 mW
   * - r27_hold_trace
     - bcf65e9; base 1.3 at 580c9f7
     - hold cells traced: base 1.2 1,046 (12 needed at the margin, 444 on SRAM inputs); base 1.3 164 (none on SRAM inputs)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r28_clock_tree_trials
     - 3a81733 to 580c9f7
     - tree from the floorplan, trials T1 to T6 to the final stage (T1 to routing); core_clk skew at final 139.4 / 159.1 ps (T2) to 117.0 / 94.4 ps (T6)
     - +0.105 (T6, flow)
     - 0
     - +0.081 (T6, flow)
     - 0
     - 0 (router)
     - 1.95 (T6)
   * - r29_extra_drc
     - 9463fcd
     - the kit's extra DRC rules with ``--only drc`` on base 1.2's GDS: PASS, 862 rules, 96 minutes; not run on the 1.3 GDS
     - 
     - 
     - 
     - 
     - 0 (extra rules)
     - 
   * - r30_release_13
     - a1a2ee1
     - base 1.3 and cold 1.3 to GDS in the development build; no whole sign-off run; touched-cell check fails on one 22.32 um move
     - +0.156 / +0.136 (flow)
     - 0
     - +0.076 / +0.074 (flow)
     - 0
     - 0 (router)
     - 1.94 / 1.95
   * - r31_tree_fanout_setup
     - 00306dd to 44ad76c
     - base 1.3 and cold 1.3 to GDS from a clean checkout (layouts of 245294b): fanout limit kept, setup repaired to 0.40 ns, trim stage; core_clk skew 119.7 / 120.2 ps (base), 122.0 / 119.9 ps (cold); make signoff --release: base 1.3 SIGNOFF PASS, cold 1.3 failed record only (eco_cells row), then its sign-off alone SIGNOFF PASS; every own check passed
     - +0.416 / +0.416 (sign-off)
     - 0
     - +0.076 / +0.069 (sign-off)
     - 0
     - 0 (router)
     - 1.949 / 1.956
   * - r32_hold_trace_recovery_drc
     - c3fdabf to 44e2152
     - on release 1.3's layouts: 161 hold cells of base 1.3 traced (none on an SRAM input); third power attempt, cells sized down (2,510), 151.85 mW on base, skew 176.8 / 152.2 ps over the flow's gate, cold ECO on it 1,351 cells and +0.286 ns, not taken; extra DRC rules on both GDS, no marker (1 h 47 min and 4 h 0 min); ``make releases`` six DEFs OK; CI of c48c5e6 63.4 minutes alone
     - +0.352 / +0.286 (sizing trial, flow)
     - 0
     - +0.045 / +0.094 (sizing trial, flow)
     - 
     - 0 (extra rules, both revisions)
     - 
   * - r33_release_14
     - 2cdae4a to abbf029
     - CTRL write in an acquisition's last block mended (2cdae4a); base 1.4 and cold 1.4 to GDS from a clean checkout of abbf029 with release 1.3's stages; the cold ECO takes back resizes that legalization moves over 10 um (first cold ECO failed the touched-cell check at 21.42 um); core_clk skew 110.0 / 84.2 ps (base), 106.9 / 84.5 ps (cold); make signoff --release: both SIGNOFF PASS, every own check passed
     - +0.484 / +0.482 (sign-off)
     - 0
     - +0.081 / +0.066 (sign-off)
     - 0
     - 0 (router)
     - 1.945 / 1.949
   * - r34_bench_12_lanes
     - 065787d to 7809e38
     - bench at 12 lanes (no layout): the bench's twelve runs pass on the 12-lane build (block 24,880 cycles, limit 26,000); with bank_pair.sv line 157's && turned into || all twelve fail, where the 6-lane bench passes since that line is not built
     - 
     - 
     - 
     - 
     - 
     - 
