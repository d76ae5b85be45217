R33 Release 1.4: the CTRL write mended, laid out and signed off
===============================================================

A host write of ``CTRL`` during the last block of an acquisition was lost:
the block changed ``CTRL.MODE`` to 2 at the block's end whenever no host
write fell in that same cycle. With ``CTRL = 0x011`` written and then
``0x210`` about 3,000 cycles into the only block, ``CTRL`` read 0x212 after
the block, tracking blocks ran and symbols left. Commit 2cdae4a mends the
register file: a flag that a host write of ``CTRL`` sets and the sequencer's
``START`` state clears holds back ``set_track``. The RTL was frozen at
54e4a40 until then.

Test
----

The case ``acquire_end`` (commits 11e63de and abbf029) runs the ``acquire``
case whole, then writes idle into a one-block acquisition and acquire into
the last block of a two-block acquisition. It passes on the mended RTL and
fails on the RTL of 5963ce1::

    BENCH FAIL script line 20: READ 01 got 00000212, expected 00000210 under mask ffffffff

The first version was a thirteenth run. The release run of commit c7a92a4
stopped on it at once::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

so ``acquire_end`` now begins with the ``acquire`` case's beats, commands
and symbols and takes its place among the twelve runs (16.9 s together).
The reference model keeps the same flag, and four model tests cover the
rule.

Layout
------

Base 1.4 runs release 1.3's stages unchanged (``FLOW_STEPPING=1.3``) on the
netlist of the mended RTL: 98,947 synthesized cells against 98,798. All
runs here are clean checkouts at 8 threads. Base 1.0's flow on the same
netlist gives the frozen start. Base 1.4's ``final.def`` is sha256 2d579365
from commits efe3d76, 590d892 and f4fdcf0 alike.

The first cold ECO (commit 590d892) failed the touched-cell check::

    eco_touched: FAIL largest move 21.42 um (input32639) is over 20 um

The ECO had sized ``input32639``, the port buffer of ``s_axis_tdata[6]``,
from buf_1 to buf_2, and with every unchanged cell locked the legalizer put
it at the nearest free sites, 10.08 um across and three rows down among the
port buffers. A trial that unlocked the cells within 10 um of such a cell
instead moved six cells over 12 rows (``u_dfe.ff_tap[215]`` by 140.6 um)
and a register on a held tree net, which stops the ECO, so it was dropped.
Commit f4fdcf0 gives a resized cell that legalization moves over 10 um its
old master and place back, holds it, and lets the transition repair buffer
its net instead. Nine cells were taken back in the first round::

    eco: 9 resized cells over 10.0 um from their place kept as they were, 745 cells new or resized
    eco_touched: added 513 (buf 513) resized 274 removed 0 moved 0 largest_move 9.96 um (rebuffer25089) limit 3000 PASS

Figures
-------

=====================================  ===============  ===============  ===============  ===============
figure                                 base 1.3 (R31)   base 1.4         cold 1.3 (R31)   cold 1.4
=====================================  ===============  ===============  ===============  ===============
func setup, slow (sign-off)            +0.416 ns        +0.484 ns        +0.416 ns        +0.482 ns
func hold, fast (sign-off)             +0.076 ns        +0.081 ns        +0.069 ns        +0.066 ns
core_clk skew, slow / fast (flow)      119.7 / 120.2    110.0 / 84.2     122.0 / 119.9    106.9 / 84.5
core_clk insertion, slow / fast        2.229 / 0.969    2.226 / 0.961    2.236 / 0.972    2.229 / 0.962
hold cells                             161              92               793              484
cell area (um2)                        1,949,444        1,944,801        1,956,061        1,949,310
cells touched by the ECO                                                 1,107            787
power, typical (sign-off)              151.96 mW        149.70 mW        151.99 mW        149.74 mW
=====================================  ===============  ===============  ===============  ===============

The ``core_clk`` group's arrivals at slow on base 1.4 run from 2.18685 to
2.29685 ns, exactly 110.000 ps apart at the timer's 0.05 ps step, so the
110 ps target is met with no margin.

Sign-off
--------

A fresh clone of commit abbf029 built base 1.0's final DEF, both 1.4
revisions and their GDS (``make -j2`` of those targets, then ``make signoff
SIGNOFF_FLAGS=--release``), in 1 h 4 min: 15 minutes of layout and 49 of
sign-off runs and own checks::

    SIGNOFF PASS ppc_rx_14: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ppc_rx_cold_14: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: release 1.4, every check passed

The lock check is not applicable in a clone outside the project's own
folder. ``signoff lock`` in the project's checkout, with this release's
files, gave LOCK PASS (29 locked files unchanged). Base 1.4's worst
core-net transition is 1.089 ns (limit 1.2) and cold 1.4's 0.680 ns (limit
0.8); static drop is 0.041% on VDD on both. The own checks (split-net
wiring, layout gate in every mode, hold share, floorplan with the spare
list, TopMetal2, equivalence, scan shift, four-state idle and with traffic,
and on cold 1.4 the touched cells) all passed. Base 1.4's ``final.def`` is
sha256 2d579365 and cold 1.4's f62d52b6, as in the builds of commits 590d892
and f4fdcf0. Of the commits after abbf029, none changes a file that base
1.4's or cold 1.4's stages read: f0ec4fb changes a comment in the tree stage
of base 1.0's flow, which builds the frozen start, and 973ab3d the net that
the split-net check and the wire order case name (below). CI of 973ab3d
rebuilt both 1.4 final DEFs byte for byte.

An earlier release run of the same commit, in another clone, was stopped:
while it ran, ``make domain-slack-14 PNR_THREADS=4`` in that clone wrote the
stages' stamps with another thread count, so make rebuilt base 1.4's stages
under the running sign-off. Its figures are not used.

Mutants
-------

The sign-off command's draw on the mended RTL caught 29 of 30 mutants
(96.7%, at least 85) and 18 of 20 control mutants (90%, at least 70). The
three survivors are 23 (``u_seq.block_start`` stuck at 0), 92
(``u_reest.save`` stuck at 1 in the logic of ``save_offset_held``) and 95
(pair 1's ``lane_sum_valid`` stuck at 1 in the logic of ``sum_i``), which
runs/r03_coverage_mutants.rst answers as changing no output. Each was made
again by hand on commit abbf029 and passed all twelve runs, at 6 lanes and
(92 and 95) at 12, and checks added to a scratch copy of the RTL held in
every run: the count of the equalizer's symbols was 0 at every block start,
the held save offset equalled the previous cycle's whenever it was read, and
every pair's sum equalled an every-cycle reload. A change of the same logic
that must show (the symbol count cleared to 1) failed all twelve runs. No
formal proof of the three was run.

Skew between the clock ports in the test modes
----------------------------------------------

``flow/domain_slack.tcl`` (``make domain-slack-14``) reports the worst
setup and hold slack of the paths between the registers behind ``reg_clk``
(77 flops and the lockup latch) and the rest, in shift and capture at both
corners. The sign-off run's own slack at those paths' endpoints (its
``timing/MODE/CORNER/sta.tsv``) agrees with the flow within 1 ps on hold and
2 ps on setup. The table gives the release run's figures:

==========================  =====  ========================  ========================
paths                       check  base 1.4 slow / fast      cold 1.4 slow / fast
==========================  =====  ========================  ========================
reg_clk side to core side   setup  18.597 / 19.378           18.599 / 19.379
reg_clk side to core side   hold   0.923 / 0.295             0.904 / 0.274
core side to reg_clk side   setup  38.292 / 39.126 (flow)    38.288 / 39.124 (flow)
core side to reg_clk side   hold   0.393 / 0.199             0.373 / 0.180
==========================  =====  ========================  ========================

Shift and capture read alike. The chip may therefore let the test clock
reach ``reg_clk`` up to 0.27 ns before ``core_clk``, or up to 0.18 ns after
it (doc/integration.rst, Clocks). The flow's clock report has the
``reg_clk`` tree end 0.018 ns ahead of the core's ungated registers at slow
and 0.075 ns at fast, where release 1.3's ended 0.186 ns behind at slow, and
the comment above the register-port delay cells in ``flow/clock_tree.tcl``
says so.

Views
-----

``make views check-views`` in the release checkout wrote both revisions'
hand-off views in 10 min 30 s, and the read-back passed on both, with the
worst of 762 model arcs 11.0 ps off the block's own timing at slow (20 ps
allowed)::

    check_views: ppc_rx_14: PASS (0 faults, 149 s)
    check_views: ppc_rx_cold_14: PASS (0 faults, 132 s)

Extra DRC rules
---------------

On the release checkout's GDS files (base 1.4 sha256 855094d7, cold 1.4
7d6064dc), the kit's extra rules ran side by side, at ``-j 10`` and
``-j 5``, from ``signoff/ppc_rx_14_extra_drc.toml`` and
``signoff/ppc_rx_cold_14_extra_drc.toml`` with ``--only drc``::

    PASS  drc          3 of 3 items passed, 3598 s
    PASS  drc          3 of 3 items passed, 3595 s

Each deck ran 862 KLayout rules and left no marker.

Split tie net and CI
--------------------

CI of commit b7f3bc8 (``.ci/run`` on a fresh clone, empty ``HOME``) passed
34 of 35 steps in 15.2 minutes and failed the wire order case::

    wire_order: 0 nets with a four-way junction written in connection order: none
    wire_order_case: extraction of build/wire_order_case/as_routed.def failed, see build/wire_order_case/as_routed.log

The tie nets are numbered from the netlist, and on base 1.4
``tie_low_479_net`` ties an SRAM pin, which the case's cut DEF cannot read.
Cut from base 1.4's repair DEF, each tie net with a four-way junction was
extracted as routed and in connection order::

    wire_order_case: tie_low_490_net, 7 cells, 9 pins: 2 groups as routed, 1 in connection order
    wire_order_case: tie_low_937_net, 6 cells, 9 pins: 1 groups as routed, 1 in connection order

``tie_low_490_net`` (``tie_low_490`` and seven pins of spare cluster 138) is
the net that bases 1.2 and 1.3 named ``tie_low_479_net``; the other four
extract whole either way. Commit 973ab3d names it in ``SPLIT_NETS`` and in
CI. The release run's own split-net check had read ``tie_low_479_net``,
which joined all 9 of its pins; run on ``tie_low_490_net`` over both release
DEFs afterwards it passed too::

    PASS  tie_low_490_net: wiring joins all 9 pins

CI of commit 973ab3d, alone on the machine, then passed all 35 steps::

    wall 1034 s (17.2 min) on 15 cores
    ci: 35 passed, 0 failed

Its base 1.4 took 613 s and its cold ECO 361 s, and both final DEFs equal
the release checkout's (2d579365 and f62d52b6). Release 1.3's 40-minute CI
target is met, and its pending row goes.

Not run
-------

- The density rules and the SRAMs' insides (black boxes in the extra-rule
  run).
- A formal proof that the three surviving mutants change no output.
- ``make releases`` on this commit: releases 1.0 to 1.3 are rebuilt on a
  checkout of commit 5963ce1, where R32 ran it.
- ``make timer-compare`` on release 1.4's layouts; the test-mode slack above
  compares the flow's timer with the release run's at those endpoints only.
- The recovery and spare trials, which stay on release 1.3 and 1.2.
