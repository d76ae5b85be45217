R19 Base 1.2 layout
===================

Base 1.2 is laid out again from base 1.0's netlist and floorplan with spare
clusters, shared tie cells, chains that end on control registers and the
test modes' hold repair (plan, Next stepping). The spare and tie steps were
tried first on a copy of base 1.0's placed database. The flow then ran four
times at 8 threads in the development build (``make final-12 gds-12``, then
``make eco-12``), each time on the commit named below.

Trials on base 1.0's placement
------------------------------

T1. Spares placed after legalization, each cell on the nearest free site.
In the dense rows at the south edge between the SRAM columns a cluster's
flop found its nearest free stretch 181 um from the grid point, so the
cluster spread over 200 um, and the tie cells of those spares then found no
free site within reach (``ties: no free site within 30.0 um of
spare_107_dff0/D``). Spares now go in after global placement, on the sites
that fixed cells, blockages and wrapper strips leave free, each cluster with
its own tie cells, and the legalizer makes room round them.

T2. Tie loads grouped along bands two rows high, west to east, up to 8 within
36 um. Most groups closed after two to four loads, since the next load along
the band was often far while a load in the next band was near. A Hilbert
order of seeds, each taking its nearest free loads, fills more groups:

=====================================  =========
Grouping (reach, largest box w + h)    Tie cells
=====================================  =========
bands, 30 um                           4,439
nearest loads, 30 um, 48 um            4,101
nearest loads, 38 um, 60 um            3,237
nearest loads, 48 um, 80 um            2,747
=====================================  =========

These counts include the spares' own tied pins. We took 40 um and 64 um
(plan, Shared tie cells).

T3. ``dont_touch`` set on a spare gate as it was created stopped the next
connect (ODB-0369), and the tie step stopped on disconnecting a
``dont_touch`` spare (ODB-0370). The gates are made ``dont_touch`` once they
are connected, and the tie step lifts it while it changes their ties.

Flow runs
---------

F1 (5118d55). The flow reached the final stage in 12 minutes with func setup
+0.646 ns and hold +0.080 ns, test-mode hold +0.054 ns, and 140.6 / 135.1 ps
of gate-group skew at slow / fast. Two faults followed:

- The layout gate failed ``name_clashes`` on 3,050 tie cells, each named
  like its own net (``tie_high_1``), which stops the netlist reader that
  sign-off uses. The nets are now named ``tie_high_<n>_net``.
- The cold ECO on it moved one resized buffer, ``rebuffer30260``, 23.4 um, over
  the touched-cell check's 20 um. It stands at the mouth of the channel east
  of pair 5, beside spare cluster 113, where the ECO legalizes the buffers
  that it plans inside the channel. Spares now keep 40 um clear of every
  channel and gap, and the floorplan check holds that clearance. On F1's
  layout the new item fails (84 spares within 40 um).

F2 (bfe3192, with the clearance). 153 clusters, 3,062 tie cells, func setup
+0.744 ns after the routed repair. The final clock report stopped the flow::

    core_clk   9569 fast      0.942     1.016     1.101    159.8 over 150
    core_clk   9569 slow      2.130     2.192     2.255    125.5

The tree read 195.5 ps at slow and 139.5 ps at fast once routed. The routed
repair resized 21 tree buffers for slow, two of them (``clkbuf_8_69__f``,
``clkbuf_6_5_0``) on a branch to the south-east corner that zig-zags between
the SRAM rows, and their nets were routed again. Every tree net of that
branch from level 4 down came back with new routes, and the branch ended
36 ps later at fast than the repair had reckoned.

F3. A pass at the fast corner after the slow one in the routed repair
(flow/clock_skew_fast.tcl, each step held to 135 ps at slow) brought the
session's fast figure to 122.8 ps, and the final report read 157.0 ps. Tried
on F2's routed layout in scratch folders, none of which were kept:

===================================================  ================  ================
Routed repair                                         session, slow     final, slow / fast
===================================================  ================  ================
as F2 (three levels above a leaf, slow only)          131.1 ps          125.5 / 159.8 ps
plus the fast pass (F3)                               131.1 ps          127.2 / 157.0 ps
one level above a leaf, both passes                   146.0 ps          188.7 / 160.5 ps
leaves only, both passes                              182.2 ps          215.5 / 166.2 ps
only weaker buffers (and stronger leaves)             157.4 ps          not finished
a second routed repair on F3's result                 thrashed          not finished
===================================================  ================  ================

The more tree nets the repair sent to the router, the further the final
figure moved from the session's, so the tree has to be even before the
detailed routes are made. F4 evens it out in the route stage on the global
routes, which go round the SRAMs, and then routes it once.

F4 (6deb8ed). The route stage read 123.1 ps at slow and 125.0 ps at fast on
the global routes after 14 resizes, the extracted routes 156.2 and 130.1 ps,
and the routed repair left 142.2 ps after 22 more. The flow's reports at the
final stage:

=============================  ================  ================
Stage                          base 1.0 (R10)    base 1.2 (F4)
=============================  ================  ================
placement, setup               +0.182            +0.183
tree, setup / hold             +0.522 / +0.065   +0.790 / +0.051
routed, extracted              +0.577 / +0.075   +0.756 / +0.074
final, func                    +0.580 / +0.075   +0.753 / +0.075
final, shift and capture hold  (not timed)       +0.078
gate-group skew, slow / fast   137.4 / 128.4 ps  145.0 / 123.8 ps
hold cells                     84 (0.03%)        1,046 (0.39%)
=============================  ================  ================

The routed repair added 619 hold cells in func, since the tree's resizes on
the global routes moved the clock arrivals, and none in the test modes. The
router and antenna reports are empty. The floorplan check passed: 153
clusters with the whole mix, 1.49% of the standard-cell area, the furthest
usable row site 199.1 um from a cluster, none in a channel, its clearance, a
gap or a strip; 3,062 tie cells with at most 8 loads, the furthest load
40.0 um, no buffered tie net, the largest tie net 0.068 pF at slow. The cold
ECO on F4 is in R20.

Not checked here
----------------

Sign-off of this layout is in the clean-checkout run of release 1.2 (R22).
The 5 ps of skew margin at slow is the thinnest of any revision so far. The
kit's extra DRC rules and density were not run.
