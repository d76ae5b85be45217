R32 Release 1.3: hold trace, third power attempt, extra DRC rules, CI time
==========================================================================

Runs on release 1.3's layouts (commit 245294b; base 1.3 ``final.def``
sha256 a83671a6, cold 1.3 b31d2a54; GDS 823f1491 and 5561fc91), taken from
the release checkout of R31. None of them changes those layouts.

Hold cells of base 1.3 traced
-----------------------------

The hold trace of R27 now knows the trim stage, whose hold repair runs in
func and then in shift and capture, and a stage whose repair was taken back
in full: base 1.3's setup repair on the global routes inserted one hold
buffer inside a repair that the timer then withdrew, so ``route.log`` counts
24 inserted and ``route.def`` holds 23 new cells (commit c3fdabf). Run on the
release's base 1.3, at 4 threads, in 96 s and 2.2 GB::

    FLOW_BUILD=build/hold_trace/base13_rel FLOW_SDC=constraints/ppc_rx.func.sdc FLOW_HOOKS=tools/hooks \
      FLOW_INPUT=<release checkout>/build/ppc_rx_13/final.odb FLOW_SPEF=<release checkout>/build/ppc_rx_13/final \
      $(PNR_RUN) flow/hold_trace.tcl

It traced 161 hold cells and the tree stage's 40 register-port delay cells;
every cell could be taken out and had a hold path. The trace judges by the
0.05 ns margin of R27: one cell (tree stage, a scan link from ``core_clk``
into pair 1's lane) answers an end that would come under it without the
cell. Base 1.3's own repairs aim at 0.08 ns, and 91 of the 161 ends lie
under that without their cells, the other 70 between 0.08 and 0.123 ns,
where a later stage's change had moved them.

========================  =====================================  =====  ============  ========
cause                     stages (cells)                         cells  mean diff ps  slack ns
========================  =====================================  =====  ============  ========
skew across groups        tree 61, global 21, routed 32, trim 5  119    45            0.078
register port             tree 6, shift 20, trim shift 1         27     38 (1 cell)   0.074
short path across groups  tree 7, global 1, routed 1             9      -5            0.114
skew within a group       tree 2, routed 2, trim 1               5      35            0.095
port budget               global 1                               1      -             0.074
========================  =====================================  =====  ============  ========

Mean diff is the capture group's mean arrival less the launch group's at
fast, slack the end's hold slack with the stage's cells taken out (medians).
Every cell binds at fast, 140 in func and 21 in shift. The
skew class is nearly all scan links between gate groups whose mean
arrivals differ by up to 68 ps at fast (median 45 ps): ``core_clk`` into pair 1's lane (52
cells), pair 0's lane into pair 1's (23) and pair 0's lane into ``core_clk``
(18). No hold cell sits on an SRAM input, against 444 on base 1.2: every
SRAM leads its registers by 1.14 to 1.56 ns at slow and 0.47 to 0.68 ns at
fast in the clock report. The summary is
``build/hold_trace/base13_rel/reports/hold_trace_summary.rpt``; its fault
cases were seen once: a ``route.log`` count under the view's new cells
(``route.log reports 22 hold buffers inserted, route.def has 23 new hold
cells``), a ``trim.log`` whose func count was lowered by one (``trim.log
reports 6 hold buffers inserted, trim.def has 7 new hold cells``), and a
build without ``trim.def`` beside its stamp (``no stage view .../trim.def``).

Power: the third attempt, cells sized down
------------------------------------------

Sign-off's breakdown of R31 puts base 1.3's combinational class at
13.586 mW; the logic cells above the smallest size of their family, outside
the clock network, draw 2.2 mW with the switching of the nets they drive,
which sizing down does not change. That bounds this lever at a few tenths
of a milliwatt.

The timer's own power recovery was tried first on base 1.3's final
database and extraction, with the clock network, the registers, the spares,
ties and every hold and delay cell held (a session that was not saved):

==============  ============================================  ===========
setup margin    cells changed                                 setup WNS
==============  ============================================  ===========
0               2,207 sized down, 138 up                      +0.002 ns
0.20 ns         1,994 sized down, 151 up                      +0.21 ns
0.29, 0.35 ns   none                                          +0.415 ns
0.40 ns         none                                          +0.415 ns
==============  ============================================  ===========

It keeps no margin near release 1.3's 0.40 ns, so ``flow/recover.tcl``
(commit 44e2152, ``make recover-13-trial``, not in release 1.3's chain)
sizes each candidate one step down in turn, from the most setup slack at
its output to the least, and keeps a change only if the worst path through
the cell keeps 0.40 ns at slow and its nets stay under 0.60 ns of slew at
slow (the cold ECO repairs to 0.68 ns). It then repairs hold at the ends
under the margin, legalizes only the changed cells, and routes their nets
again with the trunk and tap wires held, as the trim stage does.

- Of 4,592 candidates with over 0.42 ns of slack, 2,510 were sized down;
  540 were put back for setup and 1,542 for slew. 2,516 cells changed and
  4,634 nets were routed again; the session's setup before routing read
  +0.40 ns.
- Base, final stage (flow): setup +0.352 ns at slow, hold +0.045 ns at
  fast; ``core_clk`` skew 176.8 / 152.2 ps against 119.7 / 120.2 ps, over
  the flow's 150 ps gate, which stopped the chain.
- Power, sign-off's power check alone on that DEF (``--only power``, a
  scratch copy of ``signoff/ppc_rx_13.toml``, 1,017 s): 151.85 mW against
  151.96 mW. The combinational class fell by 0.187 mW to 13.399 mW, the
  clock network rose by 0.095 mW to 36.124 mW, registers 82.355 and SRAMs
  19.973 mW.
- Why the skew moved: the extracted capacitance of the trunk nets rose,
  ``clock_tap_A_0_out`` by 0.071 pF (27%), ``clock_spine_A_out`` by 0.059
  pF and ``clock_spine_M_out`` by 0.037 pF, 0.571 pF over all tree nets;
  no trunk wire changed and 34 leaf wires did. The rerouted nets ran on
  the tracks beside the held trunk, which the router treats as bare special
  wiring. The 169 leaves of tap A_1 came 90 to 101 ps later at slow, and
  the median register 29 ps later. The same happens, on a smaller scale, in release
  1.3's own chain: from the route stage's extraction to the repair's, the
  trunk nets gained 0.071 pF (``clock_tap_A_1_out`` 0.022 pF, 18%); the trim
  stage added 0.008 pF to the trunk and 0.090 pF to the leaves. The cold
  ECO holds the whole tree with the free stretches of the neighbouring
  tracks (``eco/cold.tcl``); the base stages hold the trunk without them.
- With every tree net held (``FLOW_RECOVER_HOLD_LEAVES=1``) the detailed
  router stopped: 30 pins had no access point (DRT-0073).
- The unchanged cold ECO on the first variant's base (its DEF restored from
  the session's own wire-ordered copy, since the make rule deleted it when
  the skew gate failed) touched 1,351 cells (1,215, 113 and 23 in its three
  rounds) against 1,107 on release 1.3, and ended at setup +0.286 ns (flow),
  under the +0.30 ns that release 1.3 keeps, with ``core_clk`` at 184.8 /
  155.0 ps, again over the gate. Its power was not measured.

The third attempt saves 0.11 mW on base 1.3 and costs setup, skew and
touched cells on both revisions, so it is not taken. The power target
stays missed after three attempts, at 151.96 mW (base) and 151.99 mW
(cold): the registers' clock pins and the SRAM accesses (about 102 mW) are
fixed by the frozen RTL, the clock network is 36.0 mW, and sizing logic
down reaches 0.2 mW of the 13.6 mW combinational class.

CI time
-------

CI of commit c48c5e6 ran alone on the machine and passed all 36 steps in
3,806 s by its own summary (3,825 s with the packages), against 40 minutes.
The longest chain is base 1.3's layout (3,099 s) and the cold ECO (598 s);
the stage times below come from the times of the files in the CI's own build
folder:

=======================================  ========
stage                                    minutes
=======================================  ========
scan, grid, placement, spare list        1.3
tree                                     4.0
route (global routes, repair, skew)      28.0
route extraction                         1.9
routed repair                            4.4
repair extraction                        2.0
trim                                     8.9
final, extraction, reports               2.5
cold ECO, three rounds, and its reports  10.0
=======================================  ========

The route stage is the skew loop on the global routes. A session of that
stage's slow pass on the release's tree, at 8 threads beside other runs,
took 872 s, of which 836 s went to 1.64 million clock-arrival queries and
0.6 s to about 6,300 trial resizes; replacing a clock buffer and reading one
arrival costs 75 to 270 ms, nearly all of it the timer bringing the data
paths behind the registers up to date. With the registers' and SRAMs'
clock-to-output arcs disabled in the session, a trial cost 13 to 18 ms
instead of 158 to 272 ms, and 17 of the 9,569 ``core_clk`` arrivals read
differently in the fourth decimal (0.05 ps), which can turn a tie in the
loop and so change the layout. It is therefore not applied to release 1.3,
whose layouts are signed off; it is the first step for a layout that is
made again.

The kit's extra DRC rules
-------------------------

Each revision's configuration of its own (``signoff/ppc_rx_13_extra_drc.toml``,
``signoff/ppc_rx_cold_13_extra_drc.toml``), which includes the locked limits
and not ``signoff/ppc_rx.common.toml``, ran from the release checkout with
``--only drc`` and an ``--out`` of its own, with no sign-off run beside it::

    nice -n 19 signoff run signoff/ppc_rx_13_extra_drc.toml -j 4 --only drc --out /var/cache/ppc_rx/xdrc_base13
    nice -n 19 signoff run signoff/ppc_rx_cold_13_extra_drc.toml -j 2 --only drc --out /var/cache/ppc_rx/xdrc_cold13

Base 1.3 (GDS 823f1491) started at 10:43 and ended::

    PASS  drc          3 of 3 items passed, 6426 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 KLayout rules in nine KLayout runs (the main deck's front end,
back end and wells, and the extra rules split six ways), and every report
holds 0 items: ``gds/wires`` and ``gds/cells`` passed, ``drc_violations`` is
0. The run took 1 h 47 min; its longest KLayout run, the 179 rules of
``extra0``, took about 1 h 45 min of one core, with the other runs and the
sessions above beside it. On base 1.2's GDS (R29) the same 862 rules took
1 h 36 min, its longest run 83 minutes.

Cold 1.3 (GDS 5561fc91) started at 11:13, two KLayout runs at a time, and
ended::

    PASS  drc          3 of 3 items passed, 14385 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The same 862 rules ran in four KLayout runs (front end, back end, wells, and
the 272 extra rules in one run), and every report holds 0 items;
``gds/wires`` and ``gds/cells`` passed. The run took 4 h 0 min, of which the
extra rules' single run took about 3 h 48 min of one core, against 4 h 13
min of core time for the same rules split six ways on base 1.3. Its largest
process held 13.2 GB.

Neither revision has a marker, so signoff/pending lists none under the two
configurations' names. Not run: the density rules and the inside of the
SRAMs, which the command treats as black boxes.

Releases 1.0 to 1.2 rebuilt
---------------------------

``make releases`` on a fresh clone of commit 44e2152 with an empty build
folder, at 8 threads beside the extra DRC runs and the sessions above, took
2,402 s and ended::

    sha256sum -c signoff/released_defs.sha256
    build/ppc_rx/final.def: OK
    build/ppc_rx_cold/final.def: OK
    build/ppc_rx_11/final.def: OK
    build/ppc_rx_cold_11/final.def: OK
    build/ppc_rx_12/final.def: OK
    build/ppc_rx_cold_12/final.def: OK

All six released final DEFs are byte-identical after release 1.3's
commits. Their GDS files and sign-off runs were not made again.
