R31 Base 1.3: fanout, setup margin and skew on the routed tree
==============================================================

Release 1.3's layouts of R30 (commit a1a2ee1) left three faults that block
sign-off or a target: eight clock pins over the Liberty fanout limit of 8,
func setup of +0.156 ns at slow against the +0.30 ns that release 1.3
keeps, and ``core_clk`` skew of 139.9 / 90.8 ps against its 110 ps. These
runs mend the first two and try the third. Every run starts from base 1.2's
placement (``place.def`` sha256 2afd5363), which base 1.3's place stage
reproduces. Skew figures are the flow's, for the ``core_clk`` gate group,
at slow / fast.

What the R30 layout showed
--------------------------

- The setup path of +0.156 ns runs from ``g_pair[1]...operand_a[5]`` to
  ``product_ri[30]`` of the same lane. Eight repair buffers, six of them
  buf_1, carry the operand 1.76 ns to its first gate; base 1.2's worst path
  into the same register reaches its first gate in 0.20 ns. The global
  routes had read base 1.3's setup at +0.434 ns and the extracted routes at
  +0.157 ns, so no setup repair before the routed repair saw a miss; base
  1.2's global routes had read -0.223 ns and been repaired.
- Per tap at the final stage, the taps' mean arrivals at slow spread from
  2.437 to 2.535 ns, and within a tap the registers spread 22 to 115 ps.

Trials
------

==========  ==========================================================  ====================================
run         change                                                      result
==========  ==========================================================  ====================================
T8          over-limit clock nets split after the tree builder by a     20 split buffers; the tree stage's
            buf_8 at each half of the loads' box; trunk nets to eight   report on global routes read
            loads, two spine buffers a band; flops sized up from        196.3 / 94.4 ps, the split groups
            0.35 ns of estimated slew (1,142); setup repair to 0.40 ns  of one tap up to 73 ps apart; the
            on the extracted routes                                     route stage's skew repair had
                                                                        reached 113.4 ps at slow when it
                                                                        was stopped for T9
T8b         taps of 850 registers cut into subtaps of 280 below a hub   the tree builder put up to 59
            buffer                                                      first-level buffers under a subtap;
                                                                        stopped in the tree stage
T9          T8 with the fanout limit set for the tree builder's run     no clock net over 8 loads, none
            (``set_max_fanout 8``)                                      split; tree stage 139.2 / 104.4 ps
                                                                        on global routes
==========  ==========================================================  ====================================

T9's tree is kept. The runs below are clean-checkout builds at 8 threads of
the commits named; their global-route stage matched a 6-thread scratch run
of T9 line for line.

==========  ==========================================================  ====================================
commit      routed repair and what follows it                           final stage
==========  ==========================================================  ====================================
6c5038f     resizes up to eight levels above a leaf (taps and pads      setup +0.415 ns; skew 163.8 /
            included), to 100 ps at both corners; the repair read       135.9 ps, over the flow's 150 ps
            143.1 and left 102.9 ps at slow (72 resizes) and 122.0 ps   gate; the taps' means within 47 ps,
            at fast (29); 484 register outputs buffered, 666 cells      but band A's taps spread 105 and
            new or resized, 3,201 nets routed again                     137 ps inside
8cd39b4     a trim stage on the repair's extracted wires, resizing      449 leaf resizes that left the
            leaf buffers and their drivers, to 100 ps                   group at 163.8 ps; final 163.9 /
                                                                        133.1 ps
578edc9     the repair sizes each tap's last pad and tap buffer alone   final 147.3 / 137.3 ps; cold 1.3's
            to the taps' mean at both corners (7 resized; band A's      ECO on it ended at 152.7 / 136.4
            west tap stayed 57.6 ps off), then the leaves and two       ps and the flow's 150 ps gate
            levels above to 110 ps (122.6 ps at slow, 61 resizes;       stopped it
            no fast step stood, since its guard of 120 ps lay under
            the slow skew); the trim read 142.9 ps and left 137.8 /
            137.4 ps (140 + 43 resizes)
245294b     the trim guards fast steps at the wider of 120 ps and the   base 119.7 / 120.2 ps, cold 122.0
            slow pass's result, and gives an early leaf that resizes    / 119.9 ps (below)
            cannot lift a buffer ahead of its input where that widens
            the group at neither corner: 19 leaves, 109.8 / 120.7 ps
            on the repair's extraction
==========  ==========================================================  ====================================

A session of the early-leaf step alone on 578edc9's final layout, with its
extraction, took the group from 147.3 / 137.3 ps to 112.9 / 119.9 ps with 66
leaf buffers; a first version that asked each step to narrow the group
stood once in 16 tries, since several leaves share the earliest arrival.

Per tap at 578edc9's final stage, band A's west tap (``clock_tap_A_0``)
arrived 0.916 ns at fast against 0.962 to 0.998 ns for the others, and
2.200 ns at slow against 2.206 to 2.249 ns. Its clock path runs through the
root, band A's spine buffer and nine delay cells, where the other taps'
run through up to a millimetre of rib wire: cells speed up 2.3 times from
slow to fast and wires about 1.3 times, so no delay added to it evens both
corners. Without it, that layout's group would have read 72 ps at fast.

At 6c5038f the latest registers hung on leaves of band A's east tap that the
repair had not resized; above them, ``clkbuf_1_3_0`` of that tap had been
sized from buf_8 to buf_16, which the legalizer placed elsewhere, and its
nets were routed again. The repair judges a resize on the wires that it
extracted before, so such moves stand on delays that the new wires do not
keep.

Release layouts (commit 245294b)
--------------------------------

A fresh clone of ``/work/main`` at commit 00306dd, with an empty build
folder and 8 threads, ran ``make gds-13 picture build/ppc_rx/final.def
eco-13-gds eco-13-modes``; it was pulled forward to 6c5038f, 8cd39b4,
578edc9, dc1a4d3 and 245294b as the trials above were made, and make then
built again only the stages whose inputs had changed (the place, tree and
route stages ran once). The figures below are the flow's for that build,
whose final DEFs are base 1.3 sha256 ``a83671a6`` and cold 1.3 ``b31d2a54``
(GDS ``823f1491`` and ``5561fc91``). Commit 44ad76c, which adds the record
rows, the picture and signoff/pending, changes no file that a stage reads.

Tree resizes, by stage:

=====================================  ====================================
stage                                  resizes and cells
=====================================  ====================================
route, global routes                   320 at slow (to 117.7 ps), 97 at fast
                                       (123.1 ps)
routed repair                          7 tap buffers and pads, 61 at slow
                                       (122.6 ps on the route stage's
                                       extraction), 0 at fast
trim                                   140 at slow, 43 at fast, 19 early-leaf
                                       buffers (109.8 / 120.7 ps on the
                                       repair's extraction)
=====================================  ====================================

The routed stages still resize many tree buffers: the trunk's estimated and
routed delays agree, but inside the taps the routed wires do not keep the
tree builder's balance.

Base 1.3 at the final stage:

- func setup +0.415 ns at slow, hold +0.077 ns at fast (+0.165 ns at slow);
  shift and capture hold +0.077 ns at fast; 0 electrical violators (so no
  clock pin over the fanout limit); the layout gate passes;
- ``core_clk`` skew 119.7 / 120.2 ps, mean insertion 2.229 / 0.969 ns;
- 161 hold cells (1,190 um2, 0.06%), 1,949,444 um2 of standard cells, 59%
  utilization of the core with the SRAMs; 484 register outputs buffered;
- every SRAM leads its registers by 1.155 ns or more at slow on the tree
  stage's global routes (mean 1.346 ns).

Cold 1.3, the unchanged ECO with the tree held: three rounds of 672 + 333,
81 + 12 and 9 + 4 cells added and resized; the touched-cell check passes
with 762 added and 345 resized (1,107 against release 1.2's 818), a
largest move of 14.28 um and 0 of 2,142 spares and 3,062 ties touched;
setup +0.415 ns, hold +0.096 ns; ``core_clk`` 122.0 / 119.9 ps; 793 hold
cells (0.30%); 1,956,061 um2 of standard cells.

Cold 1.3 touches 289 more cells than cold 1.2, all of it in hold. In the
ECO's first round the transition repair left 452 cells new or resized
against cold 1.2's 732, and the hold repair then brought the count to 1,005
against 753. Base 1.2 had padded every end near its margin (1,046 hold
cells), so the ECO's 60 ps hold uncertainty, against the base's 40 ps, found
few new misses there; base 1.3 repairs only the ends under its margin (161
hold cells), and the ECO pads the rest.

Power, from ``signoff run ... --only size,bench,placement,routing,power,slack,constrained,exceptions --record``
on the same layouts (``/var/cache/ppc_rx/rec_base13`` and ``rec_cold13``),
broken down by ``scripts/power_breakdown.py``:

==================  ===================  ===================  ===================  ===================
class               base 1.2 (R26)       base 1.3             cold 1.2 (R26)       cold 1.3
==================  ===================  ===================  ===================  ===================
clock network       38.570               36.029               38.571               36.057
registers           83.211               82.374               83.095               82.365
combinational       13.148               13.586               13.277               13.593
SRAMs (estimate)    19.967               19.972               19.967               19.973
sum = power_mw      154.896              151.962              154.911              151.988
==================  ===================  ===================  ===================  ===================

The clock network is 2.5 mW below base 1.2's, the registers 0.8 mW. Against
R30's layout (150.53 mW, clock network 34.75 mW) the clock network gained
1.3 mW with the deeper tap trees that the fanout limit brings and the
routed resizes, and the combinational class gained with the setup repair
to 0.40 ns and the 484 register output buffers (0.54 mW).

Release run
-----------

The same checkout, pulled to commit 44ad76c, ran ``make signoff
SIGNOFF_FLAGS=--release``; nothing was built again. A first attempt was
stopped: the machine ran out of memory while the kit's extra rules ran
beside it, and the kernel ended the sign-off command's own process during
base 1.3's run (its last check then was ``gatesim``; every other check of
base 1.3 had passed). The run was started again from the top, with the
extra-rule runs marked to be ended first should memory run out.

Base 1.3, excerpt::

    PASS  parasitics   3 of 3 items passed, 776 s
    PASS  electrical   28 of 28 items passed, 802 s
    PASS  slack        57 of 57 items passed, 826 s
    PASS  frozen       6 of 6 items passed, 906 s
    PASS  routing      6 of 6 items passed, 2084 s
    PASS  drc          3 of 3 items passed, 2510 s
    PASS  lvs          11 of 11 items passed, 2778 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ppc_rx_13: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a checkout that has no specification folder
beside it; the development checkout's ``signoff lock`` compares the copies.
Sign-off reads setup +0.416 ns at slow and hold +0.076 ns at fast in every
mode, the worst transition 1.134 ns at slow (limit 1.2 ns) on
``_087805_/B``, the worst fanout 8, the clock slew 134.9 ps, IR drop
0.49 mV, 0 DRC and router violations, and 59.3% utilization.

Cold 1.3 in the same run, excerpt::

    PASS  parasitics   3 of 3 items passed, 790 s
    PASS  electrical   28 of 28 items passed, 794 s
    PASS  slack        57 of 57 items passed, 849 s
    PASS  frozen       8 of 8 items passed, 1053 s
    PASS  routing      6 of 6 items passed, 2228 s
    PASS  drc          3 of 3 items passed, 2662 s
    PASS  lvs          11 of 11 items passed, 2686 s
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells
    SIGNOFF FAIL ppc_rx_cold_13 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every other check passed: setup +0.416 ns at slow and hold +0.069 ns at fast
in every mode, the worst transition 0.681 ns at slow against the cold
grade's 0.8 ns, 59.4% utilization. The recording run had been made with
``--only``, which leaves out the frozen check that gives ``eco_cells``, the
same fault as cold 1.2's first release run (R22). Commit 5a74423 adds the
row from this run's own figure (1,107), and the cold revision's sign-off
command alone ran again under the release bars on the same checkout::

    PASS  slack        57 of 57 items passed, 766 s
    PASS  routing      6 of 6 items passed, 2048 s
    PASS  lvs          11 of 11 items passed, 2496 s
    PASS  drc          3 of 3 items passed, 2552 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ppc_rx_cold_13: 30 passed; not applicable: lock, rebuilt, levels, faults

It took 2,552 s (``--out build/signoff/ppc_rx_cold_13_rerun``).

Every own check of both revisions passed in the ``make signoff`` run: split
nets, layout gate in every mode, hold share, floorplan with spares against
their list, TopMetal2, equivalence, scan shift, and the four-state check
idle and with traffic, and on cold 1.3 the touched-cell check.

Not run
-------

- The hold trace of R27 was not run on these layouts: its stage table does
  not know the trim stage, whose hold repair added cells of its own. The
  161 hold cells are counted, not traced.
- Cells sized down where slack allows, the fourth recovery lever, were not
  tried: the setup repair to 0.40 ns sizes up.
- ``make releases`` was not run again. The commits after 51aa959 change
  ``flow/repair.tcl`` and ``tools/hooks_hold.tcl``, which base 1.2 also
  reads, only in lines that run for release 1.3 or that set variables that
  release 1.2 does not read.

Weak points found
-----------------

- ``clock_spine_A_b``, band A's second spine buffer, drives no load: band
  A's loads all found room on the first spine net and the rib. It is a
  buf_16 on the root net that switches for nothing. The view check reads its
  output as a driver without parasitics and passes.
- Each routed evening-out is judged on wires that the following reroute
  changes, so the skew after a stage is known only one extraction later;
  the trim stage's 109.8 / 120.7 ps came out at 119.7 / 120.2 ps.
- The flops sized up from 0.35 ns of estimated slew (1,142) did not cut the
  register output buffers that the repair stage adds (484 against 503).

The kit's extra DRC rules
-------------------------

Both configurations ran from the release checkout with ``--only drc`` and
two KLayout runs at a time, beside the recording runs and then the release
run (``nice -n 5 signoff run signoff/ppc_rx_13_extra_drc.toml -j 2 --only drc
--out /var/cache/ppc_rx/xdrc_base13``, and ``ppc_rx_cold_13_extra_drc.toml``
to ``xdrc_cold13``), started at 06:30.

- Base 1.3: the front-end, back-end and well runs ended with 0 items in
  their reports (``front.lyrdb``, ``back.lyrdb``, ``wells.lyrdb``). The
  fourth KLayout run, of the 194 rules that set the time on base 1.2 (83
  minutes alone there), had used 2 h 46 min of one core in 3 h when this record was
  written and had not ended. 
- Cold 1.3: the first start was paused at 06:58 while memory ran short, and
  ended by hand at 07:17 after the kernel had ended the release run's first
  attempt (see above); a second start at 07:18, marked to be ended first,
  was ended by the kernel at 07:52 when memory ran out beside the release
  run. It was not run again.

Marked to be ended first means that their processes' ``oom_score_adj`` was
raised to 1000 (900 for base 1.3's long run), which only the runs started
here were given.
